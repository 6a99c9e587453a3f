// Scan flop with a clock-to-output delay

`timescale 1ns/1ps

module scan_flop_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire flop_qn;

  SDFHx1_ASAP7_75t_R flop (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  // Delay the output by 10 ps
  // The kit's models have no delays, so a flop at the end of a deeper clock branch
  // would otherwise take the new value of its neighbour in the same edge.
  assign #0.01 QN = flop_qn;

endmodule
