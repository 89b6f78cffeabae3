// 256x32 single-port SRAM macro behind its own clock gate. clk_en opens the
// gate for an edge at which the macro may be accessed; ce keeps the final say.
module psb_sram_256x32 (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  psb_macro_gate u_gate (
    .clk     (clk),
    .enable  (clk_en),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
