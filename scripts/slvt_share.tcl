# SLVT share of the cells

set check_name slvt
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]
source [file join $project_dir scripts layout_cells.tcl]
set share_limit 28.0

proc share {sorted} {
    set cells [expr {[dict get $sorted LVT] + [dict get $sorted RVT] + [dict get $sorted SLVT]}]
    if {$cells == 0} {
        stop "no logic cells"
    }
    return [list [expr {100.0 * [dict get $sorted SLVT] / $cells}] $cells]
}

run_check {
    read_pending $check_name
    source [file join $project_dir flow kit.tcl]
    set masters [read_masters [concat [list $tech_lef] $cell_lefs $macro_lefs]]

    # Count each level's logic cells by flavour
    foreach level {bank top} {
        set path [need_setting [string toupper $level]_DEF]
        puts "Reading $path"
        set sorted($level) [sort_cells [read_layout $path $masters] $masters fwc_bank]
        lassign [share $sorted($level)] percent cells
        judge $check_name/$level [expr {$percent <= $share_limit}] \
            [format "%.1f%% SLVT (at most %.0f%%), %d of %d logic cells, %d LVT, %d RVT" $percent $share_limit \
                [dict get $sorted($level) SLVT] $cells [dict get $sorted($level) LVT] [dict get $sorted($level) RVT]]
    }

    # Count every bank instance of the top with the bank's cells
    set banks [expr {[dict exists $sorted(top) blocks fwc_bank] ? [dict get $sorted(top) blocks fwc_bank] : 0}]
    if {$banks == 0} {
        stop "the top has no fwc_bank instance"
    }
    set flat [dict create]
    foreach flavour {LVT RVT SLVT} {
        dict set flat $flavour [expr {[dict get $sorted(top) $flavour] + $banks * [dict get $sorted(bank) $flavour]}]
    }
    lassign [share $flat] percent cells
    judge $check_name/flat [expr {$percent <= $share_limit}] \
        [format "%.1f%% SLVT (at most %.0f%%), %d of %d logic cells with %d bank" $percent $share_limit \
            [dict get $flat SLVT] $cells $banks]
}
