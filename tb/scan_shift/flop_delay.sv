// Scan flop with a clock-to-output delay
`timescale 1ns / 1ps

// The kit's models switch in zero time, so two registers on clock leaves of different depth would shift through each
// other in the same time step. One picosecond on the output orders every capture ahead of every change.
module SDFHx1_delayed (
  output QN,
  input D,
  input SE,
  input SI,
  input CLK
);
  wire qn_now;

  SDFHx1_ASAP7_75t_R u_flop (
    .QN(qn_now),
    .D(D),
    .SE(SE),
    .SI(SI),
    .CLK(CLK)
  );

  assign #0.001 QN = qn_now;
endmodule
