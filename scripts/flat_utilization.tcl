# Flat utilization of the block

set check_name utilization
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]
source [file join $project_dir scripts layout_cells.tcl]
set target 62.0
set tolerance 1.0

# Flat utilization of a bank and a top layout, in percent of the top's core
proc flat_utilization {bank_def top_def masters} {
    puts "Reading $bank_def"
    set bank_layout [read_layout $bank_def $masters]
    set bank [sort_cells $bank_layout $masters {}]
    set bank_area [expr {[dict get $bank logic_area] + [dict get $bank physical_area] + [dict get $bank macro_area]}]
    puts [format "Bank: %.1f um2 of cells and taps, %.1f um2 of %d macros, %.1f%% of its own core" \
        [expr {[dict get $bank logic_area] + [dict get $bank physical_area]}] [dict get $bank macro_area] \
        [dict get $bank macros] [expr {100.0 * $bank_area / [box_area [dict get $bank_layout core]]}]]

    # Add the top's own, with each bank instance by its content
    puts "Reading $top_def"
    set top_layout [read_layout $top_def $masters]
    set top [sort_cells $top_layout $masters fwc_bank]
    set banks [expr {[dict exists $top blocks fwc_bank] ? [dict get $top blocks fwc_bank] : 0}]
    if {$banks == 0} {
        stop "the top has no fwc_bank instance"
    }
    set top_area [expr {[dict get $top logic_area] + [dict get $top physical_area] + [dict get $top macro_area]}]
    set core [dict get $top_layout core]
    set die [dict get $top_layout die]
    set core_area [box_area $core]
    puts [format "Top: %.1f um2 of cells and taps, %.1f um2 of %d macros" \
        [expr {[dict get $top logic_area] + [dict get $top physical_area]}] [dict get $top macro_area] [dict get $top macros]]
    lassign $die x0 y0 x1 y1
    puts [format "Die %.3f x %.3f um, %.1f um2" [expr {$x1 - $x0}] [expr {$y1 - $y0}] [box_area $die]]
    lassign $core x0 y0 x1 y1
    puts [format "Core (%.3f %.3f) to (%.3f %.3f), %.3f x %.3f um, %.1f um2" $x0 $y0 $x1 $y1 \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core_area]
    return [list [expr {100.0 * ($top_area + $banks * $bank_area) / $core_area}] $banks]
}

# The specification's figure holds at RTL freeze, so the placed levels are
# judged. The routed figure, with the trees and repairs, is given beside it.
run_check {
    read_pending $check_name
    source [file join $project_dir flow kit.tcl]
    set masters [read_masters [concat [list $tech_lef] $cell_lefs $macro_lefs]]

    lassign [flat_utilization [need_setting BANK_DEF] [need_setting TOP_DEF] $masters] flat banks
    set message [format "%.1f%% of the top's core placed, with %d bank (%.0f%% within %.0f point)" \
        $flat $banks $target $tolerance]
    if {[info exists ::env(ROUTED_BANK_DEF)] || [info exists ::env(ROUTED_TOP_DEF)]} {
        lassign [flat_utilization [need_setting ROUTED_BANK_DEF] [need_setting ROUTED_TOP_DEF] $masters] routed
        append message [format "; %.1f%% routed" $routed]
    }
    judge $check_name/flat [expr {abs($flat - $target) <= $tolerance}] $message
}
