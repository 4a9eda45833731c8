# Hobby-LL layout check faults

source [file join [file dirname [file normalize [info script]]] .. .. constraints func_f.sdc]

# Name a switch gate that does not exist
set_case_analysis 0 [get_pins u_clk_switch.u_nand_missing/B]

# Leave the mesh data outputs untimed
unset_output_delay -clock clk_mesh [get_ports mesh_rx_data*]
