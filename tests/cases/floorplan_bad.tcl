# Faults for the floorplan check, on the placed bank

set block [ord::get_db_block]
set rams {}
set flops {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend rams $inst }
        SDFH* { lappend flops $inst }
    }
}

# Mirror the page buffer furthest east
set east [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams] end]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setOrient MY
$east setLocation $x $y
$east setPlacementStatus FIRM
puts "Mirrored [$east getName]"

# Move core_clk to the south edge
place_pin -pin_name core_clk -layer M5 -location {46.0 0.0} -force_to_die_boundary

# Put a flop inside the first page buffer's keep-out
set flop [lindex $flops 0]
set box [[lindex $rams 0] getBBox]
$flop setLocation [expr {[$box xMax] + 100}] [$box yMin]
puts "Moved [$flop getName] beside [[lindex $rams 0] getName]"

# Cut a scan chain, and take a flop off its supply
[[lindex $flops 1] findITerm SI] disconnect
[[lindex $flops 2] findITerm VDD] disconnect
