// Packs one requantized block into three egress flits under credit control.
module egress_packer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 res_valid,
  output logic                 res_ready,
  input  logic [4:0]           res_group,
  input  logic [9:0]           res_block,
  input  logic [7:0]           res_scale,
  input  logic [4*LANES*8-1:0] res_codes,

  output logic                 out_valid,
  output logic [95:0]          out_flit,
  input  logic                 out_credit,

  output logic                 idle
);

  // CREDIT COUNTER
  logic       credit_pulse;       // out_credit behind the port register
  logic [2:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
      credits      <= 3'd0;
    end else begin
      credit_pulse <= out_credit;
      credits      <= credits + 3'(credit_pulse) - 3'(send);
    end
  end

  // PACKET BUFFER
  logic       packet_valid;
  logic [1:0] flit_index;
  logic       load;
  logic       load_clk;
  logic [4:0] packet_group;
  logic [9:0] packet_block;
  logic [7:0] packet_scale;
  logic [4*LANES*8-1:0] packet_codes;

  assign send      = packet_valid && credits != 3'd0;
  assign res_ready = !packet_valid || (send && flit_index == 2'd2);
  assign load      = res_valid && res_ready;

  clock_gate buffer_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gclk       (load_clk)
  );

  always_ff @(posedge load_clk) begin
    packet_group <= res_group;
    packet_block <= res_block;
    packet_scale <= res_scale;
    packet_codes <= res_codes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
      flit_index   <= 2'd0;
    end else if (load) begin
      packet_valid <= 1'b1;
      flit_index   <= 2'd0;
    end else if (send) begin
      packet_valid <= flit_index != 2'd2;
      flit_index   <= flit_index + 2'd1;
    end
  end

  // FLIT SELECT
  logic [95:0] flit;

  always_comb begin
    case (flit_index)
      2'd0:    flit = {packet_codes[63:0], packet_scale, 7'd0, packet_block, packet_group, 2'b01};
      2'd1:    flit = packet_codes[159:64];
      default: flit = packet_codes[255:160];
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_flit  <= '0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_flit <= flit;
      end
    end
  end

  assign idle = !packet_valid && !out_valid;

endmodule
