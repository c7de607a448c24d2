// Link select in front of one slice's ingress port.
module slice_input_mux (
  input  logic [3:0][191:0] link_flit,
  input  logic [3:0][7:0]   link_scale,
  input  logic [3:0][1:0]   link_select,   // one copy per 48 bits of the flit, the last also for the scale
  output logic [191:0]      slice_flit,
  output logic [7:0]        slice_scale
);

  for (genvar quarter = 0; quarter < 4; quarter++) begin : part
    assign slice_flit[48*quarter +: 48] = link_flit[link_select[quarter]][48*quarter +: 48];
  end

  assign slice_scale = link_scale[link_select[3]];

endmodule
