-- Owner match and commit pipeline, cycle by cycle, against a serial reference

const
  CONTEXTS: 2;
  KEYS: 3;              -- keys 0 and 1 share a fingerprint and differ in key row 1
  ROWS: 2;              -- key rows read by a key check
  UNITS: 3;             -- 8-byte units of a datagram, unit 0 is the first fragment
  BUDGET: 3;            -- fragments between two idle states
  TICKETS: 3;           -- open groups whose last frame is not yet granted

type
  Ctx: 0..CONTEXTS-1;
  Key: 0..KEYS-1;
  Row: 0..ROWS-1;
  Unit: 0..UNITS-1;
  Bound: 0..UNITS;
  Ticket: 0..TICKETS-1;
  Bit: 0..1;
  Age: 0..CONTEXTS-1;   -- 0 is the oldest last fragment
  Count: 0..BUDGET;
  Cycle: 0..7;

  State: enum { FREE, HOLDING, RELEASED, LINGERING, UNTRACKED };
  Phase: enum { NONE, FINGERPRINT, KEY, READY };
  Job: enum { NO_JOB, DUE, J1, J2, J3, J4 };

  -- context record and intervals, one interval at this size
  Word: record
    state: State;
    lo: Bound;
    hi: Bound;
    count: Count;               -- fragments absorbed, duplicates included
  end;

  Fragment: record
    key: Key;
    unit: Unit;
  end;

  Match: record
    phase: Phase;
    frag: Fragment;
    hits: array [Ctx] of boolean;
    cand: Ctx;                  -- candidate under key check
    step: Cycle;                -- fingerprint row, or cycle within the candidate's key check
    rows_equal: boolean;
    matched: boolean;
    ctx: Ctx;
  end;

  Commit: record
    stage: 0..8;                -- C0 to C7, 8 when empty
    frag: Fragment;
    matched: boolean;           -- the match was handed over with its context still open
    ctx: Ctx;
    opened: boolean;
    data: Word;
    expect: Word;
    expect_duplicate: boolean;
  end;

  Reference: record
    present: boolean;
    rec: Word;
    age: Age;
    group: boolean;             -- newest group has a frame not yet granted
  end;

  GroupTicket: record
    valid: boolean;
    ctx: Ctx;
    key: Key;                   -- ghost
  end;

var
  -- REGISTERS READ BY THE MATCH
  open_flag: array [Ctx] of boolean;    -- set at C0 of an opening, cleared by a close
  open_view: array [Ctx] of boolean;    -- open flags one cycle old, for the free pick
  fingerprint: array [Ctx] of Bit;
  age: array [Ctx] of Age;
  age_issued: boolean;                  -- reclaim order command issued last cycle,
  age_issued_ctx: Ctx;                  -- registered now and applied in the next cycle
  age_registered: boolean;
  age_registered_ctx: Ctx;
  owner_key: array [Ctx] of Key;        -- ghost, the key the context was opened for

  -- STATE RAM, written at C1 of an opening, at C7 and by a close
  state_reg: array [Ctx] of State;
  opening: array [Ctx] of Bit;          -- opening time, told apart by a toggle
  time_key: array [Ctx] of Key;         -- ghost, the key whose opening time is held

  -- RAMS
  key_rows: array [Ctx] of array [Row] of Bit;
  record_ram: array [Ctx] of Word;

  -- GROUP FLAGS
  group_open: array [Ctx] of boolean;
  group_tail: array [Ctx] of Ticket;
  tickets: array [Ticket] of GroupTicket;

  -- PIPELINE
  head_valid: boolean;                  -- descriptor queue head
  head: Fragment;
  m: Match;
  cm: Commit;
  job: Job;
  job_ctx: Ctx;
  job_data: Word;
  job_opening: Bit;
  job_key: Key;                         -- ghost
  scan: Ctx;
  scan_read: boolean;                   -- state read last cycle, registered now
  scan_ctx: Ctx;
  scan_opening: Bit;
  scan_key: Key;                        -- ghost
  scan_held: boolean;                   -- state registered last cycle, checked now
  scan_held_ctx: Ctx;
  scan_held_opening: Bit;
  scan_held_key: Key;                   -- ghost

  -- SERIAL REFERENCE
  ref: array [Key] of Reference;
  budget: Count;

-- KEYS AND INTERVALS

function FingerprintOf(k: Key): Bit;
begin
  return (k = 2 ? 1 : 0);
end;

function KeyRow(k: Key; r: Row): Bit;
begin
  if r = 0 then return (k = 2 ? 1 : 0); end;
  return (k = 1 ? 1 : 0);
end;

function EmptyRecord(): Word;
var w: Word;
begin
  undefine w;
  w.state := FREE;
  return w;
end;

-- Interval update of C2 to C6 and of the serial reference. A second disjoint
-- interval does not fit, so the context becomes untracked.
procedure Absorb(var w: Word; opened: boolean; u: Unit; var duplicate: boolean);
begin
  if opened then
    undefine w;
    w.state := HOLDING;
    w.lo := u;
    w.hi := u + 1;
    w.count := 1;
    duplicate := false;
  else
    assert w.state != FREE "fragment merged into a free record";
    duplicate := false;
    if w.state != UNTRACKED then
      if w.lo <= u & u < w.hi then
        duplicate := true;
      elsif u + 1 = w.lo then
        w.lo := u;
      elsif u = w.hi then
        w.hi := u + 1;
      else
        w.state := UNTRACKED;
        undefine w.lo;
        undefine w.hi;
      end;
    end;
    if w.count < BUDGET then w.count := w.count + 1; end;
  end;
  if u = 0 & w.state = HOLDING then w.state := RELEASED; end;
  if w.state = RELEASED then
    if w.lo = 0 & w.hi = UNITS then w.state := LINGERING; end;
  end;
end;

function SameRecord(a: Word; b: Word): boolean;
begin
  if a.state != b.state then return false; end;
  if a.state = FREE then return true; end;
  if a.count != b.count then return false; end;
  if a.state = UNTRACKED then return true; end;
  return a.lo = b.lo & a.hi = b.hi;
end;

function Reclaimable(s: State): boolean;
begin
  return s = LINGERING | s = RELEASED | s = UNTRACKED;
end;

-- The lingering list goes first, then the released and untracked list, each
-- in the order of the commits of their last fragments.
function Better(state_a: State; age_a: Age; state_b: State; age_b: Age): boolean;
begin
  if state_a = LINGERING & state_b != LINGERING then return true; end;
  if state_a != LINGERING & state_b = LINGERING then return false; end;
  return age_a < age_b;
end;

-- SERIAL REFERENCE

function RefUsed(): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: Key do if ref[k].present then n := n + 1; end; end;
  return n;
end;

procedure RefRemove(k: Key);
begin
  for j: Key do
    if ref[j].present & ref[j].age > ref[k].age then ref[j].age := ref[j].age - 1; end;
  end;
  undefine ref[k];
  ref[k].present := false;
end;

procedure RefTouch(k: Key);
begin
  for j: Key do
    if j != k & ref[j].present & ref[j].age > ref[k].age then ref[j].age := ref[j].age - 1; end;
  end;
  ref[k].age := RefUsed() - 1;
end;

-- RECLAIM ORDER REGISTERS

function Used(): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: Ctx do if open_flag[c] then n := n + 1; end; end;
  return n;
end;

procedure AgeRemove(c: Ctx);
begin
  for d: Ctx do
    if d != c & open_flag[d] & age[d] > age[c] then age[d] := age[d] - 1; end;
  end;
  undefine age[c];
end;

procedure AgeTouch(c: Ctx);
begin
  for d: Ctx do
    if d != c & open_flag[d] & age[d] > age[c] then age[d] := age[d] - 1; end;
  end;
  age[c] := Used() - 1;
end;

-- CLOSE

-- A reclaim at C0 takes the victim's reclaim order and group flag. Its open flag
-- stays set, and its state and opening time stay until C1 of the new datagram.
procedure DropContext(c: Ctx);
begin
  assert !age_issued & !age_registered "context closed while a reclaim order command is pending";
  AgeRemove(c);
  undefine fingerprint[c];
  undefine owner_key[c];
  group_open[c] := false;
  undefine group_tail[c];
end;

-- A job's close also clears the open flag and writes the free state.
procedure CloseContext(c: Ctx);
begin
  DropContext(c);
  open_flag[c] := false;
  state_reg[c] := FREE;
  undefine time_key[c];
end;

-- IDLE STATE

function PipelineEmpty(): boolean;
begin
  return !head_valid & m.phase = NONE & cm.stage = 8 & job = NO_JOB & !scan_read & !scan_held
       & !age_issued
       & !age_registered;
end;

function Idle(): boolean;
begin
  return PipelineEmpty()
       & (forall c: Ctx do state_reg[c] = FREE end)
       & (forall t: Ticket do !tickets[t].valid end);
end;

-- START

startstate
begin
  for c: Ctx do
    state_reg[c] := FREE;
    open_flag[c] := false;
    open_view[c] := false;
    undefine fingerprint[c];
    undefine age[c];
    undefine owner_key[c];
    opening[c] := 0;
    undefine time_key[c];
    undefine key_rows[c];
    record_ram[c] := EmptyRecord();
    group_open[c] := false;
    undefine group_tail[c];
  end;
  age_issued := false;
  undefine age_issued_ctx;
  age_registered := false;
  undefine age_registered_ctx;
  for t: Ticket do undefine tickets[t]; tickets[t].valid := false; end;
  head_valid := false;
  undefine head;
  undefine m; m.phase := NONE;
  undefine cm; cm.stage := 8;
  job := NO_JOB;
  undefine job_ctx;
  undefine job_data;
  undefine job_opening;
  undefine job_key;
  scan := 0;
  scan_read := false;
  undefine scan_ctx;
  undefine scan_opening;
  undefine scan_key;
  scan_held := false;
  undefine scan_held_ctx;
  undefine scan_held_opening;
  undefine scan_held_key;
  for k: Key do undefine ref[k]; ref[k].present := false; end;
  budget := BUDGET;
end;

-- CLOCK

-- One firing is one core_clk cycle. The environment may queue a fragment,
-- decides whether the context checked by the scan is due, and may grant the
-- last frame of one open group.
ruleset offer: boolean; k: Key; u: Unit; due: boolean; grant: boolean; t: Ticket do
rule "cycle"
  (offer -> (budget > 0 & !head_valid))
  & (!offer -> (k = 0 & u = 0))
  & (grant -> tickets[t].valid)
  & (!grant -> t = 0)
  & (due -> scan_held)
==>
var
  old_state: array [Ctx] of State;
  old_open: array [Ctx] of boolean;
  old_opening: array [Ctx] of Bit;
  old_time_key: array [Ctx] of Key;
  old_fingerprint: array [Ctx] of Bit;
  old_rows: array [Ctx] of array [Row] of Bit;
  c0_stalled: boolean;
  commit_was_busy: boolean;
  commit_in_c0: boolean;
  job_was: Job;
  handed_over: boolean;
  w: Word;
  duplicate: boolean;
  found: boolean;
  c: Ctx;
  best: Ctx;
  ref_victim: Key;
  ref_found: boolean;
  formed: boolean;
begin
  -- registers and key rows as they stand at the start of the cycle
  for d: Ctx do
    old_state[d] := state_reg[d];
    old_open[d] := open_flag[d];
    old_opening[d] := opening[d];
    if !isundefined(time_key[d]) then old_time_key[d] := time_key[d]; else undefine old_time_key[d]; end;
    if open_flag[d] then old_fingerprint[d] := fingerprint[d]; else undefine old_fingerprint[d]; end;
    for r: Row do
      if !isundefined(key_rows[d][r]) then old_rows[d][r] := key_rows[d][r]; else undefine old_rows[d][r]; end;
    end;
  end;
  c0_stalled := false;
  handed_over := false;
  commit_was_busy := cm.stage != 8;
  commit_in_c0 := cm.stage = 0;
  job_was := job;

  -- GRANT OF A GROUP'S LAST FRAME
  -- The group flags are compared with the granted frame, so a grant of a
  -- group that belonged to an earlier use of the context changes nothing.
  if grant then
    c := tickets[t].ctx;
    if group_open[c] then
      if group_tail[c] = t then
        assert owner_key[c] = tickets[t].key "grant closed another datagram's group";
        group_open[c] := false;
        undefine group_tail[c];
        ref[tickets[t].key].group := false;
      end;
    end;
    undefine tickets[t];
    tickets[t].valid := false;
  end;

  -- RECLAIM ORDER: a command is registered in the cycle after it is issued and
  -- applied in the cycle after that
  if age_registered then
    AgeTouch(age_registered_ctx);
    age_registered := false;
    undefine age_registered_ctx;
  end;
  if age_issued then
    age_registered := true;
    age_registered_ctx := age_issued_ctx;
    age_issued := false;
    undefine age_issued_ctx;
  end;

  -- C7: write the record, state, group flag and list operation
  if cm.stage = 7 then
    w := cm.data;
    Absorb(w, cm.opened, cm.frag.unit, duplicate);
    assert SameRecord(w, cm.expect) "record differs from the serial reference";
    assert duplicate = cm.expect_duplicate "duplicate flag differs from the serial reference";
    formed := cm.frag.unit = 0 & (cm.opened | cm.data.state = HOLDING);
    record_ram[cm.ctx] := w;
    state_reg[cm.ctx] := w.state;
    if formed then
      found := false;
      for t2: Ticket do
        if !found & !tickets[t2].valid then
          found := true;
          tickets[t2].valid := true;
          tickets[t2].ctx := cm.ctx;
          tickets[t2].key := cm.frag.key;
          group_open[cm.ctx] := true;
          group_tail[cm.ctx] := t2;
        end;
      end;
      assert found "no free group ticket";
    elsif cm.frag.unit != 0 & !cm.opened & cm.data.state != HOLDING then
      -- append to the context's open group, else the free list
      if group_open[cm.ctx] then
        assert tickets[group_tail[cm.ctx]].key = cm.frag.key "append joined another datagram's group";
      end;
    end;
    age_issued := true;
    age_issued_ctx := cm.ctx;
    undefine cm;
    cm.stage := 8;
  elsif cm.stage < 7 & cm.stage > 0 then
    -- C1: an opened context's state and opening time
    if cm.opened & cm.stage = 1 then
      state_reg[cm.ctx] := (cm.frag.unit = 0 ? RELEASED : HOLDING);
      opening[cm.ctx] := 1 - opening[cm.ctx];
      time_key[cm.ctx] := cm.frag.key;
    end;
    -- key rows of an opened context are written from C1, one a cycle
    if cm.opened & cm.stage <= ROWS then
      key_rows[cm.ctx][cm.stage - 1] := KeyRow(cm.frag.key, cm.stage - 1);
    end;
    cm.stage := cm.stage + 1;
  end;

  -- C0: the matched context, else a free one from the one-cycle-old view of the
  -- open flags, else the reclaim victim; nothing while a job runs
  if commit_in_c0 & job != J1 & job != J2 & job != J3 & job != J4 then
    found := false;
    if cm.matched then
      found := true;
      c := cm.ctx;
      assert ref[cm.frag.key].present "matched a key the reference does not hold";
      cm.opened := false;
      cm.data := record_ram[c];
      RefTouch(cm.frag.key);
    else
      for d: Ctx do
        if !found & !open_view[d] then found := true; c := d; end;
      end;
      if found then
        assert !open_flag[c] & state_reg[c] = FREE "context opened while in use";
        assert RefUsed() < CONTEXTS "free context while the reference has none";
      else
        for d: Ctx do
          if Reclaimable(state_reg[d]) then
            if !found then
              found := true; best := d;
            elsif Better(state_reg[d], age[d], state_reg[best], age[best]) then
              best := d;
            end;
          end;
        end;
        if found then
          c := best;
          ref_found := false;
          for j: Key do
            if ref[j].present & Reclaimable(ref[j].rec.state) then
              if !ref_found then
                ref_found := true; ref_victim := j;
              elsif Better(ref[j].rec.state, ref[j].age, ref[ref_victim].rec.state, ref[ref_victim].age) then
                ref_victim := j;
              end;
            end;
          end;
          assert RefUsed() = CONTEXTS "reclaim while the reference has a free context";
          assert ref_found "reclaim where the serial reference has no candidate";
          assert ref_victim = owner_key[c] "reclaim differs from the serial reference";
          RefRemove(owner_key[c]);
          DropContext(c);
        end;
      end;
      if found then
        -- open flag and fingerprint row here, state and opening time at C1
        assert !ref[cm.frag.key].present "context opened for a key the reference holds";
        open_flag[c] := true;
        fingerprint[c] := FingerprintOf(cm.frag.key);
        owner_key[c] := cm.frag.key;
        group_open[c] := false;
        undefine group_tail[c];
        age[c] := Used() - 1;
        cm.opened := true;
        undefine cm.data;
        ref[cm.frag.key].present := true;
        ref[cm.frag.key].group := false;
        undefine ref[cm.frag.key].rec;
        ref[cm.frag.key].age := RefUsed() - 1;
      end;
    end;
    if found then
      -- serial reference applies the fragment here
      w := ref[cm.frag.key].rec;
      formed := cm.frag.unit = 0 & (cm.opened | w.state = HOLDING);
      Absorb(w, cm.opened, cm.frag.unit, duplicate);
      ref[cm.frag.key].rec := w;
      if formed then ref[cm.frag.key].group := true; end;
      cm.stage := 1;
      cm.ctx := c;
      cm.expect := w;
      cm.expect_duplicate := duplicate;
    else
      -- Every context is holding (or was, in the view of the cycle before), which
      -- the context credits rule out. The commit waits in C0, and a job may run.
      assert forall j: Key do ref[j].present -> ref[j].rec.state = HOLDING end
        "commit waits while the reference can reclaim";
      c0_stalled := true;
    end;
  end;

  -- K: one key row a cycle for each hit, lowest hit first
  if m.phase = KEY then
    if m.step < ROWS then
      if isundefined(old_rows[m.cand][m.step]) then
        m.rows_equal := false;
      elsif old_rows[m.cand][m.step] != KeyRow(m.frag.key, m.step) then
        m.rows_equal := false;
      end;
      m.step := m.step + 1;
    elsif m.step = ROWS then
      m.step := m.step + 1;
    else
      -- decided two cycles after the last row
      if m.rows_equal then
        m.matched := true;
        m.ctx := m.cand;
        m.phase := READY;
        undefine m.cand; undefine m.step; undefine m.rows_equal;
      else
        m.hits[m.cand] := false;
        found := false;
        for d: Ctx do
          if !found & m.hits[d] then found := true; c := d; end;
        end;
        if found then
          m.cand := c; m.step := 0; m.rows_equal := true;
        else
          m.matched := false;
          m.phase := READY;
          undefine m.cand; undefine m.step; undefine m.rows_equal;
        end;
      end;
    end;
  end;

  -- HANDOVER: in the decision cycle or later, with the commit idle and no job
  -- pending; a job may have closed the matched context after the match
  if !commit_was_busy & job_was = NO_JOB & m.phase = READY then
    undefine cm;
    cm.stage := 0;
    cm.frag := m.frag;
    cm.matched := false;
    if m.matched then
      if state_reg[m.ctx] != FREE then cm.matched := true; cm.ctx := m.ctx; end;
    end;
    undefine m;
    m.phase := NONE;
    handed_over := true;
  end;

  -- F: one context a cycle (one row of the fingerprint banks), with its open flag and
  -- fingerprint as they stand at the cycle start. Not started in C0, and the head is
  -- seen only a cycle after it is queued or after the fragment ahead was handed over.
  if m.phase = FINGERPRINT & (m.step != 0 | !commit_in_c0) then
    m.hits[m.step] := old_open[m.step];
    if m.hits[m.step] then m.hits[m.step] := old_fingerprint[m.step] = FingerprintOf(m.frag.key); end;
    if m.step < CONTEXTS - 1 then
      m.step := m.step + 1;
    else
      found := false;
      for d: Ctx do
        if !found & m.hits[d] then found := true; c := d; end;
      end;
      if found then
        m.phase := KEY; m.cand := c; m.step := 0; m.rows_equal := true;
      else
        m.phase := READY; m.matched := false; undefine m.step;
      end;
    end;
  end;
  if head_valid & m.phase = NONE & !handed_over then
    undefine m;
    m.phase := FINGERPRINT;
    m.step := 0;
    m.frag := head;
    head_valid := false;
    undefine head;
  end;

  -- TIMER JOB: starts with the commit idle or stalled in C0, reads, loads,
  -- checks and closes
  if job = J4 then
    -- close: the reference must hold the state the job read
    assert opening[job_ctx] = job_opening "job closed a context opened after its scan";
    assert owner_key[job_ctx] = job_key "job closed a datagram that its scan did not find due";
    assert ref[owner_key[job_ctx]].present "job closed a key the reference does not hold";
    assert SameRecord(job_data, ref[owner_key[job_ctx]].rec) "job closed a state the reference does not hold";
    RefRemove(owner_key[job_ctx]);
    record_ram[job_ctx] := EmptyRecord();
    CloseContext(job_ctx);
    job := NO_JOB;
    undefine job_ctx;
    undefine job_data;
    undefine job_opening;
    undefine job_key;
  elsif job = J3 then
    -- checks the context again
    if job_data.state = FREE | opening[job_ctx] != job_opening then
      job := NO_JOB; undefine job_ctx; undefine job_data; undefine job_opening; undefine job_key;
    else
      job := J4;
    end;
  elsif job = J2 then
    job_data := record_ram[job_ctx];
    job := J3;
  elsif job = J1 then
    job := J2;
  elsif job = DUE & (!commit_was_busy | c0_stalled) then
    job := J1;
  end;

  -- SCAN: read one context's state a cycle, register it the next and check it
  -- the cycle after, stopped while a job is pending. A due context drops the
  -- read behind it, and the scan starts again with the context after it.
  if scan_held then
    if due & job_was = NO_JOB then
      job := DUE;
      job_ctx := scan_held_ctx;
      job_opening := scan_held_opening;
      job_key := scan_held_key;
      scan_read := false;
      undefine scan_ctx;
      undefine scan_opening;
      undefine scan_key;
      if scan_held_ctx = CONTEXTS - 1 then scan := 0; else scan := scan_held_ctx + 1; end;
    end;
    scan_held := false;
    undefine scan_held_ctx;
    undefine scan_held_opening;
    undefine scan_held_key;
  end;
  if scan_read then
    scan_held := true;
    scan_held_ctx := scan_ctx;
    scan_held_opening := scan_opening;
    scan_held_key := scan_key;
    scan_read := false;
    undefine scan_ctx;
    undefine scan_opening;
    undefine scan_key;
  end;
  if job = NO_JOB & job_was = NO_JOB then
    if old_state[scan] != FREE then
      scan_read := true;
      scan_ctx := scan;
      scan_opening := old_opening[scan];
      scan_key := old_time_key[scan];
    end;
    if scan = CONTEXTS - 1 then scan := 0; else scan := scan + 1; end;
  end;

  -- DESCRIPTOR QUEUE
  if offer then
    head_valid := true;
    head.key := k;
    head.unit := u;
    budget := budget - 1;
  end;

  for d: Ctx do open_view[d] := old_open[d]; end;
  if Idle() then budget := BUDGET; end;
end;
end;

-- INVARIANTS

function KeysDistinct(): boolean;
begin
  for c: Ctx do
    for d: Ctx do
      if c != d & open_flag[c] & open_flag[d] then
        if owner_key[c] = owner_key[d] then return false; end;
      end;
    end;
  end;
  return true;
end;

function MatchesReference(): boolean;
var k: Key;
begin
  for c: Ctx do
    if state_reg[c] != FREE then
      k := owner_key[c];
      if !ref[k].present then return false; end;
      if age[c] != ref[k].age then return false; end;
      if group_open[c] != ref[k].group then return false; end;
      if !SameRecord(record_ram[c], ref[k].rec) then return false; end;
    end;
  end;
  for j: Key do
    if ref[j].present then
      if !(exists c: Ctx do state_reg[c] != FREE & owner_key[c] = j end) then return false; end;
    end;
  end;
  return true;
end;

invariant "no two contexts hold the same key"
  KeysDistinct();

invariant "idle state equals the serial reference"
  PipelineEmpty() -> MatchesReference();

-- The state RAM lags the open flag only from C0 to C1 of an opening.
invariant "a context is open exactly when its state is not free"
  forall c: Ctx do
    open_flag[c] = (state_reg[c] != FREE) | (cm.stage = 1 & cm.opened & cm.ctx = c)
  end;
