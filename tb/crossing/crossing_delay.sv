// Transport delay on each bit of a clock-domain crossing, set per bit by the testbench
module crossing_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  int delay_ps [WIDTH];

  // A nonblocking assignment with an intra-assignment delay schedules every
  // change, so a pulse shorter than the delay still comes through.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always @(d[index]) begin
      q[index] <= #(delay_ps[index] * 1ps) d[index];
    end
  end

endmodule
