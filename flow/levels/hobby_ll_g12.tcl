# Hobby-LL speed grade G12

# Take the link paths within 40 ps of the 800 ps period to SLVT once the trees are built, where
# the slack estimate is within a few picoseconds of the routed one. Repair then sizes what is left
# to 10 ps, which routing may take back.
set vt_assign_margin 40
set vt_assign_rounds 3
set setup_margin 10

# Swap the last paths within 5 ps on the sign-off parasitics in the ECO
set eco_vt_margin 5

# Bring the link and mesh trees in later by one small buffer after the root gate. Without it
# their mean arrival came 10.1 and 10.0 ps ahead of the base's at SS (6.6 and 6.9 at FF), and
# the neighbours' trees are balanced to the base.
set clock_root_delay_cell BUFx4_ASAP7_75t_SL
set clock_root_delay_roots {u_clk_switch.u_nand_out u_mesh_clk_mux.u_nand_out}
