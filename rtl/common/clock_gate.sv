// Latch-based clock gate on the kit's integrated cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R gate_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
