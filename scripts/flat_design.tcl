# Both levels linked flat at one corner

set mode [need_setting MODE]
set corner [need_setting CORNER]
set bank_dir [need_setting BANK_DIR]
set top_dir [need_setting TOP_DIR]
set sdc_file [file join $project_dir constraints fwc_top.$mode.sdc]
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc_file $::env(SDC_FILE)
}
# Parasitics: the flow's by default, or those of another extraction, such
# as sign-off's, from folders that hold SS.spef, TT.spef and FF.spef
set top_spef $top_dir/final_$corner.spef
set bank_spef $bank_dir/final_$corner.spef
if {[info exists ::env(TOP_PARASITICS)] && $::env(TOP_PARASITICS) ne ""} {
    set top_spef $::env(TOP_PARASITICS)/[string toupper $corner].spef
    set bank_spef [need_setting BANK_PARASITICS]/[string toupper $corner].spef
}
foreach path [list $bank_dir/final.v $top_dir/final.v $bank_spef $top_spef $sdc_file] {
    need_file $path
}
if {$corner ni {ss tt ff}} {
    stop "unknown corner $corner"
}

# Read the cells and SRAMs of the corner
source [file join $project_dir flow kit.tcl]
puts "Reading the $corner views"
foreach lib [concat [kit_cell_libs [string toupper $corner]] $macro_libs] {
    read_liberty $lib
}

# Read both netlists, the bank in place of its block
puts "Linking $top_dir/final.v with $bank_dir/final.v"
read_verilog $bank_dir/final.v
read_verilog $top_dir/final.v

# Link from Liberty alone where the program allows it, and read the LEF
# views only where it refuses. Some timers find no instance for read_spef
# -path once LEF views are read.
if {[catch {link_design -hier fwc_top} error]} {
    puts "Reading the LEF views, which linking needs here"
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    link_design -hier fwc_top
}
set banks [get_cells * -filter "ref_name == fwc_bank"]
if {[llength $banks] == 0} {
    stop "the top has no fwc_bank instance"
}

# Annotate each level with its own parasitics
puts "Reading $top_spef"
read_spef $top_spef
foreach bank $banks {
    puts "Reading the bank's parasitics $bank_spef for [get_full_name $bank]"
    read_spef -path [get_full_name $bank] $bank_spef
}

# Time with the tree built, recovery and removal included
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
puts "Reading $sdc_file"
read_sdc $sdc_file

# Apply deliberate faults, for the tests that show a check failing
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    puts "Applying the edits in $::env(CHECK_EDITS)"
    source $::env(CHECK_EDITS)
}
