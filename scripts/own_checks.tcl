# Common parts of the own sign-off checks

# Read the pending rows of one check
proc read_pending {group} {
    global pending
    set pending {}
    if {![info exists ::env(PENDING_FILE)] || $::env(PENDING_FILE) eq ""} {
        return
    }
    set file [open $::env(PENDING_FILE)]
    foreach line [split [read $file] \n] {
        if {[regexp "^(${group}/\\S+)" $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

proc is_pending {key} {
    global pending
    foreach row $pending {
        if {[string match $row $key]} {
            return 1
        }
    }
    return 0
}

# Judge one item: pass, FAIL, or open when a pending row lists it
set results {}
# KEY_TAG, when set, goes after the check's name in every key, so that one
# check run on another set of inputs has keys of its own
proc judge {key ok message} {
    global results
    if {[info exists ::env(KEY_TAG)] && $::env(KEY_TAG) ne ""} {
        set key [join [linsert [split $key /] 1 $::env(KEY_TAG)] /]
    }
    if {$ok} {
        set state pass
    } elseif {[is_pending $key]} {
        set state open
    } else {
        set state FAIL
    }
    lappend results [list $state $key $message]
    puts [format "%-5s %-44s %s" $state $key $message]
}

# Stop the check at once: a missing file or section, or an error
proc stop {message} {
    global check_name
    puts "FAIL  $check_name: $message"
    write_results [list [list FAIL $check_name/run $message]]
    puts "$check_name FAILED: it could not finish"
    exit 1
}

proc need_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        stop "missing $path"
    }
}

# Folder of the results file, for reports beside it
proc results_dir {} {
    if {[info exists ::env(RESULTS_FILE)] && $::env(RESULTS_FILE) ne ""} {
        set folder [file dirname $::env(RESULTS_FILE)]
    } else {
        set folder build/ownchecks
    }
    file mkdir $folder
    return $folder
}

proc write_results {lines} {
    if {![info exists ::env(RESULTS_FILE)] || $::env(RESULTS_FILE) eq ""} {
        return
    }
    results_dir
    set file [open $::env(RESULTS_FILE) w]
    foreach line $lines {
        puts $file [join $line \t]
    }
    close $file
}

# Run the body of a check, and end with its verdict line
proc run_check {body} {
    global check_name results
    if {[catch {uplevel #0 $body} error] == 1} {
        stop "stopped on an error: [string range [string map {\n { }} $error] 0 300]"
    }
    if {[llength $results] == 0} {
        stop "no item was judged"
    }
    write_results $results
    set counts {pass 0 open 0 FAIL 0}
    foreach result $results {
        dict incr counts [lindex $result 0]
    }
    set summary "[dict get $counts pass] passed, [dict get $counts open] open, [dict get $counts FAIL] failed"
    if {[dict get $counts FAIL]} {
        puts "$check_name FAILED: $summary"
        exit 1
    } elseif {[dict get $counts open]} {
        puts "$check_name OPEN: $summary, each open item listed in signoff/pending"
    } else {
        puts "$check_name PASSED: $summary"
    }
}
