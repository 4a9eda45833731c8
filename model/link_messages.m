-- Hobby-LL link messages between two ends

const
  NSEQ: 3;
  WINDOW: 2;
  CHAN: 2;
  NHDR: 3;
  MAXERR: 1;
  MAXLOST: 1;
  MAXRESET: 1;
  REGION: 2;
  TIMEOUT_AFTER_RTT: true;
  STALL_REPLAY: true;

type
  Side: 0..1;
  Seq: 0..NSEQ-1;
  Kind: enum {HDR, NUL, RREQ, RSTART, INITF};
  Pool: enum {OWN, VNA};
  HdrId: 0..NHDR-1;
  Epoch: 0..1;

  -- seq, first and epoch stand for the rolling CRC and are not sent
  Flit: record
    kind: Kind;
    seq: Seq;
    first: boolean;
    epoch: Epoch;
    hasHdr: boolean;
    hid: HdrId;
    hpool: Pool;
    hasCr: boolean;
    crPool: Pool;
    ack: Seq;
    s: Seq;
    e: Seq;
    seen: boolean;
  end;

  Channel: record
    q: array[0..CHAN-1] of Flit;
    n: 0..CHAN;
  end;

  Entry: record
    id: HdrId;
    pool: Pool;
  end;

  State: enum {SINIT, SACTIVE};
  RxMode: enum {NORMAL, RWAIT};

  Node: record
    st: State;
    seen: boolean;
    quiet: boolean;
    epoch: Epoch;

    -- transmit
    next: Seq;
    oldest: Seq;
    sentAny: boolean;
    rbuf: array[Seq] of Flit;
    rsPending: boolean;
    rsS: Seq;
    rsE: Seq;
    replaying: boolean;
    rptr: Seq;
    rend: Seq;
    lastAck: Seq;
    credits: array[Pool] of 0..1;

    -- receive
    expected: Seq;
    seedZero: boolean;
    seedEpoch: Epoch;
    rmode: RxMode;
    winValid: boolean;
    winS: Seq;
    winE: Seq;
    rreqPending: boolean;
    rreqOut: boolean;

    -- receive header region of the one class
    granted: array[Pool] of 0..1;
    held: array[Pool] of 0..REGION;
    region: array[0..REGION-1] of Entry;
    regionN: 0..REGION;
  end;

var
  node: array[Side] of Node;
  ch: array[Side] of Channel;
  issued: 0..NHDR;
  picked: 0..NHDR;
  delivered: 0..NHDR;
  errors: 0..MAXERR;
  lost: 0..MAXLOST;
  resets: 0..MAXRESET;

  -- drain of the flits sent toward a reset end before its peer saw the reset
  peerSaw: boolean;
  drain: 0..CHAN;
  sentBefore: 0..CHAN;

  -- scenario marks for the cover properties
  resetWhileHeld: boolean;
  replayIntoFullRegion: boolean;
  stallReplayed: boolean;

-- helpers

function limit(p: Pool): 0..1;
begin
  return 1;
end;

function dist(a: Seq; b: Seq): Seq;
begin
  return (b + NSEQ - a) % NSEQ;
end;

function outstanding(e: Side): Seq;
begin
  return dist(node[e].oldest, node[e].next);
end;

function inWindow(e: Side; a: Seq): boolean;
begin
  return dist(node[e].oldest, a) <= outstanding(e);
end;

function inRange(x: Seq; s: Seq; e: Seq): boolean;
begin
  return dist(s, x) < dist(s, e);
end;

function busy(e: Side): boolean;
begin
  return node[e].rreqPending | node[e].rsPending | node[e].replaying;
end;

function kindInFlight(e: Side; k: Kind): boolean;
begin
  for i: 0..CHAN-1 do
    if i < ch[e].n then
      if ch[e].q[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Nothing in flight or at the peer can still move the acknowledge of end e.
-- This stands for a stall count that exceeds the round trip.
function ackStalled(e: Side): boolean;
var a: Seq;
begin
  if kindInFlight(e, HDR) then
    return false;
  end;
  for i: 0..CHAN-1 do
    if i < ch[1-e].n then
      if ch[1-e].q[i].kind != INITF then
        a := ch[1-e].q[i].ack;
        if a != node[e].oldest & inWindow(e, a) then
          return false;
        end;
      end;
    end;
  end;
  if node[1-e].st = SACTIVE then
    a := node[1-e].expected;
    if a != node[e].oldest & inWindow(e, a) then
      return false;
    end;
  end;
  return true;
end;

procedure push(e: Side; f: Flit);
begin
  assert ch[e].n < CHAN "channel full";
  ch[e].q[ch[e].n] := f;
  ch[e].n := ch[e].n + 1;
end;

procedure pop(e: Side);
begin
  if node[e].quiet & sentBefore > 0 then
    sentBefore := sentBefore - 1;
  end;
  if node[1-e].quiet & peerSaw then
    if drain > 0 then
      drain := drain - 1;
    end;
  end;
  for i: 0..CHAN-2 do
    ch[e].q[i] := ch[e].q[i+1];
  end;
  undefine ch[e].q[CHAN-1];
  ch[e].n := ch[e].n - 1;
end;

procedure clearTransmit(e: Side);
begin
  node[e].next := 0;
  node[e].oldest := 0;
  node[e].sentAny := false;
  undefine node[e].rbuf;
  node[e].rsPending := false;
  undefine node[e].rsS;
  undefine node[e].rsE;
  node[e].replaying := false;
  undefine node[e].rptr;
  undefine node[e].rend;
  node[e].lastAck := 0;
  for p: Pool do
    node[e].credits[p] := 0;
    node[e].granted[p] := 0;
  end;
end;

procedure clearReceive(e: Side);
begin
  node[e].expected := 0;
  node[e].seedZero := true;
  undefine node[e].seedEpoch;
  node[e].rmode := NORMAL;
  node[e].winValid := false;
  undefine node[e].winS;
  undefine node[e].winE;
  node[e].rreqPending := false;
  node[e].rreqOut := false;
end;

procedure rxError(e: Side);
begin
  node[e].rmode := RWAIT;
  node[e].rreqPending := true;
end;

-- ring entry still read by the window or a running replay
function kept(e: Side; x: Seq): boolean;
begin
  if inRange(x, node[e].oldest, node[e].next) then
    return true;
  end;
  if node[e].replaying then
    return inRange(x, node[e].rptr, node[e].rend);
  end;
  return false;
end;

-- The ring keeps an acknowledged flit until a new flit is written at its
-- number, and no new flit is written during a replay. Free an entry once
-- nothing reads it, so that acknowledged copies add no states.
procedure freeRing(e: Side);
begin
  for x: Seq do
    if !kept(e, x) then
      undefine node[e].rbuf[x];
    end;
  end;
end;

-- acknowledge in the transmit direction of end e
procedure takeAck(e: Side; a: Seq);
begin
  if inWindow(e, a) then
    node[e].oldest := a;
    freeRing(e);
  end;
end;

procedure startReplay(e: Side; s: Seq);
begin
  node[e].oldest := s;
  node[e].rsPending := true;
  node[e].rsS := s;
  node[e].rsE := node[e].next;
  node[e].replaying := s != node[e].next;
  if node[e].replaying then
    node[e].rptr := s;
    node[e].rend := node[e].next;
  else
    undefine node[e].rptr;
    undefine node[e].rend;
  end;
  freeRing(e);
  if e = 0 & node[1].regionN = REGION then
    replayIntoFullRegion := true;
  end;
end;

procedure acceptHeader(e: Side; id: HdrId; p: Pool);
begin
  assert e = 1 "headers flow from A to B";
  assert node[e].regionN < REGION "receive region overflow";
  assert node[e].granted[p] > 0 "header without a granted credit";
  node[e].granted[p] := node[e].granted[p] - 1;
  node[e].held[p] := node[e].held[p] + 1;
  node[e].region[node[e].regionN].id := id;
  node[e].region[node[e].regionN].pool := p;
  node[e].regionN := node[e].regionN + 1;
end;

procedure takeGrant(e: Side; p: Pool);
begin
  assert node[e].credits[p] < limit(p) "grant above the credit limit";
  node[e].credits[p] := node[e].credits[p] + 1;
end;

-- peer reset seen by an ACTIVE end, or own link reset
procedure reinit(e: Side; own: boolean);
begin
  assert node[e].epoch = 0 "second re-initialization";
  node[e].epoch := 1;
  clearTransmit(e);
  clearReceive(e);
  node[e].st := SINIT;
  node[e].seen := !own;
  if own then
    node[e].quiet := true;
    peerSaw := false;
    undefine drain;
    sentBefore := ch[e].n;
    if e = 0 then
      picked := issued;
    else
      for p: Pool do
        node[e].held[p] := 0;
      end;
      undefine node[e].region;
      node[e].regionN := 0;
    end;
  end;
end;

procedure goActive(e: Side);
begin
  node[e].st := SACTIVE;
end;

procedure useFlit(e: Side; f: Flit);
var ok: boolean;
begin
  switch f.kind
  case INITF:
    if !f.seen then
      reinit(e, false);
    end;

  case HDR:
    if node[e].rmode = NORMAL then
      ok := f.seq = node[e].expected &
            (f.first ? node[e].seedZero
                     : !node[e].seedZero & f.epoch = node[e].seedEpoch);
      if ok then
        if !(node[e].winValid & inRange(f.seq, node[e].winS, node[e].winE)) then
          takeAck(e, f.ack);
        end;
        node[e].expected := (node[e].expected + 1) % NSEQ;
        node[e].seedZero := false;
        node[e].seedEpoch := f.epoch;
        if node[e].winValid & node[e].expected = node[e].winE then
          node[e].winValid := false;
          undefine node[e].winS;
          undefine node[e].winE;
        end;
        if f.hasCr then
          takeGrant(e, f.crPool);
        end;
        if f.hasHdr then
          acceptHeader(e, f.hid, f.hpool);
        end;
      else
        rxError(e);
      end;
    end;

  case NUL:
    takeAck(e, f.ack);

  case RREQ:
    takeAck(e, f.ack);
    if inWindow(e, f.s) then
      startReplay(e, f.s);
    end;

  case RSTART:
    takeAck(e, f.ack);
    if f.s = node[e].expected then
      if node[e].rmode = RWAIT then
        node[e].rmode := NORMAL;
        node[e].rreqOut := false;
      end;
      if f.s != f.e then
        node[e].winValid := true;
        node[e].winS := f.s;
        node[e].winE := f.e;
      else
        node[e].winValid := false;
        undefine node[e].winS;
        undefine node[e].winE;
      end;
    elsif node[e].rmode = NORMAL then
      rxError(e);
    end;
  end;
end;

procedure receive(e: Side; f: Flit);
begin
  if f.kind = INITF & !f.seen & node[1-e].quiet & !peerSaw
     & sentBefore = 0 then
    peerSaw := true;
    drain := ch[e].n;
  end;
  if node[e].quiet then
    return;
  end;
  if node[e].st = SINIT then
    if f.kind = INITF then
      node[e].seen := true;
      if f.seen then
        goActive(e);
      end;
    elsif node[e].seen then
      goActive(e);
      useFlit(e, f);
    end;
  else
    useFlit(e, f);
  end;
end;

function newFlit(e: Side; k: Kind): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := k;
  if k != INITF then
    f.ack := node[e].expected;
  end;
  return f;
end;

procedure sendSequenced(e: Side; f: Flit);
var g: Flit;
begin
  g := f;
  g.seq := node[e].next;
  g.first := !node[e].sentAny;
  g.epoch := node[e].epoch;
  node[e].rbuf[node[e].next] := g;
  node[e].next := (node[e].next + 1) % NSEQ;
  node[e].sentAny := true;
  node[e].lastAck := node[e].expected;
  push(e, g);
end;

-- start state

startstate "link reset released"
  for e: Side do
    node[e].st := SINIT;
    node[e].seen := false;
    node[e].quiet := false;
    node[e].epoch := 0;
    clearTransmit(e);
    clearReceive(e);
    for p: Pool do
      node[e].held[p] := 0;
    end;
    undefine node[e].region;
    node[e].regionN := 0;
    ch[e].n := 0;
    undefine ch[e].q;
  end;
  issued := 0;
  picked := 0;
  delivered := 0;
  errors := 0;
  lost := 0;
  resets := 0;
  peerSaw := false;
  undefine drain;
  sentBefore := 0;
  resetWhileHeld := false;
  replayIntoFullRegion := false;
  stallReplayed := false;
end;

-- mesh stops

rule "A mesh stop presents a header"
  issued < NHDR
==>
begin
  issued := issued + 1;
end;

rule "B mesh stop takes a header"
  node[1].regionN > 0
==>
var id: HdrId;
var p: Pool;
begin
  id := node[1].region[0].id;
  p := node[1].region[0].pool;
  assert id >= delivered "header delivered twice or out of order";
  assert id = delivered | resets > 0 "header lost without a link reset";
  delivered := id + 1;
  node[1].held[p] := node[1].held[p] - 1;
  for i: 0..REGION-2 do
    node[1].region[i] := node[1].region[i+1];
  end;
  undefine node[1].region[REGION-1];
  node[1].regionN := node[1].regionN - 1;
end;

ruleset e: Side do

  -- transmit

  rule "send INIT"
    node[e].st = SINIT & ch[e].n < CHAN
  ==>
  var f: Flit;
  begin
    f := newFlit(e, INITF);
    f.seen := node[e].seen;
    push(e, f);
  end;

  rule "send RETRY_REQ"
    node[e].st = SACTIVE & node[e].rreqPending & ch[e].n < CHAN
  ==>
  var f: Flit;
  begin
    f := newFlit(e, RREQ);
    f.s := node[e].expected;
    node[e].rreqPending := false;
    node[e].rreqOut := true;
    node[e].lastAck := node[e].expected;
    push(e, f);
  end;

  rule "send REPLAY_START"
    node[e].st = SACTIVE & !node[e].rreqPending & node[e].rsPending
    & ch[e].n < CHAN
  ==>
  var f: Flit;
  begin
    f := newFlit(e, RSTART);
    f.s := node[e].rsS;
    f.e := node[e].rsE;
    node[e].rsPending := false;
    undefine node[e].rsS;
    undefine node[e].rsE;
    node[e].lastAck := node[e].expected;
    push(e, f);
  end;

  rule "send replayed flit"
    node[e].st = SACTIVE & !node[e].rreqPending & !node[e].rsPending
    & node[e].replaying & ch[e].n < CHAN
  ==>
  begin
    assert !isundefined(node[e].rbuf[node[e].rptr].kind)
      "replay reads a freed ring entry";
    push(e, node[e].rbuf[node[e].rptr]);
    node[e].rptr := (node[e].rptr + 1) % NSEQ;
    if node[e].rptr = node[e].rend then
      node[e].replaying := false;
      undefine node[e].rptr;
      undefine node[e].rend;
    end;
    freeRing(e);
  end;

  ruleset p: Pool do
    rule "A sends a header"
      e = 0 & node[e].st = SACTIVE & !busy(e) & ch[e].n < CHAN
      & outstanding(e) < WINDOW & picked < issued
      & node[e].credits[p] > 0 & (p = OWN | node[e].credits[OWN] = 0)
    ==>
    var f: Flit;
    begin
      f := newFlit(e, HDR);
      f.hasHdr := true;
      f.hid := picked;
      f.hpool := p;
      f.hasCr := false;
      node[e].credits[p] := node[e].credits[p] - 1;
      picked := picked + 1;
      sendSequenced(e, f);
    end;

    rule "B returns a credit"
      e = 1 & node[e].st = SACTIVE & !busy(e) & ch[e].n < CHAN
      & outstanding(e) < WINDOW
      & node[e].held[p] + node[e].granted[p] < limit(p)
    ==>
    var f: Flit;
    begin
      f := newFlit(e, HDR);
      f.hasHdr := false;
      f.hasCr := true;
      f.crPool := p;
      node[e].granted[p] := node[e].granted[p] + 1;
      sendSequenced(e, f);
    end;
  end;

  rule "send NULL"
    node[e].st = SACTIVE & !node[e].rreqPending & !node[e].rsPending
    & ch[e].n < CHAN
    & (node[e].lastAck != node[e].expected | ch[e].n = 0)
  ==>
  begin
    node[e].lastAck := node[e].expected;
    push(e, newFlit(e, NUL));
  end;

  -- receive

  rule "receive good flit"
    ch[1-e].n > 0
  ==>
  var f: Flit;
  begin
    f := ch[1-e].q[0];
    pop(1-e);
    receive(e, f);
  end;

  rule "receive flit in error"
    ch[1-e].n > 0 & errors < MAXERR
  ==>
  begin
    pop(1-e);
    errors := errors + 1;
    if !node[e].quiet & (node[e].st = SACTIVE | node[e].seen)
       & node[e].rmode = NORMAL then
      rxError(e);
    end;
  end;

  rule "flit vanishes"
    ch[1-e].n > 0 & errors < MAXERR & lost < MAXLOST
  ==>
  begin
    pop(1-e);
    errors := errors + 1;
    lost := lost + 1;
  end;

  rule "retry timeout"
    node[e].st = SACTIVE & node[e].rmode = RWAIT & node[e].rreqOut
    & !node[e].rreqPending
    & (!TIMEOUT_AFTER_RTT |
       (!kindInFlight(e, RREQ) & !node[1-e].rsPending
        & !kindInFlight(1-e, RSTART)))
  ==>
  begin
    node[e].rreqPending := true;
  end;

  -- replay from the oldest flit when the acknowledge stalls
  rule "acknowledge stall replay"
    STALL_REPLAY & node[e].st = SACTIVE & !node[e].rsPending
    & !node[e].replaying & outstanding(e) > 0 & ackStalled(e)
  ==>
  begin
    stallReplayed := true;
    startReplay(e, node[e].oldest);
  end;

  rule "quiet period ends"
    node[e].quiet & peerSaw & drain = 0
  ==>
  begin
    node[e].quiet := false;
    peerSaw := false;
    undefine drain;
  end;

  -- own link reset in mid-traffic

  rule "link reset"
    resets < MAXRESET & node[e].st = SACTIVE
  ==>
  begin
    resets := resets + 1;
    if node[1].regionN > 0 then
      resetWhileHeld := true;
    end;
    reinit(e, true);
  end;

end;

-- ownership

invariant "credits within limits"
  forall e: Side do forall p: Pool do
    node[e].credits[p] <= limit(p) & node[e].granted[p] <= limit(p)
    & node[e].held[p] + node[e].granted[p] <= limit(p)
  end end;

invariant "window below the sequence space"
  forall e: Side do outstanding(e) <= WINDOW end;

invariant "region holds what it counts"
  node[1].regionN = node[1].held[OWN] + node[1].held[VNA];

-- progress

liveness "all headers delivered or lost and the link idle"
  issued = NHDR & picked = NHDR & node[1].regionN = 0
  & node[0].st = SACTIVE & node[1].st = SACTIVE
  & outstanding(0) = 0 & node[0].rmode = NORMAL & node[1].rmode = NORMAL;

-- scenarios

cover "window full" outstanding(0) = WINDOW;
cover "window full at B" outstanding(1) = WINDOW;
cover "peer reset while a header is held" resetWhileHeld & resets = 1;
cover "replay while the region is full" replayIntoFullRegion;
cover "vanished flit replayed on a stall" stallReplayed & lost = MAXLOST & issued = NHDR & picked = NHDR & node[1].regionN = 0 & outstanding(0) = 0 & node[0].rmode = NORMAL & node[1].rmode = NORMAL;
cover "done after a reset" resets = 1 & issued = NHDR & picked = NHDR & node[1].regionN = 0 & node[0].st = SACTIVE & node[1].st = SACTIVE;
