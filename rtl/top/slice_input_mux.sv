// Link select in front of one slice's ingress port.
module slice_input_mux (
  input  logic [3:0][191:0] link_flit,
  input  logic [3:0][7:0]   link_scale,
  input  logic [1:0]        link_select,
  output logic [191:0]      slice_flit,
  output logic [7:0]        slice_scale
);

  assign slice_flit  = link_flit[link_select];
  assign slice_scale = link_scale[link_select];

endmodule
