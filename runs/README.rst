Hobby-LL runs
=============

``runs.csv`` holds one row for each run that decided something, and each run
has a short record beside it. Slacks are in ps at the slow corner in
``func_f`` after detailed placement, with ideal clocks, so the hold figure is
only a first look. The area is the standard-cell area of the netlist as it
leaves synthesis, and the overflow is that of global placement or, where
stated, of a global route of the placed design. No run has been routed yet,
so the DRC column is empty.
