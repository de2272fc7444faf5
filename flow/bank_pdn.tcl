# Merge bank power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 and M6 straps, and M7 straps that become the supply pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# Keep M5 and M6 inside the core, clear of the signal pins at the edge
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
    add_pdn_stripe -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
    -pitch [dict get $strap_m7 pitch] -offset [dict get $strap_m7 offset] -extend_to_boundary
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# Spread the V6 cuts, since the default array breaks the deck's V6 spacing
add_pdn_connect -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Join the macros' M4 supply pins to the M5 straps over them
define_pdn_grid -name macros -macro -cells {fakeram7_64x256} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Give the mask macros M5 straps of their own at a finer pitch. Under the
# core's straps, one or two of them crossed each 8.4 um macro, and their
# vias to M6 carried the macro's whole current.
define_pdn_grid -name masks -macro -cells {fakeregfile_128x64} -halo $mask_grid_halo
add_pdn_stripe -grid masks -layer M5 -width [dict get $strap_mask width] -spacing [dict get $strap_mask spacing] \
    -pitch [dict get $strap_mask pitch] -offset [dict get $strap_mask offset]
add_pdn_connect -grid masks -layers {M4 M5}
add_pdn_connect -grid masks -layers {M5 M6}

pdngen
write_db $build_dir/pdn.odb
