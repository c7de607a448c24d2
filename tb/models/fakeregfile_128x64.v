module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // STUCK BIT
  // A BIST test plants one stuck cell with +stuck_macro set to the full path of
  // this instance, and +stuck_row, +stuck_bit and +stuck_value. Every write to
  // that row then leaves the bit at the stuck value. Without +stuck_macro the
  // model is unchanged, and synthesis sees no fault at all.
`ifdef SYNTHESIS
  wire             stuck = 1'b0;
  wire [6:0]       stuck_row = 7'd0;
  wire [63:0]      stuck_mask = 64'd0;
  wire [63:0]      stuck_level = 64'd0;
`else
  reg              stuck;
  reg  [6:0]       stuck_row;
  reg  [63:0]      stuck_mask;
  reg  [63:0]      stuck_level;
  reg  [8*200-1:0] stuck_macro;
  reg  [8*200-1:0] own_path;
  integer          stuck_setting;

  initial begin
    stuck = 1'b0;
    stuck_row = 7'd0;
    stuck_mask = 64'd0;
    stuck_level = 64'd0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      $sformat(own_path, "%m");
      if (own_path == stuck_macro) begin
        stuck = 1'b1;
        if ($value$plusargs("stuck_row=%d", stuck_setting))
          stuck_row = stuck_setting[6:0];
        stuck_mask[0] = 1'b1;
        if ($value$plusargs("stuck_bit=%d", stuck_setting))
          stuck_mask = stuck_mask << stuck_setting[5:0];
        if ($value$plusargs("stuck_value=%d", stuck_setting) && stuck_setting != 0)
          stuck_level = ~64'd0;
        $display("stuck bit planted in %m: row %0d, mask %h, value %0d", stuck_row, stuck_mask, stuck_level[0]);
      end
    end
  end
`endif

  function [63:0] stuck_write(input [6:0] row, input [63:0] data);
    stuck_write = (stuck && row == stuck_row) ? (data & ~stuck_mask) | (stuck_level & stuck_mask) : data;
  endfunction

  // READ PORT
  // A read of the row written at the same edge returns the old data.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= stuck_write(waddr_in, (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in));
  end

endmodule
