// Partial-sum regfile wrapper with BIST port and scan bypass.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        bist_sel,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data
);

  // PORT SELECT
  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;
  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_rd_data;

  assign macro_rd_en   = !scan_mode && (bist_sel ? bist_rd_en : rd_en);
  assign macro_rd_addr = bist_sel ? bist_rd_addr : rd_addr;
  assign macro_wr_en   = !scan_mode && (bist_sel ? bist_wr_en : wr_en);
  assign macro_wr_addr = bist_sel ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_sel ? bist_wr_data : wr_data;

  // MACRO
  fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (macro_rd_data),
    .wclk      (clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // SCAN BYPASS
  // The bypass register loads in every mode, so it needs no enable and stays timed in func.
  logic [63:0] bypass_data;

  always_ff @(posedge clk) begin
    bypass_data <= macro_wr_data;
  end

  assign rd_data = scan_mode ? bypass_data : macro_rd_data;

endmodule
