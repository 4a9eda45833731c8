# Hobby-LL speed grade G12, ECO 1

# The ECO edits G12's layout, so it takes G12's settings
source [file join [file dirname [file normalize [info script]]] hobby_ll_g12.tcl]

# Repair the new cones' nets 10% inside the slew and load limits, as ECO 1 on the base does, because they
# are repaired on placement estimates and the sign-off extraction of their routes reads higher
set eco_slew_margin 10
