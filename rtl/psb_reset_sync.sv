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

  assign rst_n = scan_mode ? rst_pin_n : sync;

endmodule
