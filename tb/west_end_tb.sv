// Unit testbench of the west end against a reference model of the arbitration rule.
`timescale 1ns/1ps

module west_end_tb;

  localparam int LINKS  = 4;
  localparam int SLICES = 8;
  localparam int DEPTH  = 4;

  localparam logic [1:0] KIND_RESERVED = 2'b00;
  localparam logic [1:0] KIND_HEAD     = 2'b01;
  localparam logic [1:0] KIND_TAIL     = 2'b10;
  localparam logic [1:0] KIND_TOPK     = 2'b11;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic                          rst;
  logic [LINKS-1:0]              link_valid;
  logic [LINKS-1:0][191:0]       link_flit;
  logic [LINKS-1:0]              link_credit;
  logic [LINKS-1:0]              head_valid;
  logic [LINKS-1:0][191:0]       head_flit;
  logic [LINKS-1:0][7:0]         head_scale;
  logic [LINKS-1:0][7:0]         head_target;
  logic [LINKS-1:0]              head_opens;
  logic [LINKS-1:0]              next_head_valid;
  logic [LINKS-1:0][7:0]         next_head_target;
  logic [LINKS-1:0]              head_pop;
  logic [LINKS-1:0]              flit_received;
  logic [SLICES-1:0]             slice_credit;
  logic [SLICES-1:0]             slice_valid;
  logic [SLICES-1:0][3:0][1:0]   slice_link;
  logic [SLICES-1:0][191:0]      slice_flit;
  logic [SLICES-1:0][7:0]        slice_scale;

  for (genvar n = 0; n < LINKS; n++) begin : ingress
    ingress_port u_port (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .scan_mode       (1'b0),
      .link_valid      (link_valid[n]),
      .link_flit       (link_flit[n]),
      .link_credit     (link_credit[n]),
      .pop             (head_pop[n]),
      .head_valid      (head_valid[n]),
      .head_flit       (head_flit[n]),
      .head_scale      (head_scale[n]),
      .head_target     (head_target[n]),
      .head_opens      (head_opens[n]),
      .next_head_valid (next_head_valid[n]),
      .next_head_target(next_head_target[n]),
      .flit_received   (flit_received[n])
    );
  end

  ingress_steering u_ingress_steering (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (1'b0),
    .head_valid      (head_valid),
    .head_target     (head_target),
    .head_opens      (head_opens),
    .next_head_valid (next_head_valid),
    .next_head_target(next_head_target),
    .pop             (head_pop),
    .slice_credit    (slice_credit),
    .slice_valid     (slice_valid),
    .slice_link      (slice_link)
  );

  for (genvar s = 0; s < SLICES; s++) begin : slice_input
    slice_input_mux u_mux (
      .link_flit  (head_flit),
      .link_scale (head_scale),
      .link_select(slice_link[s]),
      .slice_flit (slice_flit[s]),
      .slice_scale(slice_scale[s])
    );
  end

  // FLIT FIELDS
  function automatic int slice_of(logic [191:0] flit);
    logic [9:0] address;
    logic [2:0] hashed;
    address = flit[16:7];
    hashed  = address[2:0] ^ address[5:3] ^ address[8:6];
    return int'(hashed);
  endfunction

  // Scale by the flit's kind, or -1 where the slice never reads it
  function automatic int scale_of(logic [191:0] flit);
    int count;
    int largest;
    int exponent;
    if (flit[1:0] == KIND_HEAD)
      return (flit[31:24] == 8'd255) ? 254 : int'(flit[31:24]);
    if (flit[1:0] != KIND_TOPK)
      return -1;
    count = int'(flit[20:17]);
    if (count < 1 || count > 8)
      return -1;
    largest = 0;
    for (int j = 0; j < count; j++) begin
      exponent = int'(flit[24 + 21*j + 7 +: 8]);
      if (exponent < 1)
        exponent = 1;
      if (exponent > 254)
        exponent = 254;
      if (exponent - 8 > largest)
        largest = exponent - 8;
    end
    return largest;
  endfunction

  // REFERENCE MODEL STATE
  typedef struct packed {
    logic [191:0] flit;
    logic [7:0]   scale;
    logic [2:0]   slice;
    logic         opens;
    logic         tail;
  } entry_t;

  bit     model_input_valid [LINKS];
  entry_t model_input       [LINKS];
  bit     model_tail_due    [LINKS];   // the next flit on the link is a tail
  logic [2:0] model_tail_slice [LINKS];
  entry_t model_fifo        [LINKS][DEPTH];
  int     model_count       [LINKS];
  int     model_owed        [LINKS];
  bit     model_credit      [LINKS];

  int     model_last        [SLICES];  // link of the last arbitrated grant
  bit     model_locked      [SLICES];
  int     model_lock_link   [SLICES];
  bit     model_returned    [SLICES];
  int     model_credits     [SLICES];

  // Outputs of the current cycle
  bit     model_head_valid  [LINKS];
  entry_t model_head        [LINKS];
  int     model_grant       [SLICES];  // -1 for none
  bit     model_send        [SLICES];
  bit     model_pop         [LINKS];

  task automatic model_reset();
    for (int n = 0; n < LINKS; n++) begin
      model_input_valid[n] = 1'b0;
      model_input[n]       = '0;
      model_tail_due[n]    = 1'b0;
      model_tail_slice[n]  = '0;
      model_count[n]       = 0;
      model_owed[n]        = DEPTH;
      model_credit[n]      = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      model_last[s]      = LINKS - 1;
      model_locked[s]    = 1'b0;
      model_lock_link[s] = 0;
      model_returned[s]  = 1'b0;
      model_credits[s]   = 0;
    end
  endtask

  task automatic model_evaluate();
    int link;
    for (int n = 0; n < LINKS; n++) begin
      model_head_valid[n] = (model_count[n] != 0) || model_input_valid[n];
      model_head[n]       = (model_count[n] != 0) ? model_fifo[n][0] : model_input[n];
      model_pop[n]        = 1'b0;
    end

    // Lowest requester behind the last grant, or the locked link alone
    for (int s = 0; s < SLICES; s++) begin
      model_grant[s] = -1;
      if (model_locked[s]) begin
        link = model_lock_link[s];
        if (model_head_valid[link] && int'(model_head[link].slice) == s)
          model_grant[s] = link;
      end else begin
        for (int step = 1; step <= LINKS; step++) begin
          link = (model_last[s] + step) % LINKS;
          if (model_grant[s] < 0 && model_head_valid[link] && int'(model_head[link].slice) == s)
            model_grant[s] = link;
        end
      end
      model_send[s] = (model_grant[s] >= 0) && (model_credits[s] > 0);
      if (model_send[s]) begin
        if (model_pop[model_grant[s]])
          $fatal(1, "model: link %0d granted to two slices", model_grant[s]);
        model_pop[model_grant[s]] = 1'b1;
      end
    end
  endtask

  // COVERAGE OF THE HAZARDS
  int seen_push_to_next_head;
  int seen_bypass_pop_arrival;
  int seen_lock_with_tail_arriving;
  int seen_reset_in_packet;
  int seen_reset_while_locked;
  int seen_grant_without_credit;
  int seen_locked_send;
  int seen_locked_wait;
  int seen_contention;
  int seen_fifo_full;
  int seen_credit_burst;

  task automatic model_advance(input bit reset, input bit [LINKS-1:0] valid,
                               input logic [LINKS-1:0][191:0] flit, input bit [SLICES-1:0] returned);
    entry_t arriving;
    int     requesters;
    bit     bypassed;

    // Hazard counts on this cycle's state
    for (int s = 0; s < SLICES; s++) begin
      requesters = 0;
      for (int n = 0; n < LINKS; n++)
        if (model_head_valid[n] && int'(model_head[n].slice) == s)
          requesters++;
      if (requesters > 1)
        seen_contention++;
      if (model_grant[s] >= 0 && model_credits[s] == 0)
        seen_grant_without_credit++;
      if (model_send[s] && model_locked[s])
        seen_locked_send++;
      if (model_locked[s] && model_grant[s] < 0 && requesters > 0)
        seen_locked_wait++;
      if (model_send[s] && !model_locked[s] && model_head[model_grant[s]].opens
          && model_tail_due[model_grant[s]] && valid[model_grant[s]] && !reset)
        seen_lock_with_tail_arriving++;
      if (reset && model_locked[s])
        seen_reset_while_locked++;
    end
    for (int n = 0; n < LINKS; n++) begin
      if (reset && model_tail_due[n])
        seen_reset_in_packet++;
      if (model_count[n] == DEPTH)
        seen_fifo_full++;
      if (!reset && model_input_valid[n] && ((model_count[n] == 0 && !model_pop[n])
                                              || (model_count[n] == 1 && model_pop[n])))
        seen_push_to_next_head++;
      if (!reset && model_count[n] == 0 && model_pop[n] && valid[n])
        seen_bypass_pop_arrival++;
    end

    if (reset) begin
      model_reset();
      return;
    end

    // Links: pop, push of the input register, input register, credit
    for (int n = 0; n < LINKS; n++) begin
      bypassed = (model_count[n] == 0);
      if (model_pop[n] && !bypassed) begin
        for (int i = 0; i < DEPTH - 1; i++)
          model_fifo[n][i] = model_fifo[n][i+1];
        model_count[n]--;
      end
      if (model_input_valid[n] && !(model_pop[n] && bypassed)) begin
        if (model_count[n] == DEPTH)
          $fatal(1, "model: link %0d buffer overflow", n);
        model_fifo[n][model_count[n]] = model_input[n];
        model_count[n]++;
      end

      model_credit[n] = model_pop[n] || (model_owed[n] > 0);
      model_owed[n]   = model_owed[n] + int'(model_pop[n]) - int'(model_credit[n]);

      model_input_valid[n] = valid[n];
      if (valid[n]) begin
        arriving.flit  = flit[n];
        arriving.tail  = model_tail_due[n];
        arriving.opens = !model_tail_due[n] && (flit[n][1:0] == KIND_HEAD);
        arriving.slice = model_tail_due[n] ? model_tail_slice[n] : 3'(slice_of(flit[n]));
        arriving.scale = 8'(scale_of(flit[n]));
        model_input[n]       = arriving;
        model_tail_due[n]    = arriving.opens;
        model_tail_slice[n]  = arriving.slice;
      end
    end

    // Slices: pointer, lock, credit counter
    for (int s = 0; s < SLICES; s++) begin
      if (model_send[s]) begin
        if (model_locked[s]) begin
          model_locked[s] = 1'b0;
        end else begin
          model_last[s]      = model_grant[s];
          model_locked[s]    = model_head[model_grant[s]].opens;
          model_lock_link[s] = model_grant[s];
        end
      end
      model_credits[s]  = model_credits[s] + int'(model_returned[s]) - int'(model_send[s]);
      model_returned[s] = returned[s];
      if (model_credits[s] > DEPTH)
        $fatal(1, "model: slice %0d holds %0d credits", s, model_credits[s]);
    end
  endtask

  // SENDERS ON THE LINKS
  int         sender_credits [LINKS];
  bit         sender_tail_due [LINKS];
  int         sender_gap [LINKS];
  logic [191:0] sender_head [LINKS];

  // SLICE QUEUES
  int slice_held [SLICES];
  int slice_owed [SLICES];
  int slice_reset_left [SLICES];
  int slice_hold_left [SLICES];   // withheld stretch
  bit slice_bursting [SLICES];
  int slice_burst_length [SLICES];

  // PHASE SETTINGS
  string phase_name;
  int    send_percent;
  int    mxfp8_percent;
  int    tail_gap_max;
  int    tail_gap_zero_percent;
  int    protocol_error_percent;
  int    odd_tail_percent;
  logic [SLICES-1:0] hot_slices;
  logic [LINKS-1:0]  active_links;
  int    credit_mode;          // 0 prompt, 1 slow, 2 withheld and returned in bursts, 3 mixed per slice
  int    slice_mode [SLICES];
  int    drain_percent;
  int    reset_mode;           // 0 none, 1 random, 2 in a packet, 3 on a tail, 4 grant without credit, 5 locked wait
  int    reset_per_mille;

  // RUN STATE
  longint cycle;
  longint compared;
  int     mismatches;
  bit     checking;
  int     reset_left;
  int     reset_cooldown;
  int     max_report;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [191:0] random_bits();
    logic [191:0] bits;
    for (int w = 0; w < 6; w++)
      bits[32*w +: 32] = $urandom;
    return bits;
  endfunction

  function automatic int pick_slice();
    int candidate;
    for (int tries = 0; tries < 64; tries++) begin
      candidate = $urandom_range(SLICES - 1);
      if (hot_slices[candidate])
        return candidate;
    end
    return $urandom_range(SLICES - 1);
  endfunction

  function automatic logic [9:0] address_for(int s);
    logic [9:0] address;
    address      = 10'($urandom);
    address[2:0] = 3'(s) ^ address[5:3] ^ address[8:6];
    return address;
  endfunction

  function automatic logic [7:0] pick_exponent();
    case ($urandom_range(11))
      0: return 8'd0;
      1: return 8'd1;
      2: return 8'd8;
      3: return 8'd9;
      4: return 8'd10;
      5: return 8'd254;
      6: return 8'd255;
      7: return 8'd127;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [191:0] first_flit(int s);
    logic [191:0] flit;
    int kind_choice;
    flit       = random_bits();
    flit[16:7] = address_for(s);
    if (chance(protocol_error_percent)) begin
      kind_choice = $urandom_range(3);
      if (kind_choice == 0)
        flit[1:0] = KIND_RESERVED;
      else if (kind_choice == 1)
        flit[1:0] = KIND_TAIL;
      else begin
        flit[1:0]   = KIND_TOPK;
        flit[20:17] = (kind_choice == 2) ? 4'd0 : 4'($urandom_range(15, 9));
      end
    end else if (chance(mxfp8_percent)) begin
      flit[1:0]   = KIND_HEAD;
      flit[31:24] = pick_exponent();
    end else begin
      flit[1:0]   = KIND_TOPK;
      flit[20:17] = 4'($urandom_range(8, 1));
      for (int j = 0; j < 8; j++) begin
        flit[24 + 21*j + 7 +: 8] = pick_exponent();
        if (j > 0 && chance(25))
          flit[24 + 21*j + 7 +: 8] = flit[24 + 21*(j-1) + 7 +: 8];
      end
    end
    return flit;
  endfunction

  // Senders copy the head's header with kind 10, but the port must take any flit after a head as its tail
  function automatic logic [191:0] tail_flit(logic [191:0] head);
    logic [191:0] flit;
    flit = random_bits();
    if (chance(odd_tail_percent)) begin
      if (chance(50))
        flit[23:0] = {head[23:2], KIND_HEAD};
    end else begin
      flit[23:0] = {head[23:2], KIND_TAIL};
    end
    return flit;
  endfunction

  task automatic set_phase(string name, int send, int mxfp8, int gap_max, int gap_zero,
                           logic [SLICES-1:0] slices, logic [LINKS-1:0] links,
                           int credits, int drain, int resets, int reset_rate);
    phase_name             = name;
    send_percent           = send;
    mxfp8_percent          = mxfp8;
    tail_gap_max           = gap_max;
    tail_gap_zero_percent  = gap_zero;
    hot_slices             = slices;
    active_links           = links;
    credit_mode            = credits;
    drain_percent          = drain;
    reset_mode             = resets;
    reset_per_mille        = reset_rate;
    protocol_error_percent = 3;
    odd_tail_percent       = 10;
    for (int s = 0; s < SLICES; s++) begin
      slice_mode[s]      = (credits == 3) ? $urandom_range(2) : credits;
      slice_hold_left[s] = $urandom_range(400, 30);
      slice_bursting[s]  = 1'b0;
    end
  endtask

  task automatic random_phase();
    logic [SLICES-1:0] slices;
    logic [LINKS-1:0]  links;
    slices = 8'($urandom);
    if (slices == '0 || chance(30))
      slices = 8'hff;
    links = 4'($urandom);
    if (links == '0 || chance(40))
      links = 4'hf;
    set_phase("random", $urandom_range(100, 5), $urandom_range(100), $urandom_range(12), $urandom_range(100),
              slices, links, $urandom_range(3), $urandom_range(100, 10), $urandom_range(5),
              $urandom_range(20, 1));
    protocol_error_percent = $urandom_range(6);
    odd_tail_percent       = $urandom_range(30);
  endtask

  // ONE CYCLE
  task automatic run_cycle(input bit start_state);
    bit [LINKS-1:0]           valid;
    logic [LINKS-1:0][191:0]  flit;
    bit [SLICES-1:0]          returned;
    bit                       reset;
    bit                       tail_now;
    bit                       trigger;
    bit [LINKS-1:0]           credit_presented;
    bit [SLICES-1:0]          sent;

    @(negedge clk);
    model_evaluate();
    for (int n = 0; n < LINKS; n++)
      credit_presented[n] = model_credit[n];
    for (int k = 0; k < SLICES; k++)
      sent[k] = model_send[k];

    // Reset, with the trigger looking at this cycle's state
    trigger = 1'b0;
    if (!start_state && reset_left == 0 && reset_cooldown == 0) begin
      case (reset_mode)
        1: trigger = $urandom_range(999) < reset_per_mille;
        2: for (int n = 0; n < LINKS; n++)
             if (sender_tail_due[n] && chance(20))
               trigger = 1'b1;
        4: for (int k = 0; k < SLICES; k++)
             if (model_grant[k] >= 0 && model_credits[k] == 0 && chance(5))
               trigger = 1'b1;
        5: for (int k = 0; k < SLICES; k++)
             if (model_locked[k] && model_grant[k] < 0 && chance(20))
               trigger = 1'b1;
        default: ;
      endcase
    end

    // Links
    tail_now = 1'b0;
    for (int n = 0; n < LINKS; n++) begin
      valid[n] = 1'b0;
      flit[n]  = random_bits();
      if (start_state || reset_left > 0) begin
        valid[n] = chance(50);
      end else if (sender_credits[n] > 0 && active_links[n] && chance(send_percent)) begin
        if (sender_tail_due[n]) begin
          if (sender_gap[n] > 0) begin
            sender_gap[n]--;
          end else begin
            valid[n]           = 1'b1;
            flit[n]            = tail_flit(sender_head[n]);
            sender_tail_due[n] = 1'b0;
            tail_now           = 1'b1;
          end
        end else begin
          valid[n] = 1'b1;
          flit[n]  = first_flit(pick_slice());
          if (flit[n][1:0] == KIND_HEAD) begin
            sender_tail_due[n] = 1'b1;
            sender_head[n]     = flit[n];
            sender_gap[n]      = chance(tail_gap_zero_percent) ? 0 : $urandom_range(tail_gap_max);
          end
        end
      end
      if (valid[n] && !start_state && reset_left == 0)
        sender_credits[n]--;
    end
    if (reset_mode == 3 && tail_now && reset_left == 0 && reset_cooldown == 0 && chance(25))
      trigger = 1'b1;
    if (trigger)
      reset_left = chance(70) ? $urandom_range(10, 8) : $urandom_range(7, 1);
    reset = start_state ? 1'b0 : (reset_left > 0);

    // Slice credits
    for (int k = 0; k < SLICES; k++) begin
      returned[k] = 1'b0;
      if (start_state) begin
        returned[k] = chance(50);
      end else if (!reset && slice_reset_left[k] == 0 && slice_owed[k] > 0) begin
        case (slice_mode[k])
          0: returned[k] = chance(90);
          1: returned[k] = chance(15);
          default: returned[k] = slice_bursting[k];
        endcase
      end
    end

    // Drive and compare
    rst          = reset;
    link_valid   = valid;
    link_flit    = flit;
    slice_credit = returned;
    #0.1;

    if (checking) begin
      compared++;
      for (int n = 0; n < LINKS; n++) begin
        if (link_credit[n] !== model_credit[n]) begin
          mismatches++;
          if (mismatches <= max_report)
            $display("MISMATCH cycle %0d link %0d credit: bench %b model %b (%s)",
                     cycle, n, link_credit[n], model_credit[n], phase_name);
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        if (slice_valid[k] !== model_send[k]) begin
          mismatches++;
          if (mismatches <= max_report)
            $display("MISMATCH cycle %0d slice %0d valid: rtl %b model %b (model grant %0d, credits %0d, %s)",
                     cycle, k, slice_valid[k], model_send[k], model_grant[k], model_credits[k], phase_name);
        end else if (model_send[k]) begin
          if (slice_flit[k] !== model_head[model_grant[k]].flit) begin
            mismatches++;
            if (mismatches <= max_report)
              $display("MISMATCH cycle %0d slice %0d flit: rtl %h model %h (model link %0d, %s)",
                       cycle, k, slice_flit[k], model_head[model_grant[k]].flit, model_grant[k], phase_name);
          end
          if (!model_head[model_grant[k]].tail && scale_of(model_head[model_grant[k]].flit) >= 0
              && slice_scale[k] !== model_head[model_grant[k]].scale) begin
            mismatches++;
            if (mismatches <= max_report)
              $display("MISMATCH cycle %0d slice %0d scale: rtl %0d model %0d (model link %0d, %s)",
                       cycle, k, slice_scale[k], model_head[model_grant[k]].scale, model_grant[k], phase_name);
          end
        end
      end
    end

    // Advance the model, then the bench's own link and slice ends from the model's view
    if (!start_state)
      model_advance(reset, valid, flit, returned);
    if (reset)
      checking = 1'b1;

    for (int n = 0; n < LINKS; n++) begin
      if (reset) begin
        sender_credits[n]  = 0;
        sender_tail_due[n] = 1'b0;
      end else if (!start_state && credit_presented[n]) begin
        sender_credits[n]++;
      end
    end

    for (int k = 0; k < SLICES; k++) begin
      if (reset) begin
        slice_held[k]       = 0;
        slice_owed[k]       = DEPTH;
        slice_reset_left[k] = $urandom_range(2);
        slice_bursting[k]   = 1'b0;
      end else if (!start_state) begin
        if (slice_reset_left[k] > 0)
          slice_reset_left[k]--;
        if (returned[k]) begin
          slice_owed[k]--;
          if (slice_bursting[k] && slice_owed[k] == 0) begin
            slice_bursting[k]  = 1'b0;
            slice_hold_left[k] = $urandom_range(600, 30);
            seen_credit_burst++;
          end
        end
        if (sent[k]) begin
          slice_held[k]++;
          if (slice_held[k] > DEPTH)
            $fatal(1, "bench: slice %0d queue overflow", k);
        end
        if (slice_held[k] > 0 && chance(drain_percent)) begin
          slice_held[k]--;
          slice_owed[k]++;
        end
        if (!slice_bursting[k]) begin
          if (slice_hold_left[k] > 0)
            slice_hold_left[k]--;
          else if (slice_owed[k] >= 2)
            slice_bursting[k] = 1'b1;
        end
      end
    end

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        reset_cooldown = $urandom_range(60, 4);
    end else if (reset_cooldown > 0) begin
      reset_cooldown--;
    end
    cycle++;
  endtask

  // SEQUENCE
  int cycles_per_phase;
  int random_cycles;
  int start_cycles;

  task automatic run_phase(int cycles);
    longint start;
    start = compared;
    for (int i = 0; i < cycles; i++)
      run_cycle(1'b0);
    $display("phase %-22s %6d cycles", phase_name, int'(compared - start));
  endtask

  task automatic hold_reset(int cycles);
    reset_left = cycles;
    while (reset_left > 0)
      run_cycle(1'b0);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 200000;
    if (!$value$plusargs("phase=%d", cycles_per_phase))
      cycles_per_phase = 4000;
    if (!$value$plusargs("report=%d", max_report))
      max_report = 20;

    cycle          = 0;
    compared       = 0;
    mismatches     = 0;
    checking       = 1'b0;
    reset_left     = 0;
    reset_cooldown = 0;
    model_reset();
    for (int n = 0; n < LINKS; n++) begin
      sender_credits[n]  = 0;
      sender_tail_due[n] = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      slice_held[k]       = 0;
      slice_owed[k]       = DEPTH;
      slice_reset_left[k] = 0;
    end
    set_phase("start", 50, 50, 3, 50, 8'hff, 4'hf, 0, 50, 0, 0);

    // Random start state, then the first reset
    start_cycles = $urandom_range(20, 1);
    for (int i = 0; i < start_cycles; i++)
      run_cycle(1'b1);
    hold_reset($urandom_range(10, 1));

    // Directed phases
    set_phase("tail-next-cycle", 100, 100, 0, 100, 8'h20, 4'hf, 0, 60, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("tail-after-gap", 90, 100, 8, 20, 8'h44, 4'hf, 0, 60, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("mixed-one-slice", 100, 50, 3, 50, 8'h08, 4'hf, 0, 40, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("links-idle", 8, 50, 4, 50, 8'hff, 4'hf, 0, 80, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("single-link", 100, 40, 2, 60, 8'hff, 4'h4, 0, 90, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("full-load", 100, 50, 1, 80, 8'hff, 4'hf, 0, 100, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("credits-withheld", 90, 50, 4, 50, 8'h81, 4'hf, 2, 70, 0, 0);
    run_phase(2 * cycles_per_phase);
    set_phase("credits-slow", 100, 60, 2, 60, 8'hff, 4'hf, 1, 50, 0, 0);
    run_phase(cycles_per_phase);
    set_phase("reset-random", 80, 50, 4, 50, 8'hff, 4'hf, 3, 60, 1, 10);
    run_phase(cycles_per_phase);
    set_phase("reset-in-packet", 90, 100, 6, 30, 8'h30, 4'hf, 0, 60, 2, 0);
    run_phase(cycles_per_phase);
    set_phase("reset-on-tail", 90, 100, 3, 60, 8'h30, 4'hf, 0, 60, 3, 0);
    run_phase(cycles_per_phase);
    set_phase("reset-no-credit", 90, 50, 3, 50, 8'h0c, 4'hf, 2, 50, 4, 0);
    run_phase(cycles_per_phase);
    set_phase("reset-locked-wait", 90, 80, 10, 10, 8'h01, 4'hf, 0, 60, 5, 0);
    run_phase(cycles_per_phase);

    // Random phases
    while (compared < longint'(random_cycles)) begin
      random_phase();
      run_phase($urandom_range(cycles_per_phase, cycles_per_phase / 4));
    end

    $display("hazards seen: push to next head %0d, bypass pop with arrival %0d, lock with tail arriving %0d",
             seen_push_to_next_head, seen_bypass_pop_arrival, seen_lock_with_tail_arriving);
    $display("hazards seen: reset in packet %0d, reset while locked %0d, grant without credit %0d",
             seen_reset_in_packet, seen_reset_while_locked, seen_grant_without_credit);
    $display("hazards seen: locked send %0d, locked wait %0d, contention %0d, buffer full %0d, credit bursts %0d",
             seen_locked_send, seen_locked_wait, seen_contention, seen_fifo_full, seen_credit_burst);
    if (seen_push_to_next_head == 0 || seen_bypass_pop_arrival == 0 || seen_lock_with_tail_arriving == 0
        || seen_reset_in_packet == 0 || seen_reset_while_locked == 0 || seen_grant_without_credit == 0
        || seen_locked_send == 0 || seen_locked_wait == 0 || seen_contention == 0 || seen_fifo_full == 0
        || seen_credit_burst == 0) begin
      $display("a hazard was never reached");
      mismatches++;
    end

    $display("%0d mismatches", mismatches);
    if (mismatches == 0)
      $display("WEST END PASS (%0d cycles compared)", compared);
    else
      $display("WEST END FAIL (%0d cycles compared)", compared);
    $finish;
  end

endmodule
