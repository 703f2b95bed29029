const
  WORDS: 2;                -- table words per collection hit (four in the design)
  LANES: 2;
  WINDOW_LO: 16;
  WINDOW_HI: 16;
  INSERT_DELAY: 5;         -- top acceptance to bank write
  START_DELAY: 4;          -- top acceptance to earliest start
  COL_LIMIT: 2;            -- collection hits in the partition
  IND_TOTAL: 2;            -- hits offered after each reset
  COL_TOTAL: 2;
  SLOTS: 3;
  AGE_MAX: 31;
  SINCE_MAX: 2 * WORDS + 2;
  ACCEPT_GAP: WORDS * (3 - LANES);

  -- The next four are cleared one at a time to see each check fail.
  BYPASS: true;
  NEXT_BUCKET_WRITE: true;
  SCRUB_YIELDS: true;
  START_IN_STALL: true;

type
  wire_t: 0..1;            -- U wires 0 and 1
  itick_t: 0..2;           -- induction ticks 63, 64 and 16383
  ctick_t: 0..2;           -- collection ticks 0, 47 and 64
  cand_t: 0..2;            -- 0 invalid, else wire cand - 1
  bank_t: 0..1;
  slot_t: 0..SLOTS-1;      -- slot groups 0, 4 and 7 of the slot bits w[5:1] = 0
  word_t: 0..WORDS-1;
  age_t: 0..AGE_MAX;
  since_t: 0..SINCE_MAX;
  count_t: 0..7;

  entry_t: record
    valid: boolean;
    wire: wire_t;
    tick: itick_t;
  end;

  insert_t: record
    full: boolean;
    wire: wire_t;
    tick: itick_t;
  end;

  port_t: record
    active: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

  delay_t: record
    full: boolean;
    tick: ctick_t;
  end;

  queued_t: record
    tick: ctick_t;
    age: age_t;
  end;

  -- one table word between the table address and its probes
  word_stage_t: record
    full: boolean;
    id: 0..1;
    tick: ctick_t;
    word: word_t;
    age: age_t;              -- edges since top acceptance, as of the last edge
    cand0: cand_t;
    cand1: cand_t;
    v_conflict: boolean;     -- V wires of the two candidates share bit 0
    lane1_waiting: boolean;
  end;

var
  macro: array[bank_t] of array[slot_t] of entry_t;
  cleared: boolean;
  clear_slot: slot_t;

  insert: array[1..INSERT_DELAY] of insert_t;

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

  pair: 0..7;
  scrub_armed: boolean;
  scrub_done: array[bank_t] of boolean;

-- TICKS AND HASHING

function ind_tick(i: itick_t): 0..16383;
begin
  switch i
  case 0: return 63;
  case 1: return 64;
  else return 16383;
  endswitch;
end;

function col_tick(i: ctick_t): 0..16383;
begin
  switch i
  case 0: return 0;
  case 1: return 47;
  else return 64;
  endswitch;
end;

function wire_number(w: wire_t): 0..1023;
begin
  return w;
end;

function bucket(t: 0..16383): 0..255;
begin
  return (t / 64) % 256;
end;

function bank_of(w: wire_t; k: 0..255): bank_t;
begin
  return (wire_number(w) + k) % 2;
end;

function slot_of(k: 0..255): slot_t;
begin
  switch (k / 2) % 8
  case 0: return 0;
  case 4: return 1;
  case 7: return 2;
  else
    error "slot group outside the model";
    return 0;
  endswitch;
end;

function probe_bucket(c: ctick_t): 0..255;
begin
  return bucket((col_tick(c) + WINDOW_HI) % 16384);
end;

function fits(c: ctick_t; i: itick_t): boolean;
begin
  return (col_tick(c) + WINDOW_HI + 16384 - ind_tick(i)) % 16384 <= WINDOW_LO + WINDOW_HI;
end;

function crosses(i: itick_t): boolean;
begin
  return ind_tick(i) % 64 + WINDOW_LO + WINDOW_HI >= 64;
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

-- PROBE CHECK

-- Checks one lane read at this edge against the entry as written at this
-- edge and earlier, and against the newest write of the candidate wire.
procedure probe(c: cand_t; lane: 0..1; port: array[bank_t] of port_t);
var k: 0..255;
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
  sl := slot_of(k);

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

  -- the scrub restarts when the bucket pair moves
  if pair != (col_tick(address.tick) / 128) % 8 then
    pair := (col_tick(address.tick) / 128) % 8;
    scrub_done[0] := false;
    scrub_done[1] := false;
  endif;
  scrub_armed := true;
end;

-- CLOCK EDGE

procedure edge(ind: 0..6; col: 0..3);
var port: array[bank_t] of port_t;
    hit: insert_t;
    k: 0..255;
    b: bank_t;
    stall: boolean;
    lane1: boolean;
    sc: 0..AGE_MAX;
begin
  since_start := bump_since(since_start);
  for x: bank_t do
    undefine port[x];
    port[x].active := false;
  endfor;

  -- PORT A WRITES
  if !cleared then
    for x: bank_t do
      port[x].active := true;
      port[x].slot := clear_slot;
      port[x].entry.valid := false;
    endfor;
  else
    hit := insert[INSERT_DELAY];
    if hit.full then
      k := bucket(ind_tick(hit.tick));
      b := bank_of(hit.wire, k);
      port[b].active := true;
      port[b].slot := slot_of(k);
      port[b].entry.valid := true;
      port[b].entry.wire := hit.wire;
      port[b].entry.tick := hit.tick;
      if NEXT_BUCKET_WRITE & crosses(hit.tick) then
        k := (k + 1) % 256;
        assert bank_of(hit.wire, k) != b "own and next bucket in one bank";
        port[1 - b].active := true;
        port[1 - b].slot := slot_of(k);
        port[1 - b].entry.valid := true;
        port[1 - b].entry.wire := hit.wire;
        port[1 - b].entry.tick := hit.tick;
      endif;
    endif;

    -- scrub on idle port A cycles
    if scrub_armed then
      for x: bank_t do
        if !scrub_done[x] & (!port[x].active | !SCRUB_YIELDS) then
          port[x].active := true;
          port[x].slot := slot_of(((pair + 4) % 8) * 2);
          undefine port[x].entry;
          port[x].entry.valid := false;
          scrub_done[x] := true;
        endif;
      endfor;
    endif;

    -- every collection tick that the hit fits probes one of its buckets
    if hit.full then
      for c: ctick_t do
        if fits(c, hit.tick) then
          k := probe_bucket(c);
          b := bank_of(hit.wire, k);
          assert port[b].active & port[b].slot = slot_of(k) & port[b].entry.valid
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
  if col > 0 then
    col_delay[1].full := true;
    col_delay[1].tick := col - 1;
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
    insert[1].wire := (ind - 1) / 3;
    insert[1].tick := (ind - 1) % 3;
    ind_left := ind_left - 1;
  endif;
end;

-- RESET

procedure reset();
begin
  undefine macro;
  cleared := false;
  clear_slot := 0;
  for d: 1..INSERT_DELAY do
    undefine insert[d];
    insert[d].full := false;
  endfor;
  for d: 1..START_DELAY-1 do
    undefine col_delay[d];
    col_delay[d].full := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
  since_accept := ACCEPT_GAP;
  ind_left := IND_TOTAL;
  col_left := COL_TOTAL;
  next_id := 0;
  clear_stage(address);
  clear_stage(data);
  undefine table_word;
  since_start := SINCE_MAX;
  undefine last_gap;
  undefine start_age;
  undefine replays;
  pair := 0;
  scrub_armed := false;
  scrub_done[0] := false;
  scrub_done[1] := false;
end;

startstate "reset"
  reset();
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

ruleset ind: 0..6; col: 0..3 do
  rule "edge"
    (cleared | (ind = 0 & col = 0))
    & (!will_load() | !isundefined(table_word.cand0))
    & (ind = 0 | ind_left > 0)
    & (col = 0 | (col_left > 0 & since_accept + 1 >= ACCEPT_GAP & col_in_partition() < COL_LIMIT))
  ==>
    edge(ind, col);
  end;
end;

rule "reset"
  cleared
==>
  reset();
end;
