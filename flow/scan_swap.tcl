# Hobby-LL scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_OUT_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Replace each plain rising-edge flop by the scan flop of the same size and threshold.
# The master cannot be swapped in place because the scan flop has two more pins.
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  if {[regexp $scan_exclude $name]} {
    incr excluded
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect

# Report the flops that stay out of the chains
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DH|DL)} $master]} {
    dict incr plain $master
  }
}
puts "scan swap: $swapped flops swapped, $excluded synchronizer and clock switch flops left plain"
dict for {master count} $plain {
  puts "scan swap: $count $master stay out of scan"
}

write_db $::env(FLOW_OUT_DIR)/3_scan_swap.odb
