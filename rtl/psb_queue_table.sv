// Queue table, one record per station on a pair of 256x64 macros
module psb_queue_table
  import psb_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_en,
  input  logic                    init,
  input  logic                    open,
  input  logic                    ce,
  input  logic                    we,
  input  logic [STA_W-1:0]        write_addr,
  input  logic [STA_W-1:0]        read_addr,
  input  logic [NODE_W-1:0]       write_head,
  input  logic [NODE_W-1:0]       write_tail,
  input  logic [COUNT_W-1:0]      write_count,
  input  logic [BYTES_W-1:0]      write_bytes,
  input  logic [LEN_W-1:0]        write_pending,
  input  logic [3:0][COUNT_W-1:0] write_ac_count,
  output logic [NODE_W-1:0]       read_head,
  output logic [NODE_W-1:0]       read_tail,
  output logic [COUNT_W-1:0]      read_count,
  output logic [BYTES_W-1:0]      read_bytes,
  output logic [LEN_W-1:0]        read_pending,
  output logic [3:0][COUNT_W-1:0] read_ac_count
);

  localparam int LOW_USED = 2 * NODE_W + COUNT_W + BYTES_W;
  localparam int HIGH_USED = 4 * COUNT_W + LEN_W;

  logic [STA_W-1:0] addr;
  logic [63:0]      write_low;
  logic [63:0]      write_high;
  logic [63:0]      read_low;
  logic [63:0]      read_high;

  // The initialization pass holds we high, so init only adds the enables
  // and the start content.
  assign addr = we ? write_addr : read_addr;

  // The initialization pass gives every station an empty list on its own node.
  always_comb begin
    if (init) begin
      write_low = '0;
      write_low[NODE_W-1:0] = NODE_W'(write_addr);
      write_low[2*NODE_W-1:NODE_W] = NODE_W'(write_addr);
      write_high = '0;
    end else begin
      write_low = {{(64 - LOW_USED){1'b0}}, write_bytes, write_count, write_tail, write_head};
      write_high = {{(64 - HIGH_USED){1'b0}}, write_pending, write_ac_count};
    end
  end

  // Both macros' clock gates open at the edges that the pipeline plans for
  // the table (open, without the admission term) and for the whole
  // initialization pass. The chip enable is a subset of these.
  psb_sram_256x64 u_low (
    .clk     (clk),
    .clk_en  (open | init),
    .test_en (test_en),
    .ce      (ce | init),
    .we      (we),
    .addr    (addr),
    .wdata   (write_low),
    .rdata   (read_low)
  );

  psb_sram_256x64 u_high (
    .clk     (clk),
    .clk_en  (open | init),
    .test_en (test_en),
    .ce      (ce | init),
    .we      (we),
    .addr    (addr),
    .wdata   (write_high),
    .rdata   (read_high)
  );

  assign read_head = read_low[NODE_W-1:0];
  assign read_tail = read_low[2*NODE_W-1:NODE_W];
  assign read_count = read_low[2*NODE_W+COUNT_W-1:2*NODE_W];
  assign read_bytes = read_low[LOW_USED-1:2*NODE_W+COUNT_W];
  assign read_ac_count = read_high[4*COUNT_W-1:0];
  assign read_pending = read_high[HIGH_USED-1:4*COUNT_W];

endmodule
