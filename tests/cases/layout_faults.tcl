# Hobby-LL layout check faults

source flow/load.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Drop the first macro on the die corner, outside the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    break
  }
}

# Open the supply pin of one tap
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FAULT_OUTPUT)
