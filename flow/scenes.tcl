# Hobby-LL timing scenes

# Read the fast corner beside the slow one that load.tcl reads
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# Sort the libraries by corner; the memories have a typical view only and serve both
set corner_libraries {slow {} fast {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_SS_* $name]} {
    dict lappend corner_libraries slow $name
  } elseif {[string match *_FF_* $name]} {
    dict lappend corner_libraries fast $name
  } else {
    dict lappend corner_libraries slow $name
    dict lappend corner_libraries fast $name
  }
}

# Read each mode's constraints and time it at both corners
proc read_modes {} {
  global timing_modes
  foreach mode $timing_modes {
    if {$mode eq "shift"} {
      read_sdc -mode $mode $::flow_dir/shift_gates.sdc
    } else {
      read_sdc -mode $mode $::env(FLOW_SDC_DIR)/$mode.sdc
    }
  }
}
read_modes
foreach mode $timing_modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
