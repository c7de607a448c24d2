// Core-side link counters and their snapshot for the top ring node.
module top_counters (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [3:0]      ingress_flit,     // one pulse per flit received
  input  logic [3:0]      egress_packet,    // one pulse per packet sent

  input  logic            command_request,  // ring domain, level
  input  logic            command_snapshot, // ring domain, held while requested
  output logic            command_acknowledge,

  output logic            snapshot_valid,
  output logic [7:0][15:0] snapshot_count   // ingress 0..3, then egress 0..3
);

  // COMMAND HANDSHAKE
  logic request_synced;
  logic apply;
  logic take_snapshot;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (command_request),
    .q  (request_synced)
  );

  assign apply         = request_synced && !command_acknowledge;
  assign take_snapshot = apply && command_snapshot;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_acknowledge <= 1'b0;
    end else begin
      command_acknowledge <= request_synced;
    end
  end

  // LINK COUNTERS
  logic [7:0]       count_event;
  logic [7:0][15:0] count;

  assign count_event = {egress_packet, ingress_flit};

  for (genvar i = 0; i < 8; i++) begin : counter
    always_ff @(posedge clk) begin
      if (rst) begin
        count[i] <= '0;
      end else if (count_event[i]) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // SNAPSHOT
  logic snapshot_clk;
  logic snapshot_loaded;

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (take_snapshot),
    .test_enable(scan_en),
    .gclk       (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_count <= count;
  end

  // Valid is low in the load cycle and rises the cycle after
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_loaded <= 1'b0;
      snapshot_valid  <= 1'b0;
    end else begin
      snapshot_loaded <= take_snapshot;
      snapshot_valid  <= !take_snapshot && (snapshot_valid || snapshot_loaded);
    end
  end

endmodule
