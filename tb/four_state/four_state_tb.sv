// Short four-state run after reset, judged by scripts/four_state_check.py
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 0.625;
  localparam real HCLK_HALF_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int WAIT_LIMIT = 2000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;

  // inputs
  logic         dma_valid = 1'b0;
  logic [7:0]   dma_sta = '0;
  logic [1:0]   dma_ac = '0;
  logic [127:0] dma_desc = '0;
  logic [63:0]  mac_tsf = 64'd1000;
  logic         mac_rel_req_valid = 1'b0;
  logic [7:0]   mac_rel_req_sta = '0;
  logic         mac_evt_valid = 1'b0;
  logic [7:0]   mac_evt_sta = '0;
  logic         mac_evt_kind = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [13:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;

  // outputs
  logic [16:0]  scan_out;
  logic         dma_ready;
  logic         mac_rel_req_ready;
  logic         mac_rel_valid;
  logic [1:0]   mac_rel_status;
  logic [7:0]   mac_rel_sta;
  logic [1:0]   mac_rel_ac;
  logic         mac_rel_last;
  logic [127:0] mac_rel_desc;
  logic         mac_evt_ready;
  logic         mac_sp_valid;
  logic         mac_sp_open;
  logic [7:0]   mac_sp_sta;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  gunnison_psb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out),
    .dma_valid         (dma_valid),
    .dma_ready         (dma_ready),
    .dma_sta           (dma_sta),
    .dma_ac            (dma_ac),
    .dma_desc          (dma_desc),
    .mac_tsf           (mac_tsf),
    .mac_rel_req_valid (mac_rel_req_valid),
    .mac_rel_req_ready (mac_rel_req_ready),
    .mac_rel_req_sta   (mac_rel_req_sta),
    .mac_rel_valid     (mac_rel_valid),
    .mac_rel_status    (mac_rel_status),
    .mac_rel_sta       (mac_rel_sta),
    .mac_rel_ac        (mac_rel_ac),
    .mac_rel_last      (mac_rel_last),
    .mac_rel_desc      (mac_rel_desc),
    .mac_evt_valid     (mac_evt_valid),
    .mac_evt_ready     (mac_evt_ready),
    .mac_evt_sta       (mac_evt_sta),
    .mac_evt_kind      (mac_evt_kind),
    .mac_sp_valid      (mac_sp_valid),
    .mac_sp_open       (mac_sp_open),
    .mac_sp_sta        (mac_sp_sta),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // edge counts and step names for the log
  int    clk_edge = 0;
  int    hclk_edge = 0;
  string step = "reset";
  bit    core_reset_applied = 1'b0;
  bit    ahb_reset_applied = 1'b0;

  always @(posedge clk) begin
    clk_edge++;
    if (!rst_n) begin
      core_reset_applied = 1'b1;
    end
  end

  always @(posedge hclk) begin
    hclk_edge++;
    if (!hresetn) begin
      ahb_reset_applied = 1'b1;
    end
  end

  // unknown outputs
  // Each output is sampled at the falling edge of its clock, from the first
  // rising edge with its reset low. A line is printed when it turns unknown and
  // when it is known again.
  // scan_out is left out: it is defined only while shifting, and a chain may
  // end on a flop that holds SRAM read data before the first read.
  localparam int CORE_PORTS = 11;
  localparam int CORE_OUTPUTS = CORE_PORTS;
  bit core_unknown [CORE_OUTPUTS];
  bit ahb_unknown [3];

  function automatic string core_name(int index);
    case (index)
      0: return "dma_ready";
      1: return "mac_rel_req_ready";
      2: return "mac_rel_valid";
      3: return "mac_rel_status";
      4: return "mac_rel_sta";
      5: return "mac_rel_ac";
      6: return "mac_rel_last";
      7: return "mac_evt_ready";
      8: return "mac_sp_valid";
      9: return "mac_sp_open";
      10: return "mac_sp_sta";
      default: return $sformatf("scan_out[%0d]", index - CORE_PORTS);
    endcase
  endfunction

  function automatic bit core_output_unknown(int index);
    case (index)
      0: return $isunknown(dma_ready);
      1: return $isunknown(mac_rel_req_ready);
      2: return $isunknown(mac_rel_valid);
      3: return $isunknown(mac_rel_status);
      4: return $isunknown(mac_rel_sta);
      5: return $isunknown(mac_rel_ac);
      6: return $isunknown(mac_rel_last);
      7: return $isunknown(mac_evt_ready);
      8: return $isunknown(mac_sp_valid);
      9: return $isunknown(mac_sp_open);
      10: return $isunknown(mac_sp_sta);
      default: return $isunknown(scan_out[index - CORE_PORTS]);
    endcase
  endfunction

  task automatic note_unknown(string domain, int edge_count, string name, bit now, ref bit was);
    if (now && !was) begin
      $display("FOUR_STATE UNKNOWN %s edge %0d time %0t step %s output %s", domain, edge_count, $realtime, step, name);
    end else if (!now && was) begin
      $display("FOUR_STATE KNOWN %s edge %0d time %0t step %s output %s", domain, edge_count, $realtime, step, name);
    end
    was = now;
  endtask

  always @(negedge clk) begin
    if (core_reset_applied) begin
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        note_unknown("clk", clk_edge, core_name(index), core_output_unknown(index), core_unknown[index]);
      end
      if (mac_rel_valid === 1'b1 && $isunknown(mac_rel_desc)) begin
        $display("FOUR_STATE UNKNOWN clk edge %0d time %0t step %s output mac_rel_desc with mac_rel_valid high",
                 clk_edge, $realtime, step);
      end
    end
  end

  always @(negedge hclk) begin
    if (ahb_reset_applied) begin
      note_unknown("hclk", hclk_edge, "ahb_hreadyout", $isunknown(ahb_hreadyout), ahb_unknown[0]);
      note_unknown("hclk", hclk_edge, "ahb_hresp", $isunknown(ahb_hresp), ahb_unknown[1]);
    end
  end

  // output trace for comparing runs (+trace)
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(negedge clk) begin
    if (trace && core_reset_applied) begin
      $display("TRACE clk %0d %b %b %b %b %h %h %b %b %b %b %h %h", clk_edge, dma_ready, mac_rel_req_ready,
               mac_rel_valid, mac_rel_status, mac_rel_sta, mac_rel_ac, mac_rel_last, mac_evt_ready,
               mac_sp_valid, mac_sp_open, mac_sp_sta, mac_rel_valid === 1'b1 ? mac_rel_desc : 128'd0);
    end
  end

  always @(negedge hclk) begin
    if (trace && ahb_reset_applied) begin
      $display("TRACE hclk %0d %b %b %h", hclk_edge, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  // release responses
  always @(negedge clk) begin
    if (mac_rel_valid === 1'b1) begin
      $display("FOUR_STATE RELEASE edge %0d station %0d status %0d length %0d", clk_edge, mac_rel_sta,
               mac_rel_status, mac_rel_desc[79:64]);
    end
    if (mac_sp_valid === 1'b1) begin
      $display("FOUR_STATE NOTIFY edge %0d station %0d open %0d", clk_edge, mac_sp_sta, mac_sp_open);
    end
  end

  // drivers
  // Inputs change at falling edges. A ready seen high at a falling edge takes
  // the request at the next rising edge.
  task automatic fail(string message);
    $display("FOUR_STATE ERROR %s (step %s, clk edge %0d)", message, step, clk_edge);
    $finish;
  endtask

  task automatic enqueue(input logic [7:0] station, input logic [15:0] length);
    int waited = 0;
    @(negedge clk);
    dma_valid = 1'b1;
    dma_sta = station;
    dma_ac = 2'd1;
    dma_desc = '0;
    dma_desc[79:64] = length;
    dma_desc[31:0] = {station, 8'hd5, length};
    while (dma_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) fail("dma_ready never rose");
    end
    @(negedge clk);
    dma_valid = 1'b0;
  endtask

  task automatic release_request(input logic [7:0] station);
    int waited = 0;
    @(negedge clk);
    mac_rel_req_valid = 1'b1;
    mac_rel_req_sta = station;
    while (mac_rel_req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) fail("mac_rel_req_ready never rose");
    end
    @(negedge clk);
    mac_rel_req_valid = 1'b0;
  endtask

  task automatic trigger(input logic [7:0] station);
    int waited = 0;
    @(negedge clk);
    mac_evt_valid = 1'b1;
    mac_evt_sta = station;
    mac_evt_kind = 1'b0;
    while (mac_evt_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) fail("mac_evt_ready never rose");
    end
    @(negedge clk);
    mac_evt_valid = 1'b0;
  endtask

  task automatic ahb_access(input logic write, input logic [13:0] address, input logic [31:0] wdata);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waited > WAIT_LIMIT) fail("ahb_hreadyout stayed low before the address phase");
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waited > WAIT_LIMIT) fail("ahb_hreadyout stayed low in the data phase");
    end
    if (!write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) begin
      $display("FOUR_STATE UNKNOWN hclk edge %0d time %0t step %s output ahb_hrdata in a read's last cycle",
               hclk_edge, $realtime, step);
    end
    $display("FOUR_STATE AHB %s 0x%04h resp %b data 0x%08h", write ? "write" : "read", address, ahb_hresp,
             write ? wdata : ahb_hrdata);
  endtask

  // sequence
  initial begin
    // Both resets for 30 ns from a falling edge just after time 0, so that the
    // synchronizers see their asynchronous assertion. The AHB side is
    // released two hclk cycles after the core.
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    step = "init";
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;

    fork
      begin
        ahb_access(1'b0, 14'h0000, '0);
      end
      begin
        automatic int waited = 0;
        while (dma_ready !== 1'b1) begin
          @(negedge clk);
          if (++waited > WAIT_LIMIT) fail("the initialization pass did not end");
        end
        $display("FOUR_STATE INIT_DONE edge %0d", clk_edge);
      end
    join

    step = "traffic";
    // station 1: 256 us of wake duration at 1 byte/us
    ahb_access(1'b1, 14'h2020, 32'd1 << 21);
    ahb_access(1'b1, 14'h2024, 32'h08);
    ahb_access(1'b0, 14'h2020, '0);
    enqueue(8'd1, 16'd64);
    enqueue(8'd2, 16'd100);
    enqueue(8'd1, 16'd64);
    release_request(8'd2);
    release_request(8'd3);
    trigger(8'd1);
    begin
      automatic int waited = 0;
      while (!(mac_sp_valid === 1'b1 && mac_sp_open === 1'b1 && mac_sp_sta === 8'd1)) begin
        @(negedge clk);
        if (++waited > WAIT_LIMIT) fail("station 1's SP was not announced");
      end
    end
    release_request(8'd1);
    release_request(8'd1);
    release_request(8'd1);
    ahb_access(1'b0, 14'h000C, '0);
    repeat (20) @(negedge clk);
    $display("FOUR_STATE DONE clk edge %0d hclk edge %0d", clk_edge, hclk_edge);
    $finish;
  end

endmodule
