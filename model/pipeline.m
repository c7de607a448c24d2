const
  SLOTS      : 2;
  ROWS       : 2;      -- beats per block, one partial-sum row each
  BLOCKS     : 2;
  EXPECTED   : 3;
  RQ_ENTRIES : 2;
  MODULUS    : 4;      -- sums are contribution counts modulo this

  FORWARD          : true;
  FRESH_PER_ROW    : true;
  SAME_STAGE_ALLOC : true;
  WAIT_FOR_TAIL    : true;

type
  slot_t  : 0..SLOTS-1;
  row_t   : 0..ROWS-1;
  block_t : 0..BLOCKS-1;
  value_t : 0..MODULUS-1;
  count_t : 1..EXPECTED-1;
  mask_t  : 1..(1 << ROWS) - 1;

  beat_t : record
    valid  : boolean;
    slot   : slot_t;
    row    : row_t;
    c      : value_t;
    last   : boolean;
    first  : boolean;   -- beat of the allocating contribution
    expect : value_t;   -- final row sum, for beats of a last contribution
  end;

  stage_a_t : record
    valid  : boolean;
    slot   : slot_t;
    row    : row_t;
    c      : value_t;
    last   : boolean;
    expect : value_t;
    fwd    : boolean;
    fresh  : boolean;
    rdata  : value_t;
  end;

  sequencer_t : record
    valid  : boolean;
    slot   : slot_t;
    next   : row_t;
    mask   : mask_t;
    last   : boolean;
    first  : boolean;
    c      : array [row_t] of value_t;
    expect : array [row_t] of value_t;
  end;

  head_t : record
    valid : boolean;
    block : block_t;
    mxfp8 : boolean;
    mask  : mask_t;
    tail  : boolean;
  end;

  slot_rec : record
    valid : boolean;
    tag   : block_t;
    count : count_t;
    sum   : array [row_t] of value_t;   -- contributions issued so far, per row
  end;

var
  head     : head_t;
  table    : array [slot_t] of slot_rec;
  pending  : record valid : boolean; slot : slot_t; end;
  seq      : sequencer_t;
  stage_r  : beat_t;
  stage_a  : stage_a_t;
  regfile  : array [slot_t] of array [row_t] of value_t;
  fresh    : array [slot_t] of array [row_t] of boolean;
  copy     : value_t;
  rq_count : 0..RQ_ENTRIES;
  rq_beats : array [0..RQ_ENTRIES-1] of 0..ROWS;

-- FUNCTIONS AND PROCEDURES

function has_row(m : mask_t; r : row_t) : boolean;
begin
  return ((m >> r) & 1) = 1;
end;

procedure clear_beat(var b : beat_t);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.row;
  undefine b.c;
  undefine b.last;
  undefine b.first;
  undefine b.expect;
end;

procedure clear_stage_a(var b : stage_a_t);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.row;
  undefine b.c;
  undefine b.last;
  undefine b.expect;
  undefine b.fwd;
  undefine b.fresh;
  undefine b.rdata;
end;

procedure clear_sequencer();
begin
  seq.valid := false;
  undefine seq.slot;
  undefine seq.next;
  undefine seq.mask;
  undefine seq.last;
  undefine seq.first;
  undefine seq.c;
  undefine seq.expect;
end;

procedure clear_head();
begin
  head.valid := false;
  undefine head.block;
  undefine head.mxfp8;
  undefine head.mask;
  undefine head.tail;
end;

procedure clear_slot(var s : slot_rec);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.count;
  undefine s.sum;
end;

-- Lookup ignores an allocation made at the previous edge when the tracker
-- update lands one stage late.
function lookup(b : block_t) : 0..SLOTS;
begin
  for k : slot_t do
    if table[k].valid & table[k].tag = b
       & (SAME_STAGE_ALLOC | !pending.valid | pending.slot != k) then
      return k;
    end;
  end;
  return SLOTS;
end;

function free_slot() : 0..SLOTS;
begin
  for k : slot_t do
    if !table[k].valid then return k; end;
  end;
  return SLOTS;
end;

function next_row(m : mask_t; r : row_t) : 0..ROWS;
begin
  for q : row_t do
    if q > r & has_row(m, q) then return q; end;
  end;
  return ROWS;
end;

function first_row(m : mask_t) : row_t;
begin
  for q : row_t do
    if has_row(m, q) then return q; end;
  end;
  error "empty row mask";
  return 0;
end;

function is_last(b : block_t) : boolean;
var k : 0..SLOTS;
begin
  k := lookup(b);
  if k = SLOTS then return EXPECTED = 1; end;
  return table[k].count + 1 = EXPECTED;
end;

function can_issue() : boolean;
begin
  if seq.valid | !head.valid then return false; end;
  if head.mxfp8 & !head.tail & WAIT_FOR_TAIL then return false; end;
  if is_last(head.block) & rq_count = RQ_ENTRIES then return false; end;
  return true;
end;

-- START

startstate "core reset"
begin
  clear_head();
  for k : slot_t do
    clear_slot(table[k]);
    for r : row_t do
      undefine regfile[k][r];
      fresh[k][r] := true;
    end;
  end;
  pending.valid := false;
  undefine pending.slot;
  clear_sequencer();
  clear_beat(stage_r);
  clear_stage_a(stage_a);
  undefine copy;
  rq_count := 0;
  for i : 0..RQ_ENTRIES-1 do undefine rq_beats[i]; end;
end;

-- CLOCK EDGE

-- One rule firing is one core clock edge. The ruleset parameters are the
-- inputs of the cycle: a new queue head, its MXFP8 tail, and the requantizer
-- releasing its oldest entry.
ruleset offer : 0..BLOCKS; mxfp8 : boolean; mask : mask_t; tail : boolean; release : boolean do
  rule "clock edge"
    (offer < BLOCKS | (!mxfp8 & mask = 1))
    & (!head.valid | can_issue() | offer = BLOCKS)
    & (!tail | (offer < BLOCKS & mxfp8) | (head.valid & head.mxfp8 & !head.tail))
    & (!mxfp8 | mask = (1 << ROWS) - 1)
    & (!release | (rq_count > 0 & rq_beats[0] = ROWS))
  ==>
  var
    next_r     : beat_t;
    next_a     : stage_a_t;
    next_copy  : value_t;
    written    : boolean;
    write_slot : slot_t;
    write_row  : row_t;
    operand    : value_t;
    sum        : value_t;
    k          : 0..SLOTS;
    m          : mask_t;
    c          : value_t;
    last       : boolean;
    meant      : array [row_t] of value_t;
    base       : array [row_t] of value_t;
    allocated  : boolean;
    allocated_slot : slot_t;
    fresh_now  : array [slot_t] of array [row_t] of boolean;
    regfile_now : array [slot_t] of array [row_t] of value_t;
    rq_target  : 0..RQ_ENTRIES;
  begin
    if head.valid & !seq.valid & (head.tail | !head.mxfp8)
       & is_last(head.block) & rq_count = RQ_ENTRIES then
      cover "last contribution waits for requantizer room" true;
    end;

    fresh_now := fresh;
    regfile_now := regfile;
    clear_beat(next_r);
    clear_stage_a(next_a);
    undefine next_copy;
    written := false;
    undefine write_slot;
    undefine write_row;

    -- STAGE A
    if stage_a.valid then
      if stage_a.fwd then
        operand := copy;
        cover "operand forwarded from the copy register" true;
      elsif stage_a.fresh then
        operand := 0;
      else
        if isundefined(stage_a.rdata) then error "row read that no write of its block produced"; end;
        operand := stage_a.rdata;
      end;
      sum := (operand + stage_a.c) % MODULUS;

      if stage_a.last then
        if sum != stage_a.expect then error "row sum differs from its contributions"; end;
        rq_target := RQ_ENTRIES;
        for i : 0..RQ_ENTRIES-1 do
          if rq_target = RQ_ENTRIES & i < rq_count & rq_beats[i] < ROWS then rq_target := i; end;
        end;
        if rq_target = RQ_ENTRIES then error "last beat without a requantizer entry"; end;
        if rq_beats[rq_target] != stage_a.row then error "beats reach the requantizer out of order"; end;
        rq_beats[rq_target] := rq_beats[rq_target] + 1;
      else
        regfile[stage_a.slot][stage_a.row] := sum;
        for r : row_t do
          if r = stage_a.row | !FRESH_PER_ROW then fresh[stage_a.slot][r] := false; end;
        end;
        next_copy := sum;
        written := true;
        write_slot := stage_a.slot;
        write_row := stage_a.row;
      end;
    end;

    -- STAGE R
    if stage_r.valid then
      next_a.valid := true;
      next_a.slot := stage_r.slot;
      next_a.row := stage_r.row;
      next_a.c := stage_r.c;
      next_a.last := stage_r.last;
      if stage_r.last then next_a.expect := stage_r.expect; end;
      next_a.fwd := FORWARD & written & write_slot = stage_r.slot & write_row = stage_r.row;
      next_a.fresh := fresh_now[stage_r.slot][stage_r.row] & !next_a.fwd;
      if !next_a.fwd & !next_a.fresh & !isundefined(regfile_now[stage_r.slot][stage_r.row]) then
        next_a.rdata := regfile_now[stage_r.slot][stage_r.row];
      end;
      if next_a.fresh & !stage_r.first then
        cover "later contribution reads a row its block never wrote" true;
      end;
    end;

    -- ISSUE
    allocated := false;
    undefine allocated_slot;
    if seq.valid then
      next_r.valid := true;
      next_r.slot := seq.slot;
      next_r.row := seq.next;
      next_r.c := seq.c[seq.next];
      next_r.last := seq.last;
      next_r.first := seq.first;
      if seq.last then next_r.expect := seq.expect[seq.next]; end;
      if next_row(seq.mask, seq.next) = ROWS then
        clear_sequencer();
      else
        seq.next := next_row(seq.mask, seq.next);
      end;
    elsif can_issue() then
      k := lookup(head.block);
      last := is_last(head.block);
      if head.mxfp8 | last then
        m := (1 << ROWS) - 1;
      else
        m := head.mask;
      end;

      -- A missing tail leaves the datapath with stale elements, while the
      -- reference sums count what the sender meant.
      for r : row_t do
        if head.mxfp8 | has_row(head.mask, r) then meant[r] := 1; else meant[r] := 0; end;
        if head.mxfp8 & !head.tail & r = ROWS - 1 then seq.c[r] := 0; else seq.c[r] := meant[r]; end;
        if k = SLOTS then base[r] := 0; else base[r] := table[k].sum[r]; end;
      end;

      seq.valid := true;
      seq.mask := m;
      seq.last := last;
      seq.first := (k = SLOTS);

      if k = SLOTS then
        k := free_slot();
        if k = SLOTS then error "table full in the pipeline model"; end;
        if stage_r.valid & stage_r.last & stage_r.slot = k then
          cover "slot reused at the edge after a last contribution" true;
        end;
        table[k].valid := true;
        table[k].tag := head.block;
        table[k].count := 1;
        for r : row_t do
          if written & write_slot = k & write_row = r then
            error "fresh bit set and cleared at one edge";
          end;
          fresh[k][r] := true;
          undefine regfile[k][r];
        end;
        allocated := true;
        allocated_slot := k;
      else
        if stage_r.valid & stage_r.first & stage_r.slot = k then
          cover "back-to-back first contributions to one block" true;
        end;
        if !last then table[k].count := table[k].count + 1; end;
      end;

      seq.slot := k;
      for r : row_t do
        if last then
          seq.expect[r] := (base[r] + meant[r]) % MODULUS;
        else
          table[k].sum[r] := (base[r] + meant[r]) % MODULUS;
        end;
      end;
      if last then
        clear_slot(table[k]);
        rq_beats[rq_count] := 0;
        rq_count := rq_count + 1;
      end;

      seq.next := first_row(m);
      next_r.valid := true;
      next_r.slot := seq.slot;
      next_r.row := seq.next;
      next_r.c := seq.c[seq.next];
      next_r.last := seq.last;
      next_r.first := seq.first;
      if seq.last then next_r.expect := seq.expect[seq.next]; end;
      if next_row(m, seq.next) = ROWS then
        clear_sequencer();
      else
        seq.next := next_row(m, seq.next);
      end;
      clear_head();
    end;

    if allocated then
      pending.valid := true;
      pending.slot := allocated_slot;
    else
      pending.valid := false;
      undefine pending.slot;
    end;

    -- QUEUE HEAD
    if head.valid & head.mxfp8 & !head.tail & tail then
      head.tail := true;
    end;
    if !head.valid & offer < BLOCKS then
      head.valid := true;
      head.block := offer;
      head.mxfp8 := mxfp8;
      head.mask := mask;
      head.tail := !mxfp8 | tail;
    end;

    -- REQUANTIZER
    if release then
      for i : 0..RQ_ENTRIES-2 do
        if i + 1 < rq_count then rq_beats[i] := rq_beats[i + 1]; else undefine rq_beats[i]; end;
      end;
      undefine rq_beats[RQ_ENTRIES - 1];
      rq_count := rq_count - 1;
      cover "requantizer entry released" true;
    end;
    stage_r := next_r;
    stage_a := next_a;
    if written then copy := next_copy; else undefine copy; end;
  end;
end;

-- INVARIANTS

invariant "a block holds at most one slot"
  forall j : slot_t do forall k : slot_t do
    j = k | !table[j].valid | !table[k].valid | table[j].tag != table[k].tag
  end end;

liveness "queue head issues"
  !head.valid;
