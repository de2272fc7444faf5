# Netlist and scan chains of a placed level

set level $::env(LEVEL)
set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $flow_dir/kit.tcl
source $flow_dir/$level.cfg.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Write the netlist without taps and fill, which have no function
puts "Writing the netlist of $::env(LAYOUT_DB) to $::env(NETLIST_FILE)"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)

# Chains of a hardened block, by its scan_in pin: length and inversions
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set file [open $::env(BLOCK_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\d+)\s+(\d+)\s+(\d+)} $line -> index length inversions]} {
            dict set block_chains $index [list $length $inversions]
        }
    }
    close $file
}

# Scan inputs, scan flops, ports and block pins that a net reaches through
# buffers and inverters, each with the inversions on the way
proc chain_sinks {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    if {[string match scan_in* $pin]} {
                        lappend found [list block $inst $pin $inversions]
                    }
                } elseif {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            set out_net [$out getNet]
                            if {![dict exists $seen [$out_net getName]]} {
                                dict set seen [$out_net getName] 1
                                lappend next [list $out_net [expr {$inversions + ($kind eq "INV")}]]
                            }
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Trace every chain from its scan_in port and write its length and inversions
set out [open $::env(CHAINS_FILE) w]
puts $out "# chain length inversions end"
set broken 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_inputs $index $bterm
    }
}
foreach index [lsort -integer [dict keys $scan_inputs]] {
    set bterm [dict get $scan_inputs $index]
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set end "broken after $length flops at [$net getName] ([llength $sinks] ends)"
            break
        }
        lassign [lindex $sinks 0] kind object detail extra
        switch $kind {
            port {
                set end $object
                incr inversions $detail
            }
            block {
                regexp {\[(\d+)\]} $detail -> pin_index
                if {![dict exists $block_chains $pin_index]} {
                    set end "no chain file entry for [$object getName]/$detail"
                    break
                }
                lassign [dict get $block_chains $pin_index] block_length block_inversions
                incr length $block_length
                # The block's figure counts its own flops already
                incr inversions [expr {$extra + $block_inversions + $block_length}]
                set net [[$object findITerm [string map {scan_in scan_out} $detail]] getNet]
            }
            flop {
                incr length
                incr inversions $detail
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    if {$length == 0 && $end eq ""} {
        continue
    }
    # Every flop inverts from SI to QN
    puts $out "$index $length [expr {($inversions + $length) % 2}] $end"
    puts [format "chain %2d: %5d flops, %s" $index $length $end]
    if {$end ne "scan_out\[$index\]"} {
        incr broken
    }
}
close $out
if {$broken} {
    puts "Error: $broken chains do not reach their own scan_out"
    exit 1
}
puts "Netlist and chains written"
