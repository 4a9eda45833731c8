Hobby-LL
========

Hobby-LL is the link layer of one coherent socket-to-socket link, built as one
hardened block on ASAP7 at a 1.125 GHz link clock, or 1.25 GHz in speed grade
G12. It moves one 192-bit flit per
link clock in each direction on the PHY side, and 48-bit headers and 64-byte
lines on the mesh side. The specification defines the protocol and the
registers of revision 3, the part that release 1.5 hands off in both grades.
The other documents tell you how to connect, program and place the block, and
how its sizes and margins were derived. Hobby-LL integration, section
Revisions, gives what differs in a revision 1 or revision 2 part, and
Hobby-LL ECO 1 tells how revision 2 was made.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   clocking
   performance
   floorplan
   constraints
   checks
   protocol_models
   design_review
   eco1
