# Merge bank floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# Make the die and rows
set core_llx [snap $core_margin $site_width]
set core_lly [snap $core_margin $row_height]
set core_urx [expr {$core_llx + [snap [expr {$die_width - 2 * $core_llx}] $site_width]}]
set core_ury [expr {$core_lly + [snap [expr {$die_height - 2 * $core_lly}] $row_height]}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_file

# Find the macros by master
set block [ord::get_db_block]
set page_macros {}
set mask_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend page_macros $inst }
        fakeregfile_128x64 { lappend mask_macros $inst }
    }
}
puts "Found [llength $page_macros] page buffers and [llength $mask_macros] mask macros"

# Place the page buffers in two columns, one row per page
set ram_master [[lindex $page_macros 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set west_x [snap [expr {($die_width - 2 * $ram_width - $channel_width) / 2}] $site_width]
set east_x [expr {$west_x + $ram_width + $channel_width}]
set stack_height [expr {4 * $ram_height + 3 * $page_row_gap}]
set south_y [snap [expr {($die_height - $stack_height) / 2}] $row_height]
set row_pitch [expr {$ram_height + $page_row_gap}]

foreach inst $page_macros {
    set name [$inst getName]
    if {![regexp $page_macro_regexp [string map {\\ {}} $name] -> page half]} {
        error "no page and half in the name $name"
    }
    set y [expr {$south_y + $page * $row_pitch}]
    # Face the pins into the channel: low halves west and mirrored
    if {$half eq "low"} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    }
}

# Place each mask macro in the channel between the rows of its two pages
set mask_master [[lindex $mask_macros 0] getMaster]
set mask_width [ord::dbu_to_microns [$mask_master getWidth]]
set mask_height [ord::dbu_to_microns [$mask_master getHeight]]
set mask_x [snap [expr {$west_x + $ram_width + ($channel_width - $mask_width) / 2}] $site_width]
foreach inst $mask_macros {
    set name [$inst getName]
    if {![regexp $mask_macro_regexp [string map {\\ {}} $name] -> index]} {
        error "no index in the name $name"
    }
    set middle_y [expr {$south_y + (2 * $index + 1) * $row_pitch - $page_row_gap / 2}]
    set y [snap [expr {$middle_y - $mask_height / 2}] $row_height]
    place_macro -macro_name $name -location [list $mask_x $y] -orientation R0
}

foreach inst [concat $page_macros $mask_macros] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Cut the rows round the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the clock pin at the north middle, the rest by edge
place_pin -pin_name $clock_port -layer $pin_layer_ns \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance $pin_corner_avoidance

write_db $build_dir/floorplan.odb
