# Top scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
load_stage pdn

swap_scan_flops $scan_exclude_patterns scan_en
global_connect

write_db $build_dir/scan.odb
