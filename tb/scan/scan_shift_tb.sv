// Scan shift through every chain of a stitched netlist, judged by scripts/scan_shift_check.py
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;

  // unused outputs
  logic dma_ready;
  logic mac_rel_req_ready;
  logic mac_rel_valid;
  logic [1:0] mac_rel_status;
  logic [7:0] mac_rel_sta;
  logic [1:0] mac_rel_ac;
  logic mac_rel_last;
  logic [127:0] mac_rel_desc;
  logic mac_evt_ready;
  logic mac_sp_valid;
  logic mac_sp_open;
  logic [7:0] mac_sp_sta;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Shift mode with both resets held inactive. The functional inputs stay at 0.
  gunnison_psb dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .hclk              (hclk),
    .hresetn           (1'b1),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dma_valid         (1'b0),
    .dma_ready         (dma_ready),
    .dma_sta           (8'd0),
    .dma_ac            (2'd0),
    .dma_desc          (128'd0),
    .mac_tsf           (64'd0),
    .mac_rel_req_valid (1'b0),
    .mac_rel_req_ready (mac_rel_req_ready),
    .mac_rel_req_sta   (8'd0),
    .mac_rel_valid     (mac_rel_valid),
    .mac_rel_status    (mac_rel_status),
    .mac_rel_sta       (mac_rel_sta),
    .mac_rel_ac        (mac_rel_ac),
    .mac_rel_last      (mac_rel_last),
    .mac_rel_desc      (mac_rel_desc),
    .mac_evt_valid     (1'b0),
    .mac_evt_ready     (mac_evt_ready),
    .mac_evt_sta       (8'd0),
    .mac_evt_kind      (1'b0),
    .mac_sp_valid      (mac_sp_valid),
    .mac_sp_open       (mac_sp_open),
    .mac_sp_sta        (mac_sp_sta),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (14'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd0),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // Both clocks run in phase at the shift period. Chains 0 to 15 shift on clk
  // and chain 16 on hclk.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +patterns or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // New scan_in bits are driven half a period before each rising edge, and
    // scan_out is sampled just before the next one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD_NS / 2 - 0.1);
      $display("SCAN %0d %b", cycle, scan_out);
      #0.1;
      clk = 1'b0;
      hclk = 1'b0;
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
