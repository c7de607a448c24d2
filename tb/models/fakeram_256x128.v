module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // STUCK BIT
  // A BIST test plants one stuck cell with +stuck_macro set to the full path of
  // this instance, and +stuck_row, +stuck_bit and +stuck_value. Every write to
  // that row then leaves the bit at the stuck value. Without +stuck_macro the
  // model is unchanged, and synthesis sees no fault at all.
`ifdef SYNTHESIS
  wire             stuck = 1'b0;
  wire [7:0]       stuck_row = 8'd0;
  wire [127:0]     stuck_mask = 128'd0;
  wire [127:0]     stuck_level = 128'd0;
`else
  reg              stuck;
  reg  [7:0]       stuck_row;
  reg  [127:0]     stuck_mask;
  reg  [127:0]     stuck_level;
  reg  [8*200-1:0] stuck_macro;
  reg  [8*200-1:0] own_path;
  integer          stuck_setting;

  initial begin
    stuck = 1'b0;
    stuck_row = 8'd0;
    stuck_mask = 128'd0;
    stuck_level = 128'd0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      $sformat(own_path, "%m");
      if (own_path == stuck_macro) begin
        stuck = 1'b1;
        if ($value$plusargs("stuck_row=%d", stuck_setting))
          stuck_row = stuck_setting[7:0];
        stuck_mask[0] = 1'b1;
        if ($value$plusargs("stuck_bit=%d", stuck_setting))
          stuck_mask = stuck_mask << stuck_setting[6:0];
        if ($value$plusargs("stuck_value=%d", stuck_setting) && stuck_setting != 0)
          stuck_level = ~128'd0;
        $display("stuck bit planted in %m: row %0d, mask %h, value %0d", stuck_row, stuck_mask, stuck_level[0]);
      end
    end
  end
`endif

  function [127:0] stuck_write(input [7:0] row, input [127:0] data);
    stuck_write = (stuck && row == stuck_row) ? (data & ~stuck_mask) | (stuck_level & stuck_mask) : data;
  endfunction

  // A write replaces the row and leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= stuck_write(addr_in, wd_in);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
