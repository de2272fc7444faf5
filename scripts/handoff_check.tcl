# Checks of the hand-off views and constraints

set check_name handoff
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]
set role [need_setting ROLE]
set mode [need_setting MODE]
set corner [need_setting CORNER]
set table_file [need_setting TABLE_FILE]

source [file join $project_dir scripts handoff_ports.tcl]

if {$role eq "flat"} {
    # Both levels flat, with the hand-off constraints in place of the project's
    if {[catch {
        source [file join $project_dir scripts flat_design.tcl]
        puts "Timing every port flat"
        set slacks [port_slacks]
        write_slacks $slacks $table_file
    } error]} {
        stop "stopped on an error: [string range [string map {\n { }} $error] 0 300]"
    }
    puts "Wrote [dict size $slacks] ports to $table_file"
    exit 0
}

if {$role eq "constraints"} {
    set sdc_file [need_setting SDC_FILE]
    set build_dir [need_setting BUILD_DIR]
    run_check {
        read_pending $check_name
        set prefix $check_name/$mode/$corner/constraints
        foreach path [list $sdc_file $table_file $build_dir/final.odb $build_dir/final_$corner.spef] {
            need_file $path
        }

        # The top with the bank's view, as the stand-alone SDC was written
        source [file join $project_dir flow kit.tcl]
        source [file join $project_dir flow top.cfg.tcl]
        puts "Reading the $corner views and the layout in $build_dir"
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
            read_lef $lef
        }
        foreach lib [concat [kit_cell_libs [string toupper $corner]] $macro_libs $bank_views/fwc_bank_$corner.lib] {
            read_liberty $lib
        }
        read_db $build_dir/final.odb
        read_spef $build_dir/final_$corner.spef
        set ::clock_tree_built 1
        puts "Reading $sdc_file"
        read_sdc $sdc_file

        # Inputs must time as under the project's SDC. Outputs may only be
        # pessimistic: the project's reference register shares part of its
        # clock path with the launching register, a credit that a value
        # from the pin cannot carry.
        set plain [port_slacks]
        write_slacks $plain [file rootname $table_file].standalone.tsv
        set project [read_slacks $table_file]
        foreach direction {input output} {
            set worst {0 none}
            set pessimism 0.0
            set most_pessimistic none
            set compared 0
            dict for {name row} $project {
                if {[lindex $row 0] ne $direction} {
                    continue
                }
                if {![dict exists $plain $name]} {
                    set worst [list inf $name]
                    continue
                }
                foreach index {1 2} {
                    set expected [lindex $row $index]
                    set found [lindex [dict get $plain $name] $index]
                    if {$expected eq "none" && $found eq "none"} {
                        continue
                    }
                    if {$expected eq "none" || $found eq "none"} {
                        set worst [list inf $name]
                        continue
                    }
                    incr compared
                    set gap [expr {$found - $expected}]
                    if {$gap < $pessimism} {
                        set pessimism $gap
                        set most_pessimistic $name
                    }
                    set counted [expr {$direction eq "input" ? abs($gap) : $gap}]
                    if {[lindex $worst 0] ne "inf" && $counted > [lindex $worst 0]} {
                        set worst [list $counted $name]
                    }
                }
            }
            lassign $worst counted name
            set ok [expr {$counted ne "inf" && $counted <= 0.1 && $compared}]
            set shown [expr {$counted eq "inf" ? "a slack timed one way only" : [format "%.2f ps" $counted]}]
            if {$direction eq "input"} {
                set message "$compared slacks, stand-alone minus project at most $shown either way, at $name"
            } else {
                set message [format "%d slacks, stand-alone at most %s more optimistic%s, down to %.1f ps pessimistic at %s" \
                    $compared $shown [expr {$name eq "none" ? "" : " at $name"}] $pessimism $most_pessimistic]
            }
            judge $prefix/${direction}s $ok $message
        }
    }
    exit 0
}

set handoff_dir [need_setting HANDOFF_DIR]
set wrapper [need_setting WRAPPER]
set tolerance [need_setting TOLERANCE_PS]
set model_mode [need_setting MODEL_MODE]
set asynchronous [need_setting ASYNC_PORTS]

run_check {
    read_pending $check_name
    set prefix $check_name/$mode/$corner
    set lef_file $handoff_dir/fwc_top.lef
    set lib_file $handoff_dir/fwc_top_$corner.lib
    set sdc_file $handoff_dir/fwc_top.$mode.$corner.sdc
    foreach path [list $lef_file $lib_file $sdc_file $wrapper $table_file] {
        need_file $path
    }

    # Place the top in the wrapper as a macro, from its abstract and model
    source [file join $project_dir flow kit.tcl]
    puts "Reading the kit's $corner cells, $lef_file and $lib_file"
    read_lef $tech_lef
    read_lef $lef_file
    foreach lib [kit_cell_libs [string toupper $corner]] {
        read_liberty $lib
    }
    read_liberty $lib_file
    read_verilog $wrapper
    link_design fwc_top_wrapper

    # Every signal pin of the abstract has a pin in the model, and the reverse
    set master [[ord::get_db] findMaster fwc_top]
    if {$master eq "NULL"} {
        stop "$lef_file has no macro fwc_top"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set lib_pins [lmap pin [get_pins u_block/*] {string range [get_full_name $pin] [string length u_block/] end}]
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    set message "[llength $lef_pins] signal pins in the abstract, [llength $lib_pins] in the model"
    foreach {list where} [list $only_lef abstract $only_lib model] {
        if {[llength $list]} {
            append message ", [llength $list] only in the $where, such as [lindex $list 0]"
        }
    }
    judge $prefix/pins [expr {[llength $only_lef] + [llength $only_lib] == 0 && [llength $lef_pins]}] $message

    # Read the port constraints of the hand-off SDC; the rest names cells
    # inside the top, which the model hides
    set file [open $sdc_file]
    set kept 0
    foreach line [split [read $file] \n] {
        if {[string index [string trim $line] 0] in {# ""} || [regexp {get_(pins|cells|lib_cells|nets)} $line]} {
            continue
        }
        uplevel #0 $line
        incr kept
    }
    close $file
    puts "Read $kept port and clock commands from $sdc_file"

    # Apply deliberate faults, for the case that must fail
    if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
        puts "Applying the edits in $::env(CHECK_EDITS)"
        source $::env(CHECK_EDITS)
    }

    # Time the wrapper against the budgets
    puts "Timing every port of the wrapper"
    set wrapped [port_slacks]
    foreach {index side} {1 setup 2 hold} {
        set worst none
        dict for {name row} $wrapped {
            set slack [lindex $row $index]
            if {$slack ne "none" && ($worst eq "none" || $slack < [lindex $worst 0])} {
                set worst [list $slack $name]
            }
        }
        judge $prefix/budget/$side [expr {$worst ne "none" && [lindex $worst 0] >= 0}] \
            "worst port slack [lindex $worst 0] ps at [lindex $worst 1]"
    }

    # Compare each port's slack with the flat timing of the same paths
    write_slacks $wrapped [file rootname $table_file].model.tsv
    set flat [read_slacks $table_file]
    # The model holds the asynchronous resets' bound against its clock pin
    # and not from the pin alone, so their ports are left out. Its arcs are
    # those of the mode that wrote it; in another mode it may only be
    # pessimistic, since case analysis there can cut paths that it keeps.
    set skipped [dict filter $flat script {name row} {
        expr {[llength [lmap pattern $asynchronous {expr {[string match $pattern $name] ? 1 : [continue]}}]] > 0}
    }]
    puts "Left out of the comparison: [join [dict keys $skipped] {, }]"
    set two_sided [expr {$mode eq $model_mode}]
    foreach {index side} {1 setup 2 hold} {
        set compared 0
        set unmatched {}
        set worst {0 none 0 0}
        set pessimism 0.0
        dict for {name row} $flat {
            if {[dict exists $skipped $name]} {
                continue
            }
            set flat_slack [lindex $row $index]
            set model_slack [expr {[dict exists $wrapped $name] ? [lindex [dict get $wrapped $name] $index] : "missing"}]
            if {$flat_slack eq "none" && $model_slack in {none missing}} {
                continue
            }
            if {$flat_slack eq "none" || $model_slack in {none missing}} {
                lappend unmatched "$name (flat $flat_slack, model $model_slack)"
                continue
            }
            incr compared
            set gap [expr {$model_slack - $flat_slack}]
            set pessimism [expr {min($pessimism, $gap)}]
            set counted [expr {$two_sided ? abs($gap) : $gap}]
            if {$counted > [lindex $worst 0] || [lindex $worst 1] eq "none"} {
                set worst [list $counted $name $model_slack $flat_slack]
            }
        }
        judge $prefix/paths/$side [expr {[llength $unmatched] == 0 && $compared}] \
            "$compared ports timed both ways, [llength $unmatched] timed one way only[expr {[llength $unmatched] ? ", such as [lindex $unmatched 0]" : ""}]"
        lassign $worst counted name model_slack flat_slack
        if {$two_sided} {
            set message [format "model minus flat %+.1f ps at %s (%s against %s), at most %s either way" \
                [expr {$model_slack - $flat_slack}] $name $model_slack $flat_slack $tolerance]
        } else {
            set message [format "model at most %+.1f ps more optimistic than flat, at %s (%s against %s), limit %s;\
                %s-mode model down to %.1f ps pessimistic" $counted $name $model_slack $flat_slack $tolerance $model_mode $pessimism]
        }
        judge $prefix/arcs/$side [expr {$counted <= $tolerance}] $message
    }
}
