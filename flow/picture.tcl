# Hobby-LL layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins without the power grid
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
