# Hobby-LL ECO 1

# The ECO edits the base level's layout, so it takes the base level's settings
source [file join [file dirname [file normalize [info script]]] hobby_ll.tcl]

# Repair the new cones' nets 10% inside the slew and load limits, because they are repaired on placement
# estimates and the sign-off extraction of their routes reads higher
set eco_slew_margin 10
