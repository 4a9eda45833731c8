# Hobby-LL floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_verilog $::env(FLOW_NETLIST)
link_design hobby_ll
read_sdc $::env(FLOW_SDC)

# Sum the standard-cell and macro areas of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core so that cells and macros fill the utilization target, snapped to rows and sites
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {round(sqrt($core_target * $core_aspect) / $row_height)}]
set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]
puts [format "floorplan: the utilization target alone gives %d sites by %d rows" $sites $rows]

# Take the frozen core, which later revisions keep although their cell area moves a little
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros, then cut rows and place taps around them
source $flow_dir/macros.tcl
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
source $flow_dir/pins_phy.tcl
source $flow_dir/pins_mesh.tcl
source $flow_dir/pins_west.tcl

write_db $::env(FLOW_OUT_DIR)/1_floorplan.odb
write_def $::env(FLOW_OUT_DIR)/1_floorplan.def
