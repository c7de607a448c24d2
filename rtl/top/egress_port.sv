// East-edge egress link register and credit input register.
module egress_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        merge_valid,
  input  logic [95:0] merge_flit,
  output logic        merge_credit,

  output logic        link_valid,
  output logic [95:0] link_flit,
  input  logic        link_credit
);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid   <= 1'b0;
      merge_credit <= 1'b0;
    end else begin
      link_valid   <= merge_valid;
      merge_credit <= link_credit;
    end
  end

  always_ff @(posedge clk) begin
    link_flit <= merge_flit;
  end

endmodule
