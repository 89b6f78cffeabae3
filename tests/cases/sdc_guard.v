// Top with only the core clock; every other port of the constraints is missing
module gunnison_psb (
  input  wire clk,
  input  wire d,
  output wire q
);

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));

endmodule
