// Kit scan flops with QN delayed by 10 ps, for netlist simulation without timing.

// In a zero-delay netlist a flop behind more clock buffers than its
// neighbour can take the bit that the neighbour launched at the same edge.
// The delay on QN puts every launch after every capture of that edge.

module delayed_SDFHx1 (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  wire flop_qn;

  SDFHx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #10ps QN = flop_qn;

endmodule

module delayed_SDFHx2 (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  wire flop_qn;

  SDFHx2_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #10ps QN = flop_qn;

endmodule

module delayed_SDFHx3 (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  wire flop_qn;

  SDFHx3_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #10ps QN = flop_qn;

endmodule

module delayed_SDFHx4 (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  wire flop_qn;

  SDFHx4_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #10ps QN = flop_qn;

endmodule
