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
  localparam logic [7:0] CMD_SCAN        = 8'h19;
  localparam logic [7:0] CMD_GRANT       = 8'h1A;
  localparam logic [7:0] CMD_MERGE_ORDER = 8'h1B;
  localparam logic [7:0] CMD_SNAPSHOT_RESET = 8'h1C;
  localparam logic [7:0] CMD_SNAPSHOT_COUNT = 8'h1D;
  localparam logic [7:0] CMD_SCAN_SHIFT     = 8'h1E;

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

  // Both functional clocks stop low once their enable is cleared
  localparam real RING_PERIOD_NS = 4.0;
  logic core_clock_on = 1'b1;
  logic ring_clock_on = 1'b1;

  always begin
    #(period_ns / 2.0) core_clk = ~core_clk;
    if (!core_clk && !core_clock_on)
      wait (core_clock_on);
  end

  always begin
    #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    if (!ring_clk && !ring_clock_on)
      wait (ring_clock_on);
  end

  // The test clock runs only in the scan test, at the 10 ns of the shift constraints.
  localparam real TEST_PERIOD_NS = 10.0;
  logic test_clock_on = 1'b0;

  always begin
    wait (test_clock_on);
    #(TEST_PERIOD_NS / 2.0) test_clk = 1'b1;
    #(TEST_PERIOD_NS / 2.0) test_clk = 1'b0;
  end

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
  logic [254:0]       scan_out;

  // In the scan test the bench drives the ports itself, on the test clock, and
  // the agents see idle ports.
  logic               scan_active = 1'b0;
  logic               scan_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [254:0]       scan_in = '0;
  logic               scan_reset = 1'b0;
  logic [3:0]         scan_ingress_valid = '0;
  logic [3:0][191:0]  scan_ingress_flit = '0;
  logic [3:0]         scan_egress_credit = '0;
  logic               scan_ring_valid = 1'b0;
  logic [15:0]        scan_ring_data = '0;

  logic [3:0]         port_ingress_valid;
  logic [3:0][191:0]  port_ingress_flit;
  logic [3:0]         port_egress_credit;
  logic               port_ring_valid;
  logic [15:0]        port_ring_data;

  assign port_ingress_valid = scan_active ? scan_ingress_valid : ingress_valid;
  assign port_ingress_flit  = scan_active ? scan_ingress_flit : ingress_flit;
  assign port_egress_credit = scan_active ? scan_egress_credit : egress_credit;
  assign port_ring_valid    = scan_active ? scan_ring_valid : ring_in_valid;
  assign port_ring_data     = scan_active ? scan_ring_data : ring_in_data;

  allreduce_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n && !scan_reset),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n && !scan_reset),
    .test_clk         (test_clk),
    .ingress_0_valid  (port_ingress_valid[0]),
    .ingress_0_flit   (port_ingress_flit[0]),
    .ingress_0_credit (ingress_credit[0]),
    .ingress_1_valid  (port_ingress_valid[1]),
    .ingress_1_flit   (port_ingress_flit[1]),
    .ingress_1_credit (ingress_credit[1]),
    .ingress_2_valid  (port_ingress_valid[2]),
    .ingress_2_flit   (port_ingress_flit[2]),
    .ingress_2_credit (ingress_credit[2]),
    .ingress_3_valid  (port_ingress_valid[3]),
    .ingress_3_flit   (port_ingress_flit[3]),
    .ingress_3_credit (ingress_credit[3]),
    .egress_0_valid   (egress_valid[0]),
    .egress_0_flit    (egress_flit[0]),
    .egress_0_credit  (port_egress_credit[0]),
    .egress_1_valid   (egress_valid[1]),
    .egress_1_flit    (egress_flit[1]),
    .egress_1_credit  (port_egress_credit[1]),
    .egress_2_valid   (egress_valid[2]),
    .egress_2_flit    (egress_flit[2]),
    .egress_2_credit  (port_egress_credit[2]),
    .egress_3_valid   (egress_valid[3]),
    .egress_3_flit    (egress_flit[3]),
    .egress_3_credit  (port_egress_credit[3]),
    .ring_in_valid    (port_ring_valid),
    .ring_in_data     (port_ring_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode)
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
    .credit         (ingress_credit & {4{!scan_active}}),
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
    .start        (|ingress_credit && !scan_active),
    .valid        (egress_valid & {4{!scan_active}}),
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
    .ring_out_valid (ring_out_valid && !scan_active),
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

  // A core reset that starts while snapshot reads of a slice run back to back. Each read returns the
  // snapshot taken before the reset with E clear, or 0 with E set.
  task automatic reset_during_reads(input logic [127:0] command);
    int lead_cycles;
    int length_ps;
    lead_cycles = int'(command[103:96]);
    length_ps = int'(command[95:80]);
    fork
      u_ring.burst(command[63:48], command[47:32], command[31:16], command[15:0], 8'h20, int'(command[119:112]));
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

  // Back-to-back snapshot reads with a core reset that falls lead_ps before the data word of one of
  // them reaches its node. The fall is timed from the ring clock alone, so a sweep of lead_ps moves it
  // across the ring edges.
  task automatic reset_across_reads(input logic [127:0] command);
    int         reads;
    int         target;
    int         hold_cycles;
    real        lead_ns;
    logic [3:0] hop;
    logic [7:0] flags;
    reads = int'(command[119:112]);
    lead_ns = real'(command[95:80]) / 1000.0;
    target = int'(command[103:96]);
    hold_cycles = int'(command[111:104]);
    hop = command[63:60];
    flags = hop == 4'd0 ? 8'h60 : 8'h20;
    fork
      u_ring.burst(command[63:48], command[47:32], command[31:16], command[15:0], flags, reads);
      begin
        @(negedge ring_clk);
        #(u_ring.sample_time(command[63:48]) - $realtime + 2.0 * RING_PERIOD_NS * target - lead_ns);
        core_rst_n = 1'b0;
        u_ring.reset_band = period_ns;
        u_ring.reset_mark = $realtime;
        #(RING_PERIOD_NS * hold_cycles);
        core_rst_n = 1'b1;
      end
    join
    ring_wait();
    u_ring.reset_mark = 1.0e12;
  endtask

  task automatic snapshot_count(input int least);
    string node [2] = '{"slice", "top"};
    for (int n = 0; n < 2; n++) begin
      $display("%s snapshot reads across a core reset: %0d E clear with the snapshot (%0d in the reset window), %0d E set with 0, %0d wrong",
               node[n], u_ring.snapshot_kept[n], u_ring.snapshot_window[n], u_ring.snapshot_cleared[n],
               u_ring.snapshot_wrong[n]);
      if (u_ring.snapshot_window[n] < least) begin
        $display("ERROR: %0d %s reads with E clear had their data word in the reset window, expected at least %0d",
                 u_ring.snapshot_window[n], node[n], least);
        bench_errors++;
      end
    end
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

  // SCAN TEST
  // scan_mode and scan_en drive test_clock_control, and the bench works as the
  // tester does: inputs change 3.5 ns after the rising edge of test_clk and
  // outputs are strobed 0.5 ns before the next one. core_clk and ring_clk keep
  // running, so the mode multiplexers must shut them out.
  localparam real TEST_DRIVE_NS  = 3.5;
  localparam real TEST_STROBE_NS = 9.5;
  localparam int  RING_STAGES    = 11;
  localparam int  SCAN_GROUP     = 3;
  localparam int  SCAN_BLOCKS    = 16;
  localparam int  TRAFFIC_CYCLES = 2000;
  localparam int  PROBE_CYCLES   = 404;

  // After the traffic in capture, scan_en follows this schedule: {shift, cycles}.
  localparam int  SEGMENTS = 8;
  localparam int  SEGMENT_SHIFT  [SEGMENTS] = '{1, 0, 1, 0, 1, 0, 1, 0};
  localparam int  SEGMENT_CYCLES [SEGMENTS] = '{24, 1, 12, 3, 1, 1, 16, 24};

  int          scan_cycle = 0;
  logic [16:0] ring_expect [16];
  logic [15:0] ring_frame_data;
  int          ring_words;
  int          ring_feed;       // 0 idle, 1 header due, 2 data due
  int          ring_gap;
  int          ring_capture_errors;
  int          ring_shift_errors;
  int          ring_checked;
  string       ring_shift_first;
  logic        shifted;
  logic        probe_bit;
  int          scan_out_strobes;
  int          scan_out_toggles [255];
  logic [254:0] scan_out_last;

  logic [9:0]  block_address [SCAN_BLOCKS];
  logic [SCAN_BLOCKS-1:0] block_due;
  logic [191:0] link_queue [4][$];
  int          link_credits [4];
  int          link_owed [4];
  int          link_part [4];
  logic [287:0] link_result [4];
  int          results_seen;
  int          result_errors;
  int          credit_errors;

  function automatic int scan_slice(input logic [9:0] address);
    logic [2:0] slice_index;
    slice_index = address[2:0] ^ address[5:3] ^ address[8:6];
    return int'(slice_index);
  endfunction

  // An all-zero MXFP8 contribution: head with scale 0, then its tail.
  task automatic queue_contribution(input int block);
    logic [191:0] head;
    logic [191:0] tail;
    int link;
    head = '0;
    head[1:0] = 2'b01;
    head[6:2] = 5'(SCAN_GROUP);
    head[16:7] = block_address[block];
    tail = head;
    tail[1:0] = 2'b10;
    link = block % 4;
    link_queue[link].push_back(head);
    link_queue[link].push_back(tail);
    block_due[block] = 1'b1;
  endtask

  // A zero contribution with a zero residual gives scale 0 and codes 0, and in
  // scan_mode the residual read returns the write data of the cycle before.
  task automatic check_result(input int link, input logic [287:0] packet);
    logic [95:0] expected;
    int block = -1;
    for (int b = 0; b < SCAN_BLOCKS; b++)
      if (block_due[b] && block_address[b] == packet[16:7])
        block = b;
    expected = '0;
    expected[1:0] = 2'b01;
    expected[6:2] = 5'(SCAN_GROUP);
    expected[16:7] = packet[16:7];
    if (block < 0 || scan_slice(packet[16:7]) % 4 != link || packet[95:0] != expected || packet[287:96] != '0) begin
      if (result_errors < 10)
        $display("ERROR: scan cycle %0d egress link %0d result %024h %024h %024h, expected %024h and zeros from a due block",
                 scan_cycle, link, packet[95:0], packet[191:96], packet[287:192], expected);
      result_errors++;
    end else begin
      block_due[block] = 1'b0;
    end
    results_seen++;
  endtask

  // Response frames pass every node unchanged, RING_STAGES cycles after they enter.
  task automatic drive_ring(input logic feed);
    scan_ring_valid = 1'b0;
    scan_ring_data = '0;
    if (ring_feed == 0 && feed) begin
      if (ring_gap > 0) begin
        ring_gap--;
      end else begin
        ring_feed = 1;
      end
    end
    if (ring_feed == 1) begin
      scan_ring_valid = 1'b1;
      scan_ring_data = {4'($urandom), 2'b11, 1'($urandom), 9'($urandom)};
      ring_frame_data = 16'($urandom);
      ring_feed = 2;
    end else if (ring_feed == 2) begin
      scan_ring_valid = 1'b1;
      scan_ring_data = ring_frame_data;
      ring_feed = 0;
      ring_gap = $urandom_range(2, 0);
    end
    ring_expect[(scan_cycle + RING_STAGES) % 16] = {scan_ring_valid, scan_ring_data};
    if (scan_ring_valid)
      ring_words++;
  endtask

  task automatic strobe_ring();
    logic [16:0] expected;
    expected = ring_expect[scan_cycle % 16];
    ring_expect[scan_cycle % 16] = '0;
    ring_checked++;
    if (ring_out_valid !== expected[16] || (expected[16] && ring_out_data !== expected[15:0])) begin
      if (shifted) begin
        if (ring_shift_errors == 0)
          ring_shift_first = $sformatf("scan cycle %0d ring_out %b %04h, expected %b %04h", scan_cycle, ring_out_valid,
                                       ring_out_data, expected[16], expected[15:0]);
        ring_shift_errors++;
      end else begin
        if (ring_capture_errors < 10)
          $display("ERROR: scan cycle %0d in capture ring_out %b %04h, expected %b %04h", scan_cycle, ring_out_valid,
                   ring_out_data, expected[16], expected[15:0]);
        ring_capture_errors++;
      end
    end
  endtask

  task automatic strobe_scan_out();
    scan_out_strobes++;
    for (int bit_index = 0; bit_index < 255; bit_index++)
      if (scan_out[bit_index] !== scan_out_last[bit_index])
        scan_out_toggles[bit_index]++;
    scan_out_last = scan_out;
  endtask

  // One test clock cycle: drive after the rising edge, then strobe.
  task automatic test_cycle(input logic shift, input logic feed, input logic traffic, input logic reset);
    @(posedge test_clk);
    scan_cycle++;
    #(TEST_DRIVE_NS);
    scan_en = shift;
    scan_reset = reset;
    scan_in = {255{probe_bit}};
    if (shift)
      shifted = 1'b1;
    drive_ring(feed);
    for (int link = 0; link < 4; link++) begin
      scan_ingress_valid[link] = 1'b0;
      scan_egress_credit[link] = 1'b0;
      if (traffic && link_queue[link].size() > 0 && link_credits[link] > 0) begin
        scan_ingress_valid[link] = 1'b1;
        scan_ingress_flit[link] = link_queue[link].pop_front();
        link_credits[link]--;
      end
      if (traffic && link_owed[link] > 0) begin
        scan_egress_credit[link] = 1'b1;
        link_owed[link]--;
      end
    end
    #(TEST_STROBE_NS - TEST_DRIVE_NS);
    strobe_ring();
    strobe_scan_out();
    for (int link = 0; link < 4 && traffic; link++) begin
      if (ingress_credit[link]) begin
        link_credits[link]++;
        if (link_credits[link] > 4) begin
          if (credit_errors < 10)
            $display("ERROR: scan cycle %0d ingress link %0d returned a fifth credit", scan_cycle, link);
          credit_errors++;
        end
      end
      if (egress_valid[link]) begin
        link_result[link][96*link_part[link] +: 96] = egress_flit[link];
        link_owed[link]++;
        if (link_part[link] == 2) begin
          link_part[link] = 0;
          check_result(link, link_result[link]);
        end else begin
          link_part[link]++;
        end
      end
    end
  endtask

  task automatic scan_test();
    int   traffic_cycles = 0;
    int   chain_bits = 0;
    int   stuck_bits = 0;
    logic second_pass = 1'b0;

    for (int n = 0; n < 16; n++)
      ring_expect[n] = '0;
    ring_words = 0;
    ring_feed = 0;
    ring_gap = 0;
    ring_capture_errors = 0;
    ring_shift_errors = 0;
    ring_checked = 0;
    shifted = 1'b0;
    probe_bit = 1'b0;
    scan_out_strobes = 0;
    for (int n = 0; n < 255; n++)
      scan_out_toggles[n] = 0;
    results_seen = 0;
    result_errors = 0;
    credit_errors = 0;
    block_due = '0;
    for (int link = 0; link < 4; link++) begin
      link_credits[link] = 4;
      link_owed[link] = 0;
      link_part[link] = 0;
    end

    // Two blocks of each slice, one in each residual bank (local block bit 6 is a[9])
    for (int b = 0; b < SCAN_BLOCKS; b++)
      block_address[b] = {b[3], 6'd0, b[2:0]};

    // ENTRY
    // scan_mode changes while core_clk, ring_clk and test_clk are all low.
    @(negedge ring_clk);
    @(negedge core_clk);
    #0.1;
    scan_active = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_out_last = scan_out;
    test_clock_on = 1'b1;

    // CAPTURE WITH TRAFFIC
    // Every block twice, the second time after the first result: the second
    // pass reads the residual of the first through the SRAM wrapper's bypass.
    for (int b = 0; b < SCAN_BLOCKS; b++)
      queue_contribution(b);
    while (traffic_cycles < TRAFFIC_CYCLES && (results_seen < 2 * SCAN_BLOCKS
           || link_credits[0] + link_credits[1] + link_credits[2] + link_credits[3] != 16
           || link_owed[0] + link_owed[1] + link_owed[2] + link_owed[3] != 0)) begin
      test_cycle(1'b0, 1'b1, 1'b1, 1'b0);
      traffic_cycles++;
      if (results_seen == SCAN_BLOCKS && !second_pass) begin
        second_pass = 1'b1;
        block_due = '0;
        for (int b = 0; b < SCAN_BLOCKS; b++)
          queue_contribution(b);
      end
    end
    if (traffic_cycles >= TRAFFIC_CYCLES) begin
      $display("ERROR: scan traffic not done after %0d test cycles: %0d of %0d results", traffic_cycles, results_seen,
               2 * SCAN_BLOCKS);
      bench_errors++;
    end

    // SHIFT AND CAPTURE
    // Both resets are pulsed in the second shift segment, and reset_sync must hold them off.
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int k = 0; k < SEGMENT_CYCLES[segment]; k++)
        test_cycle(1'(SEGMENT_SHIFT[segment]), segment < SEGMENTS - 1 || k < SEGMENT_CYCLES[segment] - RING_STAGES - 2,
                   1'b0, segment == 2 && k >= 4 && k < 8);
    end

    // CHAIN PROBE
    // scan_in toggles in every shift cycle. Stitched chains pass it to scan_out
    // and scramble the ring, whose shift cycles are then left to the netlist
    // scan test. In the RTL scan_out is tied low and the ring shifts as a ring.
    for (int k = 0; k < PROBE_CYCLES; k++) begin
      probe_bit = 1'(k);
      test_cycle(1'b1, 1'b0, 1'b0, 1'b0);
    end
    for (int n = 0; n < 255; n++) begin
      if (scan_out_toggles[n] > 0)
        chain_bits++;
    end

    $display("scan test: %0d results in %0d capture cycles, %0d result and %0d credit errors", results_seen,
             traffic_cycles, result_errors, credit_errors);
    $display("scan test: %0d ring words over %0d strobes, %0d errors in capture before the first shift", ring_words,
             ring_checked, ring_capture_errors);
    if (chain_bits > 0) begin
      $display("scan test: scan chains on %0d scan_out bits, so the %0d ring mismatches after the first shift are not judged",
               chain_bits, ring_shift_errors);
    end else begin
      for (int n = 0; n < 255; n++)
        if (scan_out_last[n] !== 1'b0)
          stuck_bits++;
      $display("scan test: no scan chain, %0d ring errors after the first shift", ring_shift_errors);
      if (ring_shift_errors > 0) begin
        $display("ERROR: the ring lost its timing through shift and capture in %0d strobes, first %s", ring_shift_errors,
                 ring_shift_first);
        bench_errors++;
      end
      if (stuck_bits > 0) begin
        $display("ERROR: %0d scan_out bits are not tied low", stuck_bits);
        bench_errors++;
      end
    end
    bench_errors += ring_capture_errors + result_errors + credit_errors;
  endtask

  // RANDOM SHIFT
  // The tester's sequence with every functional input random and scan_en low in one cycle of 97. The
  // state is garbage afterwards, so the engine leaves scan through both resets.
  localparam int CAPTURE_EVERY = 97;

  task automatic scan_shift(input int cycles, input int reset_ps);
    int captures = 0;

    // ENTRY
    core_clock_on = 1'b0;
    ring_clock_on = 1'b0;
    fork
      @(negedge core_clk);
      @(negedge ring_clk);
    join
    #1.0;
    scan_active = 1'b1;
    scan_mode = 1'b1;
    #1.0;
    test_clock_on = 1'b1;

    // SHIFT WITH RANDOM INPUTS
    for (int k = 0; k < cycles; k++) begin
      @(posedge test_clk);
      #(TEST_DRIVE_NS);
      scan_en = k % CAPTURE_EVERY != CAPTURE_EVERY - 1;
      if (!scan_en)
        captures++;
      scan_in = 255'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      for (int link = 0; link < 4; link++)
        scan_ingress_flit[link] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      scan_ingress_valid = 4'($urandom);
      scan_egress_credit = 4'($urandom);
      scan_ring_valid = 1'($urandom);
      scan_ring_data = 16'($urandom);
    end

    // EXIT
    test_clock_on = 1'b0;
    @(negedge test_clk);
    #1.0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_ingress_valid = '0;
    scan_ingress_flit = '0;
    scan_egress_credit = '0;
    scan_ring_valid = 1'b0;
    scan_ring_data = '0;
    #1.0;
    scan_mode = 1'b0;
    #1.0;
    $display("random shift: %0d test clock cycles, %0d of them capture", cycles, captures);

    // Both resets with the functional clocks running. The agents take the ports back once the
    // resets are low, so they never see the state that scan left.
    core_clock_on = 1'b1;
    ring_clock_on = 1'b1;
    fork
      reset_pins(1'b1, 1'b1, reset_ps);
      begin
        wait (!core_rst_n);
        scan_active = 1'b0;
      end
    join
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
        CMD_SCAN:        scan_test();
        CMD_SNAPSHOT_RESET: reset_across_reads(command);
        CMD_SNAPSHOT_COUNT: snapshot_count(int'(argument));
        CMD_SCAN_SHIFT:  scan_shift(int'(argument[15:0]), int'(argument[31:16]));
        CMD_GRANT:       u_egress.grant(argument[3:0], int'(argument[15:8]));
        CMD_MERGE_ORDER: bench_errors += u_egress.merge_errors(int'(argument[1:0]), int'(argument[15:8]));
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
