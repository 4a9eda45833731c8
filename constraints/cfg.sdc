# Hobby-LL register port

# Time the request and acknowledge against the register clock
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 2000 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$outside -max 2000 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports cfg_* -filter "direction == output"]
