# Hobby-LL ECO 1

# The ECO edits the base level's layout, so it takes the base level's settings
source [file join [file dirname [file normalize [info script]]] hobby_ll.tcl]
