`timescale 1ps/10fs

// SS DELAYS
// RVT SS Liberty, first arc (AO22x2 A1 to Y), 1.44 fF, 40 ps input slew as the chain gives at SS
`ifdef CORNER_SS
`define BUFFER_RISE   95.08
`define BUFFER_FALL   117.50
`define INVERTER_RISE 26.83
`define INVERTER_FALL 23.53
`define AND_OR_RISE   39.77
`define AND_OR_FALL   46.81
`endif

// FF DELAYS
// RVT FF Liberty, first arc (AO22x2 A1 to Y), 1.44 fF, 20 ps input slew as the chain gives at FF
`ifdef CORNER_FF
`define BUFFER_RISE   45.09
`define BUFFER_FALL   52.31
`define INVERTER_RISE 11.55
`define INVERTER_FALL 10.16
`define AND_OR_RISE   18.76
`define AND_OR_FALL   21.57
`endif

module HB4xp67_ASAP7_75t_R (
  input  wire A,
  output wire Y
);
  assign #(`BUFFER_RISE, `BUFFER_FALL) Y = A;
endmodule

module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);
  assign #(`INVERTER_RISE, `INVERTER_FALL) Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);
  assign #(`AND_OR_RISE, `AND_OR_FALL) Y = (A1 & A2) | (B1 & B2);
endmodule

