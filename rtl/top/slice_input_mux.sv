// Link select in front of one slice's ingress port.
module slice_input_mux (
  input  logic [3:0][191:0] link_flit,
  input  logic [1:0]        link_select,
  output logic [191:0]      slice_flit
);

  assign slice_flit = link_flit[link_select];

endmodule
