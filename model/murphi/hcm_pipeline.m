const
  WORDS: 1;                -- table words per collection hit (four in the design)
  LANES: 2;
  TICKS: 32;               -- tick wrap (16384 in the design)
  BUCKET_TICKS: 2;         -- 64
  EPOCH_TICKS: 4;          -- 2048
  WINDOW_LO: 0;
  WINDOW_HI: 1;
  SPREAD: 1;               -- hit ticks lie within this of T (32)
  SILENCE: 12;             -- open edges without a hit that unset B (7,680)
  STEP_BASE: 3;            -- step limit in buckets, one more every BUCKET_TICKS edges
  INSERT_DELAY: 5;         -- top acceptance to bank write
  START_DELAY: 4;          -- top acceptance to earliest start
  EPOCH_DELAY: 3;          -- top acceptance to the partition epoch register
  COL_LIMIT: 2;            -- collection hits in the partition
  IND_TOTAL: 2;            -- hits offered after each reset, time scope
  COL_TOTAL: 2;            -- collection scope, with one induction hit
  SLOTS: 2;
  AGE_MAX: 31;
  SINCE_MAX: 2 * WORDS + 3;
  ACCEPT_GAP: WORDS * (3 - LANES);
  BUCKETS: TICKS / BUCKET_TICKS;
  ELAPSED_MAX: (BUCKETS / 2 - STEP_BASE) * BUCKET_TICKS;

  -- Each of these is changed on its own to see a check fail.
  BYPASS: true;
  NEXT_BUCKET_WRITE: true;
  SCRUB_YIELDS: true;
  START_IN_STALL: true;
  SLOT_FLIP: true;         -- false: slot of the old placement, w[5] without k[0]
  KILL_CANCEL: true;       -- false: an insert into the slot does not drop the kill
  SILENCE_STEP: 4;         -- epoch step while B is unset, 0 leaves the epoch
  GAP_AFTER_INSERT: false; -- true: no scrub read in the cycle after an insert

  -- 1: the top closes hit_u_ready at some edges and T rises through them
  CLOSED_EDGES: 0;

type
  wire_t: 0..1;            -- U wires 0 and 1, bit 5 clear
  tick_t: 0..TICKS-1;
  bucket_t: 0..BUCKETS-1;
  epoch_t: 0..7;
  cand_t: 0..2;            -- 0 invalid, else wire cand - 1
  bank_t: 0..1;
  slot_t: 0..SLOTS-1;      -- slot bit 7, the other slot bits are those of wires 0 and 1
  word_t: 0..WORDS-1;
  age_t: 0..AGE_MAX;
  since_t: 0..SINCE_MAX;
  count_t: 0..7;

  entry_t: record
    valid: boolean;
    wire: wire_t;
    tick: tick_t;
    expired: boolean;      -- T has passed every collection tick that fits it
    silenced: boolean;     -- B was unset after its hit
  end;

  insert_t: record
    full: boolean;
    wire: wire_t;
    tick: tick_t;
    expired: boolean;
  end;

  port_t: record
    active: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

  delay_t: record
    full: boolean;
    tick: tick_t;
  end;

  queued_t: record
    tick: tick_t;
    age: age_t;
  end;

  -- one table word between the table address and its probes
  word_stage_t: record
    full: boolean;
    id: 0..1;
    tick: tick_t;
    word: word_t;
    age: age_t;              -- edges since top acceptance, as of the last edge
    cand0: cand_t;
    cand1: cand_t;
    v_conflict: boolean;     -- V wires of the two candidates share bit 0
    lane1_waiting: boolean;
  end;

  scrub_t: record
    position: slot_t;
    reading: boolean;        -- read at the last edge, data on port A
    read_valid: boolean;
    read_epoch: epoch_t;     -- tick[13:11] of the entry read
    kill: boolean;           -- dead entry at position waits for port A
    remaining: 0..SLOTS;     -- slots left in the pass
  end;

var
  -- Two scopes: the time base over wraps of the tick with no collection
  -- hits, and collection hits with T held on banks that hold old entries.
  timed: boolean;

  macro: array[bank_t] of array[slot_t] of entry_t;
  cleared: boolean;
  clear_slot: slot_t;
  scrub: array[bank_t] of scrub_t;
  last_write: array[bank_t] of boolean;   -- insert on port A at the last edge

  insert: array[1..INSERT_DELAY] of insert_t;
  last_ind: boolean;                      -- U hit accepted at the last edge

  col_delay: array[1..START_DELAY-1] of delay_t;
  fifo: array[0..COL_LIMIT-1] of queued_t;
  fifo_count: 0..COL_LIMIT;
  since_accept: 0..ACCEPT_GAP;
  ind_left: 0..IND_TOTAL;
  col_left: 0..COL_TOTAL;
  next_id: 0..1;

  address: word_stage_t;
  data: word_stage_t;
  table_word: record                     -- table output for the next load
    cand0: cand_t;
    cand1: cand_t;
    v_conflict: boolean;
  end;

  -- cycle rule bookkeeping
  since_start: since_t;                   -- edges since S of the last hit
  last_gap: count_t;                      -- G of the last hit
  start_age: age_t;                       -- S - c of the hit being probed
  replays: count_t;                       -- R_j of the word being probed

  -- time as the partition sees it, three edges after the top
  now: tick_t;                            -- T of the hit finder
  base: bucket_t;                         -- B, kept while unset
  base_set: boolean;
  elapsed: 0..ELAPSED_MAX;                -- edges since the last hit
  silence: 0..SILENCE;                    -- the same, open edges only
  moved: boolean;                         -- epoch register changed at the last edge

-- TICKS AND HASHING

function wire_number(w: wire_t): 0..1023;
begin
  return w;
end;

function bucket(t: tick_t): bucket_t;
begin
  return t / BUCKET_TICKS;
end;

function tick_epoch(t: tick_t): epoch_t;
begin
  return t / EPOCH_TICKS;
end;

function near(offset: 0..2*SPREAD): tick_t;
begin
  return (now + TICKS + offset - SPREAD) % TICKS;
end;

function bank_of(w: wire_t; k: bucket_t): bank_t;
begin
  return (wire_number(w) + k) % 2;
end;

function slot_of(w: wire_t; k: bucket_t): slot_t;
begin
  if SLOT_FLIP then
    return (wire_number(w) / 32 + k) % 2;
  else
    return (wire_number(w) / 32) % 2;
  endif;
end;

function probe_bucket(c: tick_t): bucket_t;
begin
  return bucket((c + WINDOW_HI) % TICKS);
end;

function fits(c: tick_t; i: tick_t): boolean;
begin
  return (c + WINDOW_HI + TICKS - i) % TICKS <= WINDOW_LO + WINDOW_HI;
end;

function crosses(i: tick_t): boolean;
begin
  return i % BUCKET_TICKS + WINDOW_LO + WINDOW_HI >= BUCKET_TICKS;
end;

function wire_of(c: cand_t): wire_t;
begin
  return c - 1;
end;

function conflict(s: word_stage_t): boolean;
begin
  if s.cand0 = 0 | s.cand1 = 0 then
    return false;
  endif;
  return wire_number(wire_of(s.cand0)) % 2 = wire_number(wire_of(s.cand1)) % 2 | s.v_conflict;
end;

function bump(a: age_t): age_t;
begin
  if a = AGE_MAX then return a; endif;
  return a + 1;
end;

function bump_since(a: since_t): since_t;
begin
  if a = SINCE_MAX then return a; endif;
  return a + 1;
end;

-- EPOCH AND AGE

function epoch(): epoch_t;
begin
  if base_set then
    return base / (EPOCH_TICKS / BUCKET_TICKS);
  endif;
  return (base / (EPOCH_TICKS / BUCKET_TICKS) + SILENCE_STEP) % 8;
end;

function dead(s: scrub_t): boolean;
var age: epoch_t;
begin
  if !s.read_valid then
    return false;
  endif;
  age := (epoch() + 8 - s.read_epoch) % 8;
  return age >= 2 & age <= 6;
end;

-- A hit that the top accepts and does not drop
procedure hear(t: tick_t);
begin
  if !base_set | (bucket(t) + BUCKETS - base) % BUCKETS < BUCKETS / 2 then
    base := bucket(t);
  endif;
  base_set := true;
end;

-- PIPELINE STATE

procedure clear_stage(var s: word_stage_t);
begin
  undefine s;
  s.full := false;
end;

-- Lane 1 waits one edge for its bank, and the table pipeline holds with it.
function stalls(): boolean;
begin
  if !data.full then
    return false;
  endif;
  if data.lane1_waiting then
    return false;
  endif;
  return LANES = 1 | conflict(data);
end;

function will_load(): boolean;
begin
  return address.full & !stalls();
end;

function col_in_partition(): 0..7;
var n: 0..7;
begin
  n := fifo_count;
  for d: 1..START_DELAY-1 do
    if col_delay[d].full then n := n + 1; endif;
  endfor;
  if address.full then n := n + 1; endif;
  if data.full then
    if !address.full then
      n := n + 1;
    elsif address.id != data.id then
      n := n + 1;
    endif;
  endif;
  return n;
end;

procedure write_port(var p: port_t; sl: slot_t; hit: insert_t);
begin
  assert !p.active "two writes on one port A";
  p.active := true;
  p.slot := sl;
  p.entry.valid := true;
  p.entry.wire := hit.wire;
  p.entry.tick := hit.tick;
  p.entry.expired := hit.expired;
  p.entry.silenced := false;
end;

procedure kill_port(var p: port_t; sl: slot_t);
begin
  undefine p;
  p.active := true;
  p.slot := sl;
  p.entry.valid := false;
end;

-- PROBE CHECK

-- Checks one lane read at this edge against the entry as written at this
-- edge and earlier, and against the entries of earlier wraps.
procedure probe(c: cand_t; lane: 0..1; port: array[bank_t] of port_t);
var k: bucket_t;
    b: bank_t;
    sl: slot_t;
    seen: entry_t;
    written: entry_t;
    w: wire_t;
    expected: 0..AGE_MAX;
begin
  if c = 0 then return; endif;
  w := wire_of(c);
  k := probe_bucket(data.tick);
  b := bank_of(w, k);
  sl := slot_of(w, k);

  -- probe edge
  if LANES = 2 then
    expected := start_age + 2 + data.word + replays + lane;
  else
    expected := start_age + 2 + 2 * data.word + lane;
  endif;
  assert data.age + 1 = expected "probe edge differs from the cycle rule";

  -- minimum lead
  for d: 1..INSERT_DELAY-1 do
    assert !insert[d].full | d <= data.age "earlier induction hit not yet written at the probe";
  endfor;

  -- bank read with bypass
  if BYPASS & port[b].active & port[b].slot = sl then
    seen := port[b].entry;
  else
    seen := macro[b][sl];
  endif;
  if port[b].active & port[b].slot = sl then
    written := port[b].entry;
  else
    written := macro[b][sl];
  endif;
  assert seen.valid = written.valid "probe returns a stale entry";
  if written.valid then
    assert seen.wire = written.wire & seen.tick = written.tick "probe returns a stale entry";
  endif;

  -- wrap of the tick
  if seen.valid then
    if seen.wire = w & fits(data.tick, seen.tick) then
      assert !seen.expired "entry of an earlier wrap fits a probe";
    endif;
  endif;
end;

-- START

procedure start();
begin
  clear_stage(address);
  address.full := true;
  address.id := next_id;
  next_id := 1 - next_id;
  address.tick := fifo[0].tick;
  address.word := 0;
  address.age := fifo[0].age + 1;
  for q: 0..COL_LIMIT-2 do
    fifo[q] := fifo[q + 1];
  endfor;
  undefine fifo[COL_LIMIT - 1];
  fifo_count := fifo_count - 1;
end;

-- SCRUB

-- One bank at one edge, after the insert has claimed port A or not.
procedure scrub_bank(x: bank_t; var p: port_t; insert_before: boolean);
var busy: boolean;
    overwritten: boolean;
    old: entry_t;
    idle: boolean;
    done: boolean;
begin
  busy := p.active;
  overwritten := busy & p.slot = scrub[x].position;
  idle := false;
  done := false;

  if scrub[x].reading then
    -- data of the last edge's read
    if dead(scrub[x]) & (!overwritten | !KILL_CANCEL) then
      scrub[x].kill := true;
    else
      done := true;
    endif;
    scrub[x].reading := false;
    undefine scrub[x].read_valid;
    undefine scrub[x].read_epoch;

  elsif scrub[x].kill then
    if overwritten & KILL_CANCEL then
      scrub[x].kill := false;
      done := true;
    elsif !busy | !SCRUB_YIELDS then
      old := macro[x][scrub[x].position];
      if old.valid then
        assert old.expired | old.silenced "scrub kills an entry that a probe can still fit";
      endif;
      kill_port(p, scrub[x].position);
      scrub[x].kill := false;
      done := true;
    endif;

  elsif scrub[x].remaining > 0 & (!busy | !SCRUB_YIELDS) & !(GAP_AFTER_INSERT & insert_before) then
    if busy then
      -- the read takes port A, and the insert is lost
      undefine p;
      p.active := false;
    endif;
    scrub[x].reading := true;
    scrub[x].read_valid := macro[x][scrub[x].position].valid;
    if scrub[x].read_valid then
      scrub[x].read_epoch := tick_epoch(macro[x][scrub[x].position].tick);
    endif;

  else
    idle := true;
  endif;

  -- A pass uses every free cycle of port A, so inserts within the rate rule
  -- cannot starve it.
  assert !idle | busy | scrub[x].remaining = 0 "scrub idle in a free cycle of a pass";

  -- pass
  if done then
    scrub[x].position := (scrub[x].position + 1) % SLOTS;
  endif;
  if moved then
    scrub[x].remaining := SLOTS;
  elsif done then
    scrub[x].remaining := scrub[x].remaining - 1;
  endif;
end;

-- WRAP CHECK

-- No entry of an earlier wrap may fit a collection tick that the hit finder
-- can pick at this edge. This is stricter than a probe, which comes at least
-- three edges after the pick.
procedure wrap_check();
var k: bucket_t;
    seen: entry_t;
begin
  for offset: 0..2*SPREAD do
    for w: wire_t do
      k := probe_bucket(near(offset));
      seen := macro[bank_of(w, k)][slot_of(w, k)];
      if seen.valid then
        if seen.wire = w & fits(near(offset), seen.tick) then
          assert !seen.expired "entry of an earlier wrap fits a new collection tick";
        endif;
      endif;
    endfor;
  endfor;
end;

-- CLOCK EDGE

-- A hit of another stream or partition (other) carries tick T or T + 1.
procedure edge(ind: 0..2; col: boolean; other: 0..2; open: boolean; advance: boolean);
var port: array[bank_t] of port_t;
    hit: insert_t;
    k: bucket_t;
    b: bank_t;
    old: entry_t;
    stall: boolean;
    lane1: boolean;
    sc: 0..AGE_MAX;
    heard: boolean;
    written: boolean;
    was_set: boolean;
    was_base: bucket_t;
    was_epoch: epoch_t;
    allowance: 0..BUCKETS;
begin
  since_start := bump_since(since_start);
  for x: bank_t do
    undefine port[x];
    port[x].active := false;
  endfor;

  -- PORT A
  if !cleared then
    for x: bank_t do
      port[x].active := true;
      port[x].slot := clear_slot;
      port[x].entry.valid := false;
    endfor;
  else
    -- insert, own and next bucket
    hit := insert[INSERT_DELAY];
    if hit.full then
      k := bucket(hit.tick);
      b := bank_of(hit.wire, k);
      write_port(port[b], slot_of(hit.wire, k), hit);
      if NEXT_BUCKET_WRITE & crosses(hit.tick) then
        k := (k + 1) % BUCKETS;
        assert bank_of(hit.wire, k) != b "own and next bucket in one bank";
        write_port(port[1 - b], slot_of(hit.wire, k), hit);
      endif;
    endif;

    -- neighbouring wires keep their entries
    for x: bank_t do
      if port[x].active then
        old := macro[x][port[x].slot];
        if old.valid then
          if old.wire != hit.wire then
            assert old.expired | old.silenced "insert displaces a live entry of the other wire";
          endif;
        endif;
      endif;
    endfor;

    -- scrub on the cycles that the insert leaves
    for x: bank_t do
      if GAP_AFTER_INSERT then
        written := port[x].active;
        scrub_bank(x, port[x], last_write[x]);
        last_write[x] := written;
      else
        scrub_bank(x, port[x], false);
      endif;
    endfor;

    -- every collection tick that the hit fits probes one of its buckets
    if hit.full then
      for c: tick_t do
        if fits(c, hit.tick) then
          k := probe_bucket(c);
          b := bank_of(hit.wire, k);
          assert port[b].active & port[b].slot = slot_of(hit.wire, k) & port[b].entry.valid
            "fitting induction hit not stored in the probe bucket";
        endif;
      endfor;
    endif;
  endif;

  -- PROBES
  stall := stalls();
  if data.full then
    lane1 := data.lane1_waiting;
    if !lane1 & data.word = 0 then
      -- start edge S = max(c + 4, S_prev + G)
      sc := data.age - 1;
      assert sc >= START_DELAY "hit started before c + 4";
      if !isundefined(last_gap) then
        assert since_start - 2 >= last_gap "hit started before S_prev + G";
        assert sc = START_DELAY | since_start - 2 = last_gap "hit started later than the cycle rule";
      endif;
      start_age := sc;
      replays := 0;
      since_start := 2;
    endif;

    if lane1 then
      probe(data.cand1, 1, port);
    elsif stall then
      probe(data.cand0, 0, port);
    else
      probe(data.cand0, 0, port);
      probe(data.cand1, 0, port);
    endif;

    if lane1 & LANES = 2 then
      replays := replays + 1;
    endif;
    if data.word = WORDS - 1 & !stall then
      if LANES = 2 then
        last_gap := WORDS + replays;
      else
        last_gap := 2 * WORDS;
      endif;
      undefine start_age;
      undefine replays;
    endif;
  endif;

  -- BANK UPDATE
  for x: bank_t do
    if port[x].active then
      macro[x][port[x].slot] := port[x].entry;
    endif;
  endfor;
  if !cleared then
    if clear_slot = SLOTS - 1 then
      cleared := true;
      undefine clear_slot;
    else
      clear_slot := clear_slot + 1;
    endif;
  endif;

  -- TABLE PIPELINE
  if stall then
    data.lane1_waiting := true;
    data.age := bump(data.age);
    if address.full then
      address.age := bump(address.age);
    elsif START_IN_STALL & fifo_count > 0 & fifo[0].age + 1 >= START_DELAY then
      start();
    endif;
  else
    if address.full then
      data := address;
      data.age := bump(address.age);
      data.cand0 := table_word.cand0;
      data.cand1 := table_word.cand1;
      data.v_conflict := table_word.v_conflict;
      undefine table_word;
      data.lane1_waiting := false;
    else
      clear_stage(data);
    endif;

    if address.full & address.word < WORDS - 1 then
      address.word := address.word + 1;
      address.age := bump(address.age);
    elsif fifo_count > 0 & fifo[0].age + 1 >= START_DELAY then
      start();
    else
      clear_stage(address);
    endif;
  endif;

  if timed & cleared then
    wrap_check();
  endif;

  -- TIME BASE
  -- Hits reach the epoch register three edges after the top accepts them,
  -- collection first, then U, then any hit of another stream or partition.
  -- An edge that is closed here was closed at the top three edges earlier.
  was_set := base_set;
  was_base := base;
  was_epoch := epoch();
  heard := false;
  if col_delay[START_DELAY-1].full then
    hear(col_delay[START_DELAY-1].tick);
    heard := true;
  endif;
  if insert[EPOCH_DELAY].full then
    hear(insert[EPOCH_DELAY].tick);
    heard := true;
  endif;
  if other > 0 then
    hear(near(other));
    heard := true;
  endif;

  if heard then
    if was_set then
      allowance := STEP_BASE + elapsed / BUCKET_TICKS;
      if (base + BUCKETS - was_base) % BUCKETS > allowance then
        error "step limit acts within the time-order rule";
      endif;
    endif;
    elapsed := 0;
    silence := 0;
  elsif base_set & timed then
    if elapsed < ELAPSED_MAX then
      elapsed := elapsed + 1;
    endif;
    if open then
      silence := silence + 1;
    endif;
    if silence = SILENCE then
      -- Hits in the first stages were accepted after the top unset B.
      assert fifo_count = 0 & !address.full & !data.full "time base unset under a collection hit";
      -- Only the epoch of B counts while it is unset.
      base_set := false;
      base := base - base % (EPOCH_TICKS / BUCKET_TICKS);
      undefine elapsed;
      undefine silence;
      for x: bank_t do
        for s: slot_t do
          if !isundefined(macro[x][s].valid) then
            if macro[x][s].valid then
              macro[x][s].silenced := true;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endif;
  moved := epoch() != was_epoch;

  -- COLLECTION INPUT
  for q: 0..COL_LIMIT-1 do
    if q < fifo_count then fifo[q].age := bump(fifo[q].age); endif;
  endfor;
  if col_delay[START_DELAY-1].full then
    fifo[fifo_count].tick := col_delay[START_DELAY-1].tick;
    fifo[fifo_count].age := START_DELAY - 1;
    fifo_count := fifo_count + 1;
  endif;
  for d := START_DELAY-1 to 2 by -1 do
    col_delay[d] := col_delay[d - 1];
  endfor;
  undefine col_delay[1];
  col_delay[1].full := false;
  if col then
    col_delay[1].full := true;
    since_accept := 0;
    col_left := col_left - 1;
  else
    if since_accept < ACCEPT_GAP then since_accept := since_accept + 1; endif;
  endif;

  -- INDUCTION INPUT
  for d := INSERT_DELAY to 2 by -1 do
    insert[d] := insert[d - 1];
  endfor;
  undefine insert[1];
  insert[1].full := false;
  if ind > 0 then
    insert[1].full := true;
    insert[1].wire := ind - 1;
    ind_left := ind_left - 1;
  endif;
  last_ind := ind > 0;

  -- HIT FINDER TIME
  if advance then
    now := now + 1;
    for x: bank_t do
      for s: slot_t do
        if !isundefined(macro[x][s].valid) then
          if macro[x][s].valid then
            if (now + TICKS - macro[x][s].tick) % TICKS = WINDOW_LO + SPREAD + 1 then
              macro[x][s].expired := true;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    for d: EPOCH_DELAY+1..INSERT_DELAY do
      if insert[d].full then
        if (now + TICKS - insert[d].tick) % TICKS = WINDOW_LO + SPREAD + 1 then
          insert[d].expired := true;
        endif;
      endif;
    endfor;

    -- Moving every tick back by one epoch changes no slot, age or fit, so
    -- T is kept in its first epoch to keep the state space small.
    if now = EPOCH_TICKS then
      now := 0;
      base := (base + BUCKETS - EPOCH_TICKS / BUCKET_TICKS) % BUCKETS;
      for x: bank_t do
        for s: slot_t do
          if !isundefined(macro[x][s].valid) then
            if macro[x][s].valid then
              macro[x][s].tick := (macro[x][s].tick + TICKS - EPOCH_TICKS) % TICKS;
            endif;
          endif;
        endfor;
        if scrub[x].reading then
          if scrub[x].read_valid then
            scrub[x].read_epoch := (scrub[x].read_epoch + 7) % 8;
          endif;
        endif;
      endfor;
      for d: EPOCH_DELAY+1..INSERT_DELAY do
        if insert[d].full then
          insert[d].tick := (insert[d].tick + TICKS - EPOCH_TICKS) % TICKS;
        endif;
      endfor;
    endif;
  endif;
end;

-- RESET

procedure reset();
begin
  undefine macro;
  cleared := false;
  clear_slot := 0;
  for x: bank_t do
    undefine scrub[x];
    scrub[x].position := 0;
    scrub[x].reading := false;
    scrub[x].kill := false;
    last_write[x] := false;

    -- The epoch register leaves reset at 0 and then takes the epoch of
    -- the unset time base, which starts a pass.
    scrub[x].remaining := SLOTS;
  endfor;
  for d: 1..INSERT_DELAY do
    undefine insert[d];
    insert[d].full := false;
  endfor;
  last_ind := false;
  for d: 1..START_DELAY-1 do
    undefine col_delay[d];
    col_delay[d].full := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
  since_accept := ACCEPT_GAP;
  if timed then
    ind_left := IND_TOTAL;
  else
    ind_left := 1;
  endif;
  col_left := COL_TOTAL;
  next_id := 0;
  clear_stage(address);
  clear_stage(data);
  undefine table_word;
  since_start := SINCE_MAX;
  undefine last_gap;
  undefine start_age;
  undefine replays;

  -- The top resets with the partition, so B is unset. T goes on, but with
  -- the banks cleared only its place in the epoch counts.
  now := 0;
  base := 0;
  base_set := false;
  undefine elapsed;
  undefine silence;
  moved := false;
end;

-- Old entries are four epochs behind, dead and out of reach of every probe.
procedure load_old();
var k: bucket_t;
begin
  for x: bank_t do
    for s: slot_t do
      undefine macro[x][s];
      macro[x][s].valid := false;
      for w: wire_t do
        for parity: 0..1 do
          k := (4 * EPOCH_TICKS / BUCKET_TICKS + parity) % BUCKETS;
          if !macro[x][s].valid & bank_of(w, k) = x & slot_of(w, k) = s then
            macro[x][s].valid := true;
            macro[x][s].wire := w;
            macro[x][s].tick := k * BUCKET_TICKS;
            macro[x][s].expired := true;
            macro[x][s].silenced := false;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;
end;

startstate "reset, time over wraps of the tick"
  timed := true;
  reset();
end;

ruleset t: 0..EPOCH_TICKS-1 do
  startstate "cleared, collection hits on old entries"
    timed := false;
    reset();
    cleared := true;
    undefine clear_slot;
    now := t;
    base := bucket(t);
    base_set := true;
    elapsed := 0;
    silence := 0;
    load_old();
  end;
end;

-- STEPS

-- The table content of a word is picked just before the edge that loads it.
ruleset cand0: cand_t; cand1: cand_t; v_conflict: boolean do
  rule "table word"
    will_load() & isundefined(table_word.cand0)
    & ((cand0 != 0 & cand1 != 0) | !v_conflict)
  ==>
    table_word.cand0 := cand0;
    table_word.cand1 := cand1;
    table_word.v_conflict := v_conflict;
  end;
end;

-- The partition sees T three edges late, like the time base, so a hit's
-- tick is picked just before the edge at which the epoch register takes it.
ruleset offset: 0..2*SPREAD do
  rule "U tick"
    insert[EPOCH_DELAY].full & isundefined(insert[EPOCH_DELAY].tick)
  ==>
    insert[EPOCH_DELAY].tick := near(offset);
    insert[EPOCH_DELAY].expired := false;
  end;

  rule "collection tick"
    col_delay[START_DELAY-1].full & isundefined(col_delay[START_DELAY-1].tick)
  ==>
    col_delay[START_DELAY-1].tick := near(offset);
  end;
end;

-- T moves only in the time scope, which has no collection hits.
ruleset ind: 0..2; col: boolean; other: 0..2; closed: 0..CLOSED_EDGES; advance: boolean do
  rule "edge"
    (cleared | (ind = 0 & !col & other = 0))
    & (closed = 0 | (timed & other = 0 & !insert[EPOCH_DELAY].full
                     & !col_delay[START_DELAY-1].full))
    & (!col | !timed)
    & (!advance | timed)
    & (!insert[EPOCH_DELAY].full | !isundefined(insert[EPOCH_DELAY].tick))
    & (!col_delay[START_DELAY-1].full | !isundefined(col_delay[START_DELAY-1].tick))
    & (!will_load() | !isundefined(table_word.cand0))
    & (ind = 0 | (ind_left > 0 & !last_ind))
    & (!col | (col_left > 0 & since_accept + 1 >= ACCEPT_GAP & col_in_partition() < COL_LIMIT))
  ==>
    edge(ind, col, other, closed = 0, advance);
  end;
end;

rule "reset"
  cleared
==>
  reset();
end;
