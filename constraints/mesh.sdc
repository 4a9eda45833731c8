# Hobby-LL mesh ports

# Time the header and line ports against the mesh clock
set outside [at_mean_arrival clk_mesh]
set_input_delay {*}$outside -max 500 [get_ports mesh_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports mesh_* -filter "direction == input"]
set_output_delay {*}$outside -max 480 [get_ports mesh_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports mesh_* -filter "direction == output"]
