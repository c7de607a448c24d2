// Residual SRAM wrapper with BIST port and scan bypass.
module sram_1p_256x128 (
  input  logic         clk,
  input  logic         scan_mode,

  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_sel,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  // PORT SELECT
  logic         macro_en;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  assign macro_en    = !scan_mode && (bist_sel ? bist_en : en);
  assign macro_we    = bist_sel ? bist_we : we;
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // MACRO
  fakeram_256x128 macro (
    .clk    (clk),
    .ce_in  (macro_en),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

  // SCAN BYPASS
  logic [127:0] bypass_data;

  always_ff @(posedge clk) begin
    bypass_data <= macro_wdata;
  end

  assign rdata = scan_mode ? bypass_data : macro_rdata;

endmodule
