// Slot table and issue control for the contribution at the queue head.
module block_tracker (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // QUEUE HEAD
  input  logic           head_valid,
  input  logic [191:0]   head_flit,
  input  logic [7:0]     head_scale,      // contribution scale from the top
  input  logic           second_valid,
  input  logic [191:0]   second_flit,
  output logic           issue_pop,       // remove one flit
  output logic           issue_pop2,      // remove an MXFP8 head and its tail

  // GROUP TABLE AND COMMANDS
  input  logic [32*7-1:0] grp_expected,
  input  logic [31:0]     grp_enable,
  input  logic [32*8-1:0] grp_min_exp,
  input  logic [32*6-1:0] grp_share,
  input  logic            cmd_free_valid,
  input  logic [4:0]      cmd_free_group,
  input  logic            bist_hold,
  input  logic            bist_clear,
  input  logic            rq_release,

  // BEAT TO DECODER AND ACCUMULATOR
  output logic           beat_valid,
  output logic [1:0]     beat_index,
  output logic [1:0]     beat_index_all,    // beat 0, or the next beat once busy
  output logic [1:0]     beat_index_pairs,  // lowest beat with a pair
  output logic           beat_pick_pairs,
  output logic [4:0]     beat_slot,
  output logic           beat_last,
  output logic           beat_first_of_block,
  output logic [7:0]     beat_be,
  output logic [4:0]     beat_group,
  output logic [9:0]     beat_block,
  output logic           beat_mxfp8,
  output logic [7:0]     beat_scale,
  output logic [63:0]    beat_elements,
  output logic [167:0]   beat_pairs,
  output logic [7:0]     beat_pair_valid,

  // EVENTS
  output logic           ev_contrib,
  output logic           ev_complete,
  output logic [4:0]     ev_complete_group,
  output logic           ev_proto_err,
  output logic           ev_table_full,
  output logic           ev_share_drop,
  output logic           pipe_idle
);

  localparam logic [1:0] KIND_HEAD = 2'b01;
  localparam logic [1:0] KIND_TOPK = 2'b11;

  // HEADER FIELDS
  logic [1:0] head_kind;
  logic [4:0] head_group;
  logic [9:0] head_block;
  logic [6:0] head_tag;
  logic [3:0] head_pair_count;
  logic [7:0] head_scale_field;

  assign head_kind       = head_flit[1:0];
  assign head_group      = head_flit[6:2];
  assign head_block      = head_flit[16:7];
  assign head_tag        = head_flit[16:10];
  assign head_pair_count = head_flit[20:17];
  assign head_scale_field = head_flit[31:24];

  // Only the element bytes of the tail are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] tail_flit;
  assign tail_flit = second_flit;
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT TABLE
  logic [31:0] slot_valid;
  logic [6:0]  slot_tag      [32];
  logic [4:0]  slot_group    [32];
  logic [6:0]  slot_count    [32];
  logic [6:0]  slot_expected [32];
  logic [7:0]  slot_be       [32];

  logic [5:0]  in_use [32];       // allocated slots per group
  logic [31:0] at_share;          // in_use at or above the group's share
  logic [1:0]  rq_credit;         // free requantizer buffer entries
  logic        cmd_pending;
  logic [4:0]  cmd_group;

  // ISSUE STATE
  logic [3:0]  remaining;         // beats still to issue after the current one
  logic [4:0]  busy_slot;
  logic        busy_last;
  logic [7:0]  busy_be;
  logic [4:0]  busy_group;
  logic        busy_mxfp8;
  logic [9:0]  busy_block;
  logic [7:0]  busy_scale;
  logic [2:0]  beat_pipe;         // beats in the accumulator stages

  logic idle;
  assign idle = remaining == 4'd0;

  // TOP-K PAIRS
  logic [20:0] pair        [8];
  logic [7:0]  pair_valid;
  logic [3:0]  pair_beats;

  always_comb begin
    pair_beats = 4'd0;
    for (int j = 0; j < 8; j++) begin
      pair[j]       = head_flit[24 + 21*j +: 21];
      pair_valid[j] = 4'(j) < head_pair_count;
      for (int b = 0; b < 4; b++)
        pair_beats[b] = pair_beats[b] | (pair_valid[j] && pair[j][20:19] == 2'(b));
    end
  end

  // FREE SLOT
  // The lowest free slot and the full flag are registered, so issue only reads them.
  logic [31:0] alloc_onehot;
  logic [4:0]  alloc_slot;
  logic        table_full;

  // GROUP SELECT
  // The head group is decoded once, and every group field is taken through this one-hot.
  logic [31:0] head_onehot;
  logic [6:0]  head_expected;
  logic [7:0]  head_min_exp;

  always_comb begin
    head_expected = 7'd0;
    head_min_exp  = 8'd0;
    for (int g = 0; g < 32; g++) begin
      head_onehot[g] = head_group == 5'(g);
      head_expected  = head_expected | (grp_expected[g*7 +: 7] & {7{head_onehot[g]}});
      head_min_exp   = head_min_exp | (grp_min_exp[g*8 +: 8] & {8{head_onehot[g]}});
    end
  end

  // CONTRIBUTION SCALE
  logic [7:0] alloc_be;

  assign alloc_be = (head_min_exp > head_scale) ? head_min_exp : head_scale;

  // GROUP FLAGS
  logic [31:0] group_open;
  logic [31:0] group_take;        // open and below its share
  logic [31:0] group_single;
  logic [31:0] group_alloc_ready;
  logic        credit_free;

  assign credit_free = rq_credit != 2'd0;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_open[g]        = grp_enable[g] && grp_expected[g*7 +: 7] != 7'd0 && grp_expected[g*7 +: 7] <= 7'd64;
      group_take[g]        = group_open[g] && !at_share[g];
      group_single[g]      = grp_expected[g*7 +: 7] == 7'd1;
      group_alloc_ready[g] = head_onehot[g] && group_take[g] && !group_single[g];
    end
  end

  logic head_open;
  logic head_full;
  logic head_single;
  logic miss_ok;                  // a miss would be allocated
  logic miss_start;

  assign head_open   = |(head_onehot & group_open);
  assign head_full   = |(head_onehot & at_share);
  assign head_single = |(head_onehot & group_single);
  assign miss_ok     = |(head_onehot & group_take) && !table_full;
  assign miss_start  = miss_ok && (!head_single || credit_free);

  // LOOKUP
  // Tags of valid slots are unique, so at most one slot hits and its own flags stand for the hit.
  logic [31:0] slot_hit;
  logic [31:0] slot_final;
  logic [31:0] slot_go;           // a hit here may issue now
  logic        hit;
  logic        hit_final;
  logic        hit_partial;
  logic        hit_start;
  logic [4:0]  hit_slot;
  logic [4:0]  hit_group;
  logic [7:0]  hit_be;

  always_comb begin
    hit_slot  = 5'd0;
    hit_group = 5'd0;
    hit_be    = 8'd0;
    for (int s = 0; s < 32; s++) begin
      slot_hit[s]   = slot_valid[s] && slot_tag[s] == head_tag;
      slot_final[s] = slot_count[s] + 7'd1 == slot_expected[s];
      slot_go[s]    = !slot_final[s] || credit_free;
      hit_slot  = hit_slot | (5'(s) & {5{slot_hit[s]}});
      hit_group = hit_group | (slot_group[s] & {5{slot_hit[s]}});
      hit_be    = hit_be | (slot_be[s] & {8{slot_hit[s]}});
    end
  end

  assign hit         = |slot_hit;
  assign hit_final   = |(slot_hit & slot_final);
  assign hit_partial = |(slot_hit & ~slot_final);
  assign hit_start   = |(slot_hit & slot_go);

  // ISSUE DECISION
  // Every outcome below is a flat term of the lookup, so the hit only gates prepared values.
  logic is_mxfp8;
  logic well_formed;
  logic decide;
  logic decide_ok;
  logic drop_proto;
  logic drop_share;
  logic drop_full;
  logic drop;
  logic last;
  logic start;
  logic alloc;                    // a new slot that stays open
  logic release_slot;             // a hit that completes its block
  logic complete;
  logic partial;                  // issued and not the last
  logic take_command;

  assign is_mxfp8     = head_kind == KIND_HEAD;
  assign well_formed  = is_mxfp8 || (head_kind == KIND_TOPK && head_pair_count != 4'd0 && head_pair_count <= 4'd8);
  assign take_command = idle && cmd_pending;
  assign decide       = idle && !cmd_pending && !bist_hold && head_valid && (!is_mxfp8 || second_valid);
  assign decide_ok    = decide && well_formed;

  assign drop_proto = decide && (!well_formed || (!hit && !head_open));
  assign drop_share = decide && well_formed && !hit && head_open && head_full;
  assign drop_full  = decide && well_formed && !hit && head_open && !head_full && table_full;
  assign drop       = decide && (!well_formed || (!hit && !miss_ok));

  // A last contribution waits for a free requantizer buffer entry
  assign last         = hit_final || (!hit && head_single);
  assign start        = decide_ok && (hit_start || (!hit && miss_start));
  assign alloc        = decide_ok && !hit && miss_ok && !head_single;
  assign release_slot = decide_ok && hit_final && credit_free;
  assign complete     = release_slot || (decide_ok && !hit && miss_ok && head_single && credit_free);
  assign partial      = alloc || (decide_ok && hit_partial);

  // BEAT SEQUENCE
  // Beats after the first come from the registered mask. The first beat of a new contribution is
  // beat 0 or the lowest beat with a pair, and the late last decision only picks between the two.
  logic [3:0] busy_onehot;
  logic [3:0] busy_rest;
  logic [1:0] busy_index;
  logic [3:0] pair_onehot;
  logic [3:0] pair_rest;
  logic [1:0] pair_index;
  logic       pair_single;        // one beat holds every pair
  logic [3:0] start_rest;
  logic       pick_pairs;

  function automatic logic [3:0] lowest_beat(input logic [3:0] mask);
    return mask & ~{|mask[2:0], |mask[1:0], mask[0], 1'b0};
  endfunction

  function automatic logic [1:0] beat_number(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  assign busy_onehot = lowest_beat(remaining);
  assign busy_rest   = remaining & ~busy_onehot;
  assign busy_index  = beat_number(busy_onehot[3:1]);
  assign pair_onehot = lowest_beat(pair_beats);
  assign pair_rest   = pair_beats & ~pair_onehot;
  assign pair_index  = beat_number(pair_onehot[3:1]);
  assign pair_single = pair_rest == 4'd0;
  assign start_rest  = pick_pairs ? pair_rest : 4'b1110;
  assign pick_pairs  = idle && !is_mxfp8 && !last;

  assign beat_valid       = start || !idle;
  assign beat_index_all   = idle ? 2'd0 : busy_index;
  assign beat_index_pairs = pair_index;
  assign beat_pick_pairs  = pick_pairs;
  assign beat_index       = pick_pairs ? pair_index : beat_index_all;

  assign beat_slot           = idle ? (hit_slot | (alloc_slot & {5{!hit}})) : busy_slot;
  assign beat_last           = idle ? last : busy_last;
  assign beat_be             = idle ? (hit_be | (alloc_be & {8{!hit}})) : busy_be;
  assign beat_group          = idle ? (hit_group | (head_group & {5{!hit}})) : busy_group;
  assign beat_first_of_block = decide_ok && !hit && miss_start;
  assign beat_block          = idle ? head_block : busy_block;

  // QUEUE POP
  // An MXFP8 head leaves the queue with beat 2, its last reader, so that its credit
  // goes back one cycle early. Without that the credit loop allows only 2 pairs in 9 cycles.
  logic busy_finish;
  logic head_done;

  assign busy_finish = busy_rest == 4'd0;
  assign head_done   = busy_mxfp8 && busy_index == 2'd2;
  assign issue_pop   = idle ? !is_mxfp8 && (drop || (partial && pair_single)) : busy_finish || head_done;
  assign issue_pop2  = idle && is_mxfp8 && drop;

  // DECODER DATA
  assign beat_mxfp8      = idle ? is_mxfp8 : busy_mxfp8;
  assign beat_scale      = idle ? head_scale_field : busy_scale;
  assign beat_pairs      = head_flit[191:24];
  assign beat_pair_valid = pair_valid;

  // Only MXFP8 reads the elements, and it always starts at beat 0
  always_comb begin
    case (beat_index_all)
      2'd0:    beat_elements = head_flit[95:32];
      2'd1:    beat_elements = head_flit[159:96];
      2'd2:    beat_elements = {tail_flit[63:32], head_flit[191:160]};
      default: beat_elements = head_flit[127:64];  // the tail is the head by beat 3
    endcase
  end

  // ISSUE STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 4'd0;
    end else if (idle) begin
      remaining <= start_rest & {4{start}};
    end else begin
      remaining <= busy_rest;
    end
  end

  // The busy fields load in every idle cycle with a head and are read only once a start leaves idle
  always_ff @(posedge clk) begin
    if (idle && head_valid) begin
      busy_slot  <= beat_slot;
      busy_last  <= last;
      busy_be    <= beat_be;
      busy_group <= beat_group;
      busy_mxfp8 <= is_mxfp8;
      busy_block <= head_block;
      busy_scale <= head_scale_field;
    end
  end

  // SLOT VALID AND COUNT
  logic [31:0] slot_step;         // this slot is hit and issues
  logic [31:0] slot_alloc;

  assign slot_step  = slot_hit & slot_go & {32{decide_ok}};
  assign slot_alloc = alloc_onehot & {32{alloc}};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (rst || bist_clear) begin
        slot_valid[s] <= 1'b0;
      end else if (take_command && slot_group[s] == cmd_group) begin
        slot_valid[s] <= 1'b0;
      end else if (slot_step[s] && slot_final[s]) begin
        slot_valid[s] <= 1'b0;
      end else if (slot_alloc[s]) begin
        slot_valid[s] <= 1'b1;
      end
    end
  end

  // A free slot holds count 1, ready for its allocation
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (!slot_valid[s])
        slot_count[s] <= 7'd1;
      else if (slot_step[s])
        slot_count[s] <= slot_count[s] + 7'd1;
    end
  end

  // Fields written only at allocation sit behind one clock gate per slot.
  // The gate opens on any head that would allocate if it missed, hit or not, since the fields
  // of a free slot are never read. This keeps the hit off the gate enable.
  logic field_write;

  assign field_write = decide_ok && miss_ok && !head_single;

  for (genvar s = 0; s < 32; s++) begin : slot_fields
    logic field_clk;

    clock_gate field_gate (
      .clk        (clk),
      .enable     (field_write && alloc_onehot[s]),
      .test_enable(scan_en),
      .gclk       (field_clk)
    );

    logic [6:0] tag;
    logic [4:0] group;
    logic [6:0] expected;
    logic [7:0] be;

    always_ff @(posedge field_clk) begin
      tag      <= head_tag;
      group    <= head_group;
      expected <= head_expected;
      be       <= alloc_be;
    end

    assign slot_tag[s]      = tag;
    assign slot_group[s]    = group;
    assign slot_expected[s] = expected;
    assign slot_be[s]       = be;
  end

  // GROUP SLOT COUNTERS
  // Both neighbours of each count and their share tests are formed ahead of issue, which only selects one.
  logic [31:0] group_alloc;
  logic [31:0] group_release;
  logic [31:0] group_clear;
  logic        alloc_any;

  assign alloc_any = decide_ok && !hit && !table_full;

  for (genvar g = 0; g < 32; g++) begin : group_count
    logic [5:0] share;
    logic [5:0] count_up;
    logic [5:0] count_down;

    assign share      = grp_share[g*6 +: 6];
    assign count_up   = in_use[g] + 6'd1;
    assign count_down = in_use[g] - 6'd1;

    assign group_alloc[g]   = alloc_any && group_alloc_ready[g];
    assign group_release[g] = release_slot && hit_group == 5'(g);
    assign group_clear[g]   = take_command && cmd_group == 5'(g);

    always_ff @(posedge clk) begin
      if (rst || bist_clear) begin
        in_use[g]   <= 6'd0;
        at_share[g] <= share == 6'd0;
      end else if (group_clear[g]) begin
        in_use[g]   <= 6'd0;
        at_share[g] <= share == 6'd0;
      end else if (group_alloc[g]) begin
        in_use[g]   <= count_up;
        at_share[g] <= count_up >= share;
      end else if (group_release[g]) begin
        in_use[g]   <= count_down;
        at_share[g] <= count_down >= share;
      end else begin
        at_share[g] <= in_use[g] >= share;
      end
    end
  end

  // FREE SLOT UPDATE
  logic [31:0] free_mask;
  logic [31:0] free_after_alloc;
  logic [31:0] free_after_command;
  logic [31:0] second_free;
  logic [31:0] command_free;
  logic [31:0] below_lowest;      // slots under the lowest free one
  logic        freed_lower;
  logic [31:0] release_onehot;

  function automatic logic [31:0] lowest_of(input logic [31:0] mask);
    logic [31:0] at_or_below;
    at_or_below = mask;
    for (int span = 1; span < 32; span = span * 2)
      at_or_below = at_or_below | (at_or_below << span);
    return mask & ~(at_or_below << 1);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int s = 0; s < 32; s++)
      index = index | (5'(s) & {5{onehot[s]}});
    return index;
  endfunction

  always_comb begin
    for (int s = 0; s < 32; s++)
      free_after_command[s] = !slot_valid[s] || slot_group[s] == cmd_group;
  end

  assign free_mask        = ~slot_valid;
  assign free_after_alloc = free_mask & ~alloc_onehot;
  assign second_free      = lowest_of(free_after_alloc);
  assign command_free     = lowest_of(free_after_command);
  assign below_lowest     = alloc_onehot - 32'd1;
  assign freed_lower      = |(slot_hit & below_lowest);
  assign release_onehot   = (freed_lower || table_full) ? slot_hit : alloc_onehot;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      alloc_onehot <= 32'd1;
      alloc_slot   <= 5'd0;
      table_full   <= 1'b0;
    end else if (take_command) begin
      alloc_onehot <= command_free;
      alloc_slot   <= encode(command_free);
      table_full   <= free_after_command == 32'd0;
    end else if (alloc) begin
      alloc_onehot <= second_free;
      alloc_slot   <= encode(second_free);
      table_full   <= free_after_alloc == 32'd0;
    end else if (release_slot) begin
      alloc_onehot <= release_onehot;
      alloc_slot   <= (freed_lower || table_full) ? hit_slot : alloc_slot;
      table_full   <= 1'b0;
    end
  end

  // REQUANTIZER CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_credit <= 2'd2;
    end else begin
      rq_credit <= rq_credit - 2'(complete) + 2'(rq_release);
    end
  end

  // FREE COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pending <= 1'b0;
    end else if (cmd_free_valid) begin
      cmd_pending <= 1'b1;
    end else if (take_command) begin
      cmd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_free_valid)
      cmd_group <= cmd_free_group;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_contrib    <= 1'b0;
      ev_complete   <= 1'b0;
      ev_proto_err  <= 1'b0;
      ev_table_full <= 1'b0;
      ev_share_drop <= 1'b0;
      beat_pipe     <= 3'd0;
    end else begin
      ev_contrib    <= start;
      ev_complete   <= complete;
      ev_proto_err  <= drop_proto;
      ev_table_full <= drop_full;
      ev_share_drop <= drop_share;
      beat_pipe     <= {beat_pipe[1:0], beat_valid};
    end
  end

  // Loaded in every idle cycle, so it holds the group of a completion while ev_complete is set
  always_ff @(posedge clk) begin
    if (idle)
      ev_complete_group <= beat_group;
  end

  assign pipe_idle = idle && beat_pipe == 3'd0 && rq_credit == 2'd2 && !cmd_pending;

endmodule
