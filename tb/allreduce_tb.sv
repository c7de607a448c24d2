// Self-checking top-level testbench of the all-reduce engine.
`timescale 1ns/1ps

module allreduce_tb;

  // COMMAND CODES
  localparam logic [7:0] CMD_END         = 8'h00;
  localparam logic [7:0] CMD_RING        = 8'h01;
  localparam logic [7:0] CMD_TRAFFIC     = 8'h02;
  localparam logic [7:0] CMD_DRAIN       = 8'h03;
  localparam logic [7:0] CMD_WAIT        = 8'h04;
  localparam logic [7:0] CMD_CORE_RESET  = 8'h05;
  localparam logic [7:0] CMD_RING_RESET  = 8'h06;
  localparam logic [7:0] CMD_BOTH_RESET  = 8'h07;
  localparam logic [7:0] CMD_EPOCH       = 8'h08;
  localparam logic [7:0] CMD_EGRESS      = 8'h09;
  localparam logic [7:0] CMD_FIG_START   = 8'h0A;
  localparam logic [7:0] CMD_FIG_STOP    = 8'h0B;
  localparam logic [7:0] CMD_POLL        = 8'h0C;
  localparam logic [7:0] CMD_CREDITS     = 8'h0D;
  localparam logic [7:0] CMD_EGRESS_SEEN = 8'h0E;
  localparam logic [7:0] CMD_RANDOM      = 8'h0F;
  localparam logic [7:0] CMD_CHECKS      = 8'h10;
  localparam logic [7:0] CMD_ORDERED     = 8'h11;
  localparam logic [7:0] CMD_OPEN_LIMIT  = 8'h12;
  localparam logic [7:0] CMD_RING_SYNC   = 8'h13;
  localparam logic [7:0] CMD_RING_CYCLES = 8'h14;
  localparam logic [7:0] CMD_NO_RESULT   = 8'h15;
  localparam logic [7:0] CMD_RESET_READS = 8'h16;
  localparam logic [7:0] CMD_GAP         = 8'h17;
  localparam logic [7:0] CMD_INTERVAL    = 8'h18;

  localparam int COMMANDS = 4096;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int DRAIN_CYCLES = 10000;

  // CLOCKS
  real  period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
  end

  always #(period_ns / 2.0) core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  // DUT
  logic               core_rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic [3:0]         ingress_valid;
  logic [3:0][191:0]  ingress_flit;
  logic [3:0]         ingress_credit;
  logic [3:0]         egress_valid;
  logic [3:0][95:0]   egress_flit;
  logic [3:0]         egress_credit;
  logic               ring_in_valid;
  logic [15:0]        ring_in_data;
  logic               ring_out_valid;
  logic [15:0]        ring_out_data;
  logic [251:0]       scan_out;

  allreduce_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_clk         (test_clk),
    .ingress_0_valid  (ingress_valid[0]),
    .ingress_0_flit   (ingress_flit[0]),
    .ingress_0_credit (ingress_credit[0]),
    .ingress_1_valid  (ingress_valid[1]),
    .ingress_1_flit   (ingress_flit[1]),
    .ingress_1_credit (ingress_credit[1]),
    .ingress_2_valid  (ingress_valid[2]),
    .ingress_2_flit   (ingress_flit[2]),
    .ingress_2_credit (ingress_credit[2]),
    .ingress_3_valid  (ingress_valid[3]),
    .ingress_3_flit   (ingress_flit[3]),
    .ingress_3_credit (ingress_credit[3]),
    .egress_0_valid   (egress_valid[0]),
    .egress_0_flit    (egress_flit[0]),
    .egress_0_credit  (egress_credit[0]),
    .egress_1_valid   (egress_valid[1]),
    .egress_1_flit    (egress_flit[1]),
    .egress_1_credit  (egress_credit[1]),
    .egress_2_valid   (egress_valid[2]),
    .egress_2_flit    (egress_flit[2]),
    .egress_2_credit  (egress_credit[2]),
    .egress_3_valid   (egress_valid[3]),
    .egress_3_flit    (egress_flit[3]),
    .egress_3_credit  (egress_credit[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_in          (252'b0),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .scan_mode        (1'b0)
  );

  // AGENTS
  logic [7:0]        released_phase = '0;
  logic              random_mode = 1'b0;
  logic              checks_on = 1'b0;
  logic              measure = 1'b0;
  logic [7:0]        epoch = '0;
  logic              ordered = 1'b1;
  logic [3:0]        packet_valid;
  logic [3:0][287:0] packet;
  logic [3:0][2:0]   packet_slice;
  logic [3:0][6:0]   packet_block;
  logic              ingress_idle;
  int                ingress_errors;
  int                egress_errors;
  int                ring_errors;
  int                scoreboard_errors;
  int                bench_errors = 0;

  for (genvar link = 0; link < 4; link++) begin : g_close
    assign packet_slice[link] = packet[link][9:7] ^ packet[link][12:10] ^ packet[link][15:13];
    assign packet_block[link] = packet[link][16:10];
  end

  ingress_agent u_ingress (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .released_phase (released_phase),
    .random_mode    (random_mode),
    .checks_on      (checks_on),
    .measure        (measure),
    .valid          (ingress_valid),
    .flit           (ingress_flit),
    .credit         (ingress_credit),
    .close_valid    (packet_valid),
    .close_slice    (packet_slice),
    .close_block    (packet_block),
    .idle           (ingress_idle),
    .errors         (ingress_errors)
  );

  egress_agent u_egress (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .random_mode  (random_mode),
    .checks_on    (checks_on),
    .start        (|ingress_credit),
    .valid        (egress_valid),
    .flit         (egress_flit),
    .credit       (egress_credit),
    .packet_valid (packet_valid),
    .packet       (packet),
    .errors       (egress_errors)
  );

  ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .random_mode    (random_mode),
    .checks_on      (checks_on),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .errors         (ring_errors)
  );

  result_scoreboard u_scoreboard (
    .core_clk     (core_clk),
    .packet_valid (packet_valid),
    .packet       (packet),
    .epoch        (epoch),
    .released_phase (released_phase),
    .ordered      (ordered),
    .checks_on    (checks_on),
    .measure      (measure),
    .errors       (scoreboard_errors)
  );

  // WATCHDOG
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RESETS
  task automatic reset_pins(input logic core, input logic ring, input int length_ps);
    @(negedge core_clk);
    #0.013;
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ps * 1ps);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // A core reset that starts while ring reads run back to back, which must see the cleared snapshots
  task automatic reset_during_reads(input logic [127:0] command);
    int lead_cycles;
    int length_ps;
    lead_cycles = int'(command[103:96]);
    length_ps = int'(command[95:80]);
    fork
      u_ring.burst(command[63:48], command[47:32], command[31:16], command[15:0], 8'h0A, int'(command[119:112]));
      begin
        repeat (lead_cycles) @(posedge ring_clk);
        @(negedge core_clk);
        #0.013;
        core_rst_n = 1'b0;
        u_ring.reset_band = period_ns;
        u_ring.reset_mark = $realtime;
        #(length_ps * 1ps);
        core_rst_n = 1'b1;
      end
    join
    ring_wait();
    u_ring.reset_mark = 1.0e12;
  endtask

  // FIGURES
  task automatic contribution_figure();
    real worst = 0.0;
    real interval;
    for (int s = 0; s < 8; s++) begin
      if (u_ingress.contributions[s] < 2)
        interval = 1.0e6;
      else
        interval = real'(u_ingress.last_cycle[s] - u_ingress.first_cycle[s]) / real'(u_ingress.contributions[s] - 1);
      $display("slice %0d contributions %0d interval %0.3f", s, u_ingress.contributions[s], interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE contribution_interval_cycles %0.3f", worst);
  endtask

  task automatic requant_figure();
    real worst = 0.0;
    real interval;
    for (int s = 0; s < 8; s++) begin
      if (u_scoreboard.results[s] < 2)
        interval = 1.0e6;
      else
        interval = real'(u_scoreboard.last_cycle[s] - u_scoreboard.first_cycle[s]) / real'(u_scoreboard.results[s] - 1);
      $display("slice %0d results %0d interval %0.3f", s, u_scoreboard.results[s], interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE requant_interval_cycles %0.3f", worst);
  endtask

  // RING ACCESSES
  task automatic ring_wait();
    int waited = 0;
    while (u_ring.pending() > 0 && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (u_ring.pending() > 0) begin
      $display("ERROR: ring response missing after %0d ring cycles", waited);
      bench_errors++;
    end
  endtask

  task automatic poll(input logic [15:0] header, input logic [15:0] value, input logic [15:0] mask, input int tries);
    logic [15:0] snapshot;
    logic done = 1'b0;
    snapshot = {header[15:12], 2'b00, 1'b0, 9'h050};
    for (int attempt = 0; attempt < tries && !done; attempt++) begin
      u_ring.send(snapshot, 16'h0400, {4'h0, 2'b11, 1'b0, 9'h050}, 16'h0400, 8'h02, 0);
      ring_wait();
      repeat (6) @(posedge ring_clk);
      u_ring.send(header, 16'h0000, {4'h0, 2'b11, 1'b0, header[8:0]}, 16'h0000, 8'h03, 0);
      ring_wait();
      done = !u_ring.last_header[9] && ((u_ring.last_data & mask) == (value & mask));
    end
    if (!done) begin
      $display("ERROR: poll of %04h gave %04h %04h, waiting for %04h under mask %04h", header,
               u_ring.last_header, u_ring.last_data, value, mask);
      bench_errors++;
    end
  endtask

  // COMMAND SEQUENCE
  // [127:120] code, [119:112] flags, [111:80] argument, [63:48] header, [47:32] data,
  // [31:16] expected header, [15:0] expected data
  logic [127:0] commands [COMMANDS];
  string        test;

  task automatic drain(input int settle);
    int waited = 0;

    // Let ingress_idle follow a phase released in this time step, or a phase with no result would pass at once
    @(posedge core_clk);
    while ((!ingress_idle || u_scoreboard.pending() > 0 || u_ring.pending() > 0) && waited < DRAIN_CYCLES) begin
      repeat (16) @(posedge core_clk);
      waited += 16;
    end
    if (waited >= DRAIN_CYCLES) begin
      $display("ERROR: cycle %0d drain timed out: ingress idle %0d, %0d results and %0d ring responses due",
               cycle, ingress_idle, u_scoreboard.pending(), u_ring.pending());
      for (int link = 0; link < 4; link++)
        $display("  link %0d sent %0d credits %0d", link, u_ingress.sent[link], u_ingress.credits[link]);
      u_scoreboard.report_pending();
      bench_errors++;
    end
    repeat (settle) @(posedge core_clk);
  endtask

  initial begin
    logic [127:0] command;
    logic [7:0]   code;
    logic [7:0]   flags;
    logic [31:0]  argument;
    int           total;

    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int n = 0; n < COMMANDS; n++)
      commands[n] = '0;
    $readmemh($sformatf("tests/cases/%s_cmd.hex", test), commands);
    u_ingress.load(test);
    u_scoreboard.load(test);
    $display("test %s: %0d expected results", test, u_scoreboard.count);
    if (commands[0][127:120] == CMD_END) begin
      $display("ERROR: empty command list for %s", test);
      bench_errors++;
    end

    for (int pc = 0; pc < COMMANDS; pc++) begin
      command = commands[pc];
      code = command[127:120];
      flags = command[119:112];
      argument = command[111:80];
      if (code == CMD_END)
        break;
      case (code)
        CMD_RING: begin
          u_ring.send(command[63:48], command[47:32], command[31:16], command[15:0], flags, int'(argument[15:0]));
          if (!flags[4])
            ring_wait();
        end
        CMD_RING_SYNC:   ring_wait();
        CMD_RING_CYCLES: repeat (int'(argument)) @(posedge ring_clk);
        CMD_TRAFFIC:     released_phase = argument[7:0];
        CMD_DRAIN:       drain(int'(argument));
        CMD_WAIT:        repeat (int'(argument)) @(posedge core_clk);
        CMD_CORE_RESET:  reset_pins(1'b1, 1'b0, int'(argument));
        CMD_RING_RESET:  reset_pins(1'b0, 1'b1, int'(argument));
        CMD_BOTH_RESET:  reset_pins(1'b1, 1'b1, int'(argument));
        CMD_EPOCH:       epoch = argument[7:0];
        CMD_EGRESS:      u_egress.set_credits(int'(argument[7:0]), int'(argument[15:8]), argument[16], argument[17],
                                              int'(argument[27:24]));
        CMD_FIG_START: begin
          @(posedge core_clk);
          u_ingress.clear_measure();
          u_scoreboard.clear_measure();
          measure = 1'b1;
        end
        CMD_FIG_STOP: begin
          @(posedge core_clk);
          measure = 1'b0;
          if (argument[0])
            contribution_figure();
          if (argument[1])
            requant_figure();
        end
        CMD_POLL:        poll(command[63:48], command[15:0], argument[15:0], int'(argument[31:16]));
        CMD_CREDITS: begin
          for (int link = 0; link < 4; link++)
            if (u_ingress.credits[link] != int'(argument)) begin
              $display("ERROR: cycle %0d link %0d sender holds %0d credits, expected %0d", cycle, link,
                       u_ingress.credits[link], argument);
              bench_errors++;
            end
        end
        CMD_EGRESS_SEEN: begin
          if (u_egress.received[argument[1:0]] != int'(argument[31:8])) begin
            $display("ERROR: cycle %0d egress link %0d received %0d flits since reset, expected %0d", cycle,
                     argument[1:0], u_egress.received[argument[1:0]], argument[31:8]);
            bench_errors++;
          end
        end
        CMD_RANDOM: begin
          random_mode = 1'b1;
          fork
            u_ring.random_words(int'(argument) / 4);
          join_none
          repeat (int'(argument)) @(posedge core_clk);
          random_mode = 1'b0;
          repeat (4) @(posedge ring_clk);
        end
        CMD_CHECKS:      checks_on = argument[0];
        CMD_ORDERED:     ordered = argument[0];
        CMD_OPEN_LIMIT:  u_ingress.set_open_limit(int'(argument[4:0]), int'(argument[15:8]));
        CMD_NO_RESULT: begin
          if (u_scoreboard.pending() != int'(argument)) begin
            $display("ERROR: cycle %0d %0d results due, expected %0d", cycle, u_scoreboard.pending(), argument);
            bench_errors++;
          end
        end
        CMD_RESET_READS: reset_during_reads(command);
        CMD_GAP: begin
          if (!flags[0]) begin
            u_scoreboard.clear_gap(int'(command[50:48]));
          end else if (u_scoreboard.widest[command[50:48]] < longint'(argument[15:0]) ||
                       u_scoreboard.widest[command[50:48]] > longint'(argument[31:16])) begin
            $display("ERROR: cycle %0d slice %0d waited %0d cycles between results, expected %0d to %0d", cycle,
                     command[50:48], u_scoreboard.widest[command[50:48]], argument[15:0], argument[31:16]);
            bench_errors++;
          end else begin
            $display("slice %0d waited %0d cycles between results", command[50:48], u_scoreboard.widest[command[50:48]]);
          end
        end
        CMD_INTERVAL: begin
          real interval;
          int s;
          s = int'(argument[2:0]);
          interval = u_ingress.contributions[s] < 2 ? 1.0e6 :
                     real'(u_ingress.last_cycle[s] - u_ingress.first_cycle[s]) / real'(u_ingress.contributions[s] - 1);
          $display("slice %0d contributions %0d interval %0.3f", s, u_ingress.contributions[s], interval);
          if (interval > real'(argument[31:16]) / 1000.0) begin
            $display("ERROR: cycle %0d slice %0d takes a contribution every %0.3f cycles, limit %0.3f", cycle, s,
                     interval, real'(argument[31:16]) / 1000.0);
            bench_errors++;
          end
        end
        default: begin
          $display("ERROR: unknown command %02h at %0d", code, pc);
          bench_errors++;
        end
      endcase
    end

    drain(100);
    total = bench_errors + ingress_errors + egress_errors + ring_errors + scoreboard_errors;
    $display("cycle %0d: %0d errors (bench %0d, ingress %0d, egress %0d, ring %0d, results %0d)", cycle, total,
             bench_errors, ingress_errors, egress_errors, ring_errors, scoreboard_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
