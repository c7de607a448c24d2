`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS AND RESETS
  // Both resets are held for their minimum length of 8 core and 4 ring cycles
  // (16 ns).
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   core_cycles = 400;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // DUT
  // Data inputs are X while their valid is low, which the interface allows.
`ifdef NETSIM_TOP
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES = "ingress_0..3_credit egress_0..3_valid ring_out_valid";

  logic [3:0]         ingress_credit;
  logic [3:0]         egress_valid;
  logic [3:0][95:0]   egress_flit;
  logic               ring_out_valid;
  logic [15:0]        ring_out_data;
  logic [254:0]       scan_out;

  allreduce_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_clk         (1'b0),
    .ingress_0_valid  (1'b0),
    .ingress_0_flit   ({192{1'bx}}),
    .ingress_0_credit (ingress_credit[0]),
    .ingress_1_valid  (1'b0),
    .ingress_1_flit   ({192{1'bx}}),
    .ingress_1_credit (ingress_credit[1]),
    .ingress_2_valid  (1'b0),
    .ingress_2_flit   ({192{1'bx}}),
    .ingress_2_credit (ingress_credit[2]),
    .ingress_3_valid  (1'b0),
    .ingress_3_flit   ({192{1'bx}}),
    .ingress_3_credit (ingress_credit[3]),
    .egress_0_valid   (egress_valid[0]),
    .egress_0_flit    (egress_flit[0]),
    .egress_0_credit  (1'b0),
    .egress_1_valid   (egress_valid[1]),
    .egress_1_flit    (egress_flit[1]),
    .egress_1_credit  (1'b0),
    .egress_2_valid   (egress_valid[2]),
    .egress_2_flit    (egress_flit[2]),
    .egress_2_credit  (1'b0),
    .egress_3_valid   (egress_valid[3]),
    .egress_3_flit    (egress_flit[3]),
    .egress_3_credit  (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'bx),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_in          (255'b0),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .scan_mode        (1'b0)
  );

  wire [CONTROLS-1:0] controls = {ingress_credit, egress_valid, ring_out_valid};
  wire [4*96+16-1:0]  data = {egress_flit, ring_out_data};
  localparam string DATA_NAMES = "egress_0..3_flit ring_out_data";
`else
  localparam int CONTROLS = 3;
  localparam string CONTROL_NAMES = "in_credit out_valid ring_out_valid";

  logic               in_credit;
  logic               out_valid;
  logic [95:0]        out_flit;
  logic               ring_out_valid;
  logic [15:0]        ring_out_data;
  logic [28:0]        scan_out;

  reduce_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (1'b0),
    .in_flit       ({192{1'bx}}),
    .in_scale      (8'bx),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_flit      (out_flit),
    .out_credit    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_in       (29'b0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  wire [CONTROLS-1:0] controls = {in_credit, out_valid, ring_out_valid};
  wire [96+16-1:0]    data = {out_flit, ring_out_data};
  localparam string DATA_NAMES = "out_flit ring_out_data";
`endif

  // CHECK
  // From the release of both resets, every change of a control output and
  // every core clock edge is checked.
  logic checking = 1'b0;
  int   unknown_events = 0;
  int   checked_edges = 0;
  real  known_at = -1.0;

  always @(controls) begin
    if (checking && $isunknown(controls)) begin
      if (unknown_events < 10)
        $display("ERROR: %0.3f ns: control outputs {%s} = %b", $realtime, CONTROL_NAMES, controls);
      unknown_events++;
    end
  end

  always @(posedge core_clk) begin
    if (known_at < 0.0 && !$isunknown(controls))
      known_at = $realtime;
    if (checking) begin
      checked_edges++;
      if ($isunknown(controls)) begin
        if (unknown_events < 10)
          $display("ERROR: %0.3f ns: control outputs {%s} = %b at a core clock edge", $realtime, CONTROL_NAMES,
                   controls);
        unknown_events++;
      end
    end
  end

  initial begin
    int unknown_data;
    int unknown_scan;

    void'($value$plusargs("cycles=%d", core_cycles));
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    if ($isunknown(controls)) begin
      $display("ERROR: control outputs {%s} = %b as the resets end", CONTROL_NAMES, controls);
      unknown_events++;
    end
    repeat (core_cycles)
      @(posedge core_clk);

    unknown_data = 0;
    for (int i = 0; i < $bits(data); i++)
      if ($isunknown(data[i]))
        unknown_data++;
    unknown_scan = 0;
    for (int i = 0; i < $bits(scan_out); i++)
      if ($isunknown(scan_out[i]))
        unknown_scan++;
    $display("control outputs {%s} known from %0.3f ns, %0d core edges checked after %0.1f ns of reset",
             CONTROL_NAMES, known_at, checked_edges, RESET_NS);
    // Data buses are don't-care while their valid is low, which the idle inputs
    // keep, and scan_out follows the last flop of each chain with no meaning in
    // func. Both are left out by name.
    $display("excluded: {%s}, don't-care while valid is low, %0d of %0d bits unknown at the end", DATA_NAMES,
             unknown_data, $bits(data));
    $display("excluded: scan_out, undefined in func, %0d of %0d bits unknown at the end", unknown_scan, $bits(scan_out));
    $display("FIGURE unknown_control_events %0d", unknown_events);
    $display("FIGURE unknown_scan_out_bits %0d", unknown_scan);
    if (unknown_events == 0 && checked_edges >= core_cycles)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
