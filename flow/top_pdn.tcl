# Top power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 to M7 straps for the top's own cells, M8 and M9 over the whole die
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# Keep M5 to M7 inside the core, clear of the signal pins at the edge
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
    add_pdn_stripe -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach {layer strap} [list M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# Spread the V6, V7 and V8 cuts, which the deck's spacing rules reject at
# their defaults. M6 and M8 run the same way and join only through M7.
add_pdn_connect -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -layers {M7 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Join the banks' M7 supply pins to M8
define_pdn_grid -name banks -macro -cells {fwc_bank} -halo $macro_halo
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch $v6_cut_pitch

# Join the response RAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -name rams -macro -cells {fakeram7_64x256} -halo $macro_halo
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
write_db $build_dir/pdn.odb
