Protocol models
===============

The credit, acknowledge, retry and initialization rules of Hobby-LL are
checked with two Murphi models before their RTL is written. The message model
(``model/link_messages.m``) follows the flits between two link ends with one
corrupted or vanished flit and one link reset injected. The pipeline model
(``model/tx_pipeline.m``) steps the transmit pipeline one link clock at a
time against the peer's staging FIFO and receive regions. Both are explored
exhaustively by the model checker Rumur (Debian package ``rumur``).

You run both with ``make model`` from the top of the repository, or with
``make -C model``. The generated C and the verifiers go to ``build/model``,
together with one log per model. The run is not part of CI.

===================================  ============================================
Command                              Result
===================================  ============================================
``make -C model``                    builds and runs both models
``make -C model run-X``              builds and runs model ``X`` alone
``make -C model early-timeout``      runs the message model with a retry timeout
                                     shorter than the round trip, and fails
                                     unless the model finds the fault
``make -C model no-stall-replay``    runs the message model without the replay
                                     on a stalled acknowledge, and fails unless
                                     the model finds a deadlock, a liveness
                                     violation or a failed assertion or
                                     invariant
===================================  ============================================

A model fails the run when it finds an assertion or invariant violation, a
liveness violation, a cover property that is never reached, or a deadlock, and
when it does not finish within 300 seconds. The verifiers use four threads,
and the C is compiled with ``gcc -O2 -mcx16``.

Fields that carry no information in a state (the slots of an empty channel,
freed retry-buffer entries, a replay pointer outside a replay) are undefined
in both models, so that states differing only there are counted once.

Message model
-------------

End A sends headers of one class to end B, and B grants the credits for them.
Both directions carry sequenced HDR flits (headers from A, credit returns from
B) and the unsequenced NULL, RETRY_REQ, REPLAY_START and INIT flits, so the
retry rules are exercised in both directions.

==========================  ==========================================
Parameter                   Value
==========================  ==========================================
sequence numbers            modulo 3
retry window                2 unacknowledged flits
credit pools                own pool (limit 1) and VNA (limit 1)
receive region at B         2 entries
headers sent by A           3
channel, each direction     2 flits
faults in total             1, corrupted or vanished, on any flit in
                            either direction
link resets                 1, of either end while it is ACTIVE
==========================  ==========================================

The rolling CRC is abstracted. Each sequenced flit carries, invisibly to the
ends, its sequence number, whether it was the first flit after
initialization, and the initialization epoch of its sender. A receiver
accepts a sequenced flit only when it is the next one of the same chain, so a
flit out of sequence or from before a reset fails as it would on the real
CRC.

A fault hits the flit at the head of a channel. A corrupted flit is delivered
as a flit in error. A vanished flit (as when the PHY changes rate) is taken
off the channel and the receiver never sees it. It can be of any kind and go
in either direction. A vanished sequenced flit is found by the receiver only
when the next sequenced flit fails the rolling CRC.

The model checks the following.

- B's region never holds more than 2 headers, no grant raises a credit above
  its limit, a header never arrives without a granted credit, and
  ``held + granted`` never exceeds a pool's limit.
- The retry window never reaches the sequence space.
- B's mesh stop takes every header once and in order. A header may be
  skipped only after a link reset.
- A replay reads only ring entries that still hold the flit sent at that
  number.
- From every reachable state, a state is reachable in which every header is
  delivered or lost, both ends are ACTIVE and in NORMAL, and A has nothing
  unacknowledged (a liveness property in Rumur's sense). Because the errors and
  resets are bounded, every path eventually runs without them, so this also
  rules out a livelock that needs no further error.

Cover properties show that the model reaches each of these cases.

==========================================  ==================================
Cover                                       Case
==========================================  ==================================
``window full`` and ``window full at B``    acknowledges withheld until the
                                            retry window fills
``peer reset while a header is held``       a link reset while B holds
                                            undelivered headers
``replay while the region is full``         a replay toward B while B's region
                                            is full
``vanished flit replayed on a stall``       a vanished flit recovered by the
                                            stall replay, with all traffic
                                            finished
``done after a reset``                      all traffic finished after a reset
==========================================  ==================================

The retry timeout is modelled as a request that may repeat only once the
previous request and any REPLAY_START answering it have left both channels.
This stands for the lower bound of Hobby-LL specification, section Receiver
rules, ``2L + R + 3`` link clocks, which keeps the timeout longer than the
round trip from a RETRY_REQ to its REPLAY_START. Setting ``TIMEOUT_AFTER_RTT`` to false lets the request repeat at any
time in RETRY_WAIT (target ``early-timeout``).

Both ends replay on a stalled acknowledge. The rule *acknowledge stall
replay* may fire at an end that is ACTIVE, has unacknowledged flits and runs
no replay (no REPLAY_START pending and no flit left to replay). It then acts
exactly as a RETRY_REQ for the oldest unacknowledged number: REPLAY_START
with ``S`` the oldest number and ``E`` the next new number, then the flits
``S`` to ``E - 1``. The stall count is not modelled. The rule waits instead
until nothing can move the end's acknowledge any more, which stands for a
count that exceeds the acknowledge round trip, as the lower bound of
``RETRY_TIMEOUT`` in Hobby-LL specification, section Replay, requires. That
is the case when all of the following hold:

- none of the end's own HDR flits is still in the channel,
- no flit in the channel from the peer carries an acknowledge that would move
  the window,
- the peer, if ACTIVE, expects the oldest unacknowledged number or a number
  outside the window.

Setting ``STALL_REPLAY`` to false removes the rule (target
``no-stall-replay``).

The retry buffer is the block's ring of 256 entries, one per sequence number.
An acknowledge moves the window at once, also during a replay, but the ring
entry keeps the flit that was sent until a new flit is written at that
number. No new flit is written while a replay runs, so a replay always reads
the copy that was sent, even when the acknowledge has moved past it. The
model frees an entry as soon as it lies neither in the window nor in the
rest of a running replay, so that the kept copies add no states. A replayed
flit that the receiver has already accepted is caught as in the block. The
receiver sees a REPLAY_START whose ``S`` differs from its expected number,
counts an error, enters RETRY_WAIT and asks for its expected number.

The quiet period after a link reset is modelled as ending once the peer has
received one of the reset end's INIT flits and every flit that the peer sent
before that has arrived.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Data flits, lines and poison. Only one class and one virtual network are
  present, and an HDR flit holds at most one header.
- Headers from B to A, and grants from A to B.
- A second link reset, and a reset of an end that is still in INIT.
- A second fault of any kind. With two faults (two corrupted flits, or one
  vanished and one corrupted) the model with the stall replay did not finish
  within 300 seconds, at 30 million states and more. Cutting the headers to 2
  did not help (21 million states at 200 seconds). Because of this, a lost
  RETRY_REQ, errors in both directions within one round trip and a fault
  during a recovery are not checked by the model. They are left to the
  testbench cases ``retry_req_lost`` and ``errors_both_directions``.
- A stall replay that fires while the end's own later HDR flits are still on
  the link. The real count can expire then, when a flit goes out just before
  it.
- The error counters. An acknowledge or request outside the window is
  ignored but not counted.
- NULL flits are sent only when the acknowledge has changed or the channel is
  empty. The real block sends one in every idle clock, which adds no new
  state.
- The quiet period assumes that at least one of the INIT flits sent during it
  arrives good at the peer. With ``RETRY_TIMEOUT`` consecutive errors on the
  link this is not guaranteed.

Pipeline model
--------------

One rule is one link clock of the transmitter. In it the transmitter takes a
retry request, chooses the flit (REPLAY_START, a replayed flit, a data flit,
an inserted or new HDR flit, or NULL), applies the debits of the pick and a
credit return, updates the staging token count ``T``, and stores a new
sequenced flit. In the same clock the peer's staging FIFO writes one header
to its region and then takes the headers of the arriving flit. The link has
no latency in the model, so the FIFO fill is exactly the count that ``T``
models. Other rules, between clocks, stage headers, deliver lines, let the
peer's mesh stop take a header and return its credit, mark the next flit as
hit by an error, deliver a RETRY_REQ while the peer is in RETRY_WAIT, and
deliver an acknowledge.

==========================  ==========================================
Parameter                   Value
==========================  ==========================================
classes                     3: class 0 without a line, classes 1 and 2
                            with one
headers                     2 of class 0, 1 of each data class
credit pools                own pool of class 0 (limit 2), own pools of
                            classes 1 and 2 (limit 1), VNA (limit 1)
data flits per line         2 (3 in the design)
staging FIFO depth          3, with the leave test
                            ``max(T - 1, 0) + h <= 3`` (8 in the design)
retry window                3 flits (255 in the design)
errors                      1
own credit returns waiting  1
==========================  ==========================================

A FIFO of depth 3 keeps the design's property that a flit of three headers
fits only into an almost empty FIFO, so one three-header flit replayed after
a REPLAY_START already waits for room. The class 0 headers are staged at any
time, so that a pick of class 0 can coincide with the return of an earlier
class 0 credit.

The model checks the following.

- The staging FIFO never overflows, and ``T`` never falls below its fill.
- Every credit of every pool is counted exactly once: at the transmitter, in
  a stored flit not yet accepted, in the FIFO, in a region, or being
  returned. No count goes below zero or above its limit.
- Each class's headers arrive once and in order, including after a replay.
- A data header is picked only with its line present, an inserted HDR flit
  announces no data, and no data flit arrives unannounced.
- From every reachable state, a state is reachable in which every header has
  reached its region and the link is idle (liveness).

=========================================================  =====================
Cover                                                      Case
=========================================================  =====================
``replayed header flit held for tokens``                   NULL sent in place of
                                                           a replayed HDR flit
``header flit inserted between data flits``                insertion rule
``three headers in one flit``                              full pick
``credit return and debit of one pool in one clock``       both applied in one
                                                           clock
=========================================================  =====================

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sequence numbers and the CRC. The retry buffer is a queue, and an
  acknowledge frees the flits that the receiver has accepted.
- The link's latency, the peer's own traffic, and the acknowledges and
  requests that the transmitter sends for its receive direction.
- VN1, three of the six classes, and credit returns of more than one credit.
- The initial grants. Credits start at their limits, because the message
  model covers credits starting at zero.
- The transmit header queue and ``STAGE_DEPTH``. A class's head is either
  staged or not.
- Link and mesh resets.

Decisions
---------

The following rules were missing or open to two readings. Each was decided
as stated, and the specification now says so.

The line-present flag is registered
  A line that reaches the transmit data queue is seen by the pick one clock
  later. The model was built this way, and the flag cannot be combinational
  without lengthening the pick loop.

When a data header is eligible
  "Sent or scheduled" is read as: a DRS or NCB head is eligible only in a
  clock in which no data flit is owed. Both data classes may be picked into
  one flit, and their data flits follow in slot order.

The pick's room test
  It is the leave test applied to the flit being built, with ``T`` already
  counting every flit that leaves before it. The FIFO writes one header out
  before it takes the arriving ones, as the formula assumes.

Forgetting ``[S, E)``
  The receiver drops its record of the last replay window once its expected
  number reaches ``E``. Otherwise new flits whose numbers wrap into the range
  would have their acknowledges ignored.

Errors in RETRY_WAIT
  A flit in error in RETRY_WAIT is counted and dropped without a new request,
  and a REPLAY_START with another ``S`` is ignored. The timeout repeats the
  request.

The INIT flit that sets ``seen``
  The same flit ends INIT when it carries ``seen``. A good flit other than
  INIT that ends INIT is used as in ACTIVE, because it can be the peer's first
  sequenced flit. While ``seen`` is clear every flit but INIT is dropped, and
  an ACTIVE block ignores an INIT flit with ``seen`` set.

Quiet period after a link reset
  For ``RETRY_TIMEOUT`` link clocks after ``rst_lnk_n`` is released, the block
  sends INIT flits with ``seen`` clear and ignores everything it receives (see
  the first counterexample).

Errors in INIT with ``seen`` set
  They put the receiver in RETRY_WAIT, and the RETRY_REQ goes out once the
  block is ACTIVE (see the second counterexample).

Retry timeout
  ``RETRY_TIMEOUT`` must be at least ``2L + R + 3`` link clocks (Hobby-LL
  specification, section Receiver rules), which exceeds the round trip from a
  RETRY_REQ to its REPLAY_START (see the third counterexample).

Timing of the stall replay
  The stall count restarts whenever the acknowledge moves, so the model lets
  the replay fire only once no flit in flight and no state of the peer can
  move the acknowledge (see the message model above). A replay that fires
  while such an acknowledge is on its way only adds the race below.

Fault budget
  The model injects one fault, a corrupted or a vanished flit. With the stall
  replay in place, any budget of two faults made the run too long.

Acknowledged flits in the ring
  An acknowledge moves the window during a replay, and the replay goes on
  reading the kept copies. This is how the ring of the block behaves, and no
  rule is added for it.

Counterexamples
---------------

Each counterexample below was found against the rules as they stood before
the decision named, and each must become a directed testbench case.

Stale INIT flit after a link reset
  With INIT handled as first written, the model stopped with *header without
  a granted credit*. Trace, after the reset rules of ``seen`` were settled:

  1. A and B exchange INIT flits. B goes ACTIVE on A's INIT with ``seen`` set.
     A second INIT from A, also with ``seen`` set, is still on the link to B.
  2. B grants a credit. A, in INIT with ``seen`` set, takes the grant flit,
     goes ACTIVE and sends a header on that credit.
  3. B's link is reset. B then takes A's old INIT with ``seen`` set and goes
     ACTIVE at once, with no grants, without A ever seeing an INIT with
     ``seen`` clear.
  4. A's header reaches B, which granted no credit for it.

  Fix: the quiet period after a link reset. Testbench case
  ``link_reset_during_peer_init``: reset one end's link within a few clocks
  of the peer leaving INIT, with a header sent on the first grant. Check that
  the peer re-initializes, counts the header's flit in ERR_LOST, and that no
  receive region exceeds its credits.

Flit in error while ending INIT
  The liveness property failed:

  1. After B's link reset, A is in INIT with ``seen`` set and B goes ACTIVE.
  2. B sends two credit grants (sequence numbers 0 and 1), which fill its
     retry window. Both reach A in error. A is in INIT and drops them
     without a request.
  3. B's NULL ends INIT at A, which acknowledges 0. Nobody asks for a replay,
     B's window stays full, and no header moves again.

  Fix: errors in INIT with ``seen`` set. Testbench case
  ``init_error_on_first_sequenced_flit``: corrupt the peer's first HDR flits
  after initialization while this end is still in INIT. Check that a
  RETRY_REQ for 0 follows and that the grants are replayed.

Retry timeout shorter than the round trip
  The request can repeat while the answer to the first one is on its way:

  1. A is in RETRY_WAIT and sends RETRY_REQ(0). B answers REPLAY_START(0, 0)
     and then sends a credit grant as flit 0.
  2. A's timeout fires before the answer arrives, and RETRY_REQ(0) is sent
     again.
  3. A takes REPLAY_START, returns to NORMAL and accepts flit 0.
  4. B takes the second request and restarts a replay from 0. A's next flit
     acknowledges 1 while B still replays the kept copy of flit 0.

  A then sees REPLAY_START(0, 1) while it expects 1 and asks again. With the
  ring's kept copies the model finds no fault in this case. With the request
  allowed to repeat at any time (target ``early-timeout``) the run found no
  error in 30.7 million states and did not finish within 300 seconds, so the
  target fails with *did not finish* and no longer shows a reason for the
  requirement. What a shorter timeout costs on the block is throughput, not
  data: each restarted REPLAY_START is an error at a receiver that has passed
  its ``S``, so requests and replays can follow one another for as long as the
  peer has traffic, and the model's properties do not measure that. Testbench
  case ``retry_req_repeat_after_lost_replay_start``: with RETRY_TIMEOUT at the
  bound of section Receiver rules, corrupt a REPLAY_START. Check that the
  request repeats once, the replay completes, and ERR_PROTO stays 0. Setting
  RETRY_TIMEOUT below that bound is not supported.

Vanished last flit
  Without the stall replay (target ``no-stall-replay``), the liveness property
  failed:

  1. After a link reset of A, both ends initialize again and B grants a
     credit. A sends its last header as HDR flit 0.
  2. Flit 0 vanishes on the way to B. Only unsequenced flits from A follow,
     so B never finds the loss and its expected number stays 0.
  3. A holds flit 0 unacknowledged for good, and B never receives the
     header.

  Fix: the replay on a stalled acknowledge at both ends. Testbench cases
  ``lost_header`` and ``lossy_traffic`` of the ``rate`` run lose every flit
  sent while the PHY changes rate, the first with one header as the only
  flit and the link idle afterwards, the second under traffic both ways.
  Each checks that every message is delivered.

Stall replay racing a retry request
  With an acknowledge that freed the ring entry at once, the model stopped
  in the following trace. A copy of the model with the vanished flit as its
  only fault and no link reset gives it:

  1. B sends two credit returns as flits 0 and 1. Flit 0 vanishes.
  2. Flit 1 fails the rolling CRC at A, and A sends RETRY_REQ(0).
  3. B's acknowledge has not moved since flit 0, and its stall replay fires
     before the request arrives. B sends REPLAY_START(0, 2) and flit 0.
  4. A returns to NORMAL, accepts flit 0 and sends an HDR flit that
     acknowledges 1.
  5. B takes RETRY_REQ(0), which lies in its window, and restarts the replay
     from 0. The acknowledge 1 then moves B's window past flit 0, which B
     still has to replay.

  The real count can expire in step 3 when flit 1 left less than a round
  trip before it. The ring still holds flit 0, so B replays the copy that
  was sent. A sees REPLAY_START(0, 2) while it expects 1, counts an error,
  enters RETRY_WAIT and sends RETRY_REQ(1), and B replays from 1. The model
  passes with the ring's kept copies (see the message model above).
  No testbench case makes this race yet. The bench's lossy rate changes can
  reach it, but none checks that it occurred.

The pipeline model found no fault in the rules as amended. Its checks were
seen to fail on deliberately broken copies (below). The following directed
cases come from its cover properties and from the message model's covers.

=========================================  =====================================
Testbench case                             Stimulus and check
=========================================  =====================================
``replay_token_hold``                      error on a three-header flit sent
                                           into a nearly full staging FIFO,
                                           then five three-header flits
                                           replayed back to back. NULL flits
                                           fill the holds, and no header is
                                           dropped at the receiver.
``header_insert_between_data``             a line of one data class in flight
                                           while a class without a line and a
                                           credit return wait. The inserted
                                           flit announces no data.
``credit_return_with_debit``               a credit return of a pool in the
                                           clock of a debit of that pool. The
                                           count moves by the net change.
``ack_window_full``                        acknowledges withheld until 255
                                           flits are outstanding. The sender
                                           sends only unsequenced flits and
                                           frees all of them on the
                                           acknowledge.
``retry_req_lost``                         error on a RETRY_REQ. The request
                                           repeats after RETRY_TIMEOUT.
``errors_both_directions``                 errors on HDR flits in both
                                           directions within one round trip.
                                           Both replays complete.
``peer_reset_with_held_class``             one class held at B, link reset of
                                           A. B grants only its free entries.
``replay_into_full_region``                a replay toward an end whose region
                                           of one class is full.
=========================================  =====================================

Checks seen to fail
-------------------

Each check was seen to fail once on a broken copy of a model.

======================================  =====================================
Broken copy                             Result
======================================  =====================================
no quiet period after a link reset      *header without a granted credit*
errors in INIT dropped                  liveness property violated
ring entry freed by an acknowledge      *replay reads a freed ring entry*
during a replay
no replay on a stalled acknowledge      liveness property violated
replayed flits not counted in ``T``     invariant *tokens cover the staging
                                        FIFO* failed
credit return lost when a debit of      invariant *credit conservation*
the same pool falls in its clock        failed
data header picked without its line     *data header picked without its
                                        line*
replay ignoring the token test          *token count above the FIFO depth*
run limit of 5 seconds                  *did not finish*, make exits
                                        non-zero
======================================  =====================================

Run results
-----------

Every run below used four threads pinned to three cores. The message model
has the stall replay and one fault, corrupted or vanished. Every cover
property of both models was reached. The times depend on the load of the
machine. The same message model finished in 75 seconds in a run on a less
loaded machine, so its margin to the 300-second limit is small.

=====================  ==========  ============  =========  ======================
Run                    States      Rules fired   Time       Result
=====================  ==========  ============  =========  ======================
``run-link_messages``  7,993,589   29,176,189    215 s      passed
``run-tx_pipeline``    3,009,504   9,785,109     65 s       passed
``no-stall-replay``    932,787     3,460,225     23 s       liveness violated, as
                                                            required
``early-timeout``      30,720,000  39,149,387    300 s      no error found, did
                       or more     or more                  not finish, make fails
=====================  ==========  ============  =========  ======================

The time includes the liveness proof that Rumur runs after the exploration,
which takes about half of the message model's time. The verifiers print, for
example::

  model: running link_messages (limit 300 s, 4 threads)
  	cover "window full" hit 1078443 times
  	cover "vanished flit replayed on a stall" hit 227251 times
  	cover "done after a reset" hit 1117548 times
  	No error found.
  	7993589 states, 29176189 rules fired in 215s.
  model: running tx_pipeline (limit 300 s, 4 threads)
  	cover "replayed header flit held for tokens" hit 45870 times
  	cover "credit return and debit of one pool in one clock" hit 660987 times
  	No error found.
  	3009504 states, 9785109 rules fired in 65s.

Larger pipeline models ran past or close to the five-minute limit and were
cut down: with every class holding two headers, class 0 staged at any time
and a retry window of 4, the exploration did not finish in 300 seconds.
