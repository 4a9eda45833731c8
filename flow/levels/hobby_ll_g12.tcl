# Hobby-LL speed grade G12

# Take the link paths within 40 ps of the 800 ps period to SLVT once the trees are built, where
# the slack estimate is within a few picoseconds of the routed one. Repair then sizes what is left
# to 10 ps, which routing may take back.
set vt_assign_margin 40
set vt_assign_rounds 3
set setup_margin 10

# Swap the last paths within 5 ps on the sign-off parasitics in the ECO
set eco_vt_margin 5
