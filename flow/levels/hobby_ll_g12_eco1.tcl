# Hobby-LL speed grade G12, revision 3

# Revision 3 of G12 is laid out like revision 1 of G12
source [file join [file dirname [file normalize [info script]]] hobby_ll_g12.tcl]
