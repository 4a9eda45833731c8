-- Hobby-LL transmit pipeline, one link clock per step

const
  NCLS: 3;
  NHDR: 2;
  DEPTH: 3;
  WINDOW: 3;
  LINE_FLITS: 2;
  MAXERR: 1;
  MAXDATA: 4;

type
  Cls: 0..NCLS-1;
  HdrId: 0..NHDR-1;
  Count: 0..NHDR;
  Slot: 0..WINDOW-1;
  Heads: 0..3;
  Kind: enum {HDR, DAT};
  Credit: enum {OWNPOOL, VNAPOOL};
  -- pools 0 to NCLS-1 are the own pools, NCLS is VNA
  Pool: 0..NCLS;
  PoolOrNone: 0..NCLS+1;

  Stored: record
    kind: Kind;
    h: Heads;
    has: array[Cls] of boolean;
    id: array[Cls] of HdrId;
    pool: array[Cls] of Credit;
    lines: 0..2;
  end;

  Entry: record
    c: Cls;
    pool: Credit;
  end;

var
  -- mesh side of the transmitter
  supplied: array[Cls] of Count;
  picked: array[Cls] of Count;
  lines: array[Cls] of Count;
  linePresent: array[Cls] of boolean;

  -- pick and output
  credits: array[Pool] of 0..2;
  tokens: 0..DEPTH;
  owed: 0..MAXDATA;
  prevData: boolean;
  returnWaiting: boolean;
  returnsLeft: 0..1;
  rot: Cls;

  -- retry buffer, oldest first
  buf: array[Slot] of Stored;
  nOut: 0..WINDOW;
  rsPending: boolean;
  replaying: boolean;
  rptr: 0..WINDOW;

  -- inputs latched for the next clock
  creditIn: PoolOrNone;
  errNext: boolean;
  requestIn: boolean;
  errors: 0..MAXERR;

  -- receiver
  retryWait: boolean;
  accepted: 0..WINDOW;
  fifo: array[0..DEPTH-1] of Entry;
  fifoN: 0..DEPTH;
  owedRx: 0..MAXDATA;
  nextId: array[Cls] of Count;
  held: array[Cls] of array[Credit] of 0..2;

  -- scenario marks
  replayHeld: boolean;
  inserted: boolean;
  fullFlit: boolean;
  returnWithDebit: boolean;

function hasLine(c: Cls): boolean;
begin
  return c != 0;
end;

function supply(c: Cls): Count;
begin
  return hasLine(c) ? 1 : NHDR;
end;

function limit(p: Pool): 0..2;
begin
  return p = 0 ? 2 : 1;
end;

function poolOf(c: Cls; k: Credit): Pool;
begin
  return k = OWNPOOL ? c : NCLS;
end;

function afterLeave(t: 0..DEPTH; h: Heads): 0..DEPTH+3;
begin
  return (t > 0 ? t - 1 : 0) + h;
end;

-- every credit of a pool is held, in flight, or returning
function creditsOut(p: Pool): 0..8;
var n: 0..8;
begin
  n := credits[p];
  if creditIn = p then
    n := n + 1;
  end;
  for c: Cls do
    for k: Credit do
      if poolOf(c, k) = p then
        n := n + held[c][k];
      end;
    end;
  end;
  for i: 0..DEPTH-1 do
    if i < fifoN then
      if poolOf(fifo[i].c, fifo[i].pool) = p then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..WINDOW-1 do
    if i >= accepted & i < nOut then
      if buf[i].kind = HDR then
        for c: Cls do
          if buf[i].has[c] then
            if poolOf(c, buf[i].pool[c]) = p then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

-- receiver side of one flit

procedure rxDrain();
var e: Entry;
begin
  if fifoN > 0 then
    e := fifo[0];
    for i: 0..DEPTH-2 do
      fifo[i] := fifo[i+1];
    end;
    undefine fifo[DEPTH-1];
    fifoN := fifoN - 1;
    assert held[e.c][e.pool] < limit(poolOf(e.c, e.pool)) "receive region overflow";
    held[e.c][e.pool] := held[e.c][e.pool] + 1;
  end;
end;

procedure rxSequenced(f: Stored; bad: boolean);
begin
  if retryWait then
    return;
  end;
  if bad then
    retryWait := true;
    return;
  end;

  -- data flit
  if f.kind = DAT then
    assert owedRx > 0 "data flit that no header announced";
    owedRx := owedRx - 1;
    accepted := accepted + 1;
    return;
  end;

  -- header flit
  assert fifoN + f.h <= DEPTH "staging FIFO overflow";
  assert owedRx = 0 | f.lines = 0 "inserted flit announces data";
  for c: Cls do
    if f.has[c] then
      assert f.id[c] = nextId[c] "header lost or duplicated";
      nextId[c] := nextId[c] + 1;
      fifo[fifoN].c := c;
      fifo[fifoN].pool := f.pool[c];
      fifoN := fifoN + 1;
    end;
  end;
  owedRx := owedRx + f.lines * LINE_FLITS;
  accepted := accepted + 1;
end;

-- one step of the pick

function eligible(c: Cls; insert: boolean; vnaFree: boolean; h: Heads): boolean;
begin
  if picked[c] = supplied[c] then
    return false;
  end;
  if credits[c] = 0 & !vnaFree then
    return false;
  end;
  if hasLine(c) & (insert | !linePresent[c] | owed > 0) then
    return false;
  end;
  return afterLeave(tokens, h + 1) <= DEPTH;
end;

function anyHeaderWithoutLine(): boolean;
var vnaFree: boolean;
begin
  vnaFree := credits[NCLS] > 0;
  for c: Cls do
    if !hasLine(c) & eligible(c, true, vnaFree, 0) then
      return true;
    end;
  end;
  return false;
end;

startstate "link active"
  for c: Cls do
    supplied[c] := 0;
    picked[c] := 0;
    lines[c] := 0;
    linePresent[c] := false;
    nextId[c] := 0;
    for k: Credit do
      held[c][k] := 0;
    end;
  end;
  for p: Pool do
    credits[p] := limit(p);
  end;
  tokens := 0;
  owed := 0;
  prevData := false;
  returnWaiting := false;
  returnsLeft := 1;
  rot := 0;
  undefine buf;
  nOut := 0;
  rsPending := false;
  replaying := false;
  undefine rptr;
  creditIn := NCLS + 1;
  errNext := false;
  requestIn := false;
  errors := 0;
  retryWait := false;
  accepted := 0;
  undefine fifo;
  fifoN := 0;
  owedRx := 0;
  replayHeld := false;
  inserted := false;
  fullFlit := false;
  returnWithDebit := false;
end;

-- environment between clocks

ruleset c: Cls do
  rule "mesh stop stages a header"
    supplied[c] < supply(c)
  ==>
  begin
    supplied[c] := supplied[c] + 1;
  end;

  rule "line arrives"
    hasLine(c) & lines[c] < supplied[c] - picked[c]
  ==>
  begin
    lines[c] := lines[c] + 1;
  end;

  ruleset k: Credit do
    rule "peer mesh stop takes a header and returns its credit"
      held[c][k] > 0 & creditIn = NCLS + 1
    ==>
    begin
      held[c][k] := held[c][k] - 1;
      creditIn := poolOf(c, k);
    end;
  end;
end;

rule "own credit return waits"
  !returnWaiting & returnsLeft > 0
==>
begin
  returnsLeft := returnsLeft - 1;
  returnWaiting := true;
end;

rule "next flit hit by an error"
  errors < MAXERR & !errNext
==>
begin
  errors := errors + 1;
  errNext := true;
end;

rule "RETRY_REQ arrives"
  retryWait & !requestIn
==>
begin
  requestIn := true;
end;

rule "acknowledge arrives"
  accepted > 0 & (!replaying | accepted <= rptr)
==>
begin
  for i: 0..WINDOW-1 do
    if i + accepted < WINDOW then
      buf[i] := buf[i + accepted];
    else
      undefine buf[i];
    end;
  end;
  nOut := nOut - accepted;
  if replaying then
    rptr := rptr - accepted;
  end;
  accepted := 0;
end;

-- one link clock

rule "link clock"
  true
==>
var f: Stored;
var send: boolean;
var bad: boolean;
var h: Heads;
var vnaFree: boolean;
var insert: boolean;
var fresh: boolean;
var c: Cls;
var debit: array[Pool] of 0..1;
begin
  undefine f;
  send := false;
  fresh := false;
  h := 0;
  bad := errNext;
  errNext := false;
  for p: Pool do
    debit[p] := 0;
  end;

  -- take a retry request
  if requestIn then
    requestIn := false;
    for i: 0..WINDOW-1 do
      if i + accepted < WINDOW then
        buf[i] := buf[i + accepted];
      else
        undefine buf[i];
      end;
    end;
    nOut := nOut - accepted;
    accepted := 0;
    rsPending := true;
    replaying := nOut > 0;
    if replaying then
      rptr := 0;
    else
      undefine rptr;
    end;
  end;

  -- choose the flit
  if rsPending then
    rsPending := false;
    if !bad then
      retryWait := false;
    end;
  elsif replaying then
    f := buf[rptr];
    if f.kind = DAT | afterLeave(tokens, f.h) <= DEPTH then
      send := true;
      h := f.kind = HDR ? f.h : 0;
      rptr := rptr + 1;
      if rptr = nOut then
        replaying := false;
        undefine rptr;
      end;
    else
      replayHeld := true;
      undefine f;
    end;
  elsif nOut < WINDOW then
    insert := owed > 0 & prevData
              & (returnWaiting | anyHeaderWithoutLine());
    if owed > 0 & !insert then
      f.kind := DAT;
      owed := owed - 1;
      send := true;
      fresh := true;
    else
      -- pick up to three heads in rotating order
      f.kind := HDR;
      f.lines := 0;
      vnaFree := credits[NCLS] > 0;
      for i: 0..NCLS-1 do
        c := (rot + i) % NCLS;
        if eligible(c, insert | owed > 0, vnaFree, h) then
          assert !hasLine(c) | lines[c] > 0 "data header picked without its line";
          f.has[c] := true;
          f.id[c] := picked[c];
          picked[c] := picked[c] + 1;
          if credits[c] > 0 then
            f.pool[c] := OWNPOOL;
            debit[c] := 1;
          else
            f.pool[c] := VNAPOOL;
            debit[NCLS] := 1;
            vnaFree := false;
          end;
          if hasLine(c) then
            lines[c] := lines[c] - 1;
            f.lines := f.lines + 1;
          end;
          h := h + 1;
        else
          f.has[c] := false;
        end;
      end;
      f.h := h;
      if h > 0 | returnWaiting then
        send := true;
        fresh := true;
        returnWaiting := false;
        owed := owed + f.lines * LINE_FLITS;
        if insert then
          inserted := true;
        end;
        if h = 3 then
          fullFlit := true;
        end;
      else
        undefine f;
      end;
    end;
  end;

  -- debits and the credit return of this clock
  for p: Pool do
    if creditIn = p then
      if debit[p] = 1 then
        returnWithDebit := true;
      end;
      assert credits[p] - debit[p] + 1 <= limit(p) "credit above the limit";
      credits[p] := credits[p] - debit[p] + 1;
    else
      assert credits[p] >= debit[p] "credit below zero";
      credits[p] := credits[p] - debit[p];
    end;
  end;
  creditIn := NCLS + 1;

  -- staging tokens
  assert afterLeave(tokens, h) <= DEPTH "token count above the FIFO depth";
  tokens := afterLeave(tokens, h);

  -- store a new flit
  if send & fresh then
    buf[nOut] := f;
    nOut := nOut + 1;
  end;

  -- receiver
  rxDrain();
  if send then
    rxSequenced(f, bad);
  elsif bad then
    retryWait := true;
  end;

  prevData := send & f.kind = DAT;
  rot := (rot + 1) % NCLS;
  for i: Cls do
    linePresent[i] := lines[i] > 0;
  end;
end;

invariant "tokens cover the staging FIFO"
  fifoN <= tokens;

invariant "credit conservation"
  forall p: Pool do creditsOut(p) = limit(p) end;

liveness "every header delivered and the link idle"
  (forall c: Cls do nextId[c] = supply(c) end)
  & fifoN = 0 & owed = 0 & owedRx = 0 & !retryWait;

cover "replayed header flit held for tokens" replayHeld;
cover "header flit inserted between data flits" inserted;
cover "three headers in one flit" fullFlit;
cover "credit return and debit of one pool in one clock" returnWithDebit;
