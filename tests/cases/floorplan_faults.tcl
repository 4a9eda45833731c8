# Hobby-LL floorplan faults

source flow/load.tcl
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the first retry SRAM so that its pins face east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# Push the first transmit bank six microns east of its column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 6 * $dbu}] $y
    break
  }
}

# Swap the places of two PHY pins
set first [[lindex [[$block findBTerm "phy_rx_flit\[0\]"] getBPins] 0] getBBox]
set second [[lindex [[$block findBTerm "phy_tx_flit\[0\]"] getBPins] 0] getBBox]
set first_x [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
set second_x [expr {([$second xMin] + [$second xMax]) / 2.0 / $dbu}]
set top [expr {double([$first yMax]) / $dbu}]
place_pin -pin_name "phy_rx_flit\[0\]" -layer M5 -location [list $second_x $top] -force_to_die_boundary
place_pin -pin_name "phy_tx_flit\[0\]" -layer M5 -location [list $first_x $top] -force_to_die_boundary

# Cut chain 3 at its first element
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

write_def $::env(FAULT_OUTPUT)
