# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tracks_file $kit_dir/openRoad/make_tracks.tcl
set rc_file $kit_dir/setRC.tcl
set extraction_rules $kit_dir/rcx_patterns.rules

# Vt flavours in order of preference, with their cell suffixes
set vt_order {LVT RVT SLVT}
array set vt_suffix {LVT L RVT R SLVT SL}

# Cell views at one corner (SS, FF or TT) for the flavours in vt_order
proc kit_cell_libs {corner} {
    global kit_lib_dir vt_order
    set libs {}
    foreach vt $vt_order {
        foreach group {INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120} {
            lassign [split $group _] name date
            lappend libs $kit_lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

set cell_lefs {}
foreach vt $vt_order {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
}

# SRAM macros, typical views only
set macro_names {fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $kit_dir/lef/$macro.lef
    lappend macro_libs $kit_lib_dir/$macro.lib
}

# Cells never used: tiny drive strengths, flops without a scan twin, and
# in synthesis the scan flops and every clock gate but the one that
# flow/fwc_clock_gate.v instantiates
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL DFFHQx4* DFFLQx4*}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Placement grid and taps
set row_height 0.27
set site_width 0.054
set tap_distance 25
