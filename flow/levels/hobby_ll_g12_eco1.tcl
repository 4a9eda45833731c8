# Hobby-LL speed grade G12, revision 3

# Revision 3 of G12 is laid out like revision 1 of G12
source [file join [file dirname [file normalize [info script]]] hobby_ll_g12.tcl]

# but without the delay buffer after the link and mesh root gates. That buffer brought revision 1
# of G12 in line with revision 1 of the base grade; on revision 3 it made G12's trees arrive up to
# 19.7 ps (mesh, SS) and 11.5 ps (link, func_r at SS) later than the base grade's.
unset clock_root_delay_cell clock_root_delay_roots
