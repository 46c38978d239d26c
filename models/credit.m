-- Credit classes, placeholders and release lists of the broker

const
  SLICES: 2;
  FRAMES: 3;            -- frames alive at once, at most BUDGET
  DATAGRAMS: 2;
  LATERS: 2;            -- later fragments per datagram
  QUEUE_DEPTH: 2;       -- release queue entries per source and tool
  LIST_DEPTH: 6;        -- owner release list entries, marks included
  MAX_POOL: 2;
  CONTEXTS: 2;          -- contexts per owner
  WALKER_DEPTH: 2;      -- chain records in the walker FIFO
  BUDGET: 3;            -- arrivals between two empty states
  UNFRAGMENTED: 3;      -- unfragmented arrivals among them, at most BUDGET
  REPEATS: false;       -- a datagram may repeat its first fragment once, on another tap
  DISCARDS: true;       -- a tool may be disabled
  FIRST_POOL: 0;        -- pool settings checked, of 0..2 (see the start state)
  LAST_POOL: 0;
  APPEND_NEWEST: true;  -- uncovered fragments join the newest group, else the first
  EXEMPT_FULL_QUEUE: true;  -- a datagram sent uncovered for a full queue leaves the order rules

type
  Slice: scalarset(SLICES);    -- tap, source, owner and tool i form slice i
  FrameId: scalarset(FRAMES);
  Dgram: scalarset(DATAGRAMS);
  CtxId: scalarset(CONTEXTS);
  Rank: 0..FRAMES-1;
  Count: 0..MAX_POOL;
  PoolSize: 1..MAX_POOL;

  Kind: enum { UNFRAG, FIRST, LATER };
  Charge: enum { NO_CHARGE, POOL, RESERVE };
  ContextState: enum { CLOSED, HOLDING, RELEASED };

  Frame: record
    kind: Kind;
    tap: Slice;
    flow: Slice;                -- the tool map sends flow f to tool f
    dgram: Dgram;
    covered: boolean;           -- a placeholder was queued for it
    charge: Charge;
    context_credit: boolean;    -- still carries its context credit
    seq: Rank;                  -- arrival rank on its tap
    pos: Rank;                  -- place in the flow chain of its tap
    placed: boolean;            -- pos is defined
    overtaken: boolean;         -- a later frame of its chain has left
    context: CtxId;             -- context that linked it into a list
  end;

  QueueEntry: record
    placeholder: boolean;
    frame: FrameId;
    owner: Slice;
  end;

  -- A mark answers an empty group. Otherwise a group is its frames, the first
  -- of them flagged, and group_end is worked out at the grant.
  -- A chain record keeps only what the walker needs to free its frames, so a
  -- frame leaves the model when its chain is queued.
  ChainRecord: record
    cells: array [Slice] of 0..LATERS+1;     -- per source
    reserve: boolean;
  end;

  ListEntry: record
    mark: boolean;
    frame: FrameId;
    starts: boolean;
  end;

  Context: record
    state: ContextState;
    dgram: Dgram;
    tool: Slice;
    first_tap: Slice;
    opener: Slice;              -- source whose context credit it keeps
    notified: array [Slice] of boolean;   -- taps sent an open notice
    chain: array [0..LATERS-1] of FrameId;
    chain_len: 0..LATERS;
  end;

  -- The open group is kept beside the context, as in the owner's group RAM. A close
  -- leaves it, and only a list operation or the grant of its last frame changes it.
  Group: record
    open: boolean;              -- the group has a frame not yet granted
    tool: Slice;                -- list (tool, tap) of the group
    tap: Slice;
    tail: FrameId;              -- last frame of the group
  end;

  Datagram: record
    active: boolean;
    owner: Slice;
    flow: Slice;
    first_arrived: boolean;
    repeated: boolean;          -- its first fragment came a second time
    laters: 0..LATERS;          -- later fragments arrived
    first_tap: Slice;
    first_admitted: boolean;
    order_lost: boolean;        -- a fragment went without tool_valid for a full queue
    has_context: boolean;       -- a context of its owner is open for it
    context: CtxId;
  end;

var
  -- POOL SIZES
  cell_pool: PoolSize;
  context_pool: PoolSize;
  fifo_size: PoolSize;

  -- FRAMES AND DATAGRAMS
  budget: 0..BUDGET;
  unfragmented: 0..UNFRAGMENTED;
  live: array [FrameId] of boolean;
  fr: array [FrameId] of Frame;
  dg: array [Dgram] of Datagram;

  -- PARSERS
  cells: array [Slice] of array [Slice] of Count;      -- [source][owner]
  contexts: array [Slice] of array [Slice] of Count;
  known: array [Slice] of array [Dgram] of boolean;    -- datagram table
  waiting: array [Slice] of boolean;
  wait_frame: array [Slice] of FrameId;

  -- QUEUES AT THE SOURCE PORTS
  redq: array [Slice] of array [0..FRAMES-1] of FrameId;
  redq_len: array [Slice] of 0..FRAMES;
  relq: array [Slice] of array [Slice] of array [0..QUEUE_DEPTH-1] of QueueEntry;
  relq_len: array [Slice] of array [Slice] of 0..QUEUE_DEPTH;

  -- OWNERS
  ctx: array [Slice] of array [CtxId] of Context;                               -- [owner][context]
  group: array [Slice] of array [CtxId] of Group;
  free_waiting: array [Slice] of array [CtxId] of 0..FRAMES;                     -- free-list frames not yet granted
  reserve_free: array [Slice] of boolean;
  list: array [Slice] of array [Slice] of array [Slice] of array [0..LIST_DEPTH-1] of ListEntry;
  list_len: array [Slice] of array [Slice] of array [Slice] of 0..LIST_DEPTH;   -- [owner][tool][tap]
  free: array [Slice] of array [Slice] of array [0..FRAMES-1] of FrameId;
  free_len: array [Slice] of array [Slice] of 0..FRAMES;                         -- [owner][tool]
  walker: array [Slice] of array [0..WALKER_DEPTH-1] of ChainRecord;
  walker_len: array [Slice] of 0..WALKER_DEPTH;

  -- TOOLS
  fifo: array [Slice] of array [0..MAX_POOL-1] of FrameId;
  fifo_len: array [Slice] of 0..MAX_POOL;
  tx_credit: array [Slice] of Count;

  -- MESSAGES IN FLIGHT
  reserve_req: array [Slice] of boolean;
  reserve_req_owner: array [Slice] of Slice;
  cell_return: array [Slice] of array [Slice] of Count;
  context_return: array [Slice] of array [Slice] of Count;
  notice: array [Dgram] of array [Slice] of boolean;  -- context closed, per tap

-- FRAME TABLE

function TapCount(s: Slice): 0..FRAMES;
var n: 0..FRAMES;
begin
  n := 0;
  for x: FrameId do
    if live[x] & fr[x].tap = s then n := n + 1; end;
  end;
  return n;
end;

function FreeFrameExists(): boolean;
begin
  return exists x: FrameId do !live[x] end;
end;

-- Arrival ranks stay dense so equal histories give equal states.
procedure Remove(x: FrameId);
var s: Slice; r: Rank;
begin
  s := fr[x].tap;
  r := fr[x].seq;
  live[x] := false;
  undefine fr[x];
  for y: FrameId do
    if live[y] & fr[y].tap = s then
      if fr[y].seq > r then fr[y].seq := fr[y].seq - 1; end;
      if fr[y].placed & fr[y].pos > r then fr[y].pos := fr[y].pos - 1; end;
    end;
  end;
end;

-- Every loss goes through here and is counted by the reason's counter.
procedure Drop(x: FrameId);
begin
  Remove(x);
end;

-- QUEUES

procedure RelqPush(s: Slice; t: Slice; e: QueueEntry);
begin
  assert relq_len[s][t] < QUEUE_DEPTH "release queue overrun";
  relq[s][t][relq_len[s][t]] := e;
  relq_len[s][t] := relq_len[s][t] + 1;
end;

procedure RelqPop(s: Slice; t: Slice);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < relq_len[s][t] then relq[s][t][i] := relq[s][t][i + 1]; end;
  end;
  relq_len[s][t] := relq_len[s][t] - 1;
  undefine relq[s][t][relq_len[s][t]];
end;

procedure RedqPush(s: Slice; x: FrameId);
begin
  assert redq_len[s] < FRAMES "redirect queue overrun";
  redq[s][redq_len[s]] := x;
  redq_len[s] := redq_len[s] + 1;
end;

procedure RedqPop(s: Slice);
begin
  for i := 0 to FRAMES - 2 do
    if i + 1 < redq_len[s] then redq[s][i] := redq[s][i + 1]; end;
  end;
  redq_len[s] := redq_len[s] - 1;
  undefine redq[s][redq_len[s]];
end;

procedure ListPushFrame(o: Slice; t: Slice; s: Slice; x: FrameId; starts: boolean; c: CtxId);
var e: ListEntry;
begin
  fr[x].context := c;
  assert list_len[o][t][s] < LIST_DEPTH "release list overrun";
  undefine e;
  e.mark := false;
  e.frame := x;
  e.starts := starts;
  list[o][t][s][list_len[o][t][s]] := e;
  list_len[o][t][s] := list_len[o][t][s] + 1;
end;

procedure ListPushMark(o: Slice; t: Slice; s: Slice);
var e: ListEntry;
begin
  assert list_len[o][t][s] < LIST_DEPTH "release list overrun";
  undefine e;
  e.mark := true;
  list[o][t][s][list_len[o][t][s]] := e;
  list_len[o][t][s] := list_len[o][t][s] + 1;
end;

procedure ListPop(o: Slice; t: Slice; s: Slice);
begin
  for i := 0 to LIST_DEPTH - 2 do
    if i + 1 < list_len[o][t][s] then list[o][t][s][i] := list[o][t][s][i + 1]; end;
  end;
  list_len[o][t][s] := list_len[o][t][s] - 1;
  undefine list[o][t][s][list_len[o][t][s]];
end;

-- The appended frame is linked behind the group's last frame, which moves
-- the group's end.
procedure ListInsertAfter(o: Slice; t: Slice; s: Slice; tail: FrameId; x: FrameId; c: CtxId);
var at: 0..LIST_DEPTH; found: boolean; e: ListEntry;
begin
  fr[x].context := c;
  found := false;
  at := 0;
  for i := 0 to LIST_DEPTH - 1 do
    if !found & i < list_len[o][t][s] then
      if !list[o][t][s][i].mark then
        if list[o][t][s][i].frame = tail then found := true; at := i + 1; end;
      end;
    end;
  end;
  assert found "open group has no last frame in its list";
  assert list_len[o][t][s] < LIST_DEPTH "release list overrun";
  for i := LIST_DEPTH - 1 to 1 by -1 do
    if i > at & i <= list_len[o][t][s] then
      list[o][t][s][i] := list[o][t][s][i - 1];
    end;
  end;
  undefine e;
  e.mark := false;
  e.frame := x;
  e.starts := false;
  list[o][t][s][at] := e;
  list_len[o][t][s] := list_len[o][t][s] + 1;
end;

-- The context counts its frames in the free list until they are granted.
procedure FreePush(o: Slice; t: Slice; x: FrameId; c: CtxId);
begin
  assert free_len[o][t] < FRAMES "free list overrun";
  fr[x].context := c;
  free_waiting[o][c] := free_waiting[o][c] + 1;
  free[o][t][free_len[o][t]] := x;
  free_len[o][t] := free_len[o][t] + 1;
end;

procedure FreePop(o: Slice; t: Slice);
begin
  for i := 0 to FRAMES - 2 do
    if i + 1 < free_len[o][t] then free[o][t][i] := free[o][t][i + 1]; end;
  end;
  free_len[o][t] := free_len[o][t] - 1;
  undefine free[o][t][free_len[o][t]];
end;

-- CREDIT RETURNS

procedure ReturnContext(s: Slice; o: Slice);
begin
  assert context_return[s][o] < MAX_POOL "context return overflow";
  context_return[s][o] := context_return[s][o] + 1;
end;

procedure ReturnCells(s: Slice; o: Slice; charge: Charge);
begin
  if charge = RESERVE then
    assert !reserve_free[o] "reserve returned twice";
    reserve_free[o] := true;
  else
    assert charge = POOL "fragment without cells";
    assert cell_return[s][o] < MAX_POOL "cell return overflow";
    cell_return[s][o] := cell_return[s][o] + 1;
  end;
end;

-- Cells go back when the fragment has crossed to its tool.
procedure ReleaseCells(x: FrameId);
begin
  ReturnCells(fr[x].tap, dg[fr[x].dgram].owner, fr[x].charge);
  fr[x].charge := NO_CHARGE;
end;

-- ADMISSION AT THE PARSER

-- A first fragment takes its place in the flow of its own tap, and the
-- fragments of its tap that came before it move up to sit just ahead of it.
procedure PlaceFirst(x: FrameId);
var d: Dgram; s: Slice;
begin
  d := fr[x].dgram;
  s := fr[x].tap;
  dg[d].first_tap := s;
  dg[d].first_admitted := true;
  fr[x].placed := true;
  fr[x].pos := fr[x].seq;
  for y: FrameId do
    if live[y] & y != x & fr[y].tap = s & fr[y].kind = LATER then
      if fr[y].dgram = d & !fr[y].placed then
        fr[y].placed := true;
        fr[y].pos := fr[x].seq;
      end;
    end;
  end;
end;

procedure SendRedirect(x: FrameId; charge: Charge);
var s: Slice; e: QueueEntry; d: Dgram;
begin
  s := fr[x].tap;
  d := fr[x].dgram;
  fr[x].charge := charge;
  fr[x].context_credit := (charge = POOL);
  RedqPush(s, x);
  if fr[x].covered then
    undefine e;
    e.placeholder := true;
    e.owner := dg[d].owner;
    RelqPush(s, fr[x].flow, e);
  end;
  if fr[x].kind = FIRST then
    known[s][d] := true;
    if !dg[d].first_admitted then PlaceFirst(x); end;
  end;
end;

-- OWNER RECEIVE

procedure WalkerOpen(o: Slice);
begin
  assert walker_len[o] < WALKER_DEPTH "walker FIFO overrun";
  for s: Slice do walker[o][walker_len[o]].cells[s] := 0; end;
  walker[o][walker_len[o]].reserve := false;
  walker_len[o] := walker_len[o] + 1;
end;

-- The frame joins the newest chain record.
procedure WalkerPush(o: Slice; x: FrameId);
var n: 0..WALKER_DEPTH-1;
begin
  n := walker_len[o] - 1;
  if fr[x].charge = RESERVE then
    walker[o][n].reserve := true;
  else
    assert fr[x].charge = POOL "fragment without cells";
    walker[o][n].cells[fr[x].tap] := walker[o][n].cells[fr[x].tap] + 1;
  end;
  Drop(x);                      -- discard or expiry at the owner
end;

procedure WalkerPop(o: Slice);
begin
  for i := 0 to WALKER_DEPTH - 2 do
    if i + 1 < walker_len[o] then walker[o][i] := walker[o][i + 1]; end;
  end;
  walker_len[o] := walker_len[o] - 1;
  undefine walker[o][walker_len[o]];
end;

procedure Hold(o: Slice; c: CtxId; x: FrameId);
begin
  assert ctx[o][c].chain_len < LATERS "hold chain overrun";
  ctx[o][c].chain[ctx[o][c].chain_len] := x;
  ctx[o][c].chain_len := ctx[o][c].chain_len + 1;
end;

procedure FreeChain(o: Slice; c: CtxId);
begin
  for i := 0 to LATERS - 1 do
    if ctx[o][c].state = HOLDING & i < ctx[o][c].chain_len then
      WalkerPush(o, ctx[o][c].chain[i]);
    end;
  end;
end;

procedure OpenGroup(o: Slice; c: CtxId; t: Slice; s: Slice; x: FrameId);
begin
  group[o][c].open := true;
  group[o][c].tool := t;
  group[o][c].tap := s;
  group[o][c].tail := x;
end;

procedure CloseGroup(o: Slice; c: CtxId);
begin
  undefine group[o][c];
  group[o][c].open := false;
end;

procedure OpenContext(o: Slice; c: CtxId; d: Dgram; state: ContextState);
begin
  undefine ctx[o][c];
  ctx[o][c].state := state;
  ctx[o][c].dgram := d;
  ctx[o][c].chain_len := 0;
  dg[d].has_context := true;
  dg[d].context := c;
end;

procedure CloseContext(d: Dgram);
var o: Slice; c: CtxId;
begin
  o := dg[d].owner;
  c := dg[d].context;
  undefine ctx[o][c];
  ctx[o][c].state := CLOSED;
  dg[d].has_context := false;
  undefine dg[d].context;
end;

-- A datagram without a context takes the closed context named by pick. The
-- owner samples the enable of the list's tool when it takes the operation, and
-- a disabled tool's frames go to the walker instead of a list.
procedure OwnerReceive(x: FrameId; pick: CtxId; enabled: boolean);
var d: Dgram; o: Slice; s: Slice; t: Slice; c: CtxId;
begin
  d := fr[x].dgram;
  o := dg[d].owner;
  s := fr[x].tap;
  t := fr[x].flow;
  if dg[d].has_context then c := dg[d].context; else c := pick; end;

  if fr[x].kind = FIRST & ctx[o][c].state = RELEASED & !REPEATS then
    error "first fragment for a released context";
  end;

  if fr[x].kind = FIRST & ctx[o][c].state != RELEASED then
    if fr[x].context_credit then
      ReturnContext(s, o);
      fr[x].context_credit := false;
    end;
    if ctx[o][c].state = HOLDING then
      ReturnContext(ctx[o][c].opener, o);
    end;

    -- A discarded first fragment clears the group as an uncovered one does,
    -- because the context may still hold its previous datagram's group.
    if fr[x].covered & enabled then
      OpenGroup(o, c, t, s, x);
    else
      CloseGroup(o, c);
    end;

    -- held chain, then the first fragment, as a group, into the free list or freed
    if !enabled then
      if fr[x].covered then ListPushMark(o, t, s); end;
      WalkerOpen(o);
      FreeChain(o, c);
      WalkerPush(o, x);
    elsif fr[x].covered then
      for i := 0 to LATERS - 1 do
        if ctx[o][c].state = HOLDING & i < ctx[o][c].chain_len then
          ListPushFrame(o, t, s, ctx[o][c].chain[i], i = 0, c);
        end;
      end;
      ListPushFrame(o, t, s, x, ctx[o][c].state != HOLDING | ctx[o][c].chain_len = 0, c);
    else
      for i := 0 to LATERS - 1 do
        if ctx[o][c].state = HOLDING & i < ctx[o][c].chain_len then
          FreePush(o, t, ctx[o][c].chain[i], c);
        end;
      end;
      FreePush(o, t, x, c);
    end;

    OpenContext(o, c, d, RELEASED);
    ctx[o][c].tool := t;
    ctx[o][c].first_tap := s;
    for u: Slice do ctx[o][c].notified[u] := (u = s); end;
    return;
  end;

  -- A repeated first fragment of a released context is handled as a later
  -- fragment, and its open notice adds its tap to the close notices.
  if fr[x].kind = FIRST then
    ctx[o][c].notified[s] := true;
  end;

  -- Covered only with tool_valid, the context's tool and the context's first
  -- tap. A fragment from another tap would open a group that its own tap's
  -- earlier fragments, appended behind the newest group or in the free list,
  -- cannot hold back.
  if fr[x].covered & ctx[o][c].state = RELEASED & ctx[o][c].tool = t & ctx[o][c].first_tap = s then
    if fr[x].context_credit then
      ReturnContext(s, o);
      fr[x].context_credit := false;
    end;
    if enabled then
      ListPushFrame(o, t, s, x, true, c);
      if APPEND_NEWEST then OpenGroup(o, c, t, s, x); end;
    else
      -- the mark answers the placeholder, and the group stays where it was
      ListPushMark(o, t, s);
      WalkerOpen(o);
      WalkerPush(o, x);
    end;
    return;
  end;

  -- A placeholder that is not answered by a group of its own gets an empty
  -- group at once, because the tool scheduler waits at it for a group.
  if fr[x].covered then
    ListPushMark(o, t, s);
  end;

  if ctx[o][c].state = CLOSED then
    OpenContext(o, c, d, HOLDING);
    ctx[o][c].opener := s;
    fr[x].context_credit := false;
    Hold(o, c, x);
  elsif ctx[o][c].state = HOLDING then
    ReturnContext(s, o);
    fr[x].context_credit := false;
    Hold(o, c, x);
  else
    if fr[x].context_credit then
      ReturnContext(s, o);
      fr[x].context_credit := false;
    end;
    if !enabled then
      WalkerOpen(o);
      WalkerPush(o, x);
    elsif group[o][c].open then
      ListInsertAfter(o, group[o][c].tool, group[o][c].tap, group[o][c].tail, x, c);
      group[o][c].tail := x;
    else
      FreePush(o, ctx[o][c].tool, x, c);
    end;
  end;
end;

-- TOOL OUTPUT AND ORDER CHECK

function Before(y: FrameId; x: FrameId): boolean;
begin
  return fr[y].pos < fr[x].pos | (fr[y].pos = fr[x].pos & fr[y].seq < fr[x].seq);
end;

-- A frame that must go ahead of x but is still inside is marked. The order
-- is broken only if a marked frame reaches its tool, since a frame that is
-- later dropped and counted constrains nothing.
function Ordered(x: FrameId): boolean;
begin
  if fr[x].kind = UNFRAG then return true; end;
  return !dg[fr[x].dgram].order_lost;
end;

procedure CheckOrder(x: FrameId);
begin
  if Ordered(x) then
    assert !fr[x].overtaken "frame leaves after a frame that had to follow it";
  end;
  for y: FrameId do
    if live[y] & y != x & fr[y].tap = fr[x].tap & Ordered(x) & Ordered(y) then
      if fr[x].placed & fr[y].placed & fr[x].flow = fr[y].flow then
        if Before(y, x) then fr[y].overtaken := true; end;
      end;
      if fr[x].kind != UNFRAG & fr[y].kind != UNFRAG then
        if fr[x].dgram = fr[y].dgram & fr[y].seq < fr[x].seq then
          fr[y].overtaken := true;
        end;
      end;
    end;
  end;
end;

-- A grant of a disabled tool is a discard grant. It takes no release credit,
-- and the frame is dropped where it waits, with its list, group and cells moved
-- as for a sent frame.
procedure Grant(t: Slice; x: FrameId; discard: boolean);
var o: Slice;
begin
  assert fr[x].flow = t "frame granted to another flow's tool";
  if fr[x].kind != UNFRAG then
    o := dg[fr[x].dgram].owner;
    for c: CtxId do
      if group[o][c].open then
        if group[o][c].tail = x then CloseGroup(o, c); end;
      end;
    end;
    ReleaseCells(x);
    undefine fr[x].context;
  end;
  if !discard then
    assert tx_credit[t] > 0 "grant without release credit";
    assert fifo_len[t] < fifo_size "transmit FIFO overrun";
    tx_credit[t] := tx_credit[t] - 1;
    fifo[t][fifo_len[t]] := x;
    fifo_len[t] := fifo_len[t] + 1;
  else
    Drop(x);                    -- discard at the grant
  end;
end;

-- EMPTY SYSTEM

function DatagramFrame(x: FrameId; d: Dgram): boolean;
begin
  if !live[x] then return false; end;
  if fr[x].kind = UNFRAG then return false; end;
  return fr[x].dgram = d;
end;

function Empty(): boolean;
begin
  return (forall x: FrameId do !live[x] end)
       & (forall d: Dgram do !dg[d].active & (forall s: Slice do !notice[d][s] end) end)
       & (forall s: Slice do
            !waiting[s] & !reserve_req[s] & reserve_free[s] & walker_len[s] = 0
            & tx_credit[s] = fifo_size
            & (forall o: Slice do
                 cells[s][o] = cell_pool & contexts[s][o] = context_pool
                 & cell_return[s][o] = 0 & context_return[s][o] = 0
                 & relq_len[s][o] = 0
                 & (forall t: Slice do list_len[o][t][s] = 0 end)
               end)
          end);
end;

-- SETTLE AFTER EVERY RULE

-- A datagram leaves once nothing refers to it, and the arrival budget is
-- refilled whenever the system is empty.
procedure Settle();
begin
  for d: Dgram do
    if dg[d].active & !dg[d].has_context & (forall s: Slice do !notice[d][s] end) then
      if (forall s: Slice do !known[s][d] end) & (forall x: FrameId do !DatagramFrame(x, d) end) then
        undefine dg[d];
        dg[d].active := false;
        dg[d].has_context := false;
      end;
    end;
  end;
  if Empty() then
    budget := BUDGET;
    unfragmented := UNFRAGMENTED;
  end;
end;

-- RULE GUARDS

-- A first fragment comes again at most once, on a tap other than the one that
-- forwarded it, and only once the owner has released the context. A repeat
-- that reached the owner first would make the first one the repeat, which
-- then has no place in its own tap's flow.
function RepeatAllowed(d: Dgram; s: Slice): boolean;
begin
  if !REPEATS | dg[d].repeated | !dg[d].first_admitted | !dg[d].has_context then return false; end;
  return ctx[dg[d].owner][dg[d].context].state = RELEASED & dg[d].first_tap != s;
end;

function ReserveRequestReady(s: Slice): boolean;
begin
  return reserve_req[s];
end;

function RedirectReady(s: Slice): boolean;
begin
  return redq_len[s] > 0;
end;

-- Only an operation that would link frames into a list samples the enable.
function SamplesEnable(s: Slice): boolean;
var d: Dgram;
begin
  d := fr[redq[s][0]].dgram;
  if fr[redq[s][0]].kind = FIRST then return true; end;
  if !dg[d].has_context then return false; end;
  return ctx[dg[d].owner][dg[d].context].state = RELEASED;
end;

-- A datagram without a context may take any closed context that still holds
-- a group, or the first closed one without. Closed contexts without a group
-- are alike, so one of them stands for all.
function ContextPick(s: Slice; c: CtxId): boolean;
var d: Dgram; o: Slice; found: boolean; first: CtxId;
begin
  d := fr[redq[s][0]].dgram;
  o := dg[d].owner;
  if dg[d].has_context then return c = dg[d].context; end;
  if ctx[o][c].state != CLOSED then return false; end;
  if group[o][c].open then return true; end;
  found := false;
  for b: CtxId do
    if !found & ctx[o][b].state = CLOSED & !group[o][b].open then
      found := true;
      first := b;
    end;
  end;
  return first = c;
end;

-- A discard grant needs no release credit.
function Grantable(t: Slice; discard: boolean): boolean;
begin
  return (discard ? DISCARDS : tx_credit[t] > 0);
end;

function QueueFrameReady(t: Slice; s: Slice; discard: boolean): boolean;
begin
  return relq_len[s][t] > 0 & !relq[s][t][0].placeholder & Grantable(t, discard);
end;

-- A group's head frame waits while its context has frames in a free list
-- that are not yet granted. Marks ahead of it are still taken.
function GroupEntryReady(t: Slice; s: Slice; discard: boolean): boolean;
var o: Slice; e: ListEntry;
begin
  if relq_len[s][t] = 0 then return false; end;
  if !relq[s][t][0].placeholder then return false; end;
  o := relq[s][t][0].owner;
  if list_len[o][t][s] = 0 then return false; end;
  e := list[o][t][s][0];
  if e.mark then return false; end;
  if free_waiting[o][fr[e.frame].context] > 0 then return false; end;
  return Grantable(t, discard);
end;

function GroupMarkReady(t: Slice; s: Slice): boolean;
begin
  if relq_len[s][t] = 0 then return false; end;
  if !relq[s][t][0].placeholder then return false; end;
  if list_len[relq[s][t][0].owner][t][s] = 0 then return false; end;
  return list[relq[s][t][0].owner][t][s][0].mark;
end;

function FreeListReady(t: Slice; o: Slice; discard: boolean): boolean;
begin
  return free_len[o][t] > 0 & Grantable(t, discard);
end;

function TransmitReady(t: Slice): boolean;
begin
  return fifo_len[t] > 0;
end;

function ReturnReady(s: Slice; o: Slice): boolean;
begin
  return cell_return[s][o] + context_return[s][o] > 0;
end;

function WalkerReady(o: Slice): boolean;
begin
  return walker_len[o] > 0;
end;

-- A discard or an expiry waits while the walker FIFO is full.
function WalkerRoom(o: Slice): boolean;
begin
  return walker_len[o] < WALKER_DEPTH;
end;

function HoldTimeoutReady(d: Dgram): boolean;
begin
  if !dg[d].has_context then return false; end;
  if !WalkerRoom(dg[d].owner) then return false; end;
  return ctx[dg[d].owner][dg[d].context].state = HOLDING;
end;

-- With repeated first fragments a context closes only once its datagram has
-- no frame left inside, so no fragment meets a context reopened by a repeat.
function ReassemblyTimeoutReady(d: Dgram): boolean;
begin
  if !dg[d].has_context then return false; end;
  if REPEATS & (exists x: FrameId do DatagramFrame(x, d) end) then return false; end;
  return ctx[dg[d].owner][dg[d].context].state = RELEASED;
end;

function NoticeReady(d: Dgram; s: Slice): boolean;
begin
  return notice[d][s];
end;

-- Every rule but the arrivals moves some item one stage on, so without
-- arrivals the state graph has no cycle. A state in which none of these
-- rules is enabled must then be the empty one for every state to drain.
-- Progress is taken with every tool enabled, which offers the fewest grants,
-- so it holds for any enables that are kept from then on.
function Progress(): boolean;
begin
  return (exists s: Slice do
            ReserveRequestReady(s) | TransmitReady(s) | WalkerReady(s)
            | (exists c: CtxId do RedirectReady(s) & ContextPick(s, c) end)
            | (exists u: Slice do
                 QueueFrameReady(s, u, false) | GroupEntryReady(s, u, false)
                 | GroupMarkReady(s, u) | FreeListReady(s, u, false) | ReturnReady(s, u)
               end)
          end)
       | (exists d: Dgram do
            HoldTimeoutReady(d) | ReassemblyTimeoutReady(d)
            | (exists s: Slice do NoticeReady(d, s) end)
          end);
end;

-- START

-- Pool sizes (cells, context credits, transmit FIFO frames): 0 all one, 1 two
-- cells with one context credit so that the context credit is the pool that
-- runs out, 2 all two. Only setting 0 is checked by default, because the three
-- together take about 13 million states with the tool enables.
ruleset p: FIRST_POOL..LAST_POOL do
startstate "pools"
var c: PoolSize; k: PoolSize; f: PoolSize;
begin
  c := (p = 0 ? 1 : 2);
  k := (p = 2 ? 2 : 1);
  f := (p = 2 ? 2 : 1);
  budget := BUDGET;
  unfragmented := UNFRAGMENTED;
  cell_pool := c;
  context_pool := k;
  fifo_size := f;
  for x: FrameId do live[x] := false; undefine fr[x]; end;
  for d: Dgram do
    undefine dg[d];
    dg[d].active := false;
    dg[d].has_context := false;
    for s: Slice do notice[d][s] := false; end;
  end;
  for s: Slice do
    for c: CtxId do
      undefine ctx[s][c];
      ctx[s][c].state := CLOSED;
      undefine group[s][c];
      group[s][c].open := false;
      free_waiting[s][c] := 0;
    end;
    undefine walker[s];
    walker_len[s] := 0;
    waiting[s] := false;
    undefine wait_frame[s];
    undefine redq[s];
    redq_len[s] := 0;
    reserve_free[s] := true;
    undefine fifo[s];
    fifo_len[s] := 0;
    tx_credit[s] := f;
    reserve_req[s] := false;
    undefine reserve_req_owner[s];
    for d: Dgram do known[s][d] := false; end;
    for o: Slice do
      cells[s][o] := c;
      contexts[s][o] := k;
      cell_return[s][o] := 0;
      context_return[s][o] := 0;
      undefine relq[s][o];
      relq_len[s][o] := 0;
      undefine free[s][o];
      free_len[s][o] := 0;
      for t: Slice do
        undefine list[s][o][t];
        list_len[s][o][t] := 0;
      end;
    end;
  end;
end;
end;

-- TAP ARRIVALS

-- Unfragmented frame of flow f on tap s. The tool map sends flow f to tool f.
ruleset s: Slice; f: Slice do
rule "arrive unfragmented"
  !waiting[s] & budget > 0 & FreeFrameExists() & (UNFRAGMENTED >= BUDGET | unfragmented > 0)
==>
var x: FrameId; e: QueueEntry; found: boolean;
begin
  budget := budget - 1;
  if UNFRAGMENTED < BUDGET then unfragmented := unfragmented - 1; end;
  found := false;
  for y: FrameId do
    if !found & !live[y] then x := y; found := true; end;
  end;
  live[x] := true;
  undefine fr[x];
  fr[x].kind := UNFRAG;
  fr[x].tap := s;
  fr[x].flow := f;
  fr[x].covered := false;
  fr[x].charge := NO_CHARGE;
  fr[x].context_credit := false;
  fr[x].seq := TapCount(s) - 1;
  fr[x].placed := true;
  fr[x].pos := fr[x].seq;
  fr[x].overtaken := false;
  if relq_len[s][f] = QUEUE_DEPTH then
    Drop(x);                    -- release queue drop
  else
    undefine e;
    e.placeholder := false;
    e.frame := x;
    RelqPush(s, f, e);
  end;
  Settle();
end;
end;

-- A fragment of datagram d on tap s. A new datagram picks owner o and flow f.
ruleset s: Slice; d: Dgram; first: boolean; o: Slice; f: Slice do
rule "arrive fragment"
  !waiting[s] & budget > 0 & FreeFrameExists()
  & (dg[d].active -> (dg[d].owner = o & dg[d].flow = f
                      & (first ? (!dg[d].first_arrived | RepeatAllowed(d, s))
                               : dg[d].laters < LATERS)))
==>
var x: FrameId; found: boolean; t: Slice;
begin
  budget := budget - 1;
  if !dg[d].active then
    undefine dg[d];
    dg[d].active := true;
    dg[d].owner := o;
    dg[d].flow := f;
    dg[d].first_arrived := false;
    dg[d].repeated := false;
    dg[d].laters := 0;
    dg[d].first_admitted := false;
    dg[d].order_lost := false;
    dg[d].has_context := false;
  end;
  if first & dg[d].first_arrived then
    dg[d].repeated := true;
  elsif first then
    dg[d].first_arrived := true;
  else
    dg[d].laters := dg[d].laters + 1;
  end;
  t := f;

  found := false;
  for y: FrameId do
    if !found & !live[y] then x := y; found := true; end;
  end;
  live[x] := true;
  undefine fr[x];
  fr[x].tap := s;
  fr[x].flow := f;
  fr[x].dgram := d;
  fr[x].kind := (first ? FIRST : LATER);
  fr[x].covered := (first | known[s][d]);

  -- a placeholder that does not fit leaves the fragment uncovered
  if fr[x].covered & relq_len[s][t] = QUEUE_DEPTH then
    fr[x].covered := false;
    if EXEMPT_FULL_QUEUE then dg[d].order_lost := true; end;
  end;
  fr[x].charge := NO_CHARGE;
  fr[x].context_credit := false;
  fr[x].seq := TapCount(s) - 1;
  fr[x].placed := false;
  fr[x].overtaken := false;
  if !first & dg[d].first_admitted then
    if dg[d].first_tap = s then
      fr[x].placed := true;
      fr[x].pos := fr[x].seq;
    end;
  end;

  if cells[s][o] > 0 & contexts[s][o] > 0 then
    cells[s][o] := cells[s][o] - 1;
    contexts[s][o] := contexts[s][o] - 1;
    SendRedirect(x, POOL);
  elsif first then
    waiting[s] := true;
    wait_frame[s] := x;
    reserve_req[s] := true;
    reserve_req_owner[s] := o;
  else
    Drop(x);                    -- admission drop
  end;
  Settle();
end;
end;

-- FIRST-FRAGMENT RESERVE

-- The parser is stalled for the whole round trip, so the owner's answer is
-- taken in the same step as the request.
ruleset s: Slice do
rule "reserve round trip"
  ReserveRequestReady(s)
==>
var o: Slice; x: FrameId;
begin
  if !waiting[s] then error "reserve request without a waiting first fragment"; end;
  o := reserve_req_owner[s];
  x := wait_frame[s];
  reserve_req[s] := false;
  undefine reserve_req_owner[s];
  waiting[s] := false;
  undefine wait_frame[s];
  if reserve_free[o] then
    reserve_free[o] := false;
    SendRedirect(x, RESERVE);
  else
    Drop(x);                    -- admission drop
  end;
  Settle();
end;
end;

-- REDIRECT TRANSFER

-- The host may write the tool enables at any time, and the model reads them
-- only where the owner or the scheduler samples them. So each sample is its
-- own choice (enabled, discard) instead of a state bit with a rule that flips
-- it, which reaches the same states without the enables in the state.
ruleset s: Slice; c: CtxId; enabled: boolean do
rule "redirect frame reaches its owner"
  RedirectReady(s) & ContextPick(s, c)
  & (enabled | DISCARDS & SamplesEnable(s) & WalkerRoom(dg[fr[redq[s][0]].dgram].owner))
==>
var x: FrameId;
begin
  x := redq[s][0];
  RedqPop(s);
  OwnerReceive(x, c, enabled);
  Settle();
end;
end;

-- TOOL SCHEDULER

ruleset t: Slice; s: Slice; discard: boolean do
rule "grant frame from release queue"
  QueueFrameReady(t, s, discard)
==>
begin
  Grant(t, relq[s][t][0].frame, discard);
  RelqPop(s, t);
  Settle();
end;

rule "grant group entry for placeholder"
  GroupEntryReady(t, s, discard)
==>
var o: Slice; group_end: boolean;
begin
  o := relq[s][t][0].owner;
  group_end := list_len[o][t][s] = 1;
  if !group_end then
    group_end := list[o][t][s][1].mark | list[o][t][s][1].starts;
  end;
  Grant(t, list[o][t][s][0].frame, discard);
  ListPop(o, t, s);
  if group_end then RelqPop(s, t); end;
  Settle();
end;

rule "take group mark for placeholder"
  GroupMarkReady(t, s) & !discard
==>
var o: Slice;
begin
  o := relq[s][t][0].owner;
  ListPop(o, t, s);
  RelqPop(s, t);
  Settle();
end;
end;

ruleset t: Slice; o: Slice; discard: boolean do
rule "grant from free list"
  FreeListReady(t, o, discard)
==>
var x: FrameId;
begin
  x := free[o][t][0];
  free_waiting[o][fr[x].context] := free_waiting[o][fr[x].context] - 1;
  Grant(t, x, discard);
  FreePop(o, t);
  Settle();
end;
end;

-- OWNER WALKER

ruleset o: Slice do
rule "walker frees a chain"
  WalkerReady(o)
==>
var e: ChainRecord;
begin
  e := walker[o][0];
  WalkerPop(o);
  for s: Slice do
    for i := 1 to LATERS + 1 do
      if i <= e.cells[s] then ReturnCells(s, o, POOL); end;
    end;
  end;
  if e.reserve then
    assert !reserve_free[o] "reserve returned twice";
    reserve_free[o] := true;
  end;
  Settle();
end;
end;

-- TRANSMIT

ruleset t: Slice do
rule "transmit frame"
  TransmitReady(t)
==>
var x: FrameId;
begin
  x := fifo[t][0];
  CheckOrder(x);
  for i := 0 to MAX_POOL - 2 do
    if i + 1 < fifo_len[t] then fifo[t][i] := fifo[t][i + 1]; end;
  end;
  fifo_len[t] := fifo_len[t] - 1;
  undefine fifo[t][fifo_len[t]];
  if tx_credit[t] = fifo_size then error "release credit above pool size"; end;
  tx_credit[t] := tx_credit[t] + 1;
  Remove(x);
  Settle();
end;
end;

-- REDIRECT CREDIT RETURNS

ruleset s: Slice; o: Slice do
-- Cell and context credits share one return path per pool, and whatever is
-- on it arrives together.
rule "redirect credits return"
  ReturnReady(s, o)
==>
begin
  if cells[s][o] + cell_return[s][o] > cell_pool then error "cell credit above pool size"; end;
  if contexts[s][o] + context_return[s][o] > context_pool then error "context credit above pool size"; end;
  cells[s][o] := cells[s][o] + cell_return[s][o];
  contexts[s][o] := contexts[s][o] + context_return[s][o];
  cell_return[s][o] := 0;
  context_return[s][o] := 0;
  Settle();
end;
end;

-- TIMEOUTS AND CONTEXT NOTICES

-- An expired chain joins the walker queue behind any discarded one.
ruleset d: Dgram do
rule "hold timeout"
  HoldTimeoutReady(d)
==>
var o: Slice; c: CtxId;
begin
  o := dg[d].owner;
  c := dg[d].context;
  WalkerOpen(o);
  FreeChain(o, c);
  ReturnContext(ctx[o][c].opener, o);
  CloseContext(d);
  Settle();
end;

-- One close notice goes to every tap that was sent an open notice.
rule "reassembly timeout"
  ReassemblyTimeoutReady(d)
==>
var o: Slice; c: CtxId;
begin
  o := dg[d].owner;
  c := dg[d].context;
  for s: Slice do
    if ctx[o][c].notified[s] then
      if notice[d][s] then error "second close notice in flight"; end;
      notice[d][s] := true;
    end;
  end;
  CloseContext(d);
  Settle();
end;
end;

ruleset d: Dgram; s: Slice do
rule "parser takes close notice"
  NoticeReady(d, s)
==>
begin
  if !known[s][d] then error "close notice for an unknown datagram"; end;
  known[s][d] := false;
  notice[d][s] := false;
  Settle();
end;
end;

-- INVARIANTS

function PoolConsistent(s: Slice; o: Slice): boolean;
var charged: 0..FRAMES; carried: 0..FRAMES;
begin
  charged := 0;
  carried := 0;
  for x: FrameId do
    if live[x] then
      if fr[x].kind != UNFRAG then
        if fr[x].tap = s & dg[fr[x].dgram].owner = o then
          if fr[x].charge = POOL then charged := charged + 1; end;
          if fr[x].context_credit then carried := carried + 1; end;
        end;
      end;
    end;
  end;
  for c: CtxId do
    if ctx[o][c].state = HOLDING then
      if ctx[o][c].opener = s then carried := carried + 1; end;
    end;
  end;
  for i := 0 to WALKER_DEPTH - 1 do
    if i < walker_len[o] then charged := charged + walker[o][i].cells[s]; end;
  end;
  assert cells[s][o] + charged + cell_return[s][o] = cell_pool "cell credit conservation";
  assert contexts[s][o] + carried + context_return[s][o] = context_pool "context credit conservation";
  return true;
end;

function OwnerConsistent(o: Slice): boolean;
var reserved: 0..FRAMES; holding: 0..DATAGRAMS;
begin
  reserved := 0;
  holding := 0;
  for x: FrameId do
    if live[x] then
      if fr[x].kind = FIRST then
        if fr[x].charge = RESERVE & dg[fr[x].dgram].owner = o then reserved := reserved + 1; end;
      end;
    end;
  end;
  for c: CtxId do
    if ctx[o][c].state = HOLDING then holding := holding + 1; end;
  end;
  for i := 0 to WALKER_DEPTH - 1 do
    if i < walker_len[o] then
      if walker[o][i].reserve then reserved := reserved + 1; end;
    end;
  end;
  assert (reserve_free[o] ? 1 : 0) + reserved = 1 "reserve conservation";
  assert holding <= SLICES * context_pool "holding contexts within the context credits";
  return true;
end;

-- Placeholders naming owner o in queue (s, t) must match the marks in o's
-- list for (t, s), counting the covered fragments still on their way to o.
-- Frames held in some structure must match the live ones, so a frame that is
-- lost or held twice changes the count.
function QueuesConsistent(): boolean;
var
  held: 0..FRAMES * 8;
  alive: 0..FRAMES;
  placeholders: array [Slice] of 0..QUEUE_DEPTH;
  marks: array [Slice] of 0..LIST_DEPTH + FRAMES;
  i: 0..LIST_DEPTH;
  n: 0..LIST_DEPTH;
  x: FrameId;
begin
  held := 0;
  alive := 0;
  for y: FrameId do
    if live[y] then alive := alive + 1; end;
  end;
  for s: Slice do
    for c: CtxId do
      if ctx[s][c].state = HOLDING then held := held + ctx[s][c].chain_len; end;
    end;
    if waiting[s] then held := held + 1; end;
    held := held + redq_len[s] + fifo_len[s];
    for t: Slice do
      held := held + free_len[s][t];
      for o: Slice do placeholders[o] := 0; marks[o] := 0; end;

      i := 0;
      n := relq_len[s][t];
      while i < n do
        if relq[s][t][i].placeholder then
          placeholders[relq[s][t][i].owner] := placeholders[relq[s][t][i].owner] + 1;
        else
          held := held + 1;
        end;
        i := i + 1;
      end;

      i := 0;
      n := redq_len[s];
      while i < n do
        x := redq[s][i];
        if fr[x].covered & fr[x].flow = t then
          marks[dg[fr[x].dgram].owner] := marks[dg[fr[x].dgram].owner] + 1;
        end;
        i := i + 1;
      end;

      for o: Slice do
        i := 0;
        n := list_len[o][t][s];
        while i < n do
          if list[o][t][s][i].mark then
            marks[o] := marks[o] + 1;
          else
            held := held + 1;
            -- a group being granted has lost its first frame
            if list[o][t][s][i].starts | i = 0 then marks[o] := marks[o] + 1; end;
          end;
          i := i + 1;
        end;
        assert placeholders[o] = marks[o] "every placeholder is answered by exactly one group or mark";
      end;
    end;
  end;
  assert held = alive "every live frame is in exactly one place";
  return true;
end;

function Listed(o: Slice; t: Slice; s: Slice; x: FrameId): boolean;
begin
  return exists i: 0..LIST_DEPTH-1 do
           i < list_len[o][t][s] & !list[o][t][s][i].mark & list[o][t][s][i].frame = x
         end;
end;

-- An open group names a frame still in its list. A released context's group
-- is its datagram's newest group in the context's list, so it must name the
-- last frame of that datagram there, and it may be closed only when the
-- datagram has no frame left there. A closed or holding context may keep the
-- group of an earlier datagram, which only its next release replaces.
function GroupsConsistent(): boolean;
var d: Dgram; t: Slice; s: Slice; found: boolean; last: FrameId; n: 0..LIST_DEPTH;
begin
  for o: Slice do
    for c: CtxId do
      if group[o][c].open then
        assert live[group[o][c].tail] & Listed(o, group[o][c].tool, group[o][c].tap, group[o][c].tail)
          "open group names a frame that has left its list";
      end;
      if ctx[o][c].state = RELEASED then
        d := ctx[o][c].dgram;
        t := ctx[o][c].tool;
        s := ctx[o][c].first_tap;
        found := false;
        n := list_len[o][t][s];
        for i := 0 to LIST_DEPTH - 1 do
          if i < n then
            if !list[o][t][s][i].mark then
              if fr[list[o][t][s][i].frame].dgram = d then
                found := true;
                last := list[o][t][s][i].frame;
              end;
            end;
          end;
        end;
        if group[o][c].open then
          assert fr[group[o][c].tail].dgram = d "open group names another datagram's group";
          assert found & last = group[o][c].tail "open group is not its datagram's newest group";
        elsif APPEND_NEWEST then
          assert !found "open group is not its datagram's newest group";
        end;
      end;
    end;
  end;
  return true;
end;

-- A context's count of free-list frames matches the frames that it linked
-- into a free list and that are not yet granted.
function FreeCountsConsistent(): boolean;
var n: 0..FRAMES;
begin
  for o: Slice do
    for c: CtxId do
      n := 0;
      for t: Slice do
        for i := 0 to FRAMES - 1 do
          if i < free_len[o][t] then
            if fr[free[o][t][i]].context = c then n := n + 1; end;
          end;
        end;
      end;
      assert free_waiting[o][c] = n "free-list count of a context";
    end;
  end;
  return true;
end;

function Consistent(): boolean;
begin
  for s: Slice do
    assert tx_credit[s] + fifo_len[s] = fifo_size "release credit conservation";
    if !OwnerConsistent(s) then return false; end;
    for u: Slice do
      if !PoolConsistent(s, u) then return false; end;
    end;
  end;
  return QueuesConsistent() & GroupsConsistent() & FreeCountsConsistent();
end;

invariant "protocol state consistent"
  Consistent();

invariant "only the empty state waits for arrivals"
  Empty() | Progress();
