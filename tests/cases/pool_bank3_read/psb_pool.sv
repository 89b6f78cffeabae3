// Bad input for the testbench's macro enable check: the descriptor pool with both bank 3
// macros also enabled, and their clock gates opened, at every read of another bank
module psb_pool
  import psb_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        init,
  input  logic [3:0]  open_low,
  input  logic [3:0]  open_high,
  input  logic [3:0]  ce_low,
  input  logic [3:0]  ce_high,
  input  logic        we,
  input  logic [7:0]  write_addr,
  input  logic [7:0]  read_addr,
  input  logic [63:0] write_low,
  input  logic [63:0] write_high,
  input  logic [1:0]  read_bank,
  output logic [63:0] read_low,
  output logic [63:0] read_high
);

  localparam int LINK_LSB = DESC_LINK_LSB - 64;

  logic [3:0][63:0] bank_low;
  logic [3:0][63:0] bank_high;

  logic [7:0]        addr;
  logic              last_word;
  logic [NODE_W-1:0] start_link [4];
  logic [63:0]       low_data;

  // The initialization pass holds we high, so init only adds the enables
  // and the start content.
  logic stray_read;

  assign stray_read = ~we & (|ce_low | |ce_high);

  assign addr = we ? write_addr : read_addr;
  assign last_word = &write_addr;
  assign low_data = init ? '0 : write_low;

  // Each macro's clock gate opens at the edges that the pipeline plans for
  // it (open_low, open_high, without the admission term) and for the whole
  // initialization pass. The chip enables are a subset of these.
  // Every hi half starts with a link to the next node, which chains nodes 256
  // to 1,023 into the free list. The links in bank 0 belong to reserved nodes
  // and are never read.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] high_data;

    assign start_link[bank] = {2'(bank) + 2'(last_word), write_addr + 8'd1};
    assign high_data = init ? {start_link[bank], {LINK_LSB{1'b0}}} : write_high;

    psb_sram_256x64 u_low (
      .clk     (clk),
      .clk_en  (open_low[bank] | init | (bank == 3 && stray_read)),
      .test_en (test_en),
      .ce      (ce_low[bank] | init | (bank == 3 && stray_read)),
      .we      (we),
      .addr    (addr),
      .wdata   (low_data),
      .rdata   (bank_low[bank])
    );

    psb_sram_256x64 u_high (
      .clk     (clk),
      .clk_en  (open_high[bank] | init | (bank == 3 && stray_read)),
      .test_en (test_en),
      .ce      (ce_high[bank] | init | (bank == 3 && stray_read)),
      .we      (we),
      .addr    (addr),
      .wdata   (high_data),
      .rdata   (bank_high[bank])
    );
  end

  // bank mux
  assign read_low = bank_low[read_bank];
  assign read_high = bank_high[read_bank];

endmodule
