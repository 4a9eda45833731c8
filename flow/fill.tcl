# Hobby-LL fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_OUT_DIR)/9_eco.odb
set out $::env(FLOW_OUT_DIR)

# Fill every gap in the rows with fillers of each threshold; the taps stay where they are.
# Decaps are left out, because their metal can break spacing to the routed wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Find any gap that is left in a row, which must be none
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set x [$row_box xMin]
  if {![dict exists $spans [$row_box yMin]]} {
    incr gaps
    continue
  }
  foreach span [lsort -integer -index 0 [dict get $spans [$row_box yMin]]] {
    lassign $span left right
    if {$right <= [$row_box xMin] || $left >= [$row_box xMax]} {
      continue
    }
    if {$left > $x} {
      incr gaps
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$row_box xMax]} {
    incr gaps
  }
}
set filled [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
puts "fill: $filled fill cells, $gaps gaps left in [llength [$block getRows]] rows"
if {$gaps} {
  error "fill: $gaps gaps are left in the rows"
}

write_db $out/10_fill.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final.pg.v
