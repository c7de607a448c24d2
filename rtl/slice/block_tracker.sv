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
      if (pair_valid[j])
        pair_beats[pair[j][20:19]] = 1'b1;
    end
  end

  // CONTRIBUTION SCALE
  function automatic logic [7:0] larger(input logic [7:0] x, input logic [7:0] y);
    return (x > y) ? x : y;
  endfunction

  logic [7:0] alloc_be;

  assign alloc_be = larger(grp_min_exp[head_group*8 +: 8], head_scale);

  // GROUP CHECKS
  logic [31:0] group_open;
  logic [31:0] group_full;
  logic [31:0] group_single;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_open[g]   = grp_enable[g] && grp_expected[g*7 +: 7] != 7'd0 && grp_expected[g*7 +: 7] <= 7'd64;
      group_full[g]   = at_share[g];
      group_single[g] = grp_expected[g*7 +: 7] == 7'd1;
    end
  end

  // LOOKUP
  logic [31:0] slot_hit;
  logic [31:0] slot_final;
  logic        hit;
  logic        hit_final;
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
      hit_slot  = hit_slot | (5'(s) & {5{slot_hit[s]}});
      hit_group = hit_group | (slot_group[s] & {5{slot_hit[s]}});
      hit_be    = hit_be | (slot_be[s] & {8{slot_hit[s]}});
    end
  end

  assign hit       = |slot_hit;
  assign hit_final = |(slot_hit & slot_final);

  // FREE SLOT
  // The lowest free slot and the full flag are registered, so issue only reads them.
  logic [31:0] alloc_onehot;
  logic [4:0]  alloc_slot;
  logic        table_full;

  // ISSUE DECISION
  logic is_mxfp8;
  logic well_formed;
  logic decide;
  logic miss_open;
  logic drop_proto;
  logic drop_share;
  logic drop_full;
  logic contribution;
  logic last;
  logic start;
  logic take_command;

  assign is_mxfp8     = head_kind == KIND_HEAD;
  assign well_formed  = is_mxfp8 || (head_kind == KIND_TOPK && head_pair_count != 4'd0 && head_pair_count <= 4'd8);
  assign take_command = idle && cmd_pending;
  assign decide       = idle && !cmd_pending && !bist_hold && head_valid && (!is_mxfp8 || second_valid);

  assign miss_open    = !hit && group_open[head_group];
  assign drop_proto   = decide && (!well_formed || (!hit && !group_open[head_group]));
  assign drop_share   = decide && well_formed && miss_open && group_full[head_group];
  assign drop_full    = decide && well_formed && miss_open && !group_full[head_group] && table_full;
  assign contribution = decide && well_formed && (hit || (miss_open && !group_full[head_group] && !table_full));

  // A last contribution waits for a free requantizer buffer entry
  assign last  = hit ? hit_final : group_single[head_group];
  assign start = contribution && !(last && rq_credit == 2'd0);

  // BEAT SEQUENCE
  logic [3:0] beat_mask;
  logic [3:0] beat_lower;          // a lower beat is still due
  logic [3:0] beat_onehot;
  logic [3:0] remaining_next;

  assign beat_mask      = idle ? ((is_mxfp8 || last) ? 4'b1111 : pair_beats) : remaining;
  assign beat_lower     = {|beat_mask[2:0], |beat_mask[1:0], beat_mask[0], 1'b0};
  assign beat_onehot    = beat_mask & ~beat_lower;
  assign remaining_next = beat_mask & ~beat_onehot;

  assign beat_valid = start || !idle;
  assign beat_index = {beat_onehot[3] | beat_onehot[2], beat_onehot[3] | beat_onehot[1]};

  assign beat_slot           = !idle ? busy_slot : hit ? hit_slot : alloc_slot;
  assign beat_last           = !idle ? busy_last : last;
  assign beat_be             = !idle ? busy_be : hit ? hit_be : alloc_be;
  assign beat_group          = !idle ? busy_group : hit ? hit_group : head_group;
  assign beat_first_of_block = start && !hit;
  assign beat_block          = !idle ? busy_block : head_block;

  // QUEUE POP
  logic finish;
  logic drop;
  logic pair_flits;

  assign finish     = beat_valid && remaining_next == 4'd0;
  assign drop       = drop_proto || drop_share || drop_full;
  assign pair_flits = idle ? is_mxfp8 : busy_mxfp8;
  // An MXFP8 head leaves the queue with beat 2, its last reader, so that its credit
  // goes back one cycle early. Without that the credit loop allows only 2 pairs in 9 cycles.
  logic head_done;

  assign head_done  = beat_valid && !idle && busy_mxfp8 && beat_index == 2'd2;
  assign issue_pop  = ((finish || drop) && !pair_flits) || head_done || (finish && !idle && busy_mxfp8);
  assign issue_pop2 = drop && pair_flits;

  // DECODER DATA
  assign beat_mxfp8      = pair_flits;
  assign beat_scale      = !idle ? busy_scale : head_scale_field;
  assign beat_pairs      = head_flit[191:24];
  assign beat_pair_valid = pair_valid;

  always_comb begin
    case (beat_index)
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
    end else if (beat_valid) begin
      remaining <= remaining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      busy_slot  <= beat_slot;
      busy_last  <= last;
      busy_be    <= beat_be;
      busy_group <= beat_group;
      busy_mxfp8 <= is_mxfp8;
      busy_block <= head_block;
      busy_scale <= head_scale_field;
    end
  end

  // SLOT ALLOCATION AND COUNT
  logic       alloc;
  logic       hit_update;

  assign alloc      = start && !hit && !last;
  assign hit_update = start && hit;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (rst || bist_clear) begin
        slot_valid[s] <= 1'b0;
      end else if (take_command && slot_group[s] == cmd_group) begin
        slot_valid[s] <= 1'b0;
      end else if (hit_update && slot_hit[s] && last) begin
        slot_valid[s] <= 1'b0;
      end else if (alloc && alloc_onehot[s]) begin
        slot_valid[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (alloc && alloc_onehot[s])
        slot_count[s] <= 7'd1;
      else if (hit_update && slot_hit[s])
        slot_count[s] <= slot_count[s] + 7'd1;
    end
  end

  // Fields written only at allocation sit behind one clock gate per slot
  for (genvar s = 0; s < 32; s++) begin : slot_fields
    logic field_clk;

    clock_gate field_gate (
      .clk        (clk),
      .enable     (alloc && alloc_onehot[s]),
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
      expected <= grp_expected[head_group*7 +: 7];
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

  for (genvar g = 0; g < 32; g++) begin : group_count
    logic [5:0] share;
    logic [5:0] count_up;
    logic [5:0] count_down;

    assign share      = grp_share[g*6 +: 6];
    assign count_up   = in_use[g] + 6'd1;
    assign count_down = in_use[g] - 6'd1;

    assign group_alloc[g]   = alloc && head_group == 5'(g);
    assign group_release[g] = hit_update && last && hit_group == 5'(g);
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
  logic        slot_free;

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
  assign slot_free        = hit_update && last;
  assign freed_lower      = |(slot_hit & below_lowest);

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
    end else if (slot_free) begin
      table_full <= 1'b0;
      if (freed_lower || table_full) begin
        alloc_onehot <= slot_hit;
        alloc_slot   <= hit_slot;
      end
    end
  end

  // REQUANTIZER CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_credit <= 2'd2;
    end else begin
      rq_credit <= rq_credit - 2'(start && last) + 2'(rq_release);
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
      ev_complete   <= start && last;
      ev_proto_err  <= drop_proto;
      ev_table_full <= drop_full;
      ev_share_drop <= drop_share;
      beat_pipe     <= {beat_pipe[1:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      ev_complete_group <= beat_group;
  end

  assign pipe_idle = idle && beat_pipe == 3'd0 && rq_credit == 2'd2 && !cmd_pending;

endmodule
