// Timed testbench of the tap select against the group clock multiplexers.
`timescale 1ps/10fs

module tap_select_tb;

  localparam real PERIOD       = 10000.0;
  localparam real DRIVE_DELAY  = 3500.0;  // scan_en after the rising edge of test_clk
  localparam int  CYCLES       = 400;
  localparam int  SETTLE       = 4;       // cycles before the checks start
  localparam int  DROP_SPACING = 97;
  localparam int  MIN_CYCLES   = 300;
  localparam int  REPORT_LIMIT = 5;       // messages of each kind

  // A high pulse of a group clock is always a whole tap pulse, so it is held to
  // the tester's 40% duty floor. The low pulse ahead of a capture edge loses the
  // group's tap lag, which leaves about 2.2 ns in group 3 at SS, so low pulses
  // are held to 15% of the period.
  localparam real MIN_HIGH = 0.40 * PERIOD;
  localparam real MIN_LOW  = 0.15 * PERIOD;

  // DUT
  logic       core_clk  = 1'b0;
  logic       test_clk  = 1'b0;
  logic       scan_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [3:0] group_clk;

  test_clock_control dut (
    .core_clk (core_clk),
    .test_clk (test_clk),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .group_clk(group_clk)
  );

  // TESTER
  bit checking;
  int test_edges;
  int expected_captures;
  int select_changes;

  function automatic bit dropped(int cycle);
    return cycle % DROP_SPACING == DROP_SPACING - 1
        || cycle == 20 || cycle == 22 || cycle == 40 || cycle == 41 || cycle == 150 || cycle == 155;
  endfunction

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      checking = cycle >= SETTLE;
      test_clk = 1'b1;
      #(DRIVE_DELAY) scan_en = !dropped(cycle);
      #(PERIOD / 2 - DRIVE_DELAY) test_clk = 1'b0;
      #(PERIOD / 2);
    end

    #(4 * PERIOD);
    report();
  end

  // The edge after a cycle with scan_en low is a capture edge
  always @(posedge test_clk) begin
    if (checking) begin
      test_edges++;
      if (!scan_en) expected_captures++;
    end
  end

  always @(dut.shift_select) begin
    if (checking) select_changes++;
  end

  // TAP LAG
  real test_rise;
  real test_fall;
  real tap_rise_lag;
  real tap_fall_lag;

  always @(posedge test_clk) test_rise = $realtime;
  always @(negedge test_clk) test_fall = $realtime;
  always @(posedge dut.tap[3]) tap_rise_lag = $realtime - test_rise;
  always @(negedge dut.tap[3]) tap_fall_lag = $realtime - test_fall;

  // GROUP CHECKS
  int  select_faults;
  int  width_faults;
  int  unknown_faults;
  int  count_faults;
  int  rising_edges   [4];
  int  captures       [4];
  real narrowest_high [4];
  real narrowest_low  [4];
  real hold_a         [4];  // A2 against A1
  real setup_a        [4];
  real hold_b         [4];  // B2 against B1
  real setup_b        [4];

  for (genvar k = 0; k < 4; k++) begin : group
    wire clock_a  = dut.group[k].u_test_mux.select_cell.A1;  // tap 0
    wire select_a = dut.group[k].u_test_mux.select_cell.A2;  // inverted select
    wire clock_b  = dut.group[k].u_test_mux.select_cell.B1;  // tap k
    wire select_b = dut.group[k].u_test_mux.select_cell.B2;  // shift_select

    real last_edge = -1.0;

    initial begin
      narrowest_high[k] = PERIOD;
      narrowest_low[k]  = PERIOD;
    end

    // Select pins against both clock pins
    always @(select_a or select_b) begin
      if (checking && (clock_a !== 1'b0 || clock_b !== 1'b0)) begin
        select_faults++;
        if (select_faults <= REPORT_LIMIT)
          $error("group %0d: select changed while a mux clock was high (tap 0 %b, tap %0d %b) at %0.1f ps",
                 k, clock_a, k, clock_b, $realtime);
      end
    end

    select_margin u_margin_a (
      .clock   (clock_a),
      .select  (select_a),
      .checking(checking),
      .hold    (hold_a[k]),
      .setup   (setup_a[k])
    );

    select_margin u_margin_b (
      .clock   (clock_b),
      .select  (select_b),
      .checking(checking),
      .hold    (hold_b[k]),
      .setup   (setup_b[k])
    );

    // Pulse widths and edges of the group clock
    always @(group_clk[k]) begin
      if (checking && group_clk[k] !== 1'b0 && group_clk[k] !== 1'b1) begin
        unknown_faults++;
        if (unknown_faults <= REPORT_LIMIT)
          $error("group %0d: clock unknown at %0.1f ps", k, $realtime);
      end else if (checking) begin
        if (last_edge >= 0.0) check_pulse(k, !group_clk[k], $realtime - last_edge);
        last_edge = $realtime;

        // A capture edge comes from tap 0 before tap k has risen
        if (group_clk[k]) begin
          rising_edges[k]++;
          if (k > 0 && clock_a === 1'b1 && clock_b === 1'b0) captures[k]++;
        end
      end
    end
  end

  task automatic check_pulse(int k, bit high, real width);
    if (high && width < narrowest_high[k]) narrowest_high[k] = width;
    if (!high && width < narrowest_low[k]) narrowest_low[k] = width;

    if (width < (high ? MIN_HIGH : MIN_LOW)) begin
      width_faults++;
      if (width_faults <= REPORT_LIMIT)
        $error("group %0d: runt %s pulse of %0.1f ps ending at %0.1f ps", k, high ? "high" : "low", width, $realtime);
    end
  endtask

  // REPORT
  task automatic report();
    for (int k = 0; k < 4; k++) begin
      $display("group %0d: %0d rising edges, %0d capture edges, narrowest high %0.1f ps, low %0.1f ps, A2 hold %0.1f setup %0.1f ps, B2 hold %0.1f setup %0.1f ps",
               k, rising_edges[k], captures[k], narrowest_high[k], narrowest_low[k], hold_a[k], setup_a[k], hold_b[k], setup_b[k]);
      if (rising_edges[k] != test_edges) begin
        count_faults++;
        $error("group %0d: %0d rising edges for %0d of test_clk", k, rising_edges[k], test_edges);
      end
      if (k > 0 && captures[k] != expected_captures) begin
        count_faults++;
        $error("group %0d: %0d capture edges on tap 0, %0d expected", k, captures[k], expected_captures);
      end
    end
    $display("tap 3 lags test_clk by %0.1f ps rising and %0.1f ps falling", tap_rise_lag, tap_fall_lag);

    // A run too short to see the select move proves nothing
    if (test_edges < MIN_CYCLES || expected_captures == 0 || select_changes == 0) begin
      count_faults++;
      $error("run too short: %0d cycles, %0d capture cycles, %0d select changes", test_edges, expected_captures, select_changes);
    end

    if (select_faults + width_faults + unknown_faults + count_faults == 0) begin
      $display("TAP SELECT PASS %0d cycles, %0d select changes, %0d capture edges, 0 faults",
               test_edges, select_changes, expected_captures);
      $finish(0);
    end else begin
      $display("TAP SELECT FAIL %0d cycles, %0d select changes, %0d capture edges, faults: %0d select, %0d width, %0d unknown, %0d count",
               test_edges, select_changes, expected_captures, select_faults, width_faults, unknown_faults, count_faults);
      $fatal(1);
    end
  endtask

endmodule

// Hold and setup margins of one select pin against the clock pin that it gates.
module select_margin (
  input  wire clock,
  input  wire select,
  input  wire checking,
  output real hold,
  output real setup
);

  real rise = -1.0;
  real fall = -1.0;
  real change;
  bit  low_change;   // setup taken at the next rise
  bit  high_change;  // hold taken at the next fall

  initial begin
    hold  = 1.0e6;
    setup = 1.0e6;
  end

  // A change while the clock is high misses setup at its last rise and hold at its next fall
  always @(select) begin
    if (checking && clock === 1'b0) begin
      if (fall >= 0.0 && $realtime - fall < hold) hold = $realtime - fall;
      low_change = 1'b1;
    end else if (checking) begin
      if (rise >= 0.0 && rise - $realtime < setup) setup = rise - $realtime;
      high_change = 1'b1;
    end
    change = $realtime;
  end

  always @(posedge clock) begin
    if (low_change && $realtime - change < setup) setup = $realtime - change;
    low_change = 1'b0;
    rise       = $realtime;
  end

  always @(negedge clock) begin
    if (high_change && change - $realtime < hold) hold = change - $realtime;
    high_change = 1'b0;
    fall        = $realtime;
  end

endmodule
