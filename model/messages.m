const
  SENDERS     : 2;      -- contributors of the group, one per ingress link
  SLOTS       : 3;
  SHARE       : 3;
  BLOCKS      : 3;      -- block addresses of the group at this slice
  POSITIONS   : 6;      -- length of the common order, two rounds of BLOCKS
  LINK_DEPTH  : 2;      -- ingress FIFO entries per link
  QUEUE_DEPTH : 2;      -- slice queue entries
  RQ_ENTRIES  : 2;
  EXPECTED    : SENDERS;
  ROUNDS      : 4;      -- modulus of the completion sequence number

  SENDER_RULE        : true;
  SHARE_CHECK        : true;
  RESIDUAL_INTERLOCK : true;
  FREE_RELEASE       : false;
  CORE_RESET         : true;

type
  sender_t   : 0..SENDERS-1;
  slot_t     : 0..SLOTS-1;
  pos_t      : 0..POSITIONS-1;
  block_t    : 0..BLOCKS-1;
  residual_t : 0..POSITIONS;
  seq_t      : 0..ROUNDS-1;

  flit_t : record
    pos    : pos_t;
    sender : sender_t;
  end;

  link_fifo_t : record
    count : 0..LINK_DEPTH;
    entry : array [0..LINK_DEPTH-1] of flit_t;
  end;

  slice_queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH-1] of flit_t;
  end;

  slot_rec : record
    valid : boolean;
    tag   : block_t;
    count : 1..EXPECTED;
    first : pos_t;                      -- position that allocated the slot
    seen  : array [sender_t] of 0..2;   -- contributions per sender
    mixed : boolean;                    -- a contribution of another position landed here
  end;

  rq_entry_t : record
    pos   : pos_t;
    seq   : seq_t;
    read  : boolean;
    value : residual_t;
  end;

  rq_t : record
    count : 0..RQ_ENTRIES;
    entry : array [0..RQ_ENTRIES-1] of rq_entry_t;
  end;

  sender_rec : record
    credit : 0..LINK_DEPTH;
    sent   : array [pos_t] of boolean;
    open   : array [pos_t] of boolean;
  end;

var
  sender       : array [sender_t] of sender_rec;
  sender_reset : array [sender_t] of boolean;
  credit_wire  : array [sender_t] of 0..LINK_DEPTH;
  link         : array [sender_t] of link_fifo_t;

  top_reset         : boolean;
  slice_credit      : 0..QUEUE_DEPTH;
  slice_credit_wire : 0..QUEUE_DEPTH;

  slice_reset : boolean;
  queue       : slice_queue_t;
  slot        : array [slot_t] of slot_rec;
  in_use      : 0..SLOTS;
  rq          : rq_t;
  residual    : array [block_t] of residual_t;
  packer      : record valid : boolean; pos : pos_t; seq : seq_t; end;
  inbox       : array [sender_t] of array [pos_t] of boolean;

  completion_seq : seq_t;
  egress_seq     : seq_t;
  reset_used     : boolean;

-- FUNCTIONS AND PROCEDURES

function address(p : pos_t) : block_t;
begin
  return p % BLOCKS;
end;

function open_count(s : sender_t) : 0..POSITIONS;
var n : 0..POSITIONS;
begin
  n := 0;
  for p : pos_t do
    if sender[s].open[p] then n := n + 1; end;
  end;
  return n;
end;

function may_open(s : sender_t; p : pos_t) : boolean;
begin
  if sender[s].sent[p] then return false; end;
  if SENDER_RULE then
    if open_count(s) >= SHARE then return false; end;
    for q : pos_t do
      if q < p & !sender[s].sent[q] then return false; end;
    end;
    return true;
  else
    return open_count(s) < SLOTS;
  end;
end;

procedure clear_flit(var f : flit_t);
begin
  undefine f.pos;
  undefine f.sender;
end;

procedure clear_slot(var r : slot_rec);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.count;
  undefine r.first;
  undefine r.seen;
  undefine r.mixed;
end;

procedure clear_rq_entry(var e : rq_entry_t);
begin
  undefine e.pos;
  undefine e.seq;
  undefine e.read;
  undefine e.value;
end;

-- Core reset clears both ends of every link. Contributors restart the
-- reduction from the first position because their open blocks are lost.
procedure core_reset();
begin
  for s : sender_t do
    sender[s].credit := 0;
    for p : pos_t do
      sender[s].sent[p] := false;
      sender[s].open[p] := false;
      inbox[s][p] := false;
    end;
    sender_reset[s] := true;
    credit_wire[s] := 0;
    link[s].count := 0;
    for i : 0..LINK_DEPTH-1 do clear_flit(link[s].entry[i]); end;
  end;

  top_reset := true;
  slice_credit := 0;
  slice_credit_wire := 0;

  slice_reset := true;
  queue.count := 0;
  for i : 0..QUEUE_DEPTH-1 do clear_flit(queue.entry[i]); end;
  for k : slot_t do clear_slot(slot[k]); end;
  in_use := 0;
  rq.count := 0;
  for i : 0..RQ_ENTRIES-1 do clear_rq_entry(rq.entry[i]); end;
  for b : block_t do residual[b] := 0; end;
  packer.valid := false;
  undefine packer.pos;
  undefine packer.seq;
  completion_seq := 0;
  egress_seq := 0;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_DEPTH-2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  clear_flit(queue.entry[QUEUE_DEPTH - 1]);
  queue.count := queue.count - 1;
  if slice_credit_wire = QUEUE_DEPTH then
    error "slice returns more credits than its queue holds";
  end;
  slice_credit_wire := slice_credit_wire + 1;
end;

function all_idle() : boolean;
begin
  for s : sender_t do
    for p : pos_t do
      if !sender[s].sent[p] | sender[s].open[p] | inbox[s][p] then return false; end;
    end;
    if link[s].count != 0 then return false; end;
  end;
  return queue.count = 0 & in_use = 0 & rq.count = 0 & !packer.valid;
end;

-- START

startstate "power-up reset"
begin
  core_reset();
  reset_used := !CORE_RESET;
end;

-- RESET

rule "core reset in mid-traffic"
  !reset_used
==>
begin
  core_reset();
  reset_used := true;
end;

ruleset s : sender_t do
  rule "crossbar sender leaves reset"
    sender_reset[s]
  ==>
  begin
    sender_reset[s] := false;
  end;
end;

rule "top leaves reset"
  top_reset
==>
begin
  top_reset := false;
  for s : sender_t do
    credit_wire[s] := LINK_DEPTH;
  end;
end;

rule "slice leaves reset"
  slice_reset
==>
begin
  slice_reset := false;
  slice_credit_wire := QUEUE_DEPTH;
end;

-- INGRESS LINKS

ruleset s : sender_t; p : pos_t do
  rule "sender opens a block"
    !sender_reset[s] & sender[s].credit > 0 & may_open(s, p)
  ==>
  begin
    if top_reset then error "flit sent to an ingress port in reset"; end;
    if link[s].count = LINK_DEPTH then error "flit sent to a full ingress FIFO"; end;
    sender[s].credit := sender[s].credit - 1;
    sender[s].sent[p] := true;
    sender[s].open[p] := true;
    link[s].entry[link[s].count].pos := p;
    link[s].entry[link[s].count].sender := s;
    link[s].count := link[s].count + 1;
  end;
end;

-- Credit pulses that reach a sender still in reset are lost. Without the
-- free release order the model holds them until the sender is out of reset.
ruleset s : sender_t do
  rule "ingress credit reaches sender"
    credit_wire[s] > 0 & (FREE_RELEASE | !sender_reset[s])
  ==>
  begin
    credit_wire[s] := credit_wire[s] - 1;
    if !sender_reset[s] then
      if sender[s].credit = LINK_DEPTH then error "ingress credit beyond FIFO depth"; end;
      sender[s].credit := sender[s].credit + 1;
    end;
  end;
end;

-- STEERING

rule "slice credit reaches top"
  slice_credit_wire > 0 & (FREE_RELEASE | !top_reset)
==>
begin
  slice_credit_wire := slice_credit_wire - 1;
  if !top_reset then
    if slice_credit = QUEUE_DEPTH then error "slice credit beyond queue depth"; end;
    slice_credit := slice_credit + 1;
  end;
end;

ruleset s : sender_t do
  rule "steer link head to slice"
    !top_reset & link[s].count > 0 & slice_credit > 0
  ==>
  begin
    if slice_reset then error "flit steered to a slice in reset"; end;
    if queue.count = QUEUE_DEPTH then error "flit steered to a full slice queue"; end;
    queue.entry[queue.count] := link[s].entry[0];
    queue.count := queue.count + 1;
    slice_credit := slice_credit - 1;

    for i : 0..LINK_DEPTH-2 do
      link[s].entry[i] := link[s].entry[i + 1];
    end;
    clear_flit(link[s].entry[LINK_DEPTH - 1]);
    link[s].count := link[s].count - 1;
    if credit_wire[s] = LINK_DEPTH then error "ingress port returns more credits than its FIFO holds"; end;
    credit_wire[s] := credit_wire[s] + 1;
  end;
end;

-- ISSUE AND TRACKER

function hit_slot(b : block_t) : 0..SLOTS;
begin
  for k : slot_t do
    if slot[k].valid & slot[k].tag = b then return k; end;
  end;
  return SLOTS;
end;

function free_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : slot_t do
    if !slot[k].valid then n := n + 1; end;
  end;
  return n;
end;

function free_slot() : 0..SLOTS;
begin
  for k : slot_t do
    if !slot[k].valid then return k; end;
  end;
  return SLOTS;
end;

function head_stalls() : boolean;
var k : 0..SLOTS;
begin
  k := hit_slot(address(queue.entry[0].pos));
  return k != SLOTS & slot[k].count + 1 = EXPECTED & rq.count = RQ_ENTRIES;
end;

rule "last contribution stalls for requantizer room"
  !slice_reset & queue.count > 0 & head_stalls()
==>
begin
  cover "last contribution waits at issue" true;
end;

rule "issue queue head"
  !slice_reset & queue.count > 0 & !head_stalls()
==>
var
  f : flit_t;
  k : 0..SLOTS;
begin
  f := queue.entry[0];
  k := hit_slot(address(f.pos));

  if k != SLOTS then
    if f.pos != slot[k].first then slot[k].mixed := true; end;
    if slot[k].seen[f.sender] < 2 then
      slot[k].seen[f.sender] := slot[k].seen[f.sender] + 1;
    end;
    if slot[k].count + 1 = EXPECTED then
      if slot[k].mixed then error "result mixes contributions of two blocks"; end;
      for s : sender_t do
        if slot[k].seen[s] != 1 then error "result does not count every contribution once"; end;
      end;
      rq.entry[rq.count].pos := slot[k].first;
      rq.entry[rq.count].seq := completion_seq;
      rq.entry[rq.count].read := false;
      rq.count := rq.count + 1;
      completion_seq := (completion_seq + 1) % ROUNDS;
      clear_slot(slot[k]);
      in_use := in_use - 1;
    else
      slot[k].count := slot[k].count + 1;
    end;
  elsif SHARE_CHECK & in_use >= SHARE then
    if SENDER_RULE then error "first contribution dropped over the share under the sender rule"; end;
  elsif free_slot() = SLOTS then
    if SENDER_RULE then error "first contribution dropped on a full table under the sender rule"; end;
  else
    k := free_slot();
    slot[k].valid := true;
    slot[k].tag := address(f.pos);
    slot[k].count := 1;
    slot[k].first := f.pos;
    for s : sender_t do slot[k].seen[s] := 0; end;
    slot[k].seen[f.sender] := 1;
    slot[k].mixed := false;
    in_use := in_use + 1;
    if in_use = SHARE then cover "group holds its whole share" true; end;
  end;

  pop_queue();
end;

-- REQUANTIZER

-- The residual read of an entry waits while an earlier entry of the same
-- block still has residual rows to write.
ruleset i : 0..RQ_ENTRIES-1 do
  rule "read residual rows"
    !slice_reset & i < rq.count & !rq.entry[i].read
    & (i = 0 | rq.entry[0].read)
    & (!RESIDUAL_INTERLOCK | i = 0 | address(rq.entry[0].pos) != address(rq.entry[i].pos))
  ==>
  begin
    rq.entry[i].read := true;
    rq.entry[i].value := residual[address(rq.entry[i].pos)];
    if i > 0 then cover "residual read overlaps the previous block" true; end;
  end;
end;

rule "write residual rows and emit result"
  !slice_reset & rq.count > 0 & rq.entry[0].read & !packer.valid
==>
var b : block_t;
begin
  b := address(rq.entry[0].pos);
  if residual[b] != rq.entry[0].value then error "residual row written while its block was in flight"; end;
  residual[b] := rq.entry[0].value + 1;

  packer.valid := true;
  packer.pos := rq.entry[0].pos;
  packer.seq := rq.entry[0].seq;

  for j : 0..RQ_ENTRIES-2 do
    rq.entry[j] := rq.entry[j + 1];
  end;
  clear_rq_entry(rq.entry[RQ_ENTRIES - 1]);
  rq.count := rq.count - 1;
end;

-- EGRESS

rule "result leaves on egress"
  !slice_reset & packer.valid
==>
begin
  if packer.seq != egress_seq then error "results leave out of completion order"; end;
  egress_seq := (egress_seq + 1) % ROUNDS;
  for s : sender_t do
    if inbox[s][packer.pos] then error "second result for one open block"; end;
    inbox[s][packer.pos] := true;
  end;
  packer.valid := false;
  undefine packer.pos;
  undefine packer.seq;
end;

ruleset s : sender_t; p : pos_t do
  rule "sender receives result"
    inbox[s][p]
  ==>
  begin
    if !sender[s].open[p] then error "result for a block that is not open"; end;
    inbox[s][p] := false;
    sender[s].open[p] := false;
  end;
end;

rule "reduction finished"
  all_idle()
==>
begin
  cover "every block reduced" true;
end;

-- INVARIANTS

invariant "a block holds at most one slot"
  forall j : slot_t do forall k : slot_t do
    j = k | !slot[j].valid | !slot[k].valid | slot[j].tag != slot[k].tag
  end end;

invariant "slots in use match the counter"
  in_use = (SLOTS - free_count());

invariant "no more slots than the share"
  !SENDER_RULE | in_use <= SHARE;

invariant "ingress credits are conserved"
  forall s : sender_t do
    sender_reset[s] | top_reset
    | sender[s].credit + credit_wire[s] + link[s].count = LINK_DEPTH
  end;

invariant "slice credits are conserved"
  top_reset | slice_reset
  | slice_credit + slice_credit_wire + queue.count = QUEUE_DEPTH;
