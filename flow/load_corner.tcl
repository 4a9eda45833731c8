# Hobby-LL libraries of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the technology, the cells of three thresholds and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Read the corner's Liberty, RVT first so that it sets the units, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
