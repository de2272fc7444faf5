# Cells, rows and outline of a DEF, with sizes from the kit's LEF

# Read the size and class of every macro and site in LEF files
proc read_masters {files} {
    set masters {}
    foreach path $files {
        need_file $path
        set file [open $path]
        set name ""
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
                dict set masters $name kind $kind
                dict set masters $name class ""
            } elseif {$name ne "" && [regexp {^\s*CLASS\s+([^;]+);} $line -> class]} {
                dict set masters $name class [string trim $class]
            } elseif {$name ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
                dict set masters $name width $width
                dict set masters $name height $height
            } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
                set name ""
            }
        }
        close $file
    }
    return $masters
}

# Read the outline, rows and components of a DEF: a dict with die and core
# boxes in um and the count of each master
proc read_layout {path masters} {
    need_file $path
    set file [open $path]
    set dbu ""
    set die ""
    set core ""
    set declared ""
    set counts {}
    set found 0
    set in_components 0
    while {[gets $file line] >= 0} {
        if {$in_components} {
            if {[regexp {^\s*END\s+COMPONENTS} $line]} {
                set in_components 0
            } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
                dict incr counts $master
                incr found
            }
            continue
        }
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            set numbers [regexp -all -inline -- {-?\d+} $points]
            set xs [lmap {x y} $numbers {set x}]
            set ys [lmap {x y} $numbers {set y}]
            set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        } elseif {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
            $line -> site x y columns rows step_x step_y]} {
            if {![dict exists $masters $site width]} {
                stop "no size for site $site in the LEF files"
            }
            set width [expr {round([dict get $masters $site width] * $dbu)}]
            set height [expr {round([dict get $masters $site height] * $dbu)}]
            set box [list $x $y [expr {$x + max($columns - 1, 0) * $step_x + $width}] \
                [expr {$y + max($rows - 1, 0) * $step_y + $height}]]
            if {$core eq ""} {
                set core $box
            } else {
                lassign $core x0 y0 x1 y1
                lassign $box bx0 by0 bx1 by1
                set core [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
            }
        } elseif {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            set in_components 1
        }
    }
    close $file
    foreach {item value} [list units $dbu DIEAREA $die ROW $core COMPONENTS $declared] {
        if {$value eq ""} {
            stop "no $item in $path"
        }
    }
    if {$found != $declared} {
        stop "$path declares $declared components, and $found were read"
    }
    set scale [expr {1.0 / $dbu}]
    return [dict create die [lmap value $die {expr {$value * $scale}}] \
        core [lmap value $core {expr {$value * $scale}}] counts $counts]
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Sort the components of a layout: logic cells by flavour with their area,
# other standard cells (taps, fill, decap), macros, and hardened blocks
proc sort_cells {layout masters blocks} {
    set sorted [dict create LVT 0 RVT 0 SLVT 0 logic_area 0.0 physical 0 physical_area 0.0 \
        macros 0 macro_area 0.0 blocks {}]
    dict for {master count} [dict get $layout counts] {
        if {$master in $blocks} {
            dict set sorted blocks $master $count
            continue
        }
        if {![dict exists $masters $master width]} {
            stop "no LEF size for $master"
        }
        set area [expr {$count * [dict get $masters $master width] * [dict get $masters $master height]}]
        set class [dict get $masters $master class]
        if {[string match BLOCK* $class]} {
            dict incr sorted macros $count
            dict set sorted macro_area [expr {[dict get $sorted macro_area] + $area}]
        } elseif {$class in {{CORE WELLTAP} {CORE SPACER} {CORE ANTENNACELL}} || [string match ENDCAP* $class]} {
            dict incr sorted physical $count
            if {$class ni {{CORE SPACER} {CORE ANTENNACELL}}} {
                dict set sorted physical_area [expr {[dict get $sorted physical_area] + $area}]
            }
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
            dict incr sorted [dict get {L LVT R RVT SL SLVT} $suffix] $count
            dict set sorted logic_area [expr {[dict get $sorted logic_area] + $area}]
        } else {
            stop "$master is neither a kit cell of a known flavour nor a macro"
        }
    }
    return $sorted
}
