# Hobby-LL base grade, revision 3

# Revision 3 is laid out like revision 1 of the base grade
source [file join [file dirname [file normalize [info script]]] hobby_ll.tcl]
