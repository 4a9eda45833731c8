# Hobby-LL clock tree fault

source flow/load.tcl
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Find a register on the link tree, searching down from the switch
set queue [list [[$block findITerm "u_clk_switch.u_nand_out/Y"] getNet]]
set sink ""
while {$sink eq "" && [llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sink $iterm
      break
    } elseif {[string match BUF* [$master getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$sink eq ""} {
  error "no register found below the link tree's root"
}
puts "fault: delaying the clock of [[$sink getInst] getName]"

# Put eight buffers in series ahead of that one clock pin
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [[$sink getInst] getLocation] x y
set feed [$sink getNet]
$sink disconnect
for {set i 0} {$i < 8} {incr i} {
  set inst [odb::dbInst_create $block $buffer "fault_clock_delay_$i"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "fault_clock_net_$i"]
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $out
  set feed $out
}
$sink connect $feed
write_def $::env(FAULT_OUTPUT)
