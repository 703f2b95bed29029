const
  PARTS: 2;                -- partitions in this model (four in the design)
  CREDITS: 2;              -- credits per partition (eight in the design)
  MERGE_DEPTH: 2;
  IND_DEPTH: 2;
  HITS_TOTAL: 3;           -- words offered after each reset
  PACKETS_TOTAL: 1;
  IND_TOTAL: 2;

  -- Cleared to see the check fail.
  DRAIN_INDUCTION: true;

type
  part_t: 0..PARTS-1;
  seq_t: 0..3;
  credit_t: 0..CREDITS;

  op_t: enum { REG_WRITE, REG_READ, TABLE_READ };
  target_t: enum { PART0, PART1, TOP, ALL };

  offer_t: enum { NONE, HIT, DROP, PACKET };

  packet_t: record
    op: op_t;
    target: target_t;
  end;

  col_word_t: record
    packet: boolean;
    seq: seq_t;
    expect: boolean;         -- partition register value the hit must see
    op: op_t;
  end;

  ind_hit_t: record
    expect_top: boolean;
    expect_part: array[part_t] of boolean;
  end;

  out_kind_t: enum { RESULT, READBACK };

  out_word_t: record
    kind: out_kind_t;
    part: part_t;
    from_top: boolean;
    seq: seq_t;
    half: 0..1;
    last: boolean;           -- last output word of its collection word
  end;

  cfg_state_t: enum { IDLE, DRAIN, SENT, READBACK_WAIT };

var
  -- hit finder
  offer_c: offer_t;
  offer_part: part_t;
  offer_packet: packet_t;
  offer_u: boolean;
  offer_v: boolean;
  hits_left: 0..HITS_TOTAL;
  packets_left: 0..PACKETS_TOTAL;
  ind_left: 0..IND_TOTAL;

  -- top
  credits: array[part_t] of credit_t;
  uv_blocked: boolean;     -- collection offer refused at the last edge
  cfg_state: cfg_state_t;
  cfg: packet_t;
  readback_left: 0..2;
  outstanding: 0..7;       -- accepted hits whose result has not left on trip
  accept_seq: array[part_t] of seq_t;
  top_stage: array[0..1] of ind_hit_t;
  top_stage_count: 0..2;
  top_reg: boolean;
  arch_top: boolean;
  arch_part: array[part_t] of boolean;
  merge: array[part_t] of array[0..MERGE_DEPTH-1] of out_word_t;
  merge_count: array[part_t] of 0..MERGE_DEPTH;
  out_full: boolean;
  out: out_word_t;

  -- between top and partitions
  col: array[part_t] of array[0..CREDITS-1] of col_word_t;
  col_count: array[part_t] of 0..CREDITS;
  ind: array[part_t] of array[0..IND_DEPTH-1] of boolean;
  ind_count: array[part_t] of 0..IND_DEPTH;
  credit_wire: array[part_t] of credit_t;

  -- partitions
  cleared: array[part_t] of boolean;
  initial_left: array[part_t] of credit_t;
  part_reg: array[part_t] of boolean;
  res: array[part_t] of array[0..CREDITS] of out_word_t;
  res_count: array[part_t] of 0..CREDITS+1;

  -- trip checker
  expect_seq: array[part_t] of seq_t;

-- HELPERS

function all_cleared(): boolean;
begin
  for p: part_t do
    if !cleared[p] then return false; endif;
  endfor;
  return true;
end;

function accepting(): boolean;
begin
  return all_cleared() & cfg_state = IDLE;
end;

function c_ready(): boolean;
begin
  if !accepting() then return false; endif;
  if offer_c = HIT then return credits[offer_part] > 0; endif;
  return offer_c != NONE;
end;

function target_part(t: target_t): part_t;
begin
  if t = PART1 then return 1; endif;
  return 0;
end;

function induction_in_flight(): boolean;
begin
  if top_stage_count > 0 then return true; endif;
  for p: part_t do
    if ind_count[p] > 0 then return true; endif;
  endfor;
  return false;
end;

function words_owned(p: part_t): 0..15;
var n: 0..15;
begin
  n := credits[p] + col_count[p] + credit_wire[p] + initial_left[p];
  for i: 0..CREDITS do
    if i < res_count[p] then
      if res[p][i].last then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function in_flight(): 0..15;
var n: 0..15;
begin
  n := 0;
  for p: part_t do
    n := n + (accept_seq[p] + 4 - expect_seq[p]) % 4;
  endfor;
  return n;
end;

function quiet(): boolean;
begin
  if offer_c != NONE | offer_u | offer_v | cfg_state != IDLE | out_full then
    return false;
  endif;
  if outstanding > 0 | induction_in_flight() then return false; endif;
  for p: part_t do
    if col_count[p] > 0 | res_count[p] > 0 | merge_count[p] > 0 then return false; endif;
  endfor;
  return true;
end;

procedure push_col(p: part_t; w: col_word_t);
begin
  if col_count[p] = CREDITS then
    error "collection word sent without a credit";
  endif;
  col[p][col_count[p]] := w;
  col_count[p] := col_count[p] + 1;
end;

procedure pop_col(p: part_t);
begin
  for i: 0..CREDITS-2 do
    col[p][i] := col[p][i + 1];
  endfor;
  undefine col[p][CREDITS - 1];
  col_count[p] := col_count[p] - 1;
end;

procedure push_res(p: part_t; w: out_word_t);
begin
  res[p][res_count[p]] := w;
  res_count[p] := res_count[p] + 1;
end;

procedure return_credit(p: part_t);
begin
  if credit_wire[p] = CREDITS then
    error "partition returns more credits than it holds";
  endif;
  credit_wire[p] := credit_wire[p] + 1;
end;

procedure readback_word(var w: out_word_t; p: part_t; from_top: boolean; half: 0..1; last: boolean);
begin
  undefine w;
  w.kind := READBACK;
  w.part := p;
  w.from_top := from_top;
  w.half := half;
  w.last := last;
end;

-- RESET

procedure reset();
begin
  offer_c := NONE;
  undefine offer_part;
  undefine offer_packet;
  offer_u := false;
  offer_v := false;
  hits_left := HITS_TOTAL;
  packets_left := PACKETS_TOTAL;
  ind_left := IND_TOTAL;

  uv_blocked := false;
  cfg_state := IDLE;
  undefine cfg;
  readback_left := 0;
  outstanding := 0;
  undefine top_stage;
  top_stage_count := 0;
  top_reg := false;
  arch_top := false;
  out_full := false;
  undefine out;
  for p: part_t do
    credits[p] := 0;
    accept_seq[p] := 0;
    arch_part[p] := false;
    undefine merge[p];
    merge_count[p] := 0;
    undefine col[p];
    col_count[p] := 0;
    undefine ind[p];
    ind_count[p] := 0;
    credit_wire[p] := 0;
    cleared[p] := false;
    initial_left[p] := CREDITS;
    part_reg[p] := false;
    undefine res[p];
    res_count[p] := 0;
    expect_seq[p] := 0;
  endfor;
end;

startstate "reset"
  reset();
end;

-- HIT FINDER

ruleset p: part_t do
  rule "offer collection hit"
    offer_c = NONE & hits_left > 0
  ==>
    offer_c := HIT;
    offer_part := p;
    hits_left := hits_left - 1;
  end;
end;

rule "offer dropped word"
  offer_c = NONE & hits_left > 0
==>
  offer_c := DROP;
  hits_left := hits_left - 1;
end;

ruleset op: op_t; target: target_t do
  rule "offer packet"
    offer_c = NONE & packets_left > 0
    & (op = REG_WRITE | target != ALL)
    & (op != TABLE_READ | target = PART0)
  ==>
    offer_c := PACKET;
    offer_packet.op := op;
    offer_packet.target := target;
    packets_left := packets_left - 1;
  end;
end;

rule "offer U hit"
  !offer_u & ind_left > 0
==>
  offer_u := true;
  ind_left := ind_left - 1;
end;

rule "offer V hit"
  !offer_v & ind_left > 0
==>
  offer_v := true;
  ind_left := ind_left - 1;
end;

-- TOP INPUT EDGE

-- All three streams are sampled at one edge. The U and V ready of the next
-- edge is low after a refused collection offer.
rule "top edge"
  offer_c != NONE | ((offer_u | offer_v) & accepting() & !uv_blocked) | uv_blocked
==>
  var take_c: boolean;
      take_u: boolean;
      take_v: boolean;
      w: col_word_t;
      h: ind_hit_t;
  begin
    take_c := offer_c != NONE & c_ready();
    take_u := offer_u & accepting() & !uv_blocked;
    take_v := offer_v & accepting() & !uv_blocked;

    for n: 0..1 do
      if (n = 0 & take_u) | (n = 1 & take_v) then
        if top_stage_count = 2 then
          error "top induction stage overflow";
        endif;
        h.expect_top := arch_top;
        for p: part_t do h.expect_part[p] := arch_part[p]; endfor;
        top_stage[top_stage_count] := h;
        top_stage_count := top_stage_count + 1;
      endif;
    endfor;
    if take_u then offer_u := false; endif;
    if take_v then offer_v := false; endif;

    if take_c then
      switch offer_c
      case HIT:
        undefine w;
        w.packet := false;
        w.seq := accept_seq[offer_part];
        w.expect := arch_part[offer_part];
        accept_seq[offer_part] := (accept_seq[offer_part] + 1) % 4;
        credits[offer_part] := credits[offer_part] - 1;
        outstanding := outstanding + 1;
        push_col(offer_part, w);
      case PACKET:
        cfg := offer_packet;
        cfg_state := DRAIN;
        if cfg.op = REG_WRITE then
          switch cfg.target
          case TOP: arch_top := !arch_top;
          case ALL:
            for p: part_t do arch_part[p] := !arch_part[p]; endfor;
          else
            arch_part[target_part(cfg.target)] := !arch_part[target_part(cfg.target)];
          endswitch;
        endif;
      else
      endswitch;
      offer_c := NONE;
      undefine offer_part;
      undefine offer_packet;
    endif;

    uv_blocked := offer_c != NONE & !take_c;
end;

-- TOP INTERNALS

rule "route induction hit"
  top_stage_count > 0
  & (top_reg | ind_count[0] < IND_DEPTH)
  & (!top_reg | forall p: part_t do ind_count[p] < IND_DEPTH end)
==>
  assert top_stage[0].expect_top = top_reg "induction hit routed with the wrong top register value";
  for p: part_t do
    if p = 0 | top_reg then
      ind[p][ind_count[p]] := top_stage[0].expect_part[p];
      ind_count[p] := ind_count[p] + 1;
    endif;
  endfor;
  top_stage[0] := top_stage[1];
  undefine top_stage[1];
  top_stage_count := top_stage_count - 1;
end;

ruleset p: part_t do
  rule "credit arrives"
    credit_wire[p] > 0
  ==>
    if credits[p] = CREDITS then
      error "credit returned to a full counter";
    endif;
    credits[p] := credits[p] + 1;
    credit_wire[p] := credit_wire[p] - 1;
  end;
end;

ruleset p: part_t do
  rule "merge"
    merge_count[p] > 0 & !out_full
  ==>
    out := merge[p][0];
    out_full := true;
    for i: 0..MERGE_DEPTH-2 do
      merge[p][i] := merge[p][i + 1];
    endfor;
    undefine merge[p][MERGE_DEPTH - 1];
    merge_count[p] := merge_count[p] - 1;
  end;
end;

-- CONFIGURATION

rule "execute packet"
  cfg_state = DRAIN & outstanding = 0
  & (!DRAIN_INDUCTION | !induction_in_flight())
  & (cfg.target != TOP | cfg.op = REG_WRITE | !out_full)
  & (cfg.target = TOP | cfg.target = ALL | credits[target_part(cfg.target)] > 0)
  & (cfg.target != ALL | forall p: part_t do credits[p] > 0 end)
==>
  var w: col_word_t;
  begin
    switch cfg.target
    case TOP:
      if cfg.op = REG_WRITE then
        top_reg := !top_reg;
        cfg_state := IDLE;
        undefine cfg;
      else
        readback_word(out, 0, true, 0, true);
        out_full := true;
        readback_left := 1;
        cfg_state := READBACK_WAIT;
      endif;
    else
      undefine w;
      w.packet := true;
      w.op := cfg.op;
      for p: part_t do
        if cfg.target = ALL | p = target_part(cfg.target) then
          credits[p] := credits[p] - 1;
          push_col(p, w);
        endif;
      endfor;
      if cfg.op = REG_WRITE then
        cfg_state := SENT;
      else
        if cfg.op = TABLE_READ then readback_left := 2; else readback_left := 1; endif;
        cfg_state := READBACK_WAIT;
      endif;
    endswitch;
end;

-- A partition write is complete when its credit is back.
rule "write complete"
  cfg_state = SENT
  & forall p: part_t do credits[p] = CREDITS end
==>
  cfg_state := IDLE;
  undefine cfg;
end;

-- PARTITIONS

ruleset p: part_t do
  rule "clear done"
    !cleared[p]
  ==>
    cleared[p] := true;
  end;

  rule "initial credit"
    cleared[p] & initial_left[p] > 0
  ==>
    initial_left[p] := initial_left[p] - 1;
    return_credit(p);
  end;

  rule "insert induction hit"
    ind_count[p] > 0
  ==>
    if !cleared[p] then
      error "induction hit before the clear finished";
    endif;
    assert ind[p][0] = part_reg[p] "induction hit inserted with the wrong partition register value";
    for i: 0..IND_DEPTH-2 do
      if i + 1 < ind_count[p] then ind[p][i] := ind[p][i + 1]; endif;
    endfor;
    undefine ind[p][IND_DEPTH - 1];
    ind_count[p] := ind_count[p] - 1;
  end;

  rule "process collection word"
    col_count[p] > 0 & res_count[p] < CREDITS
  ==>
    var w: col_word_t;
        r: out_word_t;
    begin
      w := col[p][0];
      if !cleared[p] then
        error "collection word before the clear finished";
      endif;
      if !w.packet then
        assert w.expect = part_reg[p] "hit sees the wrong register value";
        undefine r;
        r.kind := RESULT;
        r.part := p;
        r.from_top := false;
        r.seq := w.seq;
        r.last := true;
        push_res(p, r);
      else
        switch w.op
        case REG_WRITE:
          part_reg[p] := !part_reg[p];
          return_credit(p);
        case REG_READ:
          readback_word(r, p, false, 0, true);
          push_res(p, r);
        case TABLE_READ:
          readback_word(r, p, false, 0, false);
          push_res(p, r);
          readback_word(r, p, false, 1, true);
          push_res(p, r);
        endswitch;
      endif;
      pop_col(p);
  end;

  rule "result leaves partition"
    res_count[p] > 0 & merge_count[p] < MERGE_DEPTH
  ==>
    merge[p][merge_count[p]] := res[p][0];
    merge_count[p] := merge_count[p] + 1;
    if res[p][0].last then
      return_credit(p);
    endif;
    for i: 0..CREDITS-1 do
      res[p][i] := res[p][i + 1];
    endfor;
    undefine res[p][CREDITS];
    res_count[p] := res_count[p] - 1;
  end;
end;

-- TRIP

rule "trip transfer"
  out_full
==>
  if out.kind = RESULT then
    if cfg_state = SENT | cfg_state = READBACK_WAIT then
      error "result leaves after an executing packet";
    endif;
    assert out.seq = expect_seq[out.part] "results of one partition out of order";
    expect_seq[out.part] := (expect_seq[out.part] + 1) % 4;
    outstanding := outstanding - 1;
  else
    if cfg_state != READBACK_WAIT then
      error "readback word without a read packet";
    endif;
    assert outstanding = 0 "readback word ahead of an earlier result";
    assert out.from_top = (cfg.target = TOP) "readback from the wrong source";
    assert out.from_top | out.part = target_part(cfg.target) "readback from the wrong partition";
    if cfg.op = TABLE_READ then
      assert out.half = 2 - readback_left "table halves out of order";
    endif;
    readback_left := readback_left - 1;
    if readback_left = 0 then
      cfg_state := IDLE;
      undefine cfg;
    endif;
  endif;
  out_full := false;
  undefine out;
end;

-- PROPERTIES

invariant "credits owned once"
  forall p: part_t do words_owned(p) = CREDITS end;

invariant "outstanding results counted"
  outstanding = in_flight();

liveness "every offer accepted and every result delivered"
  quiet();
