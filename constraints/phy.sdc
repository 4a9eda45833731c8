# Hobby-LL PHY ports

# Time the flit buses against the link clock of the mode
set outside [at_mean_arrival $phy_clock]
set_input_delay {*}$outside -max $phy_input_max [get_ports phy_rx_*]
set_input_delay {*}$outside -min 40 [get_ports phy_rx_*]
set_output_delay {*}$outside -max $phy_output_max [get_ports phy_tx_*]
set_output_delay {*}$outside -min -30 [get_ports phy_tx_*]
