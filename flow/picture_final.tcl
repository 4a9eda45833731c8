# Hobby-LL picture of the final layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins at a size for the README; wires and fill would hide the cells
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_IMAGE)
