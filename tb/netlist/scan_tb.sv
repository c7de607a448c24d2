`timescale 1ns/1ps

module scan_tb;

  `include "scan_probes.svh"

  // TESTER TIMING
  // Inputs change 3.5 ns after the rising edge of the test clock, and scan_out
  // is strobed 0.5 ns before the next one.
  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 3.5;
  localparam real STROBE_NS = 9.5;

  logic test_clk = 1'b0;

  always #(PERIOD_NS / 2.0) test_clk = ~test_clk;

  // DUT
  logic               scan_mode = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

`ifdef NETSIM_TOP
  logic [3:0]         ingress_valid = '0;
  logic [3:0][191:0]  ingress_flit = '0;
  logic [3:0]         egress_credit = '0;
  logic               ring_in_valid = 1'b0;
  logic [15:0]        ring_in_data = '0;

  allreduce_engine dut (
    .core_clk         (1'b0),
    .core_rst_n       (1'b1),
    .ring_clk         (1'b0),
    .ring_rst_n       (1'b1),
    .test_clk         (test_clk),
    .ingress_0_valid  (ingress_valid[0]),
    .ingress_0_flit   (ingress_flit[0]),
    .ingress_0_credit (),
    .ingress_1_valid  (ingress_valid[1]),
    .ingress_1_flit   (ingress_flit[1]),
    .ingress_1_credit (),
    .ingress_2_valid  (ingress_valid[2]),
    .ingress_2_flit   (ingress_flit[2]),
    .ingress_2_credit (),
    .ingress_3_valid  (ingress_valid[3]),
    .ingress_3_flit   (ingress_flit[3]),
    .ingress_3_credit (),
    .egress_0_valid   (),
    .egress_0_flit    (),
    .egress_0_credit  (egress_credit[0]),
    .egress_1_valid   (),
    .egress_1_flit    (),
    .egress_1_credit  (egress_credit[1]),
    .egress_2_valid   (),
    .egress_2_flit    (),
    .egress_2_credit  (egress_credit[2]),
    .egress_3_valid   (),
    .egress_3_flit    (),
    .egress_3_credit  (egress_credit[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode)
  );

  // STAGGER
  // Every slice clock pin must rise exactly once in each test clock cycle. In
  // shift, group k (slices k and k+4) rises k taps after test_clk, and in the
  // capture cycle every group rises with test_clk.
  logic [7:0] slice_clk;
  realtime    test_edge_at = 0.0;
  realtime    slice_edge_at [8];
  int         slice_edges [8];
  int         test_cycles = 0;
  logic       expect_capture = 1'b0;
  logic       capture_cycle = 1'b0;
  realtime    stagger_step = 0.0;
  int         stagger_cycles = 0;
  int         stagger_errors = 0;

  assign slice_clk = {dut.u_slice_7.core_clk, dut.u_slice_6.core_clk, dut.u_slice_5.core_clk, dut.u_slice_4.core_clk,
                      dut.u_slice_3.core_clk, dut.u_slice_2.core_clk, dut.u_slice_1.core_clk, dut.u_slice_0.core_clk};

  for (genvar s = 0; s < 8; s++) begin : slice_clock
    always @(posedge slice_clk[s]) begin
      slice_edges[s]++;
      slice_edge_at[s] = $realtime;
    end
  end

  always @(posedge test_clk) begin
    test_edge_at = $realtime;
    capture_cycle = expect_capture;
  end

  always @(negedge test_clk) begin
    realtime step;
    realtime offset;
    test_cycles++;
    step = slice_edge_at[1] - test_edge_at;
    for (int s = 0; s < 8 && test_cycles > 2; s++) begin
      offset = slice_edge_at[s] - test_edge_at;
      if (slice_edges[s] != 1)
        report("stagger", stagger_errors, $sformatf("slice %0d clock rose %0d times in the cycle at %0.3f ns", s,
                                                     slice_edges[s], test_edge_at));
      else if (capture_cycle ? offset > 0.0005 || offset < -0.0005
                             : step < 0.001 || offset > (s % 4) * step + 0.0005 || offset < (s % 4) * step - 0.0005)
        report("stagger", stagger_errors, $sformatf("slice %0d clock rose %0.3f ns after test_clk in a %s cycle", s,
                                                     offset, capture_cycle ? "capture" : "shift"));
    end
    if (test_cycles > 2 && !capture_cycle) begin
      stagger_step = step;
      stagger_cycles++;
    end
    for (int s = 0; s < 8; s++)
      slice_edges[s] = 0;
  end

  task automatic random_inputs();
    for (int link = 0; link < 4; link++) begin
      ingress_valid[link] = 1'($urandom);
      for (int word = 0; word < 6; word++)
        ingress_flit[link][32*word +: 32] = $urandom;
      egress_credit[link] = 1'($urandom);
    end
    ring_in_valid = 1'($urandom);
    ring_in_data = 16'($urandom);
  endtask
`else
  // The slice has no test clock of its own: the top's group clock reaches its core_clk pin.
  logic               in_valid = 1'b0;
  logic [191:0]       in_flit = '0;
  logic [7:0]         in_scale = '0;
  logic               out_credit = 1'b0;
  logic               ring_in_valid = 1'b0;
  logic [15:0]        ring_in_data = '0;

  reduce_slice dut (
    .core_clk      (test_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .in_valid      (in_valid),
    .in_flit       (in_flit),
    .in_scale      (in_scale),
    .in_credit     (),
    .out_valid     (),
    .out_flit      (),
    .out_credit    (out_credit),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  task automatic random_inputs();
    in_valid = 1'($urandom);
    for (int word = 0; word < 6; word++)
      in_flit[32*word +: 32] = $urandom;
    in_scale = 8'($urandom);
    out_credit = 1'($urandom);
    ring_in_valid = 1'($urandom);
    ring_in_data = 16'($urandom);
  endtask
`endif

  // SCAN ENABLE
  // The shift constraints drop the checks on functional D inputs, clock-gate
  // enables and slice data inputs, which is sound only while scan_en is high
  // at every shift edge. The capture edge alone may see it low.
  logic capture_window = 1'b0;
  int   scan_en_edges = 0;
  int   scan_en_errors = 0;
  int   scan_en_drop = -1;

  always @(posedge test_clk) begin
    if (!capture_window) begin
      scan_en_edges++;
      if (scan_en !== 1'b1)
        report("scan_en", scan_en_errors, $sformatf("scan_en is %b at the shift edge of test_clk at %0.3f ns", scan_en,
                                                     $realtime));
    end
  end

`ifdef NETSIM_TOP
  for (genvar s = 0; s < 8; s++) begin : slice_scan_en
    always @(posedge slice_clk[s]) begin
      if (!capture_window && scan_en !== 1'b1)
        report("scan_en", scan_en_errors, $sformatf("scan_en is %b at the shift edge of slice %0d at %0.3f ns", scan_en, s,
                                                     $realtime));
    end
  end
`endif

  // CHAIN TABLES
  // chains: {scan_in bit, scan_out bit, length, inversion}, flops: {chain, position, polarity at SI}
  logic [51:0] chain_table [CHAINS];
  logic [35:0] flop_table [FLOPS];
  int          port_in [CHAINS];
  int          port_out [CHAINS];
  int          length [CHAINS];
  logic        inversion [CHAINS];

  // ONE TEST CLOCK CYCLE
  // Drives the chain inputs (chain order) and returns what the strobe saw (chain order).
  task automatic cycle(input logic [CHAINS-1:0] data, input logic enable, output logic [CHAINS-1:0] seen);
    @(posedge test_clk);
    #(DRIVE_NS);
    for (int c = 0; c < CHAINS; c++)
      scan_in[port_in[c]] = data[c];
    scan_en = enable;
    random_inputs();
    #(STROBE_NS - DRIVE_NS);
    for (int c = 0; c < CHAINS; c++)
      seen[c] = scan_out[port_out[c]];
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++)
      bits[c] = 1'($urandom);
    return bits;
  endfunction

  // RUNS
  localparam int FLUSH = 2 * LONGEST + 8;

  logic [CHAINS-1:0] sent [FLUSH];
  logic [CHAINS-1:0] seen [FLUSH];
  logic [FLOPS-1:0]  d_before;
  logic [FLOPS-1:0]  clk_before;
  logic [FLOPS-1:0]  qn_before;
  logic [FLOPS-1:0]  d_after;
  logic [FLOPS-1:0]  clk_after;
  logic [FLOPS-1:0]  qn_after;
  logic [FLOPS-1:0]  captured;
  int                shift_errors = 0;
  int                load_errors = 0;
  int                clock_errors = 0;
  int                unload_errors = 0;
`ifndef NETSIM_TOP
  int                stagger_errors = 0;
`endif
  int                clocked = 0;
  int                workload_cycles = 0;
  string             chains_file;
  string             flops_file;
  string             dump_file;

  task automatic report(input string what, inout int count, input string text);
    if (count < 10)
      $display("ERROR: %s: %s", what, text);
    count++;
  endtask

  initial begin
    logic [CHAINS-1:0] ignored;
    int c;
    int j;
    int edge_index;

    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("flops=%s", flops_file)) begin
      $display("ERROR: +chains and +flops must name the chain tables");
      $display("SCAN FAIL");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      chain_table[i] = '0;
    for (int i = 0; i < FLOPS; i++)
      flop_table[i] = '1;
    $readmemh(chains_file, chain_table);
    $readmemh(flops_file, flop_table);
    if (chain_table[CHAINS-1][19:4] == 0 || flop_table[FLOPS-1][35:20] >= CHAINS) begin
      $display("ERROR: %s or %s is shorter than the netlist's chains", chains_file, flops_file);
      $display("SCAN FAIL");
      $finish;
    end
    void'($value$plusargs("scan_en_drop=%d", scan_en_drop));
    for (c = 0; c < CHAINS; c++) begin
      port_in[c] = int'(chain_table[c][51:36]);
      port_out[c] = int'(chain_table[c][35:20]);
      length[c] = int'(chain_table[c][19:4]);
      inversion[c] = chain_table[c][0];
    end

    // SHIFT WORKLOAD
    // Random shift with the activity dumped, for the IR analysis of the shift mode.
    if ($value$plusargs("workload=%d", workload_cycles)) begin
      if (!$value$plusargs("dump=%s", dump_file))
        dump_file = "shift_workload.vcd";
      repeat (8)
        cycle(random_bits(), 1'b1, ignored);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      repeat (workload_cycles)
        cycle(random_bits(), 1'b1, ignored);
      $dumpoff;
      $display("shift workload: %0d cycles of %0.1f ns dumped to %s, %0d stagger errors", workload_cycles, PERIOD_NS,
               dump_file, stagger_errors);
      $display("scan_en: %0d shift edges checked, %0d errors", scan_en_edges, scan_en_errors);
      if (stagger_errors + scan_en_errors == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL");
      $finish;
    end

    // FLUSH
    // A bit sent in cycle t is strobed at scan_out in cycle t + length, inverted if the chain inverts.
    // +scan_en_drop=t drops scan_en for the shift edge after cycle t, which the check above must report.
    for (int t = 0; t < FLUSH; t++) begin
      sent[t] = random_bits();
      cycle(sent[t], t != scan_en_drop, seen[t]);
    end
    for (c = 0; c < CHAINS; c++)
      for (int t = 0; t + length[c] < FLUSH; t++)
        if (seen[t + length[c]][c] !== (sent[t][c] ^ inversion[c]))
          report("shift", shift_errors, $sformatf("chain on scan_in[%0d] strobed %b in cycle %0d, expected %b from cycle %0d",
                                                   port_in[c], seen[t + length[c]][c], t + length[c],
                                                   sent[t][c] ^ inversion[c], t));

    // LOAD
    for (int t = 0; t < LONGEST; t++) begin
      sent[t] = random_bits();
      cycle(sent[t], 1'b1, ignored);
    end

    // CAPTURE
    // scan_en drops in the cycle before the capture edge. The expected capture of
    // each flop is its D pin just before the edge if its clock pin rose, else the
    // loaded bit.
    @(posedge test_clk);
    #(DRIVE_NS);
    scan_en = 1'b0;
    capture_window = 1'b1;
    random_inputs();
    #(PERIOD_NS - DRIVE_NS - 1.0);
    sample_flops(d_before, clk_before, qn_before);
`ifdef NETSIM_TOP
    expect_capture = 1'b1;
`endif
    @(posedge test_clk);
    #2.0;
    sample_flops(d_after, clk_after, qn_after);
    for (int i = 0; i < FLOPS; i++) begin
      c = int'(flop_table[i][35:20]);
      j = int'(flop_table[i][19:4]);
      edge_index = LONGEST - 1 - j;
      if (edge_index >= 0 && !qn_before[i] !== (sent[edge_index][c] ^ flop_table[i][0]))
        report("load", load_errors, $sformatf("flop %0d (chain on scan_in[%0d], position %0d) holds %b, loaded %b",
                                               i, port_in[c], j, !qn_before[i], sent[edge_index][c] ^ flop_table[i][0]));
      if (clk_before[i] !== 1'b0)
        report("clock", clock_errors, $sformatf("flop %0d has its clock high before the capture edge", i));
      captured[i] = clk_after[i] ? d_before[i] : !qn_before[i];
      if (clk_after[i])
        clocked++;
    end

    // UNLOAD
    // The strobe in unload cycle k shows the flop at position length - 1 - k.
    #(DRIVE_NS - 2.0);
    scan_en = 1'b1;
    capture_window = 1'b0;
`ifdef NETSIM_TOP
    expect_capture = 1'b0;
`endif
    #(STROBE_NS - DRIVE_NS);
    seen[0] = '0;
    for (c = 0; c < CHAINS; c++)
      seen[0][c] = scan_out[port_out[c]];
    for (int k = 1; k < LONGEST; k++)
      cycle(random_bits(), 1'b1, seen[k]);
    for (int i = 0; i < FLOPS; i++) begin
      c = int'(flop_table[i][35:20]);
      j = int'(flop_table[i][19:4]);
      if (seen[length[c] - 1 - j][c] !== (captured[i] ^ inversion[c] ^ flop_table[i][0]))
        report("capture", unload_errors, $sformatf("flop %0d (chain on scan_in[%0d], position %0d) unloaded %b, expected %b",
                                                    i, port_in[c], j, seen[length[c] - 1 - j][c] ^ inversion[c] ^ flop_table[i][0],
                                                    captured[i]));
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", FLOPS);
    $display("FIGURE capture_clocked_flops %0d", clocked);
`ifdef NETSIM_TOP
    $display("FIGURE stagger_step_ns %0.3f", stagger_step);
    $display("stagger: %0d shift cycles at a step of %0.3f ns and one capture cycle checked, %0d errors", stagger_cycles,
             stagger_step, stagger_errors);
    if (stagger_cycles < LONGEST)
      report("stagger", stagger_errors, "too few shift cycles were checked");
`endif
    $display("FIGURE scan_en_shift_edges %0d", scan_en_edges);
    $display("scan_en: %0d shift edges checked, %0d errors", scan_en_edges, scan_en_errors);
    if (scan_en_edges < FLUSH + 2 * LONGEST - 1)
      report("scan_en", scan_en_errors, "too few shift edges were checked");
    $display("shift %0d, load %0d, clock %0d, capture %0d errors", shift_errors, load_errors, clock_errors, unload_errors);
    if (shift_errors + load_errors + clock_errors + unload_errors + stagger_errors + scan_en_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
