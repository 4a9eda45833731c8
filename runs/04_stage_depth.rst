Run 04: staging depth
=====================

``STAGE_DEPTH`` sets the depth of the six flop-staged class queues of the
transmit path. The flow ran from synthesis to detailed placement at every
accepted depth, on the same RTL, each in its own build folder
(``make place BUILD=build/flow_sdN STAGE_DEPTH=N``).

=====  ===========  ================  ========  ==========  =============  ======  =====
Depth  Cells after  Placed standard   Taps and  Placed      Core (um)      Setup   SLVT
       synthesis    cells             endcaps   instances                  slack   share
                                                                           (ps)
=====  ===========  ================  ========  ==========  =============  ======  =====
2      33,011       35,745            4,919     40,677      191.0 x 95.3   -45.0   4.7%
3      34,138       36,893            4,941     41,847      192.6 x 96.1   -14.2   5.3%
4      35,155       37,848            4,961     42,822      193.8 x 96.9   +25.1   4.8%
5      36,110       38,876            4,983     43,872      195.0 x 97.7   -10.2   6.3%
6      37,379       40,307            5,003     45,323      196.6 x 98.6   +21.1   4.3%
=====  ===========  ================  ========  ==========  =============  ======  =====

Placed instances count the 13 macros too. Each step of depth adds about 1,100
cells after synthesis and about 1,150 placed instances. The slack differs by
a few tens of ps from run to run with no trend, which is the noise of
placement.

The placed design is nearest to 50,000 instances at a depth of 6, with 45,323
instances, 9% short, or 40,307 standard cells without taps, 19% short. No logic
was added to close the gap. The planned size in the specification should
therefore read about 45,000 placed instances at a depth of 6, or about 43,000
at the depth of 4 that the RTL carries now.

The flow takes the depth from the default of ``STAGE_DEPTH`` in
``rtl/hobby_ll.sv``, so that the layout, the testbench and the sign-off
command's RTL always agree. A change to 6 is made there.
