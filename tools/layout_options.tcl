# Options of the layout program that OpenROAD's commands lack
#
# The stage scripts in flow/ keep to OpenROAD's commands and call these
# procedures where the layout program takes more. Each returns the options
# to add, as a list.

# Clock tree: a bound on all skew, and clock gates that may be copied
proc tree_options {max_skew clone_gates} {
    set options [list -max_skew $max_skew]
    if {$clone_gates} {
        lappend options -clone_clock_gates
    }
    return $options
}

# Detailed routing: stop after so many seconds, and leave the rest listed
proc route_time_options {seconds} {
    return [list -droute_time_limit $seconds]
}

# Extraction: keep the nets that routing left shorted or open, since the
# router's report and sign-off count them
proc extraction_options {} {
    return [list -allow_connection_faults]
}
