// Target-wake-time and power-save buffer manager. Host frames are parked in
// per-station lists in the descriptor pool and released to the MAC while the
// station's service period is open. The calendar engine opens service periods
// from the TWT agreements, the active table tracks them and their byte budget,
// and the AHB slave carries configuration across to the core clock.
module gunnison_psb
  import psb_pkg::*;
#(
  parameter int ACTIVE_DEPTH = 20
) (
  // clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // host DMA enqueue
  input  logic                   dma_valid,
  output logic                   dma_ready,
  input  logic [STA_W-1:0]       dma_sta,
  input  logic [1:0]             dma_ac,
  input  logic [DESC_W-1:0]      dma_desc,

  // MAC release, TSF, events and SP notifications
  input  logic [TSF_W-1:0]       mac_tsf,
  input  logic                   mac_rel_req_valid,
  output logic                   mac_rel_req_ready,
  input  logic [STA_W-1:0]       mac_rel_req_sta,
  output logic                   mac_rel_valid,
  output logic [1:0]             mac_rel_status,
  output logic [STA_W-1:0]       mac_rel_sta,
  output logic [1:0]             mac_rel_ac,
  output logic                   mac_rel_last,
  output logic [DESC_W-1:0]      mac_rel_desc,
  input  logic                   mac_evt_valid,
  output logic                   mac_evt_ready,
  input  logic [STA_W-1:0]       mac_evt_sta,
  input  logic                   mac_evt_kind,
  output logic                   mac_sp_valid,
  output logic                   mac_sp_open,
  output logic [STA_W-1:0]       mac_sp_sta,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [13:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  localparam int ENTRY_W = $clog2(ACTIVE_DEPTH);

  // resets
  logic core_rst_n;
  logic ahb_rst_n;

  psb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  psb_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_pin_n (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (ahb_rst_n)
  );

  // TSF input register
  logic [TSF_W-1:0] tsf;
  logic             tsf_tick;
  logic [TSF_W-1:0] tsf_prev;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tsf <= '0;
      tsf_prev <= '0;
    end else begin
      tsf <= mac_tsf;
      tsf_prev <= tsf;
    end
  end

  assign tsf_tick = tsf != tsf_prev;

  // initialization pass
  logic queue_init_done;
  logic calendar_init_done;
  logic init_done;

  assign init_done = queue_init_done & calendar_init_done;

  // queue manager to active table
  logic                rel_e0_valid;
  logic [STA_W-1:0]    rel_e0_sta;
  logic                rel_e3_valid;
  logic [STA_W-1:0]    rel_e3_sta;
  logic [LEN_W-1:0]    rel_e3_len;
  logic                rel_e3_nonempty;
  logic                rel_e3_open;
  logic                rel_e3_fits;

  // calendar engine to active table
  logic                arm_valid;
  logic                arm_ready;
  arm_kind_t           arm_kind;
  logic [STA_W-1:0]    arm_sta;
  logic [TSF_W-1:0]    arm_start;
  logic [TSF_W-1:0]    arm_end;
  logic [BUDGET_W-1:0] arm_slack;
  logic [BUDGET_W-1:0] arm_txop;
  logic [4:0]          arm_rate_mantissa;
  logic [2:0]          arm_rate_exponent;

  // register block to queue manager
  logic                hop_valid;
  hop_kind_t           hop_kind;
  logic [STA_W-1:0]    hop_sta;
  logic                hop_done;
  logic [COUNT_W-1:0]  hop_count;
  logic [BYTES_W-1:0]  hop_bytes;
  logic [COUNT_W-1:0]  hop_ac_count [4];
  logic [COUNT_W-1:0]  free_count;

  // register block to calendar engine
  logic                creg_valid;
  logic                creg_write;
  logic [STA_W-1:0]    creg_sta;
  logic [1:0]          creg_sel;
  logic [31:0]         creg_wdata;
  logic                creg_done;
  logic [31:0]         creg_rdata;
  logic                sreq_valid;
  logic [1:0]          sreq_kind;
  logic [STA_W-1:0]    sreq_sta;
  logic [TSF_W-1:0]    sreq_wake;
  logic                sreq_done;
  logic                calendar_busy;
  logic                arm_late;
  logic                cfg_cal_en;
  logic [4:0]          cfg_slot_shift;
  logic [15:0]         cfg_txop_limit;

  // active table status
  logic [ACTIVE_DEPTH-1:0] active_open;
  logic [15:0]             sp_dropped;

  // unit ready outputs, closed at once by a core reset
  logic queue_dma_ready;
  logic queue_rel_ready;
  logic calendar_evt_ready;

  assign dma_ready = queue_dma_ready & core_rst_n;
  assign mac_rel_req_ready = queue_rel_ready & core_rst_n;
  assign mac_evt_ready = calendar_evt_ready & core_rst_n;

  psb_queue_manager u_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .init_done         (init_done),
    .queue_init_done   (queue_init_done),
    .dma_valid         (dma_valid),
    .dma_ready         (queue_dma_ready),
    .dma_sta           (dma_sta),
    .dma_ac            (dma_ac),
    .dma_desc          (dma_desc),
    .rel_req_valid     (mac_rel_req_valid),
    .rel_req_ready     (queue_rel_ready),
    .rel_req_sta       (mac_rel_req_sta),
    .rel_valid         (mac_rel_valid),
    .rel_status        (mac_rel_status),
    .rel_sta           (mac_rel_sta),
    .rel_ac            (mac_rel_ac),
    .rel_last          (mac_rel_last),
    .rel_desc          (mac_rel_desc),
    .rel_e0_valid      (rel_e0_valid),
    .rel_e0_sta        (rel_e0_sta),
    .rel_e3_valid      (rel_e3_valid),
    .rel_e3_sta        (rel_e3_sta),
    .rel_e3_len        (rel_e3_len),
    .rel_e3_nonempty   (rel_e3_nonempty),
    .rel_e3_open       (rel_e3_open),
    .rel_e3_fits       (rel_e3_fits),
    .hop_valid         (hop_valid),
    .hop_kind          (hop_kind),
    .hop_sta           (hop_sta),
    .hop_done          (hop_done),
    .hop_count         (hop_count),
    .hop_bytes         (hop_bytes),
    .hop_ac_count      (hop_ac_count),
    .free_count        (free_count)
  );

  psb_active_table #(
    .ACTIVE_DEPTH (ACTIVE_DEPTH)
  ) u_active (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .tsf               (tsf),
    .tsf_tick          (tsf_tick),
    .arm_valid         (arm_valid),
    .arm_ready         (arm_ready),
    .arm_kind          (arm_kind),
    .arm_sta           (arm_sta),
    .arm_start         (arm_start),
    .arm_end           (arm_end),
    .arm_slack         (arm_slack),
    .arm_txop          (arm_txop),
    .arm_rate_mantissa (arm_rate_mantissa),
    .arm_rate_exponent (arm_rate_exponent),
    .rel_e0_valid      (rel_e0_valid),
    .rel_e0_sta        (rel_e0_sta),
    .rel_e3_valid      (rel_e3_valid),
    .rel_e3_sta        (rel_e3_sta),
    .rel_e3_len        (rel_e3_len),
    .rel_e3_nonempty   (rel_e3_nonempty),
    .rel_e3_open       (rel_e3_open),
    .rel_e3_fits       (rel_e3_fits),
    .sp_valid          (mac_sp_valid),
    .sp_open           (mac_sp_open),
    .sp_sta            (mac_sp_sta),
    .active_open       (active_open),
    .sp_dropped        (sp_dropped)
  );

  psb_calendar_engine u_calendar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_en            (scan_en),
    .init_done          (init_done),
    .calendar_init_done (calendar_init_done),
    .tsf                (tsf),
    .cfg_cal_en         (cfg_cal_en),
    .cfg_slot_shift     (cfg_slot_shift),
    .cfg_txop_limit     (cfg_txop_limit),
    .evt_valid          (mac_evt_valid),
    .evt_ready          (calendar_evt_ready),
    .evt_sta            (mac_evt_sta),
    .evt_kind           (mac_evt_kind),
    .arm_valid          (arm_valid),
    .arm_ready          (arm_ready),
    .arm_kind           (arm_kind),
    .arm_sta            (arm_sta),
    .arm_start          (arm_start),
    .arm_end            (arm_end),
    .arm_slack          (arm_slack),
    .arm_txop           (arm_txop),
    .arm_rate_mantissa  (arm_rate_mantissa),
    .arm_rate_exponent  (arm_rate_exponent),
    .creg_valid         (creg_valid),
    .creg_write         (creg_write),
    .creg_sta           (creg_sta),
    .creg_sel           (creg_sel),
    .creg_wdata         (creg_wdata),
    .creg_done          (creg_done),
    .creg_rdata         (creg_rdata),
    .sreq_valid         (sreq_valid),
    .sreq_kind          (sreq_kind),
    .sreq_sta           (sreq_sta),
    .sreq_wake          (sreq_wake),
    .sreq_done          (sreq_done),
    .busy               (calendar_busy),
    .arm_late           (arm_late)
  );

  // AHB side and core-side registers, joined by a request/acknowledge crossing
  logic        xreq;
  logic        xack;
  logic [13:2] xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic [31:0] xrdata;
  logic        xerror;

  psb_ahb_slave u_ahb (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .core_rst_pin_n(rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .xreq          (xreq),
    .xack          (xack),
    .xaddr         (xaddr),
    .xwrite        (xwrite),
    .xwdata        (xwdata),
    .xrdata        (xrdata),
    .xerror        (xerror)
  );

  psb_core_regs #(
    .ACTIVE_DEPTH (ACTIVE_DEPTH)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .init_done      (init_done),
    .xreq           (xreq),
    .xack           (xack),
    .xaddr          (xaddr),
    .xwrite         (xwrite),
    .xwdata         (xwdata),
    .xrdata         (xrdata),
    .xerror         (xerror),
    .hop_valid      (hop_valid),
    .hop_kind       (hop_kind),
    .hop_sta        (hop_sta),
    .hop_done       (hop_done),
    .hop_count      (hop_count),
    .hop_bytes      (hop_bytes),
    .hop_ac_count   (hop_ac_count),
    .free_count     (free_count),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_sta       (creg_sta),
    .creg_sel       (creg_sel),
    .creg_wdata     (creg_wdata),
    .creg_done      (creg_done),
    .creg_rdata     (creg_rdata),
    .sreq_valid     (sreq_valid),
    .sreq_kind      (sreq_kind),
    .sreq_sta       (sreq_sta),
    .sreq_wake      (sreq_wake),
    .sreq_done      (sreq_done),
    .calendar_busy  (calendar_busy),
    .cfg_cal_en     (cfg_cal_en),
    .cfg_slot_shift (cfg_slot_shift),
    .cfg_txop_limit (cfg_txop_limit),
    .active_open    (active_open),
    .sp_dropped     (sp_dropped),
    .arm_late       (arm_late)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
