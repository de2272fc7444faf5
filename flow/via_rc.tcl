# Via resistances for routed timing

# Give the cut layers the kit's via resistances, which the technology LEF
# leaves out and sign-off's extraction sets. Without them the clock trunk's
# stages read about a third faster than in sign-off.
proc set_via_resistances {rc_file} {
    set file [open $rc_file]
    foreach line [split [read $file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
            puts "Via $layer: [expr {$kilohms * 1000.0}] ohm a cut"
        }
    }
    close $file
}
