// Reset synchronizer: asserts at once, releases two edges after the pin.
// In scan mode the output follows the pin, so the tester controls reset.
module psb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Bypass built from kit cells: a mapped mux left a term through which the
  // raw pin reached the registers with scan_mode held at 0.
  logic func_mode;

  INVx1_ASAP7_75t_R u_func_mode (
    .A (scan_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_pin_n),
    .B1 (func_mode),
    .B2 (sync),
    .Y  (rst_n)
  );

endmodule
