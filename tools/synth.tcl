# Hobby-LL synthesis

lassign $argv out_dir stage_depth sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# Read the slow corner, RVT first so that it sets the units, macros last
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar flops without a scan twin, scan flops and clock gates, and the cells that the
# platform keeps out of placement to ease congestion
set_dont_use {*DFFHQx4* *DFFLQx4* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Steer SLVT to the paths that need it by pricing its leakage
set_layout_estimate -figures [list leak_price $::env(SLVT_LEAK_PRICE)]

# Keep every register as written so the netlist pairs with the RTL, and build XOR
# networks written bit by bit, such as the CRC, as trees rather than chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains}

read_rtl -top hobby_ll -parameter STAGE_DEPTH=$stage_depth {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
