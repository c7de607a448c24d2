// Two-input clock select built from one kit AND-OR cell.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The kit has no mux cell, so one AO22 carries both clocks and only the select is inverted.
  // The select must change only while both clocks are low.
  logic sel_n;

  (* keep *)
  INVx1_ASAP7_75t_R select_inverter (
    .A(sel),
    .Y(sel_n)
  );

  (* keep *)
  AO22x2_ASAP7_75t_R select_cell (
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel),
    .Y (clk_out)
  );

endmodule
