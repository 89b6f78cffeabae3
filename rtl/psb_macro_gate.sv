// Clock gate of one SRAM macro, open while enable or test_en is high. The
// macro's own BUFx24 stands after it in the layout: no gate of the kit drives
// a macro clock pin within the clock slew limit.
module psb_macro_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx3_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
