// Self-checking top-level testbench of gunnison_psb, one run per +test=NAME. Drivers change
// inputs on falling clock edges and monitors sample on rising ones. The scoreboard keeps each
// station's frames in slot order and judges every release at its response from the state at E3,
// with an early and a late view of each TSF step wherever the interface leaves its cycle open.
// The SP model follows the calendar rules from the wake times that the bench wrote.
module psb_tb;
  // Own time unit, so that a cell library's timescale read before the bench cannot coarsen it
  timeunit 1ns;
  timeprecision 1ps;

  import psb_pkg::*;

  // bench limits
  // ACTIVE_DEPTH of the interface; the bench cannot read the parameter, so it is repeated here.
  localparam int ACTIVE_ENTRIES = 20;
  localparam int NOTICE_CYCLES = ACTIVE_ENTRIES + 2;
  localparam int EVENT_CYCLES = 512;
  localparam int ARM_LEAD_US = 4;
  localparam int HISTORY = 64;
  localparam int RECORDS = 4096;
  // In hclk cycles. A faster clk only shortens the core's part of a transfer.
  localparam int AHB_TIMEOUT = 6000;
  localparam int INIT_CYCLES = 256;
  localparam longint BUDGET_MAX = (64'd1 << 28) - 1;
  localparam int unsigned NEVER = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h5053_4201;

  // register map
  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_CTRL = 14'h0004;
  localparam logic [13:0] REG_TXOP = 14'h0008;
  localparam logic [13:0] REG_STATUS = 14'h000C;
  localparam logic [13:0] REG_FLUSH = 14'h0010;
  localparam logic [13:0] REG_DROPPED = 14'h0014;
  localparam logic [13:0] REG_ACTIVE = 14'h0018;
  localparam logic [13:0] REG_STA_REQ = 14'h001C;
  localparam logic [13:0] REG_WAKE_LO = 14'h0020;
  localparam logic [13:0] REG_WAKE_HI = 14'h0024;
  localparam logic [4:0] STA_AGREE = 5'h00;
  localparam logic [4:0] STA_RATE = 5'h04;
  localparam logic [4:0] STA_SCHED = 5'h08;
  localparam logic [4:0] STA_WAKEPOS = 5'h0C;
  localparam logic [4:0] STA_QCOUNT = 5'h10;
  localparam logic [4:0] STA_QBYTES = 5'h14;
  localparam logic [4:0] STA_QAC01 = 5'h18;
  localparam logic [4:0] STA_QAC23 = 5'h1C;

  // AHB results
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMED_OUT = 3;

  // record presence at a decision
  localparam int ABSENT = 0;
  localparam int MAYBE = 1;
  localparam int PRESENT = 2;

  // ports
  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   hresetn = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   dma_valid = 1'b0;
  wire                    dma_ready;
  logic [STA_W-1:0]       dma_sta = '0;
  logic [1:0]             dma_ac = '0;
  logic [DESC_W-1:0]      dma_desc = '0;
  logic [TSF_W-1:0]       mac_tsf = '0;
  logic                   mac_rel_req_valid = 1'b0;
  wire                    mac_rel_req_ready;
  logic [STA_W-1:0]       mac_rel_req_sta = '0;
  wire                    mac_rel_valid;
  wire  [1:0]             mac_rel_status;
  wire  [STA_W-1:0]       mac_rel_sta;
  wire  [1:0]             mac_rel_ac;
  wire                    mac_rel_last;
  wire  [DESC_W-1:0]      mac_rel_desc;
  logic                   mac_evt_valid = 1'b0;
  wire                    mac_evt_ready;
  logic [STA_W-1:0]       mac_evt_sta = '0;
  logic                   mac_evt_kind = 1'b0;
  wire                    mac_sp_valid;
  wire                    mac_sp_open;
  wire  [STA_W-1:0]       mac_sp_sta;
  logic                   ahb_hsel = 1'b0;
  logic [13:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  wire                    ahb_hready;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;
  wire  [31:0]            ahb_hrdata;

  // A single slave sees its own ready as the bus ready.
  assign ahb_hready = ahb_hreadyout;

  gunnison_psb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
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
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // clocks
  // Periods are kept in whole picoseconds, the bench's precision, and an odd period gives its
  // extra picosecond to the low phase. A 1.111 ns clk then runs at exactly 1,111 ps, where a
  // half-period delay would round to 556 ps and give 1,112 ps.
  real    clk_period = 1.25;
  real    hclk_period = 2.5;
  longint clk_period_ps;
  longint clk_low_ps;
  longint hclk_period_ps;
  longint hclk_low_ps;
  longint hclk_phase_ps;
  int unsigned hclk_edges_moved = 0;

  // The two clocks are asynchronous, and at 1,111 and 2,500 ps their phases drift through every
  // picosecond, so an hclk edge that would fall within EDGE_GUARD_PS of a clk edge is moved to
  // that distance, on its own side. Reset pins change at least PIN_GUARD_PS from any edge.
  localparam longint EDGE_GUARD_PS = 20;
  localparam longint PIN_GUARD_PS = 50;

  // $realtime goes through a variable, because one simulator drops its fraction in
  // $realtime * 1000.0.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until_ps(longint at);
    #(real'(at - now_ps()) / 1000.0);
  endtask

  // nearest clk edge: clk rises at clk_low_ps + n x period and falls at (n + 1) x period
  function automatic longint clk_edge_near(longint at);
    longint fall = (at / clk_period_ps) * clk_period_ps;
    longint candidates [4] = '{fall - clk_period_ps + clk_low_ps, fall, fall + clk_low_ps, fall + clk_period_ps};
    longint best = candidates[0];
    foreach (candidates[i]) begin
      if ((candidates[i] > at ? candidates[i] - at : at - candidates[i]) < (best > at ? best - at : at - best)) begin
        best = candidates[i];
      end
    end
    return best;
  endfunction

  function automatic longint off_clk_edges(longint at);
    longint near = clk_edge_near(at);
    if (at - near >= EDGE_GUARD_PS || near - at >= EDGE_GUARD_PS) begin
      return at;
    end
    return at < near ? near - EDGE_GUARD_PS : near + EDGE_GUARD_PS;
  endfunction

  // hclk edge number k (k >= 1): rises at odd k, falls at even k
  function automatic longint hclk_nominal_at(longint k);
    return hclk_phase_ps + (k / 2) * hclk_period_ps + (k % 2 == 1 ? hclk_low_ps : 0);
  endfunction

  function automatic longint hclk_edge_at(longint k);
    return off_clk_edges(hclk_nominal_at(k));
  endfunction

  function automatic longint edge_gap_ps(longint at);
    longint near = clk_edge_near(at);
    longint gap = near > at ? near - at : at - near;
    longint first = at > hclk_phase_ps ? 2 * ((at - hclk_phase_ps) / hclk_period_ps) - 1 : 1;
    longint toggle;
    for (longint k = first < 1 ? 1 : first; k <= first + 4; k++) begin
      toggle = hclk_edge_at(k);
      if ((toggle > at ? toggle - at : at - toggle) < gap) begin
        gap = toggle > at ? toggle - at : at - toggle;
      end
    end
    return gap;
  endfunction

  // Move a reset pin change clear of both clocks, so that no edge races it.
  task automatic clear_of_edges();
    while (edge_gap_ps(now_ps()) < PIN_GUARD_PS) begin
      #0.01;
    end
  endtask

  // clk cycles in a microsecond at the specified TSF rate: 800 at 1.25 ns, 900 at 1.111 ns
  function automatic int spec_cycles_per_us();
    return int'((64'd1_000_000 + clk_period_ps / 2) / clk_period_ps);
  endfunction

  // clk cycles that a number of hclk cycles spans, for bounds that AHB transfers fill
  function automatic int hclk_in_clk(int hclk_cycles);
    return int'((hclk_cycles * hclk_period_ps + clk_period_ps - 1) / clk_period_ps);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    clk_period_ps = longint'(clk_period * 1000.0);
    hclk_period_ps = longint'(hclk_period * 1000.0);
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    hclk_low_ps = hclk_period_ps - hclk_period_ps / 2;
    clk_period = real'(clk_period_ps) / 1000.0;
    hclk_period = real'(hclk_period_ps) / 1000.0;
    // hclk starts 0.37 of a clk period in, which keeps its edges 162 ps from clk's at 1.25 and 2.5 ns.
    hclk_phase_ps = (37 * clk_period_ps + 50) / 100;
    $display("RESULT clocks: clk %0d ps (high %0d, low %0d), hclk %0d ps (high %0d, low %0d)", clk_period_ps,
             clk_period_ps - clk_low_ps, clk_low_ps, hclk_period_ps, hclk_period_ps - hclk_low_ps, hclk_low_ps);
    fork
      begin
        longint n;
        n = 0;
        forever begin
          wait_until_ps(n * clk_period_ps + clk_low_ps);
          clk = 1'b1;
          n++;
          wait_until_ps(n * clk_period_ps);
          clk = 1'b0;
        end
      end
      begin
        longint k;
        k = 1;
        forever begin
          if (hclk_edge_at(k) != hclk_nominal_at(k)) hclk_edges_moved++;
          wait_until_ps(hclk_edge_at(k));
          hclk = k % 2 == 1;
          k++;
        end
      end
    join_none
  end

  // Edges of the two clocks and the reset pins are held apart, as the generators promise.
  realtime clk_edge_time = -1.0;
  realtime hclk_edge_time = -1.0;
  realtime pin_change_time = -1.0;
  function automatic bit too_close(realtime earlier);
    return earlier >= 0.0 && now_ps() - longint'(earlier * 1000.0) < EDGE_GUARD_PS;
  endfunction

  always @(clk) begin
    if ($realtime > 0.0) begin
      if (too_close(hclk_edge_time)) begin
        fail($sformatf("clk edge at %0.3f ns within %0d ps of an hclk edge", $realtime, EDGE_GUARD_PS));
      end
      if (too_close(pin_change_time)) begin
        fail($sformatf("clk edge at %0.3f ns within %0d ps of a reset pin change", $realtime, EDGE_GUARD_PS));
      end
      clk_edge_time = $realtime;
    end
  end

  always @(hclk) begin
    if ($realtime > 0.0) begin
      if (too_close(clk_edge_time)) begin
        fail($sformatf("hclk edge at %0.3f ns within %0d ps of a clk edge", $realtime, EDGE_GUARD_PS));
      end
      if (too_close(pin_change_time)) begin
        fail($sformatf("hclk edge at %0.3f ns within %0d ps of a reset pin change", $realtime, EDGE_GUARD_PS));
      end
      hclk_edge_time = $realtime;
    end
  end

  always @(rst_n or hresetn) begin
    if ($realtime > 0.0) begin
      if (too_close(clk_edge_time) || too_close(hclk_edge_time)) begin
        fail($sformatf("reset pin change at %0.3f ns within %0d ps of a clock edge", $realtime, EDGE_GUARD_PS));
      end
      pin_change_time = $realtime;
    end
  end

  // errors and trace
  int  error_count = 0;
  bit  trace = 1'b0;
  string test_name = "workload";

  // edge counters and TSF history
  int unsigned      edge_now = 0;
  int unsigned      hclk_now = 0;
  longint unsigned  tsf_at [HISTORY];
  bit               rel_valid_at [HISTORY];
  bit               rel_taken_at [HISTORY];
  bit               rel_refused_at [HISTORY];
  bit               accepting_at [HISTORY];
  bit               waiting_at [HISTORY];

  always @(posedge hclk) begin
    hclk_now++;
  end

  // A run that keeps failing stops early, so a broken design does not run on to the watchdog.
  localparam int ERROR_LIMIT = 200;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR edge %0d: %s", edge_now, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("ERROR run %s stopped after %0d errors", test_name, ERROR_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // TSF driver state
  // The block counts TSF changes, not time, so the bench's microsecond is a number of clk cycles
  // that holds at any period: 8 by default, a hundred times the specified rate at 800 MHz.
  localparam int    FAST_TSF_CYCLES = 8;
  bit               tsf_running = 1'b0;
  int               cycles_per_us = FAST_TSF_CYCLES;
  int               tsf_count = 0;
  int               tsf_stretch = 0;

  // reset and check state
  bit               checks_on = 1'b0;
  bit               core_reset_pending = 1'b0;
  int unsigned      core_release_edge = 0;
  int unsigned      zero_outputs_from = NEVER;
  bit               ahb_checks_on = 1'b1;

  // slot phase
  bit               phase_known = 1'b0;
  int unsigned      accept_parity = 0;
  int unsigned      first_accept_edge = NEVER;
  int unsigned      ports_open_edge = NEVER;

  // queued frames as the bench expects them
  typedef struct {
    logic [DESC_W-1:0] desc;
    logic [1:0]        ac;
    int unsigned       slot;
  } frame_t;

  frame_t           station_frames [STATIONS][$];
  bit               enqueue_waiting = 1'b0;
  frame_t           waiting_frame;
  int               waiting_station = 0;
  int               free_model = POOL_CAPACITY;
  int               flush_credit = 0;

  // driver queues
  typedef struct {
    int unsigned       not_before;
    logic [STA_W-1:0]  sta;
    logic [1:0]        ac;
    logic [DESC_W-1:0] desc;
  } dma_item_t;

  typedef struct {
    int unsigned       not_before;
    logic [STA_W-1:0]  sta;
    bit                kind;
  } mac_item_t;

  dma_item_t        dma_items [$];
  mac_item_t        rel_items [$];
  mac_item_t        evt_items [$];

  // releases in flight
  typedef struct {
    int unsigned      edge0;
    logic [STA_W-1:0] sta;
  } release_t;

  release_t         pending_releases [$];

  // service-period records
  typedef struct {
    bit               sched;
    longint unsigned  start;
    longint unsigned  start_late;
    longint unsigned  finish;
    longint unsigned  finish_late;
    longint           rate;
    longint           slack_early;
    longint           owed_early;
    longint unsigned  time_early;
    longint           slack_late;
    longint           owed_late;
    longint unsigned  time_late;
    longint           txop;
    int unsigned      from_edge;
    int unsigned      sure_edge;
    int unsigned      kill_from;
    int unsigned      kill_by;
    bit               opened;
    bit               closed;
  } record_t;

  record_t          records [RECORDS];
  int               next_record = 0;
  int               station_records [STATIONS][$];

  // expected SP notifications
  typedef struct {
    bit          open;
    int unsigned earliest;
    int unsigned deadline;
  } notice_t;

  notice_t          expected_notices [STATIONS][$];

  // notifications of loose stations, for directed checks
  typedef struct {
    bit              open;
    int unsigned     at;
    longint unsigned tsf;
  } seen_notice_t;

  seen_notice_t     loose_notices [STATIONS][$];
  int               notices_outstanding = 0;
  bit               sp_open_seen [STATIONS];
  int               open_notices [STATIONS];

  // notifications and taking edges of events, for directed checks of one station
  bit               notices_watched [STATIONS];
  seen_notice_t     watched_notices [STATIONS][$];
  int unsigned      event_taken_at [STATIONS];

  // calendar model and station configuration as written
  bit               sched_on [STATIONS];
  longint unsigned  sched_wake [STATIONS];
  bit               loose [STATIONS];
  logic [28:0]      agree_reg [STATIONS];
  logic [7:0]       rate_reg [STATIONS];
  bit               tracked [STATIONS];
  int               tracked_list [$];
  logic [15:0]      txop_limit_reg = 16'hFFFF;
  int               dropped_model = 0;
  logic [31:0]      ctrl_reg = 32'h0000_0A00;

  // LATE_ARM as the bench follows it
  // STATUS.LATE_ARM must read 0 until some SP may have been armed late since the last core
  // reset, or since a run of its own accounted for a clear.
  localparam logic [31:0] STATUS_RESERVED = 32'hFC00_FFF8;
  localparam longint unsigned ON_TIME_US = 8;
  bit               late_arm_possible = 1'b0;
  bit               ever_enabled [STATIONS];
  bit               enabled_now [STATIONS];
  longint unsigned  enabled_wake [STATIONS];
  logic [63:0]      staged_wake = '0;
  int unsigned      status_reads = 0;
  int unsigned      status_reads_clear = 0;

  // figures
  int unsigned      release_latency_max = 0;
  int unsigned      releases_checked = 0;
  int unsigned      grants_seen = 0;
  int unsigned      ops_in_window = 0;
  int unsigned      window_first = NEVER;
  int unsigned      window_last = 0;
  bit               window_open = 1'b0;
  int unsigned      dma_accepted = 0;
  int unsigned      rel_accepted = 0;
  int unsigned      evt_accepted = 0;
  int unsigned      notices_seen = 0;
  int unsigned      last_dma_edge = 0;
  int unsigned      last_rel_edge = 0;
  int unsigned      last_grant_e4 = 0;
  int               status_count [4];

  initial begin
    for (int s = 0; s < STATIONS; s++) begin
      sched_on[s] = 1'b0;
      sched_wake[s] = 0;
      loose[s] = 1'b0;
      agree_reg[s] = '0;
      rate_reg[s] = '0;
      tracked[s] = 1'b0;
      sp_open_seen[s] = 1'b0;
      open_notices[s] = 0;
      ever_enabled[s] = 1'b0;
      enabled_wake[s] = 0;
      enabled_now[s] = 1'b0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      tsf_at[h] = 0;
      rel_valid_at[h] = 1'b0;
      rel_taken_at[h] = 1'b0;
      rel_refused_at[h] = 1'b0;
      accepting_at[h] = 1'b0;
      waiting_at[h] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      status_count[i] = 0;
    end
  end

  // common tasks
  function automatic longint rate_of(logic [7:0] code);
    return longint'(code[7:3]) << code[2:0];
  endfunction

  function automatic longint unsigned duration_of(int s);
    return longint'(agree_reg[s][28:21]) * 256;
  endfunction

  function automatic longint unsigned interval_of(int s);
    return longint'(agree_reg[s][15:0]) << agree_reg[s][20:16];
  endfunction

  function automatic longint saturate(longint value);
    return value > BUDGET_MAX ? BUDGET_MAX : value;
  endfunction

  function automatic longint unsigned following_wake(longint unsigned wake,
                                                     longint unsigned interval,
                                                     longint unsigned now);
    if (wake + interval > now) begin
      return wake + interval;
    end
    return wake + ((now - wake) / interval + 1) * interval;
  endfunction

  function automatic logic [DESC_W-1:0] make_desc(int length, bit reserved_ones);
    logic [DESC_W-1:0] desc;
    desc = {$urandom, $urandom, $urandom, $urandom};
    desc[79:64] = length[15:0];
    desc[127:116] = reserved_ones ? 12'hFFF : 12'h000;
    return desc;
  endfunction

  function automatic void track(int s);
    if (!tracked[s]) begin
      tracked[s] = 1'b1;
      tracked_list.push_back(s);
    end
  endfunction

  function automatic int visible_frames(int s, int unsigned slot);
    int count = 0;
    for (int i = 0; i < station_frames[s].size(); i++) begin
      if (station_frames[s][i].slot < slot) begin
        count++;
      end
    end
    return count;
  endfunction

  // SP records
  function automatic int new_record(int s, bit sched, longint unsigned start,
                                    longint unsigned start_late,
                                    int unsigned from_edge, int unsigned sure_edge);
    int id = next_record;
    longint rate = rate_of(rate_reg[s]);
    next_record = (next_record + 1) % RECORDS;
    records[id].sched = sched;
    records[id].start = start;
    records[id].start_late = start_late;
    records[id].finish = start + duration_of(s);
    records[id].finish_late = start_late + duration_of(s);
    records[id].rate = rate;
    records[id].slack_early = saturate(longint'(duration_of(s)) * rate);
    records[id].slack_late = records[id].slack_early;
    records[id].owed_early = 0;
    records[id].owed_late = 0;
    records[id].time_early = start;
    records[id].time_late = start_late;
    records[id].txop = saturate(longint'(txop_limit_reg) * rate);
    records[id].from_edge = from_edge;
    records[id].sure_edge = sure_edge;
    records[id].kill_from = NEVER;
    records[id].kill_by = NEVER;
    records[id].opened = 1'b0;
    records[id].closed = 1'b0;
    station_records[s].push_back(id);
    track(s);
    if (trace) begin
      $display("TRACE arm edge=%0d sta=%0d sched=%0d start=%0d start_late=%0d finish=%0d rate=%0d slack=%0d txop=%0d",
               edge_now, s, sched, start, start_late, records[id].finish, rate,
               records[id].slack_early, records[id].txop);
    end
    return id;
  endfunction

  function automatic int newest_record(int s);
    if (station_records[s].size() == 0) begin
      return -1;
    end
    return station_records[s][station_records[s].size() - 1];
  endfunction

  function automatic void expect_notice(int s, bit open, int unsigned earliest, int unsigned deadline);
    notice_t notice;
    if (loose[s]) begin
      return;
    end
    notice.open = open;
    notice.earliest = earliest;
    notice.deadline = deadline;
    expected_notices[s].push_back(notice);
    notices_outstanding++;
  endfunction

  function automatic int presence(int id, int unsigned decision_edge, longint unsigned tsf);
    int state;
    if (decision_edge >= records[id].kill_by) begin
      return ABSENT;
    end
    if (records[id].sched) begin
      if (tsf + ARM_LEAD_US < records[id].start) begin
        return ABSENT;
      end
      state = tsf >= records[id].start ? PRESENT : MAYBE;
    end else begin
      if (decision_edge < records[id].from_edge) begin
        return ABSENT;
      end
      state = decision_edge >= records[id].sure_edge ? PRESENT : MAYBE;
    end
    if (state == PRESENT && decision_edge >= records[id].kill_from) begin
      state = MAYBE;
    end
    return state;
  endfunction

  // One budget step per microsecond while open, on an early and a late view of the tick.
  function automatic void advance(int id, longint unsigned tsf_early, longint unsigned tsf_late);
    longint used;
    longint unsigned stop;
    stop = tsf_early < records[id].finish_late ? tsf_early : records[id].finish_late;
    while (records[id].time_early < stop) begin
      records[id].time_early++;
      used = records[id].owed_early < records[id].rate ? records[id].owed_early : records[id].rate;
      records[id].owed_early -= used;
      records[id].slack_early -= records[id].rate - used;
      if (records[id].slack_early < 0) begin
        records[id].slack_early = 0;
      end
    end
    stop = tsf_late < records[id].finish_late ? tsf_late : records[id].finish_late;
    while (records[id].time_late < stop) begin
      records[id].time_late++;
      used = records[id].owed_late < records[id].rate ? records[id].owed_late : records[id].rate;
      records[id].owed_late -= used;
      records[id].slack_late -= records[id].rate - used;
      if (records[id].slack_late < 0) begin
        records[id].slack_late = 0;
      end
    end
  endfunction

  function automatic void take_budget(int id, longint length);
    records[id].slack_early -= length;
    records[id].slack_late -= length;
    records[id].txop -= length;
    records[id].owed_early += length;
    records[id].owed_late += length;
    if (records[id].slack_early < 0) records[id].slack_early = 0;
    if (records[id].slack_late < 0) records[id].slack_late = 0;
    if (records[id].txop < 0) records[id].txop = 0;
  endfunction

  // release outcome check
  function automatic void check_release(release_t rel);
    int unsigned     decision_edge = rel.edge0 + 3;
    longint unsigned tsf = tsf_at[decision_edge % HISTORY];
    longint unsigned tsf_late = tsf_at[(rel.edge0 - 1) % HISTORY];
    int              s = rel.sta;
    bit [3:0]        allowed = '0;
    bit              certain = 1'b0;
    bit              has_frame;
    int              grant_ids [$];
    longint          length = 0;
    longint          low;
    longint          high;
    int              state;
    int              id;
    frame_t          head;
    logic [DESC_W-1:0] expected_desc;
    bit              expected_last;

    has_frame = station_frames[s].size() > 0 && station_frames[s][0].slot < rel.edge0;
    if (has_frame) begin
      length = longint'(station_frames[s][0].desc[79:64]);
    end

    for (int i = station_records[s].size() - 1; i >= 0 && !certain; i--) begin
      id = station_records[s][i];
      state = presence(id, decision_edge, tsf);
      if (state == ABSENT) begin
        continue;
      end
      if (state == PRESENT) begin
        certain = 1'b1;
      end
      if (tsf < records[id].start || tsf >= records[id].finish_late) begin
        allowed[REL_NO_SP] = 1'b1;
        continue;
      end
      if (!(tsf >= records[id].start_late && tsf < records[id].finish)) begin
        allowed[REL_NO_SP] = 1'b1;
      end
      if (!has_frame) begin
        allowed[REL_EMPTY] = 1'b1;
        continue;
      end
      advance(id, tsf, tsf_late < records[id].start_late ? records[id].start_late : tsf_late);
      low = records[id].slack_early < records[id].slack_late ? records[id].slack_early : records[id].slack_late;
      high = records[id].slack_early > records[id].slack_late ? records[id].slack_early : records[id].slack_late;
      if (length <= high && length <= records[id].txop) begin
        allowed[REL_GRANTED] = 1'b1;
        grant_ids.push_back(id);
      end
      if (length > low || length > records[id].txop) begin
        allowed[REL_OVER_BUDGET] = 1'b1;
      end
    end
    if (!certain) begin
      allowed[REL_NO_SP] = 1'b1;
    end
    if (loose[s]) begin
      allowed = has_frame ? 4'b1111 : 4'b0110;
    end

    if (trace) begin
      $display("TRACE release edge0=%0d sta=%0d tsf=%0d tsf_late=%0d allowed=%b status=%0d length=%0d desc=%h ac=%0d last=%0d",
               rel.edge0, s, tsf, tsf_late, allowed, mac_rel_status, length, mac_rel_desc, mac_rel_ac, mac_rel_last);
    end

    if (mac_rel_sta !== rel.sta) begin
      fail($sformatf("release accepted at edge %0d for station %0d answered for station %0d",
                     rel.edge0, rel.sta, mac_rel_sta));
    end
    rel_refused_at[rel.edge0 % HISTORY] = mac_rel_status != REL_GRANTED;
    if (!allowed[mac_rel_status]) begin
      fail($sformatf("release of station %0d accepted at edge %0d (TSF %0d at E3): status %0d, expected one of %b (frame %0d bytes, %0d queued)",
                     s, rel.edge0, tsf, mac_rel_status, allowed, length, visible_frames(s, rel.edge0)));
      return;
    end
    status_count[mac_rel_status]++;
    if (mac_rel_status != REL_GRANTED) begin
      if (mac_rel_ac !== 2'd0 || mac_rel_last !== 1'b0 || mac_rel_desc !== '0) begin
        fail($sformatf("refused release of station %0d carries a nonzero access category, last flag or descriptor", s));
      end
      return;
    end

    head = station_frames[s].pop_front();
    expected_desc = head.desc;
    expected_desc[127:116] = 12'h000;
    expected_last = visible_frames(s, rel.edge0) == 0;
    if (mac_rel_desc !== expected_desc) begin
      fail($sformatf("station %0d released %h, expected %h", s, mac_rel_desc, expected_desc));
    end
    if (mac_rel_ac !== head.ac) begin
      fail($sformatf("station %0d released access category %0d, expected %0d", s, mac_rel_ac, head.ac));
    end
    if (mac_rel_last !== expected_last) begin
      fail($sformatf("station %0d release last flag %0d, expected %0d", s, mac_rel_last, expected_last));
    end
    foreach (grant_ids[i]) begin
      take_budget(grant_ids[i], length);
    end
    free_model++;
    grants_seen++;
    last_grant_e4 = rel.edge0 + 4;
  endfunction

  // late arms
  function automatic void late_arm_may_set(string reason);
    if (!late_arm_possible && trace) begin
      $display("TRACE late_arm_possible edge=%0d %s", edge_now, reason);
    end
    late_arm_possible = 1'b1;
  endfunction

  function automatic bit wakes_close(longint unsigned first, longint unsigned second);
    return first + ON_TIME_US > second && second + ON_TIME_US > first;
  endfunction

  // The interface promises an on-time arm for a first wake at least 8 us ahead, and names the
  // skip rule and many stations due together as the causes of late arms. An enable held behind
  // an unlink is carried out when the walk reaches the old slot, up to a wheel later.
  function automatic void note_enable(int s, longint unsigned wake);
    longint unsigned tsf = tsf_at[edge_now % HISTORY];
    longint unsigned wheel = longint'(256) << ctrl_reg[12:8];
    longint unsigned other;
    if (wake < tsf + ON_TIME_US) begin
      late_arm_may_set($sformatf("station %0d enabled with wake %0d at TSF %0d", s, wake, tsf));
    end else if (ever_enabled[s] && wake < tsf + ON_TIME_US + wheel) begin
      late_arm_may_set($sformatf("enable of station %0d may wait for its unlink", s));
    end else if (interval_of(s) != 0 && interval_of(s) < ON_TIME_US) begin
      late_arm_may_set($sformatf("station %0d wakes every %0d us", s, interval_of(s)));
    end
    for (int t = 0; t < STATIONS; t++) begin
      other = sched_on[t] && !loose[t] ? sched_wake[t] : enabled_wake[t];
      if (t != s && enabled_now[t] && wakes_close(wake, other)) begin
        late_arm_may_set($sformatf("stations %0d and %0d wake within %0d us", s, t, ON_TIME_US));
        break;
      end
    end
    ever_enabled[s] = 1'b1;
    enabled_now[s] = 1'b1;
    enabled_wake[s] = wake;
  endfunction

  // An arm that the calendar model makes after its first chance, or next to another, may be late.
  longint unsigned previous_arm_wake = 0;

  function automatic void note_scheduled_arm(int s, longint unsigned wake, longint unsigned tsf);
    if (tsf + ARM_LEAD_US > wake) begin
      late_arm_may_set($sformatf("station %0d armed for wake %0d at TSF %0d", s, wake, tsf));
    end
    if (previous_arm_wake != 0 && wakes_close(wake, previous_arm_wake)) begin
      late_arm_may_set($sformatf("station %0d due within %0d us of the SP before", s, ON_TIME_US));
    end
    foreach (tracked_list[k]) begin
      if (tracked_list[k] != s && sched_on[tracked_list[k]] && !loose[tracked_list[k]] &&
          wakes_close(wake, sched_wake[tracked_list[k]])) begin
        late_arm_may_set($sformatf("stations %0d and %0d due within %0d us", s, tracked_list[k], ON_TIME_US));
      end
    end
    previous_arm_wake = wake;
  endfunction

  // STATUS as read over AHB
  function automatic void judge_status(logic [31:0] data);
    status_reads++;
    if ((data & STATUS_RESERVED) !== '0) begin
      fail($sformatf("STATUS reads %h, with reserved bits set", data));
    end
    if (!late_arm_possible) begin
      status_reads_clear++;
    end
    if (data[2] !== 1'b0 && !late_arm_possible) begin
      fail($sformatf("STATUS.LATE_ARM reads %b with no SP armed late since the last core reset or clear", data[2]));
    end
  endfunction

  // register accesses that the LATE_ARM rules follow
  function automatic void follow_register(bit write, logic [13:0] address, logic [31:0] wdata,
                                          logic [31:0] rdata, int result, logic [2:0] size);
    if (size != 3'd2 || result == AHB_ERROR || result == AHB_TIMED_OUT) begin
      return;
    end
    if (write) begin
      case (address)
        REG_WAKE_LO: staged_wake[31:0] = wdata;
        REG_WAKE_HI: staged_wake[63:32] = wdata;
        REG_STA_REQ: begin
          if (wdata[9:8] == 2'd1) note_enable(int'(wdata[7:0]), staged_wake);
          if (wdata[9:8] == 2'd2) enabled_now[wdata[7:0]] = 1'b0;
        end
        default: begin
        end
      endcase
    end else if (address == REG_STATUS && result == AHB_OKAY) begin
      judge_status(rdata);
    end
  endfunction

  // stations whose newest record is armed or open
  function automatic int entries_in_use(int unsigned now, longint unsigned tsf);
    int count = 0;
    int id;
    foreach (tracked_list[k]) begin
      id = newest_record(tracked_list[k]);
      if (id >= 0 && tsf < records[id].finish_late && now < records[id].kill_by) begin
        count++;
      end
    end
    return count;
  endfunction

  // calendar and SP state on each TSF step
  function automatic void tsf_changed(int unsigned now, longint unsigned tsf);
    int id;
    longint unsigned wake;
    foreach (tracked_list[k]) begin
      int s = tracked_list[k];
      if (sched_on[s] && !loose[s] && tsf + ARM_LEAD_US >= sched_wake[s]) begin
        wake = sched_wake[s];
        id = newest_record(s);
        if (wake + duration_of(s) > tsf &&
            !((id < 0 || tsf >= records[id].finish_late) && entries_in_use(now, tsf) >= ACTIVE_ENTRIES)) begin
          if (id >= 0 && records[id].opened && !records[id].closed) begin
            expect_notice(s, 1'b0, now, now + (ARM_LEAD_US + 2) * cycles_per_us + NOTICE_CYCLES);
            records[id].closed = 1'b1;
          end else if (id >= 0 && !records[id].opened) begin
            records[id].closed = 1'b1;
          end
          void'(new_record(s, 1'b1, wake, wake, 0, 0));
          note_scheduled_arm(s, wake, tsf);
        end else if (wake + duration_of(s) > tsf) begin
          note_scheduled_arm(s, wake, tsf);
          dropped_model++;
          if (trace) begin
            $display("TRACE dropped edge=%0d sta=%0d wake=%0d", now, s, wake);
          end
        end
        sched_wake[s] = following_wake(wake, interval_of(s), tsf);
      end

      for (int i = 0; i < station_records[s].size(); i++) begin
        id = station_records[s][i];
        if (!records[id].opened && !records[id].closed && records[id].sched &&
            tsf >= records[id].start && tsf < records[id].finish) begin
          records[id].opened = 1'b1;
          expect_notice(s, 1'b1, now, now + NOTICE_CYCLES);
        end
        if (records[id].opened && !records[id].closed && tsf >= records[id].finish) begin
          records[id].closed = 1'b1;
          expect_notice(s, 1'b0, now,
                        now + int'(records[id].finish_late - records[id].finish) * (cycles_per_us + 1)
                        + NOTICE_CYCLES);
        end
      end

      // Older records are dropped once a newer one is surely in place.
      while (station_records[s].size() > 1) begin
        id = station_records[s][1];
        if ((records[id].sched && tsf > records[id].start) ||
            (!records[id].sched && now > records[id].sure_edge + 16)) begin
          void'(station_records[s].pop_front());
        end else begin
          break;
        end
      end
    end
  endfunction

  function automatic void station_event(int unsigned now, int s, bit kind);
    int id = newest_record(s);
    longint unsigned tsf = tsf_at[now % HISTORY];
    event_taken_at[s] = now;
    if (id >= 0 && !records[id].closed) begin
      if (records[id].opened && tsf < records[id].finish) begin
        expect_notice(s, 1'b0, now, now + EVENT_CYCLES + NOTICE_CYCLES);
      end
      records[id].closed = 1'b1;
    end
    if (trace) begin
      $display("TRACE event edge=%0d sta=%0d kind=%0d tsf=%0d", now, s, kind, tsf);
    end
    if (kind) begin
      if (id >= 0) begin
        records[id].kill_from = now;
        records[id].kill_by = now + EVENT_CYCLES;
      end
      return;
    end

    // The start is the registered TSF at the taking edge, read before or after that edge. The
    // entry may be written up to EVENT_CYCLES later, so the late view counts no step before that.
    id = new_record(s, 1'b0, tsf_at[(now - 1) % HISTORY], tsf, now, now + EVENT_CYCLES);
    records[id].time_late = tsf + EVENT_CYCLES / cycles_per_us + 1;
    records[id].opened = 1'b1;
    expect_notice(s, 1'b1, now, now + EVENT_CYCLES + NOTICE_CYCLES);
  endfunction

  // SP notifications
  function automatic void collect_notice(int unsigned now);
    int s;
    int id;
    int unsigned at = now - 1;
    bit matched = 1'b0;
    if (!mac_sp_valid) begin
      return;
    end
    s = mac_sp_sta;
    if (mac_sp_open) begin
      open_notices[s]++;
    end
    if (trace) begin
      $display("TRACE notice edge=%0d sta=%0d open=%0d", at, s, mac_sp_open);
    end
    if (notices_watched[s]) begin
      watched_notices[s].push_back('{open: mac_sp_open, at: at, tsf: tsf_at[at % HISTORY]});
    end
    if (loose[s]) begin
      sp_open_seen[s] = mac_sp_open;
      loose_notices[s].push_back('{open: mac_sp_open, at: at, tsf: tsf_at[at % HISTORY]});
      return;
    end
    if (expected_notices[s].size() == 0) begin
      fail($sformatf("SP %s notification for station %0d with none due",
                     mac_sp_open ? "open" : "close", s));
      return;
    end
    if (expected_notices[s][0].open != mac_sp_open) begin
      fail($sformatf("SP %s notification for station %0d, expected %s",
                     mac_sp_open ? "open" : "close", s, expected_notices[s][0].open ? "open" : "close"));
    end else if (at < expected_notices[s][0].earliest) begin
      fail($sformatf("SP %s notification for station %0d at edge %0d, before its event at edge %0d",
                     mac_sp_open ? "open" : "close", s, at, expected_notices[s][0].earliest));
    end
    void'(expected_notices[s].pop_front());
    notices_outstanding--;
    notices_seen++;
    sp_open_seen[s] = mac_sp_open;

    // The notification follows the entry change, so an event's window ends here.
    id = newest_record(s);
    if (id >= 0 && !records[id].sched && mac_sp_open && records[id].sure_edge > at) begin
      records[id].sure_edge = at;
      if (records[id].time_late > tsf_at[at % HISTORY]) begin
        records[id].time_late = tsf_at[at % HISTORY] > records[id].start_late ?
                                tsf_at[at % HISTORY] : records[id].start_late;
      end
    end
    for (int i = 0; i < station_records[s].size(); i++) begin
      id = station_records[s][i];
      if (!mac_sp_open && records[id].kill_from <= at && records[id].kill_by > at) begin
        records[id].kill_by = at;
      end
    end
  endfunction

  function automatic void check_notice_deadlines(int unsigned now);
    if (notices_outstanding == 0) begin
      return;
    end
    foreach (tracked_list[k]) begin
      int s = tracked_list[k];
      if (expected_notices[s].size() > 0 && expected_notices[s][0].deadline < now - 1) begin
        fail($sformatf("SP %s notification for station %0d missing (event at edge %0d, due by edge %0d)",
                       expected_notices[s][0].open ? "open" : "close", s,
                       expected_notices[s][0].earliest, expected_notices[s][0].deadline));
        void'(expected_notices[s].pop_front());
        notices_outstanding--;
      end
    end
  endfunction

  // release responses
  function automatic void collect_response(int unsigned now);
    release_t rel;
    if (mac_rel_valid) begin
      if (pending_releases.size() == 0) begin
        fail("release response with no release in flight");
        return;
      end
      rel = pending_releases.pop_front();
      if (now - 1 - rel.edge0 != 5) begin
        fail($sformatf("release accepted at edge %0d answered at edge %0d (latency %0d)",
                       rel.edge0, now - 1, now - 1 - rel.edge0));
      end
      if (now - 1 - rel.edge0 > release_latency_max) begin
        release_latency_max = now - 1 - rel.edge0;
      end
      releases_checked++;
      check_release(rel);
    end else begin
      if (mac_rel_status !== 2'd0 || mac_rel_sta !== '0 || mac_rel_ac !== 2'd0 ||
          mac_rel_last !== 1'b0 || mac_rel_desc !== '0) begin
        fail("release response fields not zero while mac_rel_valid is low");
      end
      while (pending_releases.size() > 0 && pending_releases[0].edge0 + 6 <= now) begin
        fail($sformatf("no response to the release accepted at edge %0d", pending_releases[0].edge0));
        void'(pending_releases.pop_front());
      end
    end
    if (!mac_sp_valid && (mac_sp_open !== 1'b0 || mac_sp_sta !== '0)) begin
      fail("SP notification fields not zero while mac_sp_valid is low");
    end
  endfunction

  // SRAM enable check
  // An operation reads its record at E1 and one pool node at E3, and writes both at E4. The bench
  // follows every node through the station lists and the free list, and a pool or queue-table
  // macro may be enabled only at an edge where an operation's read or write of it falls due, at
  // that word. The parameter and calendar macros are checked further down, against windows.
  localparam int PIPE_MACROS = 10;
  localparam int TABLE_LOW = 8;
  localparam int TABLE_HIGH = 9;
  localparam int PARAM_MACRO = -1;
  localparam int UNKNOWN_MACRO = -2;
  localparam int CALENDAR_MACRO = -3;
  localparam bit [PIPE_MACROS-1:0] TABLE_PAIR = 10'b11_0000_0000;
  // An edge is judged once every operation that can touch it has seen its E5.
  localparam int CHECK_LAG = 6;

  // slot operations
  localparam int SLOT_RELEASE = 0;
  localparam int SLOT_ENQUEUE = 1;
  localparam int SLOT_HOST = 2;
  localparam int SLOT_FLUSH = 3;
  localparam int SLOT_READ = 4;

  typedef struct {
    int unsigned edge0;
    int          kind;
    int          sta;
    logic [7:0]  table_addr;
  } slot_op_t;

  // Flushes and station reads waiting on the AHB side. One cut by an AHB reset may or may not
  // be carried out by the core, so it is kept as abandoned until a later one is answered.
  typedef struct {
    int unsigned ticket;
    bit          flush;
    int          sta;
    bit          abandoned;
  } host_op_t;

  // accesses due at E1, E3 and E4 of one operation
  typedef struct {
    bit [2:0][PIPE_MACROS-1:0] required;
    bit [2:0][PIPE_MACROS-1:0] allowed;
    logic [2:0][NODE_W-1:0]    node;
  } access_plan_t;

  int                   macro_role [$];
  slot_op_t             slot_ops [$];
  host_op_t             host_ops [$];
  int                   station_nodes [STATIONS][$];
  int                   free_nodes [$];
  bit                   watched_at [HISTORY];
  bit [PIPE_MACROS-1:0] enabled_at [HISTORY];
  bit [PIPE_MACROS-1:0] required_at [HISTORY];
  bit [PIPE_MACROS-1:0] allowed_at [HISTORY];
  logic                 written_at [HISTORY][PIPE_MACROS];
  logic [7:0]           address_at [HISTORY][PIPE_MACROS];
  logic [7:0]           due_address_at [HISTORY][PIPE_MACROS];
  int unsigned          accesses_checked = 0;

  function automatic string macro_name(int role);
    if (role == TABLE_LOW) return "queue table lo macro";
    if (role == TABLE_HIGH) return "queue table hi macro";
    return $sformatf("pool bank %0d %s macro", role / 2, role % 2 ? "hi" : "lo");
  endfunction

  function automatic string access_kind(logic write);
    return write === 1'b1 ? "write" : "read";
  endfunction

  function automatic bit name_has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The RTL and both netlists keep the macro instance names.
  function automatic int macro_role_of(string name);
    int bank = -1;
    for (int b = 0; b < 4; b++) begin
      if (name_has(name, $sformatf("g_bank[%0d]", b))) bank = b;
    end
    if (name_has(name, "u_pool") && bank >= 0) begin
      if (name_has(name, "u_low")) return 2 * bank;
      if (name_has(name, "u_high")) return 2 * bank + 1;
    end
    if (name_has(name, "u_table")) begin
      if (name_has(name, "u_low")) return TABLE_LOW;
      if (name_has(name, "u_high")) return TABLE_HIGH;
    end
    if (name_has(name, "u_param")) return PARAM_MACRO;
    if (name_has(name, "u_calendar.u_calendar")) return CALENDAR_MACRO;
    return UNKNOWN_MACRO;
  endfunction

  // A macro that cannot be named fails the run, so the check never passes by being skipped.
  function automatic void map_macros();
    bit [PIPE_MACROS-1:0] found = '0;
    int param_found = 0;
    int calendar_found = 0;
    int role;
    macro_role.delete();
    foreach (sram_access::names[i]) begin
      role = macro_role_of(sram_access::names[i]);
      if (role == UNKNOWN_MACRO) begin
        fail($sformatf("no role known for the SRAM model at %s", sram_access::names[i]));
      end else if (role >= 0) begin
        if (found[role]) begin
          fail($sformatf("two SRAM models taken for the %s", macro_name(role)));
        end
        found[role] = 1'b1;
      end
      param_found += role == PARAM_MACRO;
      calendar_found += role == CALENDAR_MACRO;
      macro_role.push_back(role);
    end
    if (found != '1) begin
      fail($sformatf("only %0d of the %0d pool and queue-table macros found", $countones(found), PIPE_MACROS));
    end
    if (param_found != 1 || calendar_found != 1) begin
      fail($sformatf("%0d TWT parameter and %0d calendar macros found, expected one of each", param_found, calendar_found));
    end
    sram_access::watching = 1'b1;
  endfunction

  // lists and free list as after the initialization pass
  function automatic void clear_nodes();
    for (int s = 0; s < STATIONS; s++) begin
      station_nodes[s].delete();
      station_nodes[s].push_back(s);
    end
    free_nodes.delete();
    for (int n = STATIONS; n < NODES; n++) begin
      free_nodes.push_back(n);
    end
    slot_ops.delete();
    host_ops.delete();
    for (int h = 0; h < HISTORY; h++) begin
      watched_at[h] = 1'b0;
      enabled_at[h] = '0;
      required_at[h] = '0;
      allowed_at[h] = '0;
    end
  endfunction

  function automatic void push_slot_op(int unsigned edge0, int kind, int sta);
    slot_op_t op;
    op.edge0 = edge0;
    op.kind = kind;
    op.sta = sta;
    op.table_addr = 8'(sta);
    slot_ops.push_back(op);
  endfunction

  // host operations as the AHB master issues them
  function automatic void host_issued(int unsigned ticket, bit write, logic [13:0] address,
                                      logic [31:0] wdata, logic [2:0] size);
    host_op_t host;
    bit station_read = !write && address >= 14'h2000 && address[4:0] >= STA_QCOUNT;
    if (size != 3'd2 || !(station_read || (write && address == REG_FLUSH))) begin
      return;
    end
    host.ticket = ticket;
    host.flush = write;
    host.sta = write ? int'(wdata[7:0]) : int'((address - 14'h2000) >> 5);
    host.abandoned = 1'b0;
    host_ops.push_back(host);
  endfunction

  function automatic void host_answered(int unsigned ticket, int result);
    if (result == AHB_ABORTED || result == AHB_TIMED_OUT) begin
      foreach (host_ops[i]) begin
        if (host_ops[i].ticket == ticket) host_ops[i].abandoned = 1'b1;
      end
      return;
    end
    while (host_ops.size() > 0 && host_ops[0].ticket <= ticket) begin
      void'(host_ops.pop_front());
    end
  endfunction

  function automatic bit [PIPE_MACROS-1:0] pool_pair(int node, bit low, bit high);
    bit [PIPE_MACROS-1:0] mask = '0;
    mask[2 * (node / 256)] = low;
    mask[2 * (node / 256) + 1] = high;
    return mask;
  endfunction

  // Release and flush read the head, enqueue the free head, at E3. Release frees the head,
  // enqueue and flush write the reserved node, at E4. A flush needs only the hi half, where the
  // link is, so its lo half may be enabled or not.
  function automatic access_plan_t plan_slot(int kind, int sta, bit granted);
    access_plan_t plan;
    int head = station_nodes[sta][0];
    int reserved = station_nodes[sta][station_nodes[sta].size() - 1];
    bit nonempty = station_nodes[sta].size() > 1;
    plan.required = '0;
    plan.allowed = '0;
    plan.node = '0;
    plan.required[0] = TABLE_PAIR;
    case (kind)
      SLOT_RELEASE: begin
        if (nonempty) begin
          plan.required[1] = pool_pair(head, 1'b1, 1'b1);
          plan.node[1] = NODE_W'(head);
        end
        if (nonempty && granted) begin
          plan.required[2] = pool_pair(head, 1'b0, 1'b1) | TABLE_PAIR;
          plan.node[2] = NODE_W'(head);
        end
      end
      SLOT_ENQUEUE: begin
        if (free_nodes.size() > 0) begin
          plan.required[1] = pool_pair(free_nodes[0], 1'b0, 1'b1);
          plan.node[1] = NODE_W'(free_nodes[0]);
        end
        plan.required[2] = pool_pair(reserved, 1'b1, 1'b1) | TABLE_PAIR;
        plan.node[2] = NODE_W'(reserved);
      end
      SLOT_FLUSH: begin
        if (nonempty) begin
          plan.required[1] = pool_pair(head, 1'b0, 1'b1);
          plan.allowed[1] = pool_pair(head, 1'b1, 1'b0);
          plan.node[1] = NODE_W'(head);
          plan.required[2] = pool_pair(reserved, 1'b0, 1'b1) | TABLE_PAIR;
          plan.allowed[2] = pool_pair(reserved, 1'b1, 1'b0);
          plan.node[2] = NODE_W'(reserved);
        end
      end
      default: begin
      end
    endcase
    plan.allowed |= plan.required;
    return plan;
  endfunction

  function automatic int unsigned plan_edge(int unsigned edge0, int step);
    return edge0 + (step == 0 ? 1 : step + 2);
  endfunction

  function automatic bit plan_seen(access_plan_t plan, int unsigned edge0);
    bit [PIPE_MACROS-1:0] enabled;
    for (int step = 1; step < 3; step++) begin
      enabled = enabled_at[plan_edge(edge0, step) % HISTORY];
      // E3 is also E1 of an operation in the next slot, whose queue-table read is not this one's.
      if (step == 1) begin
        enabled &= ~TABLE_PAIR;
      end
      if ((plan.required[step] & ~enabled) != '0 || (enabled & ~plan.allowed[step]) != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A host operation takes the first waiting one of its station. An abandoned one ahead of it is
  // passed over when its accesses are not the ones seen.
  function automatic int host_kind(ref slot_op_t op);
    host_op_t host;
    int kind;
    for (int i = 0; i < host_ops.size(); i++) begin
      host = host_ops[i];
      kind = host.flush ? SLOT_FLUSH : SLOT_READ;
      if (8'(host.sta) === op.table_addr &&
          (!host.abandoned || i == host_ops.size() - 1 || plan_seen(plan_slot(kind, host.sta, 1'b0), op.edge0))) begin
        for (int j = 0; j <= i; j++) void'(host_ops.pop_front());
        op.sta = host.sta;
        return kind;
      end
      if (!host.abandoned) break;
    end
    fail($sformatf("queue table read at edge %0d for station %0d with no release, enqueue, flush or station read in its slot",
                   op.edge0 + 1, op.table_addr));
    return SLOT_READ;
  endfunction

  function automatic void apply_slot(int kind, int sta, bit granted);
    int head;
    case (kind)
      SLOT_ENQUEUE: begin
        if (free_nodes.size() == 0) begin
          fail("bench: enqueue with no free node in the node model");
        end else begin
          station_nodes[sta].push_back(free_nodes.pop_front());
        end
      end
      SLOT_RELEASE: begin
        if (granted && station_nodes[sta].size() > 1) begin
          free_nodes.push_front(station_nodes[sta].pop_front());
        end
      end
      SLOT_FLUSH: begin
        if (station_nodes[sta].size() > 1) begin
          head = station_nodes[sta][0];
          for (int i = station_nodes[sta].size() - 1; i >= 1; i--) begin
            free_nodes.push_front(station_nodes[sta][i]);
          end
          station_nodes[sta].delete();
          station_nodes[sta].push_back(head);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Judged at E5, when a release's outcome is out, so every operation ahead is already applied.
  function automatic void judge_slot(slot_op_t op);
    access_plan_t plan;
    int unsigned slot;
    int kind = op.kind;
    bit granted = 1'b0;
    if (kind == SLOT_RELEASE) begin
      granted = mac_rel_valid === 1'b1 && mac_rel_status === REL_GRANTED;
    end
    if (kind == SLOT_HOST) begin
      kind = host_kind(op);
    end
    plan = plan_slot(kind, op.sta, granted);
    for (int step = 0; step < 3; step++) begin
      slot = plan_edge(op.edge0, step) % HISTORY;
      if ((allowed_at[slot] & plan.allowed[step]) != '0) begin
        fail($sformatf("bench: two operations claim one macro at edge %0d", plan_edge(op.edge0, step)));
      end
      required_at[slot] |= plan.required[step];
      allowed_at[slot] |= plan.allowed[step];
      for (int m = 0; m < PIPE_MACROS; m++) begin
        if (plan.allowed[step][m]) begin
          due_address_at[slot][m] = m >= TABLE_LOW ? 8'(op.sta) : plan.node[step][7:0];
        end
      end
    end
    apply_slot(kind, op.sta, granted);
  endfunction

  // Reads fall on the edges after accepting edges and writes on accepting edges.
  function automatic void check_enables(int unsigned at);
    int unsigned slot = at % HISTORY;
    bit write_edge = at % 2 == accept_parity;
    if (!watched_at[slot]) begin
      return;
    end
    for (int m = 0; m < PIPE_MACROS; m++) begin
      if (enabled_at[slot][m] && !allowed_at[slot][m]) begin
        fail($sformatf("%s enabled at edge %0d (%s of word %0d), where no operation addresses it",
                       macro_name(m), at, access_kind(written_at[slot][m]), address_at[slot][m]));
      end else if (!enabled_at[slot][m] && required_at[slot][m]) begin
        fail($sformatf("%s not enabled at edge %0d for its %s of word %0d",
                       macro_name(m), at, access_kind(write_edge), due_address_at[slot][m]));
      end else if (enabled_at[slot][m]) begin
        accesses_checked++;
        if (written_at[slot][m] !== write_edge || address_at[slot][m] !== due_address_at[slot][m]) begin
          fail($sformatf("%s at edge %0d: %s of word %0d, expected a %s of word %0d", macro_name(m), at,
                         access_kind(written_at[slot][m]), address_at[slot][m],
                         access_kind(write_edge), due_address_at[slot][m]));
        end
      end
    end
  endfunction

  // Parameter and calendar macros
  // The specification gives these accesses no edge, so each is held to a window. The
  // initialization pass writes every word of both macros and reads none. An AHB access to AGREE,
  // RATE, SCHED or WAKEPOS of station s may read word s of both macros from its address phase to
  // its answer, and an AGREE or RATE write may write parameter word s. A station event may read
  // parameter word s until its entry changes. Each window also requires what its access needs: a
  // parameter read for each of the four registers and for a trigger, a parameter write for an
  // AGREE or RATE write, and a calendar read for WAKEPOS, whose P[22:0] lie in calendar word s.
  // Once the walk may run, after a CAL_EN write of 1 or a station request, any word may be
  // accessed at any edge, so until the next core reset only the requirements are checked.
  typedef struct {
    int          sta;
    bit          register_access;
    bit          needs_param_read;
    bit          needs_param_write;
    bit          needs_calendar_read;
    bit          may_write;
    int unsigned ticket;
    int unsigned close_edge;
    bit          judged;
    bit          aborted;
    bit          param_read;
    bit          param_written;
    bit          calendar_read;
    string       what;
  } side_window_t;

  side_window_t      side_windows [$];
  bit                calendar_walks = 1'b0;
  bit                pass_pending = 1'b1;
  bit [STATIONS-1:0] pass_param_words = '0;
  bit [STATIONS-1:0] pass_calendar_words = '0;
  int unsigned       side_accesses_checked = 0;
  int unsigned       side_accesses_free = 0;

  function automatic void clear_side();
    side_windows.delete();
    calendar_walks = 1'b0;
    pass_pending = 1'b1;
    pass_param_words = '0;
    pass_calendar_words = '0;
  endfunction

  function automatic side_window_t new_side_window(int s, string what);
    side_window_t window;
    window.sta = s;
    window.register_access = 1'b0;
    window.needs_param_read = 1'b0;
    window.needs_param_write = 1'b0;
    window.needs_calendar_read = 1'b0;
    window.may_write = 1'b0;
    window.ticket = 0;
    window.close_edge = NEVER;
    window.judged = 1'b0;
    window.aborted = 1'b0;
    window.param_read = 1'b0;
    window.param_written = 1'b0;
    window.calendar_read = 1'b0;
    window.what = what;
    return window;
  endfunction

  function automatic void side_register_issued(int unsigned ticket, bit write, logic [13:0] address,
                                               logic [31:0] wdata, logic [2:0] size);
    side_window_t window;
    logic [4:0] offset = address[4:0];
    int s = int'((address - 14'h2000) >> 5);
    if (size != 3'd2) begin
      return;
    end
    if (write && ((address == REG_CTRL && wdata[0]) || (address == REG_STA_REQ && wdata[9:8] inside {2'd1, 2'd2}))) begin
      calendar_walks = 1'b1;
    end
    if (address < 14'h2000 || address[1:0] != 2'b00 || offset > STA_WAKEPOS) begin
      return;
    end
    window = new_side_window(s, $sformatf("AHB %s of register %h of station %0d", write ? "write" : "read", offset, s));
    window.register_access = 1'b1;
    window.ticket = ticket;
    window.may_write = write && (offset == STA_AGREE || offset == STA_RATE);
    window.needs_param_read = 1'b1;
    window.needs_param_write = window.may_write;
    window.needs_calendar_read = !write && offset == STA_WAKEPOS;
    side_windows.push_back(window);
  endfunction

  // An access cut by an AHB reset may still be carried out by the core, before the next one.
  function automatic void side_register_answered(int unsigned ticket, int result);
    foreach (side_windows[i]) begin
      if (!side_windows[i].register_access || side_windows[i].close_edge != NEVER) begin
        continue;
      end
      if (side_windows[i].ticket == ticket && (result == AHB_ABORTED || result == AHB_TIMED_OUT)) begin
        side_windows[i].aborted = 1'b1;
      end else if (side_windows[i].ticket == ticket) begin
        side_windows[i].close_edge = edge_now + 4;
        side_windows[i].judged = result == AHB_OKAY;
      end else if (side_windows[i].aborted && side_windows[i].ticket < ticket) begin
        side_windows[i].close_edge = edge_now + 4;
      end
    end
  endfunction

  function automatic void side_event(int unsigned now, int s, bit doze);
    side_window_t window = new_side_window(s, $sformatf("%s of station %0d taken at edge %0d",
                                                        doze ? "doze" : "trigger", s, now));
    window.needs_param_read = !doze;
    window.close_edge = now + EVENT_CYCLES + 4;
    window.judged = !doze;
    side_windows.push_back(window);
  endfunction

  // A cut access may have reached the core with some of its address bits cleared.
  function automatic bit side_covers(side_window_t window, logic [7:0] word);
    return window.sta == int'(word) || (window.aborted && (int'(word) & ~window.sta) == 0);
  endfunction

  function automatic void judge_side_access(int role, logic write, logic [7:0] word);
    bit param = role == PARAM_MACRO;
    bit matched = 1'b0;
    string name = param ? "TWT parameter macro" : "calendar macro";
    if (!checks_on || rst_n !== 1'b1) begin
      return;
    end
    side_accesses_checked++;
    if (!phase_known) begin
      if (write !== 1'b1) begin
        fail($sformatf("%s read at word %0d during the initialization pass", name, word));
      end else if (param) begin
        pass_param_words[word] = 1'b1;
      end else begin
        pass_calendar_words[word] = 1'b1;
      end
      return;
    end
    foreach (side_windows[i]) begin
      if (!side_covers(side_windows[i], word)) begin
        continue;
      end
      if (param && write === 1'b0) begin
        side_windows[i].param_read = 1'b1;
        matched = 1'b1;
      end else if (param && write === 1'b1 && side_windows[i].may_write) begin
        side_windows[i].param_written = 1'b1;
        matched = 1'b1;
      end else if (!param && write === 1'b0 && side_windows[i].register_access) begin
        side_windows[i].calendar_read = 1'b1;
        matched = 1'b1;
      end
    end
    if (!matched && calendar_walks) begin
      side_accesses_free++;
    end else if (!matched) begin
      fail($sformatf("%s enabled at edge %0d (%s of word %0d), where no operation addresses it",
                     name, edge_now, access_kind(write), word));
    end
  endfunction

  function automatic void retire_side_windows();
    side_window_t window;
    if (pass_pending && phase_known && checks_on) begin
      pass_pending = 1'b0;
      if (pass_param_words != '1 || pass_calendar_words != '1) begin
        fail($sformatf("the initialization pass wrote %0d of the parameter words and %0d of the calendar words",
                       $countones(pass_param_words), $countones(pass_calendar_words)));
      end
    end
    for (int i = side_windows.size() - 1; i >= 0; i--) begin
      window = side_windows[i];
      if (window.close_edge >= edge_now) begin
        continue;
      end
      if (window.judged && window.needs_param_read && !window.param_read) begin
        fail($sformatf("%s without a read of parameter word %0d", window.what, window.sta));
      end
      if (window.judged && window.needs_param_write && !window.param_written) begin
        fail($sformatf("%s without a write of parameter word %0d", window.what, window.sta));
      end
      if (window.judged && window.needs_calendar_read && !window.calendar_read) begin
        fail($sformatf("%s without a read of calendar word %0d", window.what, window.sta));
      end
      side_windows.delete(i);
    end
  endfunction

  // The models record at the rising edge, so the accesses are taken at the falling edge after it.
  always @(negedge clk) begin
    sram_access::access_t access;
    int unsigned slot;
    int role;
    bit watch;
    slot = edge_now % HISTORY;
    watch = checks_on && phase_known && rst_n === 1'b1 && edge_now >= ports_open_edge;
    watched_at[slot] = watch;
    enabled_at[slot] = '0;
    required_at[slot] = '0;
    allowed_at[slot] = '0;
    while (sram_access::accesses.size() > 0) begin
      access = sram_access::accesses.pop_front();
      role = macro_role[access.index];
      if (role >= 0) begin
        enabled_at[slot][role] = 1'b1;
        written_at[slot][role] = access.write;
        address_at[slot][role] = access.addr;
      end else begin
        judge_side_access(role, access.write, access.addr);
      end
    end
    retire_side_windows();
    if (watch) begin
      // a queue-table read with no release or enqueue in its slot is a host operation
      if (enabled_at[slot][TABLE_LOW] && written_at[slot][TABLE_LOW] === 1'b0 &&
          !(slot_ops.size() > 0 && slot_ops[slot_ops.size() - 1].edge0 == edge_now - 1)) begin
        push_slot_op(edge_now - 1, SLOT_HOST, 0);
        slot_ops[slot_ops.size() - 1].table_addr = address_at[slot][TABLE_LOW];
      end
      while (slot_ops.size() > 0 && slot_ops[0].edge0 + 5 <= edge_now) begin
        judge_slot(slot_ops.pop_front());
      end
    end
    if (edge_now >= CHECK_LAG) begin
      check_enables(edge_now - CHECK_LAG);
    end
  end

  // handshakes and slots
  function automatic void commit_enqueue(int s, frame_t frame, int unsigned slot);
    frame.slot = slot;
    station_frames[s].push_back(frame);
    if (trace) begin
      $display("TRACE enqueue slot=%0d sta=%0d ac=%0d desc=%h", slot, s, frame.ac, frame.desc);
    end
  endfunction

  function automatic void collect_handshakes(int unsigned now);
    bit dma_take = dma_valid === 1'b1 && dma_ready === 1'b1;
    bit rel_take = mac_rel_req_valid === 1'b1 && mac_rel_req_ready === 1'b1;
    bit evt_take = mac_evt_valid === 1'b1 && mac_evt_ready === 1'b1;
    bit any_ready = dma_ready === 1'b1 || mac_rel_req_ready === 1'b1 || mac_evt_ready === 1'b1;
    frame_t frame;
    release_t rel;
    bit accepting;

    if (any_ready && !phase_known) begin
      phase_known = 1'b1;
      accept_parity = now % 2;
      ports_open_edge = now;
    end
    accepting = phase_known && now % 2 == accept_parity;
    if (phase_known && !accepting && any_ready) begin
      fail("a ready is high before an edge that is not an accepting edge");
    end
    accepting_at[now % HISTORY] = accepting;
    waiting_at[now % HISTORY] = enqueue_waiting;
    rel_valid_at[now % HISTORY] = mac_rel_req_valid === 1'b1;
    rel_taken_at[now % HISTORY] = rel_take;
    rel_refused_at[now % HISTORY] = 1'b0;

    if ((dma_take || rel_take || evt_take) && first_accept_edge == NEVER) begin
      first_accept_edge = now;
    end

    if (rel_take) begin
      rel.edge0 = now;
      rel.sta = mac_rel_req_sta;
      pending_releases.push_back(rel);
      push_slot_op(now, SLOT_RELEASE, mac_rel_req_sta);
      if (rel_items.size() > 0) void'(rel_items.pop_front());
      rel_accepted++;
      last_rel_edge = now;
      if (window_open) ops_in_window++;
    end

    if (accepting && enqueue_waiting) begin
      if (dma_take) begin
        fail("dma_ready high while an accepted enqueue still waits for its slot");
      end
      if (!rel_take) begin
        commit_enqueue(waiting_station, waiting_frame, now);
        push_slot_op(now, SLOT_ENQUEUE, waiting_station);
        enqueue_waiting = 1'b0;
        if (window_open) ops_in_window++;
      end
    end

    if (dma_take) begin
      if (free_model + flush_credit <= 0) begin
        fail("enqueue accepted while no free node is left");
      end
      free_model--;
      frame.desc = dma_desc;
      frame.ac = dma_ac;
      frame.slot = now;
      if (dma_items.size() > 0) void'(dma_items.pop_front());
      dma_accepted++;
      last_dma_edge = now;
      if (rel_take) begin
        enqueue_waiting = 1'b1;
        waiting_frame = frame;
        waiting_station = dma_sta;
      end else begin
        commit_enqueue(dma_sta, frame, now);
        push_slot_op(now, SLOT_ENQUEUE, dma_sta);
        if (window_open) ops_in_window++;
      end
    end

    if (evt_take) begin
      if (evt_items.size() > 0) void'(evt_items.pop_front());
      evt_accepted++;
      station_event(now, mac_evt_sta, mac_evt_kind);
      side_event(now, mac_evt_sta, mac_evt_kind);
    end

    if (window_open && accepting) begin
      if (window_first == NEVER) window_first = now;
      window_last = now;
    end
  endfunction

  // A release is held off only by the yield rule, whose slot is E6 of a refused release.
  function automatic void check_yield(int unsigned now);
    int unsigned slot = now - 6;
    if (now < 16 || !accepting_at[slot % HISTORY] || slot <= core_release_edge + INIT_CYCLES + 8) begin
      return;
    end
    if (rel_valid_at[slot % HISTORY] && !rel_taken_at[slot % HISTORY] &&
        !rel_refused_at[(slot - 6) % HISTORY]) begin
      fail($sformatf("release presented at edge %0d was not taken and no release refused at edge %0d explains it",
                     slot, slot - 6));
    end
    if (rel_refused_at[(slot - 6) % HISTORY] && waiting_at[slot % HISTORY] && rel_taken_at[slot % HISTORY]) begin
      fail($sformatf("release refused at edge %0d: a release took the yield slot at edge %0d from a waiting enqueue",
                     slot - 6, slot));
    end
  endfunction

  function automatic void clear_model();
    for (int s = 0; s < STATIONS; s++) begin
      station_frames[s].delete();
      station_records[s].delete();
      expected_notices[s].delete();
      loose_notices[s].delete();
      sched_on[s] = 1'b0;
      loose[s] = 1'b0;
      agree_reg[s] = '0;
      rate_reg[s] = '0;
      sp_open_seen[s] = 1'b0;
      ever_enabled[s] = 1'b0;
      enabled_now[s] = 1'b0;
    end
    notices_outstanding = 0;
    late_arm_possible = 1'b0;
    previous_arm_wake = 0;
    staged_wake = '0;
    pending_releases.delete();
    clear_nodes();
    clear_side();
    enqueue_waiting = 1'b0;
    free_model = POOL_CAPACITY;
    flush_credit = 0;
    txop_limit_reg = 16'hFFFF;
    ctrl_reg = 32'h0000_0A00;
    dropped_model = 0;
    phase_known = 1'b0;
    first_accept_edge = NEVER;
    for (int h = 0; h < HISTORY; h++) begin
      rel_refused_at[h] = 1'b0;
      rel_taken_at[h] = 1'b0;
      rel_valid_at[h] = 1'b0;
      accepting_at[h] = 1'b0;
    end
  endfunction

  // monitor
  always @(posedge clk) begin
    edge_now++;
    tsf_at[edge_now % HISTORY] = mac_tsf;
    if (checks_on) begin
      if ($isunknown({dma_ready, mac_rel_req_ready, mac_evt_ready, mac_rel_valid, mac_sp_valid})) begin
        fail($sformatf("a ready or valid output is unknown (dma_ready %b, mac_rel_req_ready %b, mac_evt_ready %b, mac_rel_valid %b, mac_sp_valid %b)",
                       dma_ready, mac_rel_req_ready, mac_evt_ready, mac_rel_valid, mac_sp_valid));
      end
      if (!rst_n && edge_now >= zero_outputs_from) begin
        if (dma_ready || mac_rel_req_ready || mac_evt_ready) begin
          fail("a ready is high while rst_n is low");
        end
        if (mac_rel_valid || mac_sp_valid || mac_rel_desc != '0 || mac_sp_sta != '0) begin
          fail("a mac output is not zero after the first edge of a core reset");
        end
      end
      collect_response(edge_now);
      collect_notice(edge_now);
      check_notice_deadlines(edge_now);
      collect_handshakes(edge_now);
      check_yield(edge_now);
      if (tsf_at[edge_now % HISTORY] != tsf_at[(edge_now - 1) % HISTORY]) begin
        tsf_changed(edge_now, tsf_at[edge_now % HISTORY]);
      end
    end
    if (core_reset_pending) begin
      core_reset_pending = 1'b0;
      clear_model();
      if (trace) begin
        $display("TRACE reset edge=%0d", edge_now);
      end
      zero_outputs_from = edge_now + 1;
    end
  end

  // AHB monitor
  // While hresetn is low a master sees ready and OKAY from the second hclk edge of the reset, or
  // from the third where the slave's state is arbitrary (at power-up and after a scan shift) and
  // where the reset falls again at the edge after an address phase kept across the last release.
  bit      ahb_trace = 1'b0;
  bit      ahb_state_arbitrary = 1'b1;
  bit      ahb_kept_pending = 1'b0;
  realtime ahb_kept_at = 0.0;
  bit      ahb_kept_returned = 1'b0;
  realtime hreset_fell_at = 0.0;
  int      hreset_edges = 0;

  always @(negedge hresetn) begin
    hreset_fell_at = $realtime;
    ahb_kept_returned = ahb_kept_pending;
  end

  always @(posedge hresetn) begin
    ahb_state_arbitrary = 1'b0;
  end

  always @(posedge hclk) begin
    if (ahb_trace) begin
      $display("TRACE hclk=%0d hresetn=%0d hsel=%0d htrans=%0d haddr=%h hwrite=%0d hreadyout=%0d hresp=%0d hrdata=%h",
               hclk_now, hresetn, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
    if (scan_en) begin
      ahb_state_arbitrary = 1'b1;
    end

    // An edge at the instant that hresetn falls is not counted as an edge of the reset.
    if (hresetn) begin
      hreset_edges = 0;
      ahb_kept_returned = 1'b0;
    end else if ($realtime > hreset_fell_at) begin
      hreset_edges++;
    end
    if ($realtime > ahb_kept_at) begin
      ahb_kept_pending = 1'b0;
    end
    if (ahb_checks_on && !hresetn && hreset_edges >= (ahb_state_arbitrary || ahb_kept_returned ? 3 : 2)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB slave shows hreadyout %b, hresp %b at hclk edge %0d of a reset while hresetn is low%s",
                       ahb_hreadyout, ahb_hresp, hreset_edges, ahb_state_arbitrary ? " (arbitrary start)" : ""));
      end
    end
  end

  // drivers
  always @(negedge clk) begin
    if (dma_items.size() > 0 && dma_items[0].not_before <= edge_now + 1) begin
      dma_valid <= 1'b1;
      dma_sta <= dma_items[0].sta;
      dma_ac <= dma_items[0].ac;
      dma_desc <= dma_items[0].desc;
    end else begin
      dma_valid <= 1'b0;
      dma_sta <= '0;
      dma_ac <= '0;
      dma_desc <= '0;
    end

    if (rel_items.size() > 0 && rel_items[0].not_before <= edge_now + 1) begin
      mac_rel_req_valid <= 1'b1;
      mac_rel_req_sta <= rel_items[0].sta;
    end else begin
      mac_rel_req_valid <= 1'b0;
      mac_rel_req_sta <= '0;
    end

    if (evt_items.size() > 0 && evt_items[0].not_before <= edge_now + 1) begin
      mac_evt_valid <= 1'b1;
      mac_evt_sta <= evt_items[0].sta;
      mac_evt_kind <= evt_items[0].kind;
    end else begin
      mac_evt_valid <= 1'b0;
      mac_evt_sta <= '0;
      mac_evt_kind <= 1'b0;
    end

    if (tsf_running) begin
      tsf_count++;
      if (tsf_count >= cycles_per_us + tsf_stretch) begin
        tsf_count = 0;
        tsf_stretch = 0;
        mac_tsf <= mac_tsf + 1;
      end
    end
  end

  // stimulus tasks
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  // One TSF step by hand, with the driver stopped, which the block registers at edge `at`.
  task automatic step_tsf_at(int unsigned at);
    while (edge_now + 1 < at) @(negedge clk);
    mac_tsf <= mac_tsf + 1;
  endtask

  task automatic enqueue(int s, int length, int ac = -1, bit reserved_ones = 1'b0,
                         int unsigned not_before = 0);
    dma_item_t item;
    item.not_before = not_before;
    item.sta = s[7:0];
    item.ac = ac < 0 ? 2'($urandom_range(3)) : 2'(ac);
    item.desc = make_desc(length, reserved_ones);
    dma_items.push_back(item);
  endtask

  task automatic enqueue_desc(int s, int ac, logic [DESC_W-1:0] desc, int unsigned not_before = 0);
    dma_item_t item;
    item.not_before = not_before;
    item.sta = s[7:0];
    item.ac = 2'(ac);
    item.desc = desc;
    dma_items.push_back(item);
  endtask

  task automatic request_release(int s, int unsigned not_before = 0);
    mac_item_t item;
    item.not_before = not_before;
    item.sta = s[7:0];
    item.kind = 1'b0;
    rel_items.push_back(item);
  endtask

  task automatic station_request(int s, bit doze, int unsigned not_before = 0);
    mac_item_t item;
    item.not_before = not_before;
    item.sta = s[7:0];
    item.kind = doze;
    evt_items.push_back(item);
  endtask

  // Trigger an SP and wait for its open notification, as a MAC would before asking.
  task automatic open_sp(int s);
    int announced = open_notices[s];
    int waited = 0;
    station_request(s, 1'b0);
    while (open_notices[s] == announced && waited < 2 * EVENT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (open_notices[s] == announced) begin
      fail($sformatf("trigger of station %0d never announced", s));
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while ((dma_items.size() > 0 || rel_items.size() > 0 || evt_items.size() > 0 ||
            pending_releases.size() > 0 || enqueue_waiting) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d enqueues, %0d releases, %0d events left)",
                     limit, dma_items.size(), rel_items.size(), evt_items.size()));
      dma_items.delete();
      rel_items.delete();
      evt_items.delete();
    end
    clocks(8);
  endtask

  task automatic wait_tsf(longint unsigned target);
    while (tsf_at[edge_now % HISTORY] < target) begin
      @(negedge clk);
    end
  endtask

  function automatic longint unsigned tsf_now();
    return tsf_at[edge_now % HISTORY];
  endfunction

  function automatic int unsigned next_accepting_edge(int unsigned after);
    int unsigned candidate = after + 1;
    if (candidate % 2 != accept_parity) begin
      candidate++;
    end
    return candidate;
  endfunction

  // AHB master
  bit ahb_busy = 1'b0;
  int unsigned ahb_ticket_next = 0;
  int unsigned ahb_ticket_serving = 0;
  int unsigned ahb_wait_cycles = 0;
  realtime     ahb_address_at = 0.0;
  int unsigned ahb_done_edge = 0;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_transfer(bit write, logic [13:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output int result,
                              input logic [2:0] size = 3'd2);
    int waited = 0;
    bit error_cycle = 1'b0;
    int unsigned ticket = ahb_ticket_next++;

    // Callers take the bus in the order they asked for it.
    while (ahb_busy || ticket != ahb_ticket_serving) @(negedge hclk);
    ahb_busy = 1'b1;
    rdata = '0;
    result = AHB_ABORTED;
    @(negedge hclk);
    if (!hresetn) begin
      ahb_busy = 1'b0;
      ahb_ticket_serving++;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        ahb_busy = 1'b0;
        ahb_ticket_serving++;
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase at %h never ended", address));
        ahb_idle();
        result = AHB_TIMED_OUT;
        ahb_busy = 1'b0;
        ahb_ticket_serving++;
        return;
      end
    end
    ahb_address_at = $realtime;
    host_issued(ticket, write, address, wdata, size);
    side_register_issued(ticket, write, address, wdata, size);

    // data phase
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = wdata;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result = AHB_ABORTED;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          if (!error_cycle) begin
            fail($sformatf("AHB ERROR at %h without its first cycle", address));
          end
          result = AHB_ERROR;
        end else begin
          result = AHB_OKAY;
          rdata = ahb_hrdata;
        end
        break;
      end
      error_cycle = ahb_hresp === 1'b1;
      if (++waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB data phase at %h never ended", address));
        result = AHB_TIMED_OUT;
        break;
      end
    end
    host_answered(ticket, result);
    side_register_answered(ticket, result);
    follow_register(write, address, wdata, rdata, result, size);
    ahb_wait_cycles = waited;
    ahb_done_edge = edge_now;
    ahb_busy = 1'b0;
    ahb_ticket_serving++;
    if (trace) begin
      $display("TRACE ahb edge=%0d write=%0d address=%h wdata=%h rdata=%h result=%0d wait=%0d",
               edge_now, write, address, wdata, rdata, result, waited);
    end
  endtask

  task automatic ahb_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int result;
    ahb_transfer(1'b1, address, data, rdata, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("AHB write of %h to %h answered %0d", data, address, result));
    end
  endtask

  task automatic ahb_read(logic [13:0] address, output logic [31:0] data);
    int result;
    ahb_transfer(1'b0, address, '0, data, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("AHB read of %h answered %0d", address, result));
    end
  endtask

  task automatic ahb_expect(logic [13:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic ahb_expect_error(bit write, logic [13:0] address, logic [31:0] wdata,
                                  logic [2:0] size = 3'd2);
    logic [31:0] rdata;
    int result;
    ahb_transfer(write, address, wdata, rdata, result, size);
    if (result != AHB_ERROR) begin
      fail($sformatf("AHB %s at %h size %0d answered %0d, expected ERROR",
                     write ? "write" : "read", address, size, result));
    end
  endtask

  function automatic logic [13:0] station_address(int s, logic [4:0] offset);
    return 14'h2000 + 14'(s * 32) + 14'(offset);
  endfunction

  // configuration
  task automatic set_ctrl(int slot_shift, bit calendar_on);
    logic [31:0] value = {19'd0, 5'(slot_shift), 7'd0, calendar_on};
    ahb_write(REG_CTRL, value);
    ctrl_reg = value;
  endtask

  task automatic set_txop(int limit);
    ahb_write(REG_TXOP, 32'(limit));
    txop_limit_reg = 16'(limit);
  endtask

  task automatic configure_station(int s, int mantissa, int exponent, int duration_units, logic [7:0] code);
    logic [28:0] agree = {8'(duration_units), 5'(exponent), 16'(mantissa)};
    ahb_write(station_address(s, STA_AGREE), {3'd0, agree});
    ahb_write(station_address(s, STA_RATE), {24'd0, code});
    agree_reg[s] = agree;
    rate_reg[s] = code;
    track(s);
  endtask

  task automatic stage_wake(longint unsigned wake);
    ahb_write(REG_WAKE_LO, wake[31:0]);
    ahb_write(REG_WAKE_HI, wake[63:32]);
  endtask

  // A wake already past is allowed only where the run means it.
  task automatic enable_station(int s, longint unsigned wake, bit past = 1'b0);
    stage_wake(wake);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(s)});
    if (!past && wake < tsf_now() + 12) begin
      fail($sformatf("bench: wake %0d for station %0d is too close to TSF %0d", wake, s, tsf_now()));
    end
    sched_on[s] = 1'b1;
    sched_wake[s] = wake;
    track(s);
  endtask

  task automatic disable_station(int s);
    ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'(s)});
    sched_on[s] = 1'b0;
  endtask

  task automatic flush_station(int s);
    int count = station_frames[s].size();
    flush_credit += count;
    ahb_write(REG_FLUSH, {24'd0, 8'(s)});
    flush_credit -= count;
    free_model += count;
    station_frames[s].delete();
    if (trace) begin
      $display("TRACE flush edge=%0d sta=%0d count=%0d", edge_now, s, count);
    end
  endtask

  task automatic expect_free(int low, int high);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail("STATUS.INIT_DONE reads 0 after the initialization pass");
    end
    if (int'(data[25:16]) < low || int'(data[25:16]) > high) begin
      fail($sformatf("STATUS.FREE reads %0d, expected %0d to %0d", data[25:16], low, high));
    end
  endtask

  // STATUS.FREE after a core reset with traffic still running. How many enqueues are taken during
  // the reads depends on the clock ratio, so every one accepted since the reset may count.
  task automatic expect_free_since(int unsigned accepted);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail("STATUS.INIT_DONE reads 0 after the initialization pass");
    end
    if (int'(data[25:16]) < POOL_CAPACITY - int'(dma_accepted - accepted) || int'(data[25:16]) > POOL_CAPACITY) begin
      fail($sformatf("STATUS.FREE reads %0d with %0d enqueues accepted since the core reset", data[25:16],
                     dma_accepted - accepted));
    end
  endtask

  // Unlinks wait for the sweep to reach their slot, which takes a few thousand cycles. A read
  // takes at least 9 hclk cycles, so the reads span more clk cycles the faster clk runs.
  task automatic wait_calendar_idle(int reads = 400);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      ahb_read(REG_STATUS, data);
      if (data[1] === 1'b0) return;
    end
    fail($sformatf("STATUS.REQ_BUSY still 1 after %0d reads", reads));
  endtask

  task automatic expect_queue_registers(int s);
    int bytes = 0;
    int per_ac [4] = '{0, 0, 0, 0};
    for (int i = 0; i < station_frames[s].size(); i++) begin
      bytes += int'(station_frames[s][i].desc[79:64]);
      per_ac[station_frames[s][i].ac]++;
    end
    ahb_expect(station_address(s, STA_QCOUNT), 32'h0000_03FF, 32'(station_frames[s].size()));
    ahb_expect(station_address(s, STA_QBYTES), 32'h00FF_FFFF, 32'(bytes));
    ahb_expect(station_address(s, STA_QAC01), 32'h03FF_03FF, {6'd0, 10'(per_ac[1]), 6'd0, 10'(per_ac[0])});
    ahb_expect(station_address(s, STA_QAC23), 32'h03FF_03FF, {6'd0, 10'(per_ac[3]), 6'd0, 10'(per_ac[2])});
  endtask

  // resets
  task automatic check_readys_closed(string what);
    // let the asynchronous reset settle
    #0.05;
    if (dma_ready !== 1'b0 || mac_rel_req_ready !== 1'b0 || mac_evt_ready !== 1'b0) begin
      fail($sformatf("a ready is still high just after %s", what));
    end
  endtask

  // The output checks of a core reset start at its first edge, whatever an earlier reset left.
  // The pins change clear of every clock edge. Only the release waits for that, so a reset is
  // never shorter than asked.
  task automatic assert_core_reset(real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    core_reset_pending = 1'b1;
    zero_outputs_from = NEVER;
    check_readys_closed("rst_n fell");
    dma_items.delete();
    rel_items.delete();
    evt_items.delete();
    #(length_ns - 0.05);
    clear_of_edges();
    rst_n = 1'b1;
    core_release_edge = edge_now;
  endtask

  task automatic assert_ahb_reset(real length_ns);
    clear_of_edges();
    hresetn = 1'b0;
    #(length_ns);
    clear_of_edges();
    hresetn = 1'b1;
  endtask

  task automatic assert_both_resets(real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_pending = 1'b1;
    zero_outputs_from = NEVER;
    check_readys_closed("both resets fell");
    dma_items.delete();
    rel_items.delete();
    evt_items.delete();
    #(length_ns - 0.05);
    clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    core_release_edge = edge_now;
  endtask

  // What the slave shows after the first hclk edge of an AHB reset, a master samples at the second.
  task automatic check_ahb_reset_quiet(string what);
    @(posedge hclk);
    if (ahb_kept_returned) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    while (!hresetn) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("%s: hreadyout %b, hresp %b during the AHB reset", what, ahb_hreadyout, ahb_hresp));
      end
      @(negedge hclk);
    end
  endtask

  // Minimum reset length: 25 ns for either reset, held in ns because it is 20 clk cycles at
  // 1.25 ns but 22.5 at 1.111 ns.
  real reset_ns = 25.0;

  // Ports stay closed for the whole pass and open in the first slot after it.
  task automatic wait_ports_open();
    int unsigned release_edge = core_release_edge;
    first_accept_edge = NEVER;
    while (!phase_known && edge_now < release_edge + INIT_CYCLES + 64) begin
      @(negedge clk);
    end
    if (!phase_known) begin
      fail("no port opened after the initialization pass");
      return;
    end
    if (ports_open_edge < release_edge + INIT_CYCLES + 1) begin
      fail($sformatf("a port opened at edge %0d, %0d edges after rst_n rose, before the initialization pass ended",
                     ports_open_edge, ports_open_edge - release_edge));
    end
    if (ports_open_edge > release_edge + INIT_CYCLES + 8) begin
      fail($sformatf("ports opened %0d edges after rst_n rose", ports_open_edge - release_edge));
    end
  endtask

  task automatic start_bench();
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    scan_mode = test_name == "scan";
    trace = $test$plusargs("trace");
    ahb_trace = $test$plusargs("ahb_trace");
    void'($urandom(seed));
    clear_nodes();

    // Power-up: the resets start high and fall once every process has started, so that the
    // synchronizers' asynchronous clear sees an edge.
    #0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_ns / 2.0);
    map_macros();
    checks_on = 1'b1;
    core_reset_pending = 1'b1;
    #(reset_ns / 2.0);
    clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    core_release_edge = edge_now;
    tsf_running = 1'b1;
    wait_ports_open();
  endtask

  // background traffic on stations with open SPs
  bit reading = 1'b0;
  bit background_on = 1'b0;
  int background_stations [$];

  task automatic background_traffic();
    int s;
    while (background_on) begin
      @(negedge clk);
      if (!rst_n) continue;
      s = background_stations[$urandom_range(background_stations.size() - 1)];
      if (dma_items.size() < 4 && $urandom_range(99) < 30) begin
        enqueue(s, $urandom_range(1500, 64));
      end
      if (rel_items.size() < 2 && $urandom_range(99) < 30) begin
        request_release(s);
      end
    end
  endtask

  // runs
  // Workload: mixed traffic on scheduled and triggered SPs, then the two rate measurements
  task automatic run_workload();
    int scheduled [8] = '{16, 17, 18, 19, 20, 21, 22, 23};
    int triggered [4] = '{30, 31, 32, 33};
    int silent [4] = '{40, 41, 42, 43};
    int everyone [$];
    int open_now [$];
    int burst = 50;
    int burst_frames = 64;
    int pairs = 300;
    longint unsigned base;
    int unsigned start_count;
    int unsigned first_edge;
    int unsigned last_edge;
    int unsigned granted_before;
    int unsigned start_edge;
    real release_interval;
    real op_interval;
    int s;

    // configuration
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    ahb_expect(REG_CTRL, 32'h0000_1F01, 32'h0000_0A00);
    ahb_expect(REG_TXOP, 32'h0000_FFFF, 32'h0000_FFFF);
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
    set_ctrl(6, 1'b0);
    set_ctrl(6, 1'b1);
    set_txop(1024);
    base = ((tsf_now() + 200) / 64 + 1) * 64;
    foreach (scheduled[i]) begin
      configure_station(scheduled[i], 1, 9, 1, {5'(4 + 3 * i), 3'(i % 4)});
      enable_station(scheduled[i], base + 64 * i + 7 * i);
      everyone.push_back(scheduled[i]);
    end
    foreach (triggered[i]) begin
      configure_station(triggered[i], 0, 0, 2 + i, {5'(20 + i), 3'd3});
      station_request(triggered[i], 1'b0);
      everyone.push_back(triggered[i]);
    end
    foreach (silent[i]) begin
      everyone.push_back(silent[i]);
    end
    ahb_expect(station_address(16, STA_AGREE), 32'h1FFF_FFFF, {3'd0, agree_reg[16]});
    ahb_expect(station_address(17, STA_RATE), 32'h0000_00FF, {24'd0, rate_reg[17]});

    // mixed traffic with a MAC that asks stations it has seen open
    reading = 1'b1;
    fork
      while (reading) begin
        logic [31:0] data;
        ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
        ahb_read(REG_STATUS, data);
        if (data[0] !== 1'b1 || int'(data[25:16]) > POOL_CAPACITY) begin
          fail($sformatf("STATUS reads %h during traffic", data));
        end
        ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
        ahb_read(REG_ACTIVE, data);
        if ($countones(data) > ACTIVE_ENTRIES) begin
          fail($sformatf("ACTIVE reads %h", data));
        end
        ahb_read(station_address(everyone[$urandom_range(everyone.size() - 1)], STA_QCOUNT), data);
      end
    join_none
    for (int cycle = 0; cycle < 12000; cycle++) begin
      @(negedge clk);
      if (dma_items.size() < 2 && $urandom_range(99) < 30 && free_model > 40) begin
        s = everyone[$urandom_range(everyone.size() - 1)];
        enqueue(s, $urandom_range(1500, 40), -1, $urandom_range(9) == 0);
      end
      if (rel_items.size() < 2 && $urandom_range(99) < 45) begin
        open_now.delete();
        foreach (everyone[i]) begin
          if (sp_open_seen[everyone[i]]) open_now.push_back(everyone[i]);
        end
        if (open_now.size() > 0 && $urandom_range(9) < 8) begin
          request_release(open_now[$urandom_range(open_now.size() - 1)]);
        end else begin
          request_release(everyone[$urandom_range(everyone.size() - 1)]);
        end
      end
      if (cycle % 1500 == 700) begin
        s = triggered[$urandom_range(3)];
        station_request(s, 1'b1);
        station_request(s, 1'b0, edge_now + 200);
      end
    end
    reading = 1'b0;
    wait_quiet();
    foreach (everyone[i]) begin
      if (station_frames[everyone[i]].size() > 0) flush_station(everyone[i]);
    end
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // same-station releases back to back
    configure_station(burst, 0, 0, 255, 8'hFF);
    open_sp(burst);
    for (int i = 0; i < burst_frames; i++) begin
      enqueue(burst, $urandom_range(1500, 64));
    end
    wait_quiet();
    start_count = rel_accepted;
    granted_before = status_count[REL_GRANTED];
    for (int i = 0; i < burst_frames; i++) begin
      request_release(burst);
    end
    wait (rel_accepted > start_count);
    first_edge = last_rel_edge;
    wait (rel_accepted >= start_count + burst_frames);
    last_edge = last_rel_edge;
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != burst_frames) begin
      fail($sformatf("%0d of %0d back-to-back releases granted",
                     status_count[REL_GRANTED] - granted_before, burst_frames));
    end
    release_interval = real'(last_edge - first_edge) / real'(burst_frames - 1);

    // enqueue and release sustained together, one release every second slot
    for (int i = 0; i < 8; i++) begin
      enqueue(burst, $urandom_range(1500, 64));
    end
    wait_quiet();
    start_edge = next_accepting_edge(edge_now + 20);
    for (int i = 0; i < pairs; i++) begin
      request_release(burst, start_edge + 4 * i);
    end
    for (int i = 0; i < 2 * pairs; i++) begin
      enqueue(i % 3 == 0 ? triggered[i % 4] : burst, $urandom_range(1500, 64));
    end
    while (edge_now + 1 < start_edge) @(negedge clk);
    window_open = 1'b1;
    while (edge_now + 1 < start_edge + 4 * pairs) @(negedge clk);
    window_open = 1'b0;
    if (ops_in_window == 0 || window_first == NEVER) begin
      fail("no operation in the sustained window");
      op_interval = 0.0;
    end else begin
      op_interval = real'(window_last - window_first + 2) / real'(ops_in_window);
    end
    wait_quiet();

    // drain and hand every node back
    foreach (everyone[i]) begin
      if (station_frames[everyone[i]].size() > 0) flush_station(everyone[i]);
    end
    if (station_frames[burst].size() > 0) flush_station(burst);
    foreach (triggered[i]) begin
      station_request(triggered[i], 1'b1);
    end
    station_request(burst, 1'b1);
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);

    $display("FIGURE release_latency_cycles %0d", release_latency_max);
    $display("FIGURE release_interval_cycles %0.3f", release_interval);
    $display("FIGURE op_interval_cycles %0.3f", op_interval);
    if (release_latency_max != 5) fail($sformatf("release latency %0d", release_latency_max));
    if (release_interval != 2.0) fail($sformatf("release interval %0.3f", release_interval));
    if (op_interval != 2.0) fail($sformatf("operation interval %0.3f", op_interval));
  endtask

  // Initialization pass: ports closed, first slot after it, registers and memories clean
  task automatic run_init();
    // Stations 100 to 107 share address bits, so stations from every quarter of the
    // parameter macro are dirtied and read back too.
    int swept [$] = '{7, 45, 130, 200, 255};
    logic [31:0] data;
    logic [DESC_W-1:0] ones = '1;
    logic [DESC_W-1:0] desc;
    int unsigned read_done;
    int unsigned release_edge;
    int result;

    // dirty every memory: configured and enabled stations, a full pool of all-ones frames
    set_ctrl(6, 1'b0);
    set_ctrl(6, 1'b1);
    set_txop(16'h1234);
    for (int s = 100; s < 108; s++) begin
      configure_station(s, 1, 9, 1, 8'hFF);
      enable_station(s, tsf_now() + 300 + 10 * (s - 100));
    end
    foreach (swept[i]) begin
      configure_station(swept[i], 1, 9, 1, 8'hFF);
      enable_station(swept[i], tsf_now() + 400 + 10 * i);
    end
    for (int i = 0; i < POOL_CAPACITY; i++) begin
      enqueue_desc((i * 37) % STATIONS, i % 4, ones);
    end
    for (int s = 0; s < 4; s++) begin
      configure_station(s, 0, 0, 4, 8'hFF);
      open_sp(s);
    end
    wait_quiet(4000);
    expect_free(0, 0);
    for (int s = 0; s < 4; s++) begin
      request_release(s);
    end
    clocks(3);

    // core reset alone with requests presented through it and the pass
    fork
      assert_core_reset(reset_ns);
    join_none
    clocks(2);
    desc = make_desc(100, 1'b0);
    enqueue_desc(7, 2, desc);
    request_release(8);
    wait (rst_n);
    release_edge = core_release_edge;
    fork
      begin
        clocks(20);
        ahb_transfer(1'b0, REG_STATUS, '0, data, result);
        read_done = ahb_done_edge;
        if (result != AHB_OKAY || data[0] !== 1'b1 || int'(data[25:16]) < POOL_CAPACITY - 1) begin
          fail($sformatf("STATUS read during the pass answered %0d with %h", result, data));
        end
        if (read_done < release_edge + INIT_CYCLES) begin
          fail($sformatf("AHB access during the pass finished at edge %0d, before the pass ended", read_done));
        end
      end
    join_none
    wait_ports_open();
    wait_quiet();
    if (first_accept_edge == NEVER || last_dma_edge != first_accept_edge || last_rel_edge != first_accept_edge) begin
      fail($sformatf("enqueue (edge %0d) and release (edge %0d) not both taken in the first slot (edge %0d)",
                     last_dma_edge, last_rel_edge, first_accept_edge));
    end

    // registers back at their reset values
    ahb_expect(REG_CTRL, 32'h0000_1F01, 32'h0000_0A00);
    ahb_expect(REG_TXOP, 32'h0000_FFFF, 32'h0000_FFFF);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    ahb_expect(REG_WAKE_LO, 32'hFFFF_FFFF, 32'd0);
    for (int s = 100; s < 108; s += 3) begin
      swept.push_back(s);
    end
    foreach (swept[i]) begin
      ahb_expect(station_address(swept[i], STA_AGREE), 32'h1FFF_FFFF, 32'd0);
      ahb_expect(station_address(swept[i], STA_RATE), 32'h0000_00FF, 32'd0);
      ahb_expect(station_address(swept[i], STA_SCHED), 32'h0000_0FFF, 32'd0);
      ahb_expect(station_address(swept[i], STA_WAKEPOS), 32'hFFFF_FFFF, 32'd0);
    end
    for (int s = 0; s < 12; s += 1) begin
      expect_queue_registers(s);
    end
    expect_free(POOL_CAPACITY - 1, POOL_CAPACITY - 1);

    // The old wake times pass with no SP, because the calendar was emptied.
    wait_tsf(tsf_now() + 120);

    // frames come back intact from nodes that held all-ones words
    configure_station(7, 0, 0, 4, 8'hFF);
    configure_station(9, 0, 0, 4, 8'hFF);
    open_sp(7);
    open_sp(9);
    enqueue_desc(9, 1, '0);
    wait_quiet();
    request_release(7);
    request_release(9);
    request_release(9);
    wait_quiet();
    for (int s = 10; s < 14; s++) begin
      configure_station(s, 0, 0, 8, 8'hFF);
      open_sp(s);
    end
    for (int i = 0; i < 600; i++) begin
      case (i % 3)
        0: enqueue_desc(10 + i % 4, i % 4, '0);
        1: enqueue(10 + i % 4, 1500, -1, 1'b1);
        default: enqueue(10 + i % 4, $urandom_range(1500, 1));
      endcase
    end
    wait_quiet();
    for (int i = 0; i < 600; i++) begin
      request_release(10 + i % 4);
    end
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // Wake times: a long SP not replaced early, a wake at an offset, an overlapping next wake
  task automatic run_wake();
    longint unsigned wake;
    longint unsigned second;
    longint unsigned t;
    longint unsigned last_poll = 0;

    // G = 10, SP 900 to 2,436 us, next wake 2,948 us
    set_ctrl(10, 1'b0);
    set_ctrl(10, 1'b1);
    configure_station(20, 1, 11, 6, 8'hFF);

    // station 19 every 512 us, so its wake at 712 stays in slot 0 with the one at 200
    configure_station(19, 1, 9, 1, 8'hFF);
    enable_station(19, 200);
    if (tsf_now() > 880) begin
      fail($sformatf("bench: TSF already %0d before the 900 us wake", tsf_now()));
    end
    enable_station(20, 900);
    for (int i = 0; i < 120; i++) begin
      enqueue(20, $urandom_range(200, 40));
    end
    wait_quiet();
    while (tsf_now() < 2960) begin
      @(negedge clk);
      t = tsf_now();
      if ((t >= 896 && t < 903) || (t >= 2432 && t < 2440) || (t >= 2944 && t < 2952)) begin
        if (rel_items.size() < 2) request_release(20);
      end else if (t % 40 == 0 && t != last_poll) begin
        last_poll = t;
        request_release(20);
      end
    end
    wait_quiet();
    disable_station(19);
    disable_station(20);

    // G = 8 after a core reset; a wake 200 us into its slot
    assert_core_reset(reset_ns);
    wait_ports_open();
    set_ctrl(8, 1'b0);
    set_ctrl(8, 1'b1);
    configure_station(21, 1, 10, 1, 8'hFF);
    configure_station(22, 3, 7, 2, 8'hFF);
    wake = ((tsf_now() + 300) / 256 + 1) * 256 + 200;
    second = wake + 40;
    enable_station(21, wake);
    enable_station(22, second);
    for (int i = 0; i < 40; i++) begin
      enqueue(21, $urandom_range(300, 40));
      enqueue(22, $urandom_range(300, 40));
    end
    wait_quiet();
    wait_tsf(wake - 200);
    while (tsf_now() < wake + 6) begin
      @(negedge clk);
      if (rel_items.size() < 2) request_release(21);
    end
    wait_quiet();

    // The next wake of station 22 falls inside its running SP and replaces it.
    last_poll = 0;
    while (tsf_now() < second + 384 + 60) begin
      @(negedge clk);
      t = tsf_now();
      if (t >= second + 376 && t < second + 390) begin
        if (rel_items.size() < 2) request_release(22);
      end else if (t % 16 == 0 && t != last_poll) begin
        last_poll = t;
        request_release(22);
      end
    end
    wait_quiet();
    disable_station(21);
    disable_station(22);
    wait_tsf(second + 384 + 512 + 20);
    wait_quiet();

    // A trigger taken while the engine arms a scheduled SP must still open at once.
    configure_station(23, 1, 9, 1, 8'hFF);
    configure_station(24, 0, 0, 4, 8'hFF);
    for (int i = 0; i < 20; i++) begin
      enqueue(24, 100);
    end
    wait_quiet();
    wake = ((tsf_now() + 100) / 256 + 1) * 256 + 100;
    enable_station(23, wake);
    wait_tsf(wake - ARM_LEAD_US);
    station_request(24, 1'b0);
    wait (evt_items.size() == 0);
    for (int i = 0; i < 20; i++) begin
      request_release(24, edge_now + EVENT_CYCLES + 2 * i);
    end
    wait_quiet();
    disable_station(23);
    station_request(24, 1'b1);
    wait_tsf(wake + 300);
    wait_quiet();

    // A first wake 100 us into the slot before the TSF's, whose 256 us SP has ended by the
    // time the engine sees it: that SP is skipped and the next one, 512 us on, opens on time.
    // Station 26 has the same past wake and interval 0, so its single SP is skipped too.
    configure_station(25, 1, 9, 1, 8'hFF);
    configure_station(26, 0, 0, 1, 8'hFF);
    for (int i = 0; i < 8; i++) begin
      enqueue(25, 100);
    end
    wait_quiet();
    t = ((tsf_now() + 20) / 256 + 1) * 256;
    wait_tsf(t + 180);
    wake = t - 256 + 100;
    enable_station(25, wake, 1'b1);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'd26});
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
    wait_tsf(wake + 512 - 3);
    while (tsf_now() < wake + 512 + 3) begin
      @(negedge clk);
      if (rel_items.size() < 2) request_release(25);
    end
    wait_quiet();
    disable_station(25);
    wait_tsf(wake + 512 + 256 + 10);
    wait_quiet();
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
    ahb_expect(station_address(26, STA_SCHED), 32'h0000_0600, 32'd0);

    // Station 27 wakes 150 us late, inside its 256 us SP, with a 128 us interval. The late SP
    // opens at once and the next wake is the first multiple after the TSF (W + 256), whose arming
    // replaces it. Both SPs are checked from their notifications alone.
    configure_station(27, 1, 7, 1, 8'hFF);
    loose[27] = 1'b1;
    t = ((tsf_now() + 20) / 256 + 1) * 256;
    wait_tsf(t + 180);
    wake = t + 30;
    stage_wake(wake);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'd27});
    wait_tsf(wake + 300);
    disable_station(27);
    wait_tsf(wake + 512 + 10);
    wait_quiet();
    if (loose_notices[27].size() != 4 || !loose_notices[27][0].open || loose_notices[27][1].open ||
        !loose_notices[27][2].open || loose_notices[27][3].open) begin
      fail($sformatf("late SP of station 27: %0d notifications, expected open, close, open, close",
                     loose_notices[27].size()));
    end else if (loose_notices[27][1].tsf + ARM_LEAD_US < wake + 256 || loose_notices[27][1].tsf > wake + 256 ||
                 loose_notices[27][2].tsf < wake + 256 || loose_notices[27][2].tsf > wake + 259 ||
                 loose_notices[27][3].tsf < wake + 512 || loose_notices[27][3].tsf > wake + 515) begin
      fail($sformatf("late SP of station 27 (wake %0d): replaced at TSF %0d, next opened at %0d and closed at %0d",
                     wake, loose_notices[27][1].tsf, loose_notices[27][2].tsf, loose_notices[27][3].tsf));
    end
    loose[27] = 1'b0;
  endtask

  // Pool capacity: 768 back to back, the 769th held until a release frees a node
  task automatic run_fill();
    int stations = 12;
    int unsigned gap_errors = 0;
    int unsigned previous_edge = 0;
    int unsigned count_before;
    int unsigned grant_e4;
    logic [31:0] data;

    for (int i = 0; i <= POOL_CAPACITY; i++) begin
      enqueue(i % stations, $urandom_range(1500, 64));
    end
    count_before = dma_accepted;
    while (dma_accepted < count_before + POOL_CAPACITY) begin
      @(posedge clk);
      #0.01;
      if (dma_accepted > count_before + 1 && last_dma_edge == edge_now && last_dma_edge != previous_edge + 2) begin
        gap_errors++;
      end
      if (last_dma_edge == edge_now) previous_edge = last_dma_edge;
      if (edge_now > core_release_edge + 8000) break;
    end
    if (gap_errors > 0) begin
      fail($sformatf("%0d gaps between back-to-back enqueues while filling the pool", gap_errors));
    end
    clocks(200);
    if (dma_items.size() != 1) begin
      fail($sformatf("the enqueue beyond %0d frames was not held (%0d waiting)", POOL_CAPACITY, dma_items.size()));
    end
    expect_free(0, 0);
    configure_station(0, 0, 0, 16, 8'hFF);
    open_sp(0);
    clocks(40);
    request_release(0);
    wait (dma_items.size() == 0);
    grant_e4 = last_grant_e4;
    if (last_dma_edge > grant_e4 + 8) begin
      fail($sformatf("held enqueue taken at edge %0d, %0d edges after the freeing write",
                     last_dma_edge, last_dma_edge - grant_e4));
    end
    wait_quiet();

    // drain every station
    for (int s = 1; s < stations; s++) begin
      configure_station(s, 0, 0, 16, 8'hFF);
      open_sp(s);
    end
    wait_quiet();
    for (int round = 0; round < 70; round++) begin
      for (int s = 0; s < stations; s++) begin
        request_release(s);
      end
    end
    wait_quiet(8000);
    for (int s = 0; s < stations; s += 5) begin
      expect_queue_registers(s);
    end
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // triggers aimed at a TSF step
  int unsigned trigger_latency = 0;

  task automatic wait_notices(int s, int count);
    int waited = 0;
    while (watched_notices[s].size() < count && waited < EVENT_CYCLES + NOTICE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // The open notification follows the entry by one cycle, so it gives the edge that wrote it.
  task automatic measure_trigger_latency(int s);
    int unsigned take;
    tsf_running = 1'b0;
    clocks(2);
    take = next_accepting_edge(edge_now + 4);
    watched_notices[s].delete();
    notices_watched[s] = 1'b1;
    station_request(s, 1'b0, take);
    wait_notices(s, 1);
    notices_watched[s] = 1'b0;
    if (event_taken_at[s] != take || watched_notices[s].size() == 0 || !watched_notices[s][0].open) begin
      fail($sformatf("bench: the trigger of station %0d meant for edge %0d was taken at edge %0d with %0d notifications seen",
                     s, take, event_taken_at[s], watched_notices[s].size()));
    end else begin
      trigger_latency = watched_notices[s][0].at - 1 - take;
      $display("RESULT run budget: a trigger taken at edge %0d with the walk idle has its entry written at edge %0d, %0d edges later",
               take, take + trigger_latency, trigger_latency);
    end
    station_request(s, 1'b1);
    wait_quiet();
    tsf_count = 0;
    cycles_per_us = FAST_TSF_CYCLES;
    tsf_running = 1'b1;
  endtask

  // A trigger of station s whose entry is written `written_after` edges after the edge that
  // registers the TSF step from T to T + 1 (-1 is the edge before it), with the TSF held still
  // otherwise. With `asking` the MAC asks for releases in the slots around the load, so that the
  // first release after it is deducted through the table's copy. With `replace` the trigger
  // replaces an open SP of s that has spent part of its budget. With `held` its entry is written
  // one edge late, behind the close notification of another station's SP that ends at the step
  // before, which puts the load on an edge at which a release is decided.
  task automatic aimed_trigger(int s, int written_after, bit asking, bit replace, bit held);
    int              blocker = s + 1;
    string           what;
    longint unsigned blocker_end;
    longint unsigned stepped;
    longint          rate;
    longint          slack;
    int unsigned     take;
    int unsigned     load;
    int unsigned     first;
    int unsigned     second;
    int unsigned     granted_before;
    int unsigned     no_sp_before;
    int unsigned     refused_before;

    if (written_after == 0) begin
      what = "at the edge of the TSF step";
    end else if (written_after < 0) begin
      what = "one edge before the TSF step";
    end else if (written_after == 1) begin
      what = "one edge after the TSF step";
    end else begin
      what = $sformatf("%0d edges after the TSF step", written_after);
    end
    what = $sformatf("trigger of station %0d written %s", s, what);
    if (!asking) begin
      what = {what, ", no release around it"};
    end
    if (replace) begin
      what = {what, ", replacing its open SP"};
    end
    if (held) begin
      what = {what, ", held behind a close notification"};
    end
    tsf_running = 1'b0;
    clocks(2);

    // another station's SP ending one microsecond before T + 1
    if (held) begin
      open_sp(blocker);
      blocker_end = tsf_now() + duration_of(blocker);
      cycles_per_us = 2;
      tsf_running = 1'b1;
      wait_tsf(blocker_end - 4);
      tsf_running = 1'b0;
      clocks(2);
      while (tsf_now() + 1 < blocker_end) begin
        step_tsf_at(edge_now + 2);
        clocks(2);
      end
    end

    // open SP of s with 4,000 bytes taken
    if (replace) begin
      enqueue(s, 4000);
      wait_quiet();
      open_sp(s);
      request_release(s);
      wait_quiet();
    end

    // zero-length frames, granted without touching the budget
    if (asking) begin
      enqueue(s, 0);
      enqueue(s, 0);
      wait_quiet();
    end

    // trigger, TSF step, and the last release decided before the load and the first after it
    take = next_accepting_edge(edge_now + 16);
    load = take + trigger_latency + (held ? 1 : 0);
    second = next_accepting_edge(load - 4);
    first = second - 2;
    stepped = tsf_now() + (held ? 2 : 1);
    granted_before = status_count[REL_GRANTED];
    no_sp_before = status_count[REL_NO_SP];
    watched_notices[s].delete();
    notices_watched[s] = 1'b1;
    station_request(s, 1'b0, take);
    if (asking) begin
      request_release(s, first);
      request_release(s, second);
    end
    if (held) begin
      step_tsf_at(load - 3);
    end
    step_tsf_at(load - written_after);
    while (edge_now < load + 2) begin
      @(negedge clk);
    end
    if (event_taken_at[s] != take) begin
      fail($sformatf("bench: %s: the trigger meant for edge %0d was taken at edge %0d", what, take, event_taken_at[s]));
    end
    if (asking && (!rel_taken_at[first % HISTORY] || !rel_taken_at[second % HISTORY])) begin
      fail($sformatf("bench: %s: the releases meant for edges %0d and %0d were not taken there", what, first, second));
    end
    if (asking && held && second + 3 != load) begin
      fail($sformatf("bench: %s: no release is decided in the cycle after edge %0d", what, load));
    end

    // A replaced SP is announced closed first.
    wait_notices(s, 1);
    notices_watched[s] = 1'b0;
    if (watched_notices[s].size() == 0) begin
      fail($sformatf("bench: %s: no notification after the trigger", what));
    end else if (watched_notices[s][0].at != load + 1 || watched_notices[s][0].open == replace) begin
      fail($sformatf("bench: %s: the entry was aimed at edge %0d, but the first notification was registered at edge %0d",
                     what, load, watched_notices[s][0].at));
    end
    if (tsf_now() != stepped) begin
      fail($sformatf("bench: %s: TSF %0d after the step, expected %0d", what, tsf_now(), stepped));
    end
    wait_quiet();
    if (asking && (status_count[REL_GRANTED] - granted_before != (replace ? 2 : 1) ||
                   status_count[REL_NO_SP] - no_sp_before != (replace ? 0 : 1))) begin
      fail($sformatf("%s: releases decided in the cycles before and after the load gave %0d granted and %0d NO_SP, expected %0d and %0d",
                     what, status_count[REL_GRANTED] - granted_before, status_count[REL_NO_SP] - no_sp_before,
                     replace ? 2 : 1, replace ? 0 : 1));
    end

    // idle through T + 2 and T + 3
    flush_station(s);
    step_tsf_at(edge_now + 2);
    clocks(8);
    step_tsf_at(edge_now + 2);
    clocks(8);

    // The opening microsecond is T + 1, or T when the entry is written before the step.
    rate = rate_of(rate_reg[s]);
    slack = longint'(duration_of(s)) * rate - (written_after < 0 ? 3 : 2) * rate;
    enqueue(s, int'(slack));
    enqueue(s, 1);
    wait_quiet();
    granted_before = status_count[REL_GRANTED];
    refused_before = status_count[REL_OVER_BUDGET];
    request_release(s);
    request_release(s);
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != 1 || status_count[REL_OVER_BUDGET] - refused_before != 1) begin
      fail($sformatf("%s: frames of %0d and then 1 byte at TSF %0d gave %0d granted and %0d over budget, expected the first granted and the second over budget",
                     what, slack, tsf_now(), status_count[REL_GRANTED] - granted_before,
                     status_count[REL_OVER_BUDGET] - refused_before));
    end

    flush_station(s);
    station_request(s, 1'b1);
    wait_quiet();
    tsf_count = 0;
    cycles_per_us = FAST_TSF_CYCLES;
    tsf_running = 1'b1;
  endtask

  // A full table of triggered SPs, each entry written at the edge that registers a TSF step, which
  // it must not take. Entry k then takes the ACTIVE_ENTRIES - 1 - k steps of the later fills and
  // IDLE_US more. Stations go in descending order and every entry has its own rate, to avoid a
  // station, entry and slack that match by accident.
  task automatic idle_charge_full_table();
    localparam int   IDLE_US = 6;
    int              stations [ACTIVE_ENTRIES];
    int              entry_of [ACTIVE_ENTRIES];
    longint unsigned opened_tsf [ACTIVE_ENTRIES];
    logic [31:0]     active_before;
    logic [31:0]     active;
    logic [31:0]     added;
    string           placement;
    int              s;
    int unsigned     take;
    int unsigned     load;
    longint unsigned stepped;
    longint          slack;
    int unsigned     granted_before;
    int unsigned     refused_before;
    int              exact = 0;

    tsf_running = 1'b0;
    clocks(2);
    ahb_read(REG_ACTIVE, active_before);
    if (active_before !== 32'd0) begin
      fail($sformatf("bench: full table: ACTIVE reads %h before the first trigger, expected 0", active_before));
    end

    for (int k = 0; k < ACTIVE_ENTRIES; k++) begin
      stations[k] = 245 - 12 * k;
      configure_station(stations[k], 0, 0, 1, {5'(8 + k), 3'd1});
    end

    // fill, one trigger aimed at each TSF step
    for (int k = 0; k < ACTIVE_ENTRIES; k++) begin
      s = stations[k];
      take = next_accepting_edge(edge_now + 16);
      load = take + trigger_latency;
      stepped = tsf_now() + 1;
      watched_notices[s].delete();
      notices_watched[s] = 1'b1;
      station_request(s, 1'b0, take);
      step_tsf_at(load);
      while (edge_now < load + 2) begin
        @(negedge clk);
      end
      opened_tsf[k] = tsf_at[load % HISTORY];
      wait_notices(s, 1);
      notices_watched[s] = 1'b0;
      if (event_taken_at[s] != take) begin
        fail($sformatf("bench: full table: the trigger of station %0d meant for edge %0d was taken at edge %0d",
                       s, take, event_taken_at[s]));
      end
      if (watched_notices[s].size() == 0 || !watched_notices[s][0].open || watched_notices[s][0].at != load + 1) begin
        fail($sformatf("bench: full table: the entry of station %0d was aimed at edge %0d, but no open notification was registered at edge %0d",
                       s, load, load + 1));
      end
      if (opened_tsf[k] != stepped) begin
        fail($sformatf("bench: full table: TSF %0d registered at the load of station %0d, expected %0d",
                       opened_tsf[k], s, stepped));
      end

      // The new ACTIVE bit names the entry, which must be the lowest one free.
      ahb_read(REG_ACTIVE, active);
      added = active & ~active_before;
      entry_of[k] = -1;
      for (int i = 0; i < 32; i++) begin
        if (added[i]) begin
          entry_of[k] = i;
        end
      end
      if ($countones(added) != 1 || (active_before & ~active) != 0 || entry_of[k] != k) begin
        fail($sformatf("full table: ACTIVE went from %h to %h with the trigger of station %0d, expected entry %0d alone added",
                       active_before, active, s, k));
      end
      active_before = active;
    end
    if (active !== 32'((64'd1 << ACTIVE_ENTRIES) - 1)) begin
      fail($sformatf("full table: ACTIVE reads %h with %0d SPs triggered", active, ACTIVE_ENTRIES));
    end
    placement = "";
    for (int k = 0; k < ACTIVE_ENTRIES; k++) begin
      placement = {placement, $sformatf("%s%0d:%0d", k == 0 ? "" : " ", stations[k], entry_of[k])};
    end
    $display("RESULT run budget: full table, station:entry %s", placement);

    // idle
    for (int step = 0; step < IDLE_US; step++) begin
      step_tsf_at(edge_now + 2);
      clocks(8);
    end

    // exact slack, with the TSF still
    for (int k = 0; k < ACTIVE_ENTRIES; k++) begin
      s = stations[k];
      slack = (longint'(duration_of(s)) - longint'(tsf_now() - opened_tsf[k])) * rate_of(rate_reg[s]);
      enqueue(s, int'(slack));
      enqueue(s, 1);
      wait_quiet();
      granted_before = status_count[REL_GRANTED];
      refused_before = status_count[REL_OVER_BUDGET];
      request_release(s);
      request_release(s);
      wait_quiet();
      if (status_count[REL_GRANTED] - granted_before == 1 && status_count[REL_OVER_BUDGET] - refused_before == 1) begin
        exact++;
      end else begin
        fail($sformatf("full table, entry %0d (station %0d, %0d bytes/us, %0d us idle): frames of %0d and then 1 byte at TSF %0d gave %0d granted and %0d over budget, expected the first granted and the second over budget",
                       entry_of[k], s, rate_of(rate_reg[s]), tsf_now() - opened_tsf[k], slack, tsf_now(),
                       status_count[REL_GRANTED] - granted_before, status_count[REL_OVER_BUDGET] - refused_before));
      end
      flush_station(s);
    end
    $display("RESULT run budget: full table, %0d of %0d entries held exactly their slack after %0d to %0d idle microseconds",
             exact, ACTIVE_ENTRIES, IDLE_US, IDLE_US + ACTIVE_ENTRIES - 1);

    // close every entry
    for (int k = 0; k < ACTIVE_ENTRIES; k++) begin
      station_request(stations[k], 1'b1);
    end
    wait_quiet();
    clocks(2 * ACTIVE_ENTRIES + 20);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    tsf_count = 0;
    cycles_per_us = FAST_TSF_CYCLES;
    tsf_running = 1'b1;
  endtask

  // Admission: late first request, slack against the TXOP budget, owed bytes
  task automatic run_budget();
    int unsigned granted_before;
    int unsigned refused_before;
    int unsigned no_sp_before;
    int unsigned slot;
    longint unsigned start;
    longint unsigned finish;

    // 1,024 us SP at 100 bytes/us, first request 900 us in
    configure_station(4, 1, 0, 4, {5'd25, 3'd2});
    for (int i = 0; i < 136; i++) begin
      enqueue(4, 1500);
    end
    wait_quiet();
    open_sp(4);
    wait_quiet();
    start = tsf_now();
    wait_tsf(start + 900);
    granted_before = status_count[REL_GRANTED];
    for (int i = 0; i < 10; i++) begin
      request_release(4);
    end
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != 8) begin
      fail($sformatf("late first request: %0d frames granted, expected 8",
                     status_count[REL_GRANTED] - granted_before));
    end
    wait_tsf(start + 1030);
    request_release(4);
    wait_quiet();
    station_request(4, 1'b1);
    flush_station(4);
    wait_quiet();

    // 8,192 us wake duration, 2,048 us TXOP limit, 100 bytes/us, no frame for 3,000 us
    set_txop(2048);
    configure_station(3, 1, 0, 32, {5'd25, 3'd2});
    open_sp(3);
    wait_quiet();
    start = tsf_now();
    cycles_per_us = 4;
    wait_tsf(start + 3000);
    cycles_per_us = FAST_TSF_CYCLES;
    enqueue(3, 1500);
    wait_quiet();
    granted_before = status_count[REL_GRANTED];
    request_release(3);
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != 1) begin
      fail("1,500-byte frame refused 3,000 us into an 8,192 us SP");
    end
    for (int i = 0; i < 137; i++) begin
      enqueue(3, 1500);
    end
    wait_quiet();
    granted_before = status_count[REL_GRANTED];
    for (int i = 0; i < 137; i++) begin
      request_release(3);
    end
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != 135) begin
      fail($sformatf("TXOP budget: %0d frames granted, expected 135",
                     status_count[REL_GRANTED] - granted_before));
    end
    flush_station(3);
    station_request(3, 1'b1);
    set_txop(16'hFFFF);

    // owed bytes keep the slack while the medium is busy
    configure_station(2, 0, 0, 1, {5'd1, 3'd0});
    enqueue(2, 100);
    enqueue(2, 100);
    enqueue(2, 5);
    enqueue(2, 60);
    wait_quiet();
    open_sp(2);
    wait_quiet();
    start = tsf_now();
    request_release(2);
    request_release(2);
    wait_quiet();
    wait_tsf(start + 150);
    granted_before = status_count[REL_GRANTED];
    request_release(2);
    request_release(2);
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != 1) begin
      fail($sformatf("owed bytes: %0d of the two later frames granted, expected only the 5-byte frame",
                     status_count[REL_GRANTED] - granted_before));
    end
    wait_tsf(start + 270);
    request_release(2);
    wait_quiet();

    // frames smaller than one microsecond of rate: only the unused part leaves the slack
    configure_station(1, 0, 0, 1, {5'd25, 3'd2});
    for (int i = 0; i < 20; i++) begin
      enqueue(1, 50);
    end
    enqueue(1, 5200);
    wait_quiet();
    open_sp(1);
    wait_quiet();
    start = tsf_now();
    for (int i = 0; i < 20; i++) begin
      request_release(1, edge_now + 40 + 8 * i);
    end
    wait_quiet();
    wait_tsf(start + 200);
    granted_before = status_count[REL_GRANTED];
    request_release(1);
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before != 1) begin
      fail("a 5,200-byte frame was refused with about 5,600 bytes of slack left");
    end

    // Rate code 13 x 2^1 sets mantissa bits 0, 2 and 3, so every bit of the rate that the
    // entry keeps counts in the idle drain: 6,656 bytes at arming, at most 1,456 left after 200 us.
    configure_station(8, 0, 0, 1, {5'd13, 3'd1});
    enqueue(8, 2000);
    wait_quiet();
    open_sp(8);
    wait_quiet();
    start = tsf_now();
    wait_tsf(start + 200);
    refused_before = status_count[REL_OVER_BUDGET];
    request_release(8);
    wait_quiet();
    if (status_count[REL_OVER_BUDGET] - refused_before != 1) begin
      fail("a 2,000-byte frame was not refused 200 us into a 256 us SP at 26 bytes/us");
    end
    flush_station(8);
    station_request(8, 1'b1);
    wait_quiet();

    // The last microsecond of a 256 us SP at 100 bytes/us holds 100 bytes of slack. A 40-byte
    // frame is released there, with the closing TSF step registered at each edge from E2 to E5.
    // Up to E3 the SP is closed when the release is decided. From E4 on the frame is granted, and
    // the step finds its deduction still held (E4) or just taken (E5). Either way the 60 bytes
    // left are no more than the 60 that the frame leaves unused of that microsecond, so the slack
    // drains to zero as the SP closes, and the release in the next slot gets NO_SP.
    configure_station(9, 0, 0, 1, {5'd25, 3'd2});
    for (int step = 2; step <= 5; step++) begin
      enqueue(9, 40);
      enqueue(9, 40);
      wait_quiet();

      // The TSF waits until the entry is written, so that the SP starts with exactly 256 us of rate.
      wait_tsf(tsf_now() + 1);
      cycles_per_us = EVENT_CYCLES + 64;
      start = tsf_now();
      open_sp(9);
      if (tsf_now() != start) begin
        fail($sformatf("bench: the TSF moved from %0d to %0d before the trigger's entry was written", start, tsf_now()));
      end
      finish = start + duration_of(9);
      cycles_per_us = 2;
      wait_tsf(finish - 2);
      tsf_running = 1'b0;
      step_tsf_at(edge_now + 1);
      clocks(8);

      granted_before = status_count[REL_GRANTED];
      no_sp_before = status_count[REL_NO_SP];
      slot = next_accepting_edge(edge_now + 4);
      request_release(9, slot);
      request_release(9, slot + 2);
      step_tsf_at(slot + step);
      if (!rel_taken_at[slot % HISTORY]) begin
        fail($sformatf("bench: the release meant for edge %0d was not taken there", slot));
      end
      clocks(2);
      tsf_count = 0;
      cycles_per_us = FAST_TSF_CYCLES;
      tsf_running = 1'b1;
      wait_quiet();
      if (status_count[REL_GRANTED] - granted_before != (step >= 4 ? 1 : 0) ||
          status_count[REL_NO_SP] - no_sp_before != (step >= 4 ? 1 : 2)) begin
        fail($sformatf("last microsecond, TSF step at E%0d: %0d granted and %0d NO_SP, expected %0d and %0d", step,
                       status_count[REL_GRANTED] - granted_before, status_count[REL_NO_SP] - no_sp_before,
                       step >= 4 ? 1 : 0, step >= 4 ? 1 : 2));
      end
      ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
      expect_queue_registers(9);
      flush_station(9);
      expect_free(free_model, free_model);
    end

    // A trigger at 32 bytes/us for 256 us has 8,192 bytes of slack at arming. Its entry is written
    // at the edge that registers the TSF step to T + 1, 1 to 7 edges after it, and at the edge
    // before it, as a new SP, as one replacing an open SP, and behind a close notification.
    configure_station(10, 0, 0, 1, {5'd16, 3'd1});
    configure_station(11, 0, 0, 1, {5'd16, 3'd1});
    measure_trigger_latency(10);
    for (int after = 0; after <= 7; after++) begin
      aimed_trigger(10, after, 1'b1, 1'b0, 1'b0);
    end
    aimed_trigger(10, -1, 1'b1, 1'b0, 1'b0);
    aimed_trigger(10, 0, 1'b0, 1'b0, 1'b0);
    aimed_trigger(10, -1, 1'b0, 1'b0, 1'b0);
    aimed_trigger(10, 0, 1'b1, 1'b1, 1'b0);
    aimed_trigger(10, 0, 1'b1, 1'b0, 1'b1);
    aimed_trigger(10, 0, 1'b1, 1'b1, 1'b1);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    expect_free(free_model, free_model);

    // every entry of a full table charged exactly
    idle_charge_full_table();
    expect_free(free_model, free_model);
  endtask

  // Flush: a long list mid-traffic, an empty list, against enqueues, behind a polling MAC
  task automatic run_flush();
    logic [31:0] data;
    int unsigned started;
    int count;
    int result;
    frame_t survivors [$];
    // 200 hclk cycles, 400 cycles at 1.25 and 2.5 ns, since the flush's AHB write fills most of it
    int unsigned polling_bound = hclk_in_clk(200);

    // long list flushed while other stations run
    for (int s = 20; s < 24; s++) begin
      configure_station(s, 0, 0, 64, 8'hFF);
      open_sp(s);
      background_stations.push_back(s);
    end
    configure_station(40, 0, 0, 16, 8'hFF);
    for (int i = 0; i < 300; i++) begin
      enqueue(40, $urandom_range(1500, 64));
    end
    wait_quiet();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    clocks(300);
    flush_station(40);
    expect_queue_registers(40);
    ahb_read(REG_STATUS, data);
    if (int'(data[25:16]) < free_model - 8 || int'(data[25:16]) > free_model + 8) begin
      fail($sformatf("STATUS.FREE %0d after the flush, model %0d", data[25:16], free_model));
    end
    open_sp(40);
    clocks(20);
    request_release(40);
    for (int i = 0; i < 5; i++) begin
      enqueue(40, $urandom_range(1500, 64));
    end
    clocks(300);
    for (int i = 0; i < 5; i++) begin
      request_release(40);
    end
    clocks(300);
    background_on = 1'b0;
    wait_quiet();
    for (int s = 20; s < 24; s++) begin
      if (station_frames[s].size() > 0) flush_station(s);
    end
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // flushing an empty list must not hand out a live node
    for (int s = 5; s < 8; s++) begin
      configure_station(s, 0, 0, 16, 8'hFF);
      open_sp(s);
    end
    enqueue(5, 100);
    wait_quiet();
    request_release(5);
    wait_quiet();
    enqueue(6, 200);
    enqueue(6, 300);
    wait_quiet();
    flush_station(5);
    enqueue(6, 400);
    enqueue(7, 500);
    wait_quiet();
    expect_queue_registers(5);
    expect_queue_registers(6);
    for (int i = 0; i < 4; i++) begin
      request_release(6);
    end
    request_release(7);
    request_release(7);
    request_release(5);
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // an enqueue followed at once by a flush of the same station is flushed
    configure_station(12, 0, 0, 16, 8'hFF);
    open_sp(12);
    enqueue(12, 700);
    wait (dma_items.size() == 0);
    flush_station(12);
    expect_queue_registers(12);
    request_release(12);
    wait_quiet();

    // a flush racing a stream of enqueues: the survivors are the newest frames, in order
    configure_station(13, 0, 0, 16, 8'hFF);
    for (int i = 0; i < 5; i++) begin
      enqueue(13, 100 + i);
    end
    wait_quiet();
    for (int i = 0; i < 20; i++) begin
      enqueue(13, 200 + i, -1, 1'b0, edge_now + 2 * i);
    end
    count = station_frames[13].size() + dma_items.size();
    flush_credit += count;
    ahb_write(REG_FLUSH, 32'd13);
    wait_quiet();
    flush_credit -= count;
    ahb_read(station_address(13, STA_QCOUNT), data);
    if (int'(data[9:0]) > station_frames[13].size()) begin
      fail($sformatf("QCOUNT %0d after a racing flush of %0d frames", data[9:0], station_frames[13].size()));
    end else begin
      if (trace) begin
        $display("TRACE flush edge=%0d sta=13 count=%0d", edge_now, station_frames[13].size() - int'(data[9:0]));
      end
      while (station_frames[13].size() > int'(data[9:0])) begin
        void'(station_frames[13].pop_front());
        free_model++;
      end
    end
    expect_queue_registers(13);
    open_sp(13);
    wait_quiet();
    for (int i = 0; i < 21; i++) begin
      request_release(13);
    end
    wait_quiet();

    // a MAC polling an empty station blocks neither enqueues nor a flush
    configure_station(9, 0, 0, 16, 8'hFF);
    open_sp(9);
    for (int i = 0; i < 3; i++) begin
      enqueue(11, 300);
    end
    wait_quiet();
    for (int i = 0; i < 400; i++) begin
      request_release(i % 4 == 3 ? 8'd99 : 8'd9);
    end
    clocks(10);
    started = edge_now;
    for (int i = 0; i < 10; i++) begin
      enqueue(10, 200);
    end
    flush_station(11);
    if (edge_now - started > polling_bound) begin
      fail($sformatf("flush behind a polling MAC took %0d cycles", edge_now - started));
    end
    while (dma_items.size() > 0 && edge_now - started < polling_bound) @(negedge clk);
    if (dma_items.size() > 0) begin
      fail($sformatf("%0d enqueues still held after %0d cycles of polling", dma_items.size(), polling_bound));
    end
    wait_quiet();
    expect_queue_registers(10);
    expect_queue_registers(11);
    flush_station(10);
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // Calendar chains: enable, disable and re-enable racing the walk of the same slot
  task automatic run_calendar();
    int held [4] = '{66, 68, 69, 70};
    int unsigned due_edge;
    longint unsigned base;
    longint unsigned moved_b;
    longint unsigned moved_c;
    int a = 60;
    int b = 61;
    int c = 62;
    int d = 63;
    int e = 64;
    logic [31:0] data;

    // register access rules
    ahb_expect_error(1'b1, REG_CTRL, 32'h0000_0501);
    ahb_expect_error(1'b1, REG_CTRL, 32'h0000_1501);
    ahb_expect_error(1'b1, REG_ID, 32'h0);
    ahb_expect_error(1'b0, REG_ID, 32'h0, 3'd1);
    ahb_expect_error(1'b0, 14'h0100, 32'h0);
    ahb_expect_error(1'b1, station_address(a, STA_SCHED), 32'h0);
    ahb_expect_error(1'b1, station_address(a, STA_QCOUNT), 32'h0);
    ahb_expect(station_address(a, STA_WAKEPOS), 32'hFFFF_FFFF, 32'd0);
    ahb_expect(REG_CTRL, 32'h0000_1F01, 32'h0000_0A00);
    set_ctrl(6, 1'b0);
    set_ctrl(6, 1'b1);
    ahb_expect_error(1'b1, REG_CTRL, 32'h0000_0701);
    ahb_expect(REG_CTRL, 32'h0000_1F01, 32'h0000_0601);

    // four stations sharing one slot, every 512 us
    for (int s = a; s <= e; s++) begin
      configure_station(s, 1, 9, 1, {5'd2, 3'd1});
    end
    base = ((tsf_now() + 200) / 64 + 1) * 64;
    enable_station(a, base + 8);
    enable_station(b, base + 20);
    enable_station(c, base + 32);
    enable_station(d, base + 44);
    wait_tsf(base + 512 + 100);

    // disable b while its slot is walked, then enable it again at once with a new time
    moved_b = base + 1024 + 20 + 1024 + 30;
    stage_wake(moved_b);
    wait_tsf(base + 1024 + 20 - 3);
    loose[b] = 1'b1;
    expected_notices[b].delete();
    ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'(b)});
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(b)});
    sched_on[b] = 1'b0;

    // enable e into the slot that a to d are being moved into
    stage_wake(base + 1536 + 50);
    wait_tsf(base + 1536 + 8 - 2);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(e)});
    sched_on[e] = 1'b1;
    sched_wake[e] = base + 1536 + 50;

    // disable and re-enable c mid-interval, before its slot is walked again
    wait_tsf(base + 1536 + 32 + 100);
    moved_c = base + 2048 + 32 + 600;
    stage_wake(moved_c);
    loose[c] = 1'b1;
    expected_notices[c].delete();
    ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'(c)});
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(c)});
    sched_on[c] = 1'b0;
    ahb_read(REG_STATUS, data);
    if (data[1] !== 1'b1) begin
      fail("STATUS.REQ_BUSY is 0 with a re-enable held behind an unlink");
    end

    // from here b and c must wake at their new times
    wait_tsf(moved_b - 40);
    loose[b] = 1'b0;
    sched_on[b] = 1'b1;
    sched_wake[b] = moved_b;
    wait_tsf(moved_c - 40);
    loose[c] = 1'b0;
    sched_on[c] = 1'b1;
    sched_wake[c] = moved_c;
    wait_tsf(moved_c + 1100);
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'd0);
    for (int s = a; s <= e; s++) begin
      ahb_expect(station_address(s, STA_SCHED), 32'h0000_0E00, 32'h0000_0600);
    end
    for (int s = a; s <= e; s++) begin
      disable_station(s);
    end
    wait_tsf(tsf_now() + 600);

    // every entry taken by a triggered SP: a scheduled SP falls due and is dropped
    for (int s = 100; s < 100 + ACTIVE_ENTRIES; s++) begin
      configure_station(s, 0, 0, 4, 8'h08);
      open_sp(s);
    end
    configure_station(120, 1, 9, 1, 8'h08);
    wait_quiet();
    base = tsf_now();
    enable_station(120, base + 100);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'((64'd1 << ACTIVE_ENTRIES) - 1));
    wait_tsf(base + 200);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd1);
    if (dropped_model != 1) begin
      fail($sformatf("bench: %0d SPs expected to drop, not 1", dropped_model));
    end
    for (int s = 100; s < 100 + ACTIVE_ENTRIES; s++) begin
      station_request(s, 1'b1);
    end
    wait_quiet();
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    wait_tsf(base + 100 + 512 + 20);
    disable_station(120);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd1);
    wait_tsf(tsf_now() + 300);

    // an SP takes the lowest free entry
    for (int s = 100; s < 103; s++) begin
      open_sp(s);
    end
    wait_quiet();
    clocks(40);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'h0000_0007);
    station_request(100, 1'b1);
    station_request(101, 1'b1);
    wait_quiet();
    clocks(40);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'h0000_0004);
    open_sp(103);
    wait_quiet();
    clocks(40);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'h0000_0005);
    station_request(102, 1'b1);
    station_request(103, 1'b1);
    wait_quiet();
    clocks(40);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);

    // A disable cancels the enable held behind the unlink of the same station. Four stations
    // fill the four places of the hold, and the cancels go last place first, so that each place
    // is cancelled while it still holds its own enable.
    base = tsf_now();
    foreach (held[i]) begin
      configure_station(held[i], 1, 12, 1, 8'h08);
      enable_station(held[i], base + 3000 + 64 * i);
    end
    clocks(40);
    stage_wake(base + 1500);
    foreach (held[i]) begin
      disable_station(held[i]);
      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(held[i])});
    end
    for (int i = 3; i >= 0; i--) begin
      ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'(held[i])});
    end
    wait_calendar_idle();
    foreach (held[i]) begin
      ahb_expect(station_address(held[i], STA_SCHED), 32'h0000_0E00, 32'd0);
    end
    wait_tsf(base + 1600);

    // An enable of an enabled station moves its wake once the old link is gone. Two such enables
    // wait in order, so the second finds the station enabled again by the first and the last
    // wake time wins.
    configure_station(67, 1, 12, 1, 8'h08);
    base = tsf_now();
    enable_station(67, base + 3000);
    clocks(40);
    enable_station(67, base + 2500);
    enable_station(67, base + 1500);
    wait_calendar_idle();
    ahb_expect(station_address(67, STA_SCHED), 32'h0000_0E00, 32'h0000_0600);
    wait_tsf(base + 1600);
    disable_station(67);

    // Station 76 heads the chain of a slot, 75 follows, and both are disabled, 76 with an enable
    // held. When the sweep unlinks 76 the held enable links it back at the head of the chain
    // being walked, and the walk must then take 76 as the predecessor when it unlinks 75.
    base = ((tsf_now() + 4000) / 64) * 64;
    configure_station(75, 1, 12, 1, 8'h08);
    configure_station(76, 1, 12, 1, 8'h08);
    enable_station(75, base + 10);
    enable_station(76, base + 20);
    clocks(40);
    stage_wake(base + 30);
    disable_station(76);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'd76});
    disable_station(75);
    wait_calendar_idle();
    ahb_expect(station_address(75, STA_SCHED), 32'h0000_0F00, 32'h0000_0000);
    ahb_expect(station_address(76, STA_SCHED), 32'h0000_0F00, 32'h0000_0700);
    disable_station(76);
    wait_calendar_idle();
    ahb_expect(station_address(76, STA_SCHED), 32'h0000_0E00, 32'd0);

    // Twenty SPs of wake duration 0 due at one TSF take every entry. All open at one edge and
    // close at the next, so all but the first still owe their open notification when they close.
    for (int s = 140; s < 140 + ACTIVE_ENTRIES; s++) begin
      configure_station(s, 0, 0, 0, 8'h08);
      loose[s] = 1'b1;
    end
    base = ((tsf_now() + 300) / 64 + 1) * 64 + 40;
    stage_wake(base);
    for (int s = 140; s < 140 + ACTIVE_ENTRIES; s++) begin
      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(s)});
    end
    // The engine needs about 25 cycles an arming, so the TSF slows down until every entry is armed.
    // Both are counted in clk cycles, so the figure holds at any period.
    wait_tsf(base - 12);
    cycles_per_us = 200;
    wait_tsf(base);
    due_edge = edge_now;
    clocks(2 * ACTIVE_ENTRIES + 20);
    cycles_per_us = FAST_TSF_CYCLES;
    for (int s = 140; s < 140 + ACTIVE_ENTRIES; s++) begin
      if (loose_notices[s].size() != 2 || !loose_notices[s][0].open || loose_notices[s][1].open) begin
        fail($sformatf("station %0d with a zero-length SP got %0d notifications, expected open then close",
                       s, loose_notices[s].size()));
      end else if (loose_notices[s][0].at <= due_edge ||
                   loose_notices[s][1].at > due_edge + 2 * ACTIVE_ENTRIES + 2) begin
        fail($sformatf("station %0d: zero-length SP announced at edges %0d and %0d, TSF reached its start at edge %0d",
                       s, loose_notices[s][0].at, loose_notices[s][1].at, due_edge));
      end
    end
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd1);
    wait_calendar_idle();
    for (int s = 140; s < 140 + ACTIVE_ENTRIES; s += 7) begin
      ahb_expect(station_address(s, STA_SCHED), 32'h0000_0E00, 32'd0);
    end
    for (int s = 140; s < 140 + ACTIVE_ENTRIES; s++) begin
      loose[s] = 1'b0;
    end

    // a disabled station is unlinked with CAL_EN at 0 too
    enable_station(67, tsf_now() + 2000);
    clocks(40);
    disable_station(67);
    set_ctrl(6, 1'b0);
    wait_calendar_idle();
    ahb_expect(station_address(67, STA_SCHED), 32'h0000_0E00, 32'd0);

    // Station 91 wakes every microsecond, so at every visit it is due, armed and kept in its slot,
    // the only station of the lead slot. Station 90 enters the slot before with a past wake and a
    // whole-wheel interval, so its step too ends with the station kept in its slot. The walk must
    // still come back to the slot before: station 92, enabled there with its single SP already
    // running, must open within 16 us.
    set_ctrl(8, 1'b0);
    set_ctrl(8, 1'b1);
    configure_station(90, 1, 16, 1, 8'h08);
    configure_station(91, 1, 0, 1, 8'h08);
    configure_station(92, 0, 0, 1, 8'h08);
    for (int s = 90; s < 93; s++) begin
      loose[s] = 1'b1;
    end
    base = ((tsf_now() + 100) / 256 + 1) * 256;
    stage_wake(base + 8);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'd91});
    wait_tsf(base + 12);
    stage_wake(base - 100);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'd90});
    stage_wake(base - 50);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'd92});
    due_edge = edge_now;
    clocks(16 * cycles_per_us);
    if (tsf_now() + ARM_LEAD_US >= base + 256) begin
      fail($sformatf("bench: TSF %0d already past the slot of station 91", tsf_now()));
    end
    if (loose_notices[92].size() == 0 || !loose_notices[92][0].open) begin
      fail($sformatf("late SP of station 92 in the slot before the lead slot not opened %0d cycles after its enable",
                     edge_now - due_edge));
    end else if (loose_notices[90].size() == 0 || !loose_notices[90][0].open) begin
      fail("late SP of station 90 in the slot before the lead slot never opened");
    end else if (trace) begin
      $display("TRACE station 92 opened %0d cycles after its enable", loose_notices[92][0].at - due_edge);
    end
    ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'd90});
    ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'd91});
    for (int s = 90; s < 93; s++) begin
      station_request(s, 1'b1);
    end
    wait_quiet();
    wait_calendar_idle();
    for (int s = 90; s < 93; s++) begin
      ahb_expect(station_address(s, STA_SCHED), 32'h0000_0E00, 32'd0);
    end
  endtask

  // hresetn is released a third of a cycle after an hclk edge, so that it rises between edges.
  task automatic ahb_reset_between_edges();
    wait (!ahb_busy);
    @(posedge hclk);
    #(hclk_period * 0.3);
    assert_ahb_reset(reset_ns);
  endtask

  task automatic check_address_edge(realtime rose_at, int edge_after, string what);
    realtime first = rose_at + hclk_period * (edge_after - 1);
    if (ahb_address_at <= first || ahb_address_at > first + hclk_period) begin
      fail($sformatf("bench: %s address phase %0.3f ns after hresetn rose, not at edge %0d after it",
                     what, ahb_address_at - rose_at, edge_after));
    end
  endtask

  // A write taken at the first edge after hresetn rises is dropped when hresetn falls again before
  // edge back + 1. The write is not done, and the first access after that reset is served.
  task automatic kept_write_then_reset(int back);
    realtime rose_at;
    logic [31:0] written;

    ahb_reset_between_edges();
    rose_at = $realtime;
    written = {16'd0, ~txop_limit_reg};
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_TXOP;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout %b at the first edge after hresetn rose", ahb_hreadyout));
    end
    ahb_address_at = $realtime;
    ahb_kept_pending = 1'b1;
    ahb_kept_at = $realtime;
    check_address_edge(rose_at, 1, "kept write");
    fork
      begin
        @(negedge hclk);
        ahb_idle();
        ahb_hwdata = written;
      end
    join_none

    repeat (back - 1) @(posedge hclk);
    #(hclk_period * 0.3);
    fork
      assert_ahb_reset(reset_ns);
    join_none
    check_ahb_reset_quiet($sformatf("write taken after hresetn rose, reset again before edge %0d", back + 1));
    ahb_expect(REG_TXOP, 32'h0000_FFFF, {16'd0, txop_limit_reg});
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  endtask

  // register accesses met by an AHB reset
  localparam int CUT_OFFSETS = 64;
  localparam int CUT_STATUS = 0;
  localparam int CUT_REQUEST = 1;
  localparam int CUT_AGREE = 2;
  localparam int PASS_EDGES = 7;
  // Several bits set in each, and none of the three a bit-subset of another. The enable of
  // station 0x0D carries bit 2, which clears LATE_ARM where it lands on STATUS.
  localparam int REQUEST_STATION = 8'h0D;
  localparam int AGREE_STATION = 8'h91;
  localparam int LATE_STATION = 8'hE0;

  logic [13:0]     watched_words [$];
  logic [31:0]     watched_values [$];
  longint unsigned request_wake = 0;
  int              cut_steps [3][2];
  int              cut_done [3];

  // hclk cycles after which hclk's phase against clk comes round again: 1 at 1.25 ns, 4 at 1.111 ns
  function automatic int phase_cycles();
    longint rest;
    for (int m = 1; m < 8; m++) begin
      rest = (m * hclk_period_ps) % clk_period_ps;
      if (rest <= EDGE_GUARD_PS || clk_period_ps - rest <= EDGE_GUARD_PS) return m;
    end
    return 8;
  endfunction

  function automatic logic [13:0] cut_address(int target);
    case (target)
      CUT_STATUS: return REG_STATUS;
      CUT_REQUEST: return REG_STA_REQ;
      default: return station_address(AGREE_STATION, STA_AGREE);
    endcase
  endfunction

  function automatic string cut_name(int target);
    case (target)
      CUT_STATUS: return "STATUS";
      CUT_REQUEST: return "STA_REQ";
      default: return $sformatf("AGREE of station %0d", AGREE_STATION);
    endcase
  endfunction

  // STATUS.REQ_BUSY changes on its own.
  function automatic logic [31:0] steady_bits(logic [13:0] address);
    return address == REG_STATUS ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
  endfunction

  // An access whose address phase falls on an hclk edge whose number modulo phase_cycles() is
  // `phase`, met by hresetn falling just before that edge (offset -1) or in the cycle `offset`
  // edges after it
  task automatic cut_access(bit write, logic [13:0] address, logic [31:0] wdata, int offset, int phase,
                            output int result);
    logic [31:0] data;
    int cycles = phase_cycles();
    wait (!ahb_busy);
    @(posedge hclk);
    while ((hclk_now + 1) % cycles != phase) @(posedge hclk);
    fork
      ahb_transfer(write, address, wdata, data, result);
      begin
        wait (ahb_hsel === 1'b1);
        if (offset < 0) begin
          #(hclk_period * 0.2);
        end else begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #(hclk_period * 0.3);
        end
        assert_ahb_reset(reset_ns);
      end
    join
  endtask

  // The mapped words whose address is a bit-subset of `address`, as they read now
  task automatic watch_words(logic [13:0] address);
    logic [13:0] word = address;
    logic [31:0] data;
    watched_words.delete();
    watched_values.delete();
    forever begin
      if (word[13] || word <= REG_WAKE_HI) begin
        ahb_read(word, data);
        watched_words.push_back(word);
        watched_values.push_back(data);
      end
      if (word == '0) break;
      word = (word - 14'd1) & address;
    end
  endtask

  // The written word holds its old value or, under `mask`, the new one in full, and every other
  // watched word is unchanged. Gives whether the write was done.
  task automatic check_watched(logic [13:0] written, logic [31:0] mask, logic [31:0] value, string what,
                               output bit done);
    logic [31:0] data;
    logic [31:0] steady;
    logic [31:0] updated;
    done = 1'b0;
    foreach (watched_words[i]) begin
      ahb_read(watched_words[i], data);
      steady = steady_bits(watched_words[i]);
      updated = (watched_values[i] & ~mask) | (value & mask);
      if ((data & steady) === (watched_values[i] & steady)) begin
        continue;
      end
      if (watched_words[i] == written && (data & steady) === (updated & steady)) begin
        done = 1'b1;
        watched_values[i] = data;
      end else if (watched_words[i] == written) begin
        fail($sformatf("%s: %h reads %h, neither its old value %h nor the new one %h", what, written, data,
                       watched_values[i], updated));
      end else begin
        fail($sformatf("%s: %h reads %h, where it read %h before", what, watched_words[i], data,
                       watched_values[i]));
      end
    end
  endtask

  // LATE_ARM through the skip rule: a single SP of LATE_STATION that started 2 us before
  task automatic set_late_arm();
    logic [31:0] data;
    int reads = 0;
    stage_wake(tsf_now() - 2);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(LATE_STATION)});
    do begin
      ahb_read(REG_STATUS, data);
      reads++;
    end while (data[2] !== 1'b1 && reads < 40);
    if (data[2] !== 1'b1) begin
      fail($sformatf("skip-rule SP of station %0d left STATUS.LATE_ARM at 0", LATE_STATION));
    end
  endtask

  // WAKEPOS of a wake time at the current SLOT_SHIFT
  function automatic logic [31:0] wake_position(longint unsigned wake);
    int shift = int'(ctrl_reg[12:8]);
    return 32'(((wake >> (shift + 8)) << shift) | (wake & ((64'd1 << shift) - 1)));
  endfunction

  // An enable of REQUEST_STATION is carried out with the staged wake time, or not at all.
  task automatic judge_request(longint unsigned wake, string what, output bit done);
    logic [31:0] data;
    ahb_read(station_address(REQUEST_STATION, STA_SCHED), data);
    done = data[10] === 1'b1;
    if (data[11:9] !== {1'b0, done, done}) begin
      fail($sformatf("%s: SCHED of station %0d reads %h", what, REQUEST_STATION, data));
    end
    if (done) begin
      ahb_expect(station_address(REQUEST_STATION, STA_WAKEPOS), 32'hFFFF_FFFF, wake_position(wake));
    end
  endtask

  // no station whose number is a bit-subset of REQUEST_STATION's enabled in its place
  task automatic expect_request_subsets();
    for (int s = 0; s < REQUEST_STATION; s++) begin
      if ((s & ~REQUEST_STATION) == 0) begin
        ahb_expect(station_address(s, STA_SCHED), 32'h0000_0E00, 32'd0);
      end
    end
  endtask

  // Accesses to one target cut by hresetn in every cycle of their life, at every phase of hclk
  // against clk, with the watched words read after each cut
  task automatic cut_series(int target, bit write);
    logic [13:0] address = cut_address(target);
    logic [31:0] wdata;
    logic [31:0] mask;
    logic [31:0] value;
    string what;
    int result;
    bit done;
    bit answered = 1'b0;
    int offset;

    watch_words(address);
    for (offset = -1; offset < CUT_OFFSETS && !answered; offset++) begin
      answered = 1'b1;
      for (int phase = 0; phase < phase_cycles(); phase++) begin
        mask = '0;
        value = '0;
        case (target)
          CUT_STATUS: begin
            wdata = 32'h03FF_0007;
            mask = write ? 32'h0000_0004 : '0;
          end
          CUT_REQUEST: begin
            wdata = {22'd0, 2'd1, 8'(REQUEST_STATION)};
          end
          default: begin
            foreach (watched_words[i]) begin
              if (watched_words[i] == address) wdata = ~watched_values[i] & 32'h1FFF_FFFF;
            end
            mask = write ? 32'h1FFF_FFFF : '0;
            value = wdata;
          end
        endcase
        what = $sformatf("%s %s cut by an AHB reset at offset %0d, phase %0d", cut_name(target),
                         write ? "write" : "read", offset, phase);
        cut_access(write, address, wdata, offset, phase, result);
        if (result != AHB_ABORTED && result != AHB_OKAY) begin
          fail($sformatf("%s: answered %0d", what, result));
        end
        if (result == AHB_ABORTED) begin
          answered = 1'b0;
        end
        cut_steps[target][write]++;
        check_watched(address, mask, value, what, done);
        if (target == CUT_REQUEST && write) begin
          judge_request(request_wake, what, done);
          if (done) begin
            ahb_write(REG_STA_REQ, {22'd0, 2'd2, 8'(REQUEST_STATION)});
            wait_calendar_idle();
            ahb_expect(station_address(REQUEST_STATION, STA_SCHED), 32'h0000_0E00, 32'd0);
          end
        end
        if (target == CUT_AGREE && done) begin
          agree_reg[AGREE_STATION] = wdata[28:0];
        end
        if (target == CUT_STATUS && done) begin
          set_late_arm();
          watch_words(address);
        end
        if (done) cut_done[target]++;
        if (result == AHB_OKAY && write && !done) begin
          fail($sformatf("%s: answered OKAY before the reset but not done", what));
        end
      end
    end
    if (!answered) begin
      fail($sformatf("%s %s still cut by a reset %0d hclk cycles after its address phase", cut_name(target),
                     write ? "write" : "read", CUT_OFFSETS));
    end
  endtask

  // A write left waiting for the initialization pass after a core reset, met by an AHB reset whose
  // first hclk edge is the last one before clk edge `pass_edge` after rst_n rises, or `back` hclk
  // cycles earlier. Moving rst_n by `shift` clk periods moves the end of the pass against hclk.
  task automatic pass_cut(int target, int pass_edge, int back, int shift, logic [31:0] reset_values [$]);
    logic [13:0] address = cut_address(target);
    logic [31:0] wdata;
    logic [31:0] mask = '0;
    logic [31:0] data;
    longint edge_ps;
    longint first_ps;
    longint rise;
    string what;
    int result;
    bit done;

    wait (!ahb_busy);
    @(posedge hclk);
    #(hclk_period * 0.3 + clk_period * shift);
    assert_core_reset(reset_ns);
    wdata = target == CUT_REQUEST ? {22'd0, 2'd1, 8'(REQUEST_STATION)} : 32'h1555_AAAA;
    if (target == CUT_AGREE) mask = 32'h1FFF_FFFF;

    // The reset falls 0.3 of an hclk period before its first edge.
    edge_ps = longint'(core_release_edge + pass_edge - 1) * clk_period_ps + clk_low_ps;
    rise = (edge_ps - hclk_phase_ps - hclk_low_ps) / hclk_period_ps;
    while (hclk_edge_at(2 * rise + 1) >= edge_ps) rise--;
    rise -= back;
    first_ps = hclk_edge_at(2 * rise + 1);
    what = $sformatf("%s write waiting for the initialization pass, AHB reset's first hclk edge %0d ps before clk edge %0d after the core reset",
                     cut_name(target), edge_ps - first_ps, pass_edge);
    repeat (4) @(posedge hclk);
    fork
      ahb_transfer(1'b1, address, wdata, data, result);
      begin
        wait_until_ps(first_ps - hclk_period_ps * 3 / 10);
        assert_ahb_reset(reset_ns);
      end
    join
    if (result != AHB_ABORTED) begin
      fail($sformatf("%s: answered %0d before the reset", what, result));
    end
    wait_ports_open();
    watched_values = reset_values;
    check_watched(address, mask, wdata, what, done);
    if (target == CUT_REQUEST) begin
      judge_request(0, what, done);
      expect_request_subsets();
    end
    cut_steps[target][1]++;
    if (done) cut_done[target]++;
    if (trace) begin
      $display("TRACE pass cut %s back=%0d shift=%0d ports open at %0d, done %0d", what, back, shift,
               ports_open_edge - core_release_edge, done);
    end
  endtask

  // AHB reset alone in every cycle of a crossing write and read, then the first access after it;
  // register writes and reads cut in each cycle of their life, and writes left waiting for the
  // initialization pass
  task automatic run_ahb_reset();
    logic [31:0] data;
    logic [31:0] reset_values [$];
    logic [31:0] previous = 32'h0000_FFFF;
    logic [31:0] written;
    int result;
    realtime rose_at;

    configure_station(70, 0, 0, 255, 8'hFF);
    configure_station(71, 0, 0, 255, 8'hFF);
    open_sp(70);
    open_sp(71);
    wait_quiet();
    background_stations.push_back(70);
    background_stations.push_back(71);
    background_on = 1'b1;
    fork
      background_traffic();
    join_none

    // The offsets count hclk cycles. A register access takes 9 to 11 of them, fewer when clk
    // runs faster, so 26 cover it at either period.
    for (int offset = 0; offset < 26; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        written = 32'h0000_1000 + 32'(offset * 2 + kind);
        fork
          begin
            if (kind == 0) begin
              ahb_transfer(1'b1, REG_TXOP, written, data, result);
            end else begin
              ahb_transfer(1'b0, REG_ID, '0, data, result);
            end
          end
          begin
            @(posedge hclk);
            while (ahb_hsel !== 1'b1) @(posedge hclk);
            repeat (offset) @(posedge hclk);
            #(hclk_period * 0.3);
            assert_ahb_reset(reset_ns);
          end
        join
        if (result == AHB_TIMED_OUT) begin
          fail($sformatf("transfer hung across an AHB reset at offset %0d", offset));
        end
        if (kind == 1 && result == AHB_OKAY && data !== ID_VALUE) begin
          fail($sformatf("ID read finished before the reset with %h", data));
        end

        // first access in the first cycle after hresetn rises
        ahb_transfer(1'b0, REG_TXOP, '0, data, result);
        if (result != AHB_OKAY) begin
          fail($sformatf("first read after an AHB reset at offset %0d answered %0d", offset, result));
        end else if (kind == 0 && data[15:0] !== previous[15:0] && data[15:0] !== written[15:0]) begin
          fail($sformatf("TXOP_LIMIT reads %h after a write of %h was cut by an AHB reset (before %h)",
                         data, written, previous));
        end else if (kind == 1 && data[15:0] !== previous[15:0]) begin
          fail($sformatf("TXOP_LIMIT reads %h after a reset during an ID read, expected %h", data, previous));
        end
        previous = {16'd0, data[15:0]};
        ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
        txop_limit_reg = previous[15:0];
      end
    end

    // a FLUSH write cut by an AHB reset is done in full or not at all
    configure_station(72, 0, 0, 16, 8'hFF);
    for (int offset = 0; offset < 14; offset++) begin
      for (int i = 0; i < 5; i++) begin
        enqueue(72, 100 + i);
      end
      wait (dma_items.size() == 0);
      clocks(8);
      fork
        ahb_transfer(1'b1, REG_FLUSH, 32'd72, data, result);
        begin
          @(posedge hclk);
          while (ahb_hsel !== 1'b1) @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #(hclk_period * 0.3);
          flush_credit += station_frames[72].size();
          assert_ahb_reset(reset_ns);
        end
      join
      flush_credit -= station_frames[72].size();
      ahb_read(station_address(72, STA_QCOUNT), data);
      if (int'(data[9:0]) == 0) begin
        free_model += station_frames[72].size();
        station_frames[72].delete();
      end else if (int'(data[9:0]) != station_frames[72].size()) begin
        fail($sformatf("QCOUNT %0d after a FLUSH of %0d frames cut by an AHB reset at offset %0d",
                       data[9:0], station_frames[72].size(), offset));
      end
    end
    flush_station(72);

    // An address phase still presented at the first edge of an AHB reset, as by a master whose
    // own reset comes one edge later, is dropped: the slave shows hreadyout 1 and OKAY from the
    // second edge, and a write in it is not done.
    for (int kind = 0; kind < 2; kind++) begin
      wait (!ahb_busy);
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = kind == 0 ? REG_TXOP : REG_ID;
      ahb_hwrite = kind == 0;
      ahb_hwdata = 32'h0000_0777;
      #(hclk_period * 0.3);
      fork
        assert_ahb_reset(reset_ns);
      join_none
      fork
        begin
          @(negedge hclk);
          ahb_idle();
        end
      join_none
      check_ahb_reset_quiet("address phase at the first edge of an AHB reset");
      ahb_expect(REG_TXOP, 32'h0000_FFFF, {16'd0, txop_limit_reg});
      ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    end

    // an illegal transfer in the first cycle after an AHB reset gets its ERROR once the reset is over
    assert_ahb_reset(reset_ns);
    ahb_expect_error(1'b0, 14'h0100, 32'h0);
    assert_ahb_reset(reset_ns);
    ahb_expect_error(1'b1, REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);

    // A transfer that the slave refuses by itself, with its address phase at the first or second
    // edge after hresetn rises between edges, also gets the two-cycle ERROR once the reset is over.
    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
      for (int kind = 0; kind < 3; kind++) begin
        ahb_reset_between_edges();
        rose_at = $realtime;
        repeat (edge_after - 1) @(posedge hclk);
        case (kind)
          0: ahb_expect_error(1'b0, 14'h0100, 32'h0);
          1: ahb_expect_error(1'b1, REG_TXOP + 14'h2, 32'h0000_0123);
          default: ahb_expect_error(1'b0, REG_ID, 32'h0, 3'd0);
        endcase
        check_address_edge(rose_at, edge_after, "refused transfer");
        ahb_expect(REG_TXOP, 32'h0000_FFFF, {16'd0, txop_limit_reg});
      end
    end

    // a kept write dropped by hresetn falling again after the first or the second edge
    repeat (2) kept_write_then_reset(1);
    repeat (2) kept_write_then_reset(2);

    // AHB reset alone mid-traffic, with the core running on
    repeat (4) begin
      clocks($urandom_range(200, 20));
      assert_ahb_reset(reset_ns);
      ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    end
    background_on = 1'b0;
    wait_quiet();
    for (int s = 70; s < 72; s++) begin
      if (station_frames[s].size() > 0) flush_station(s);
    end
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // Writes and reads cut by an AHB reset, with LATE_ARM set and the TSF held so that no SP
    // changes the watched words. The enabled station's wake lies in the lead slot, so that its
    // unlink after each enable is quick.
    set_ctrl(10, 1'b1);
    configure_station(LATE_STATION, 0, 0, 1, 8'h08);
    loose[LATE_STATION] = 1'b1;
    for (int s = 0; s < STATIONS; s++) begin
      if ((s & ~AGREE_STATION) == 0) begin
        agree_reg[s] = {8'(s), 5'(s), 16'(s * 257 + 1)};
        ahb_write(station_address(s, STA_AGREE), {3'd0, agree_reg[s]});
      end
    end
    while ((tsf_now() + 4) % 1024 >= 1000) @(negedge clk);
    tsf_running = 1'b0;
    set_late_arm();
    request_wake = tsf_now() + 12;
    stage_wake(request_wake);
    cut_series(CUT_REQUEST, 1'b1);
    expect_request_subsets();
    cut_series(CUT_STATUS, 1'b1);
    cut_series(CUT_STATUS, 1'b0);
    cut_series(CUT_AGREE, 1'b1);
    cut_series(CUT_AGREE, 1'b0);
    clear_late_arm("after the cut accesses");
    tsf_running = 1'b1;

    // writes left waiting for the initialization pass, the last placements around its end
    for (int target = CUT_REQUEST; target <= CUT_AGREE; target++) begin
      assert_core_reset(reset_ns);
      wait_ports_open();
      watch_words(cut_address(target));
      reset_values = watched_values;
      pass_cut(target, INIT_CYCLES / 2, 0, 0, reset_values);
      for (int shift = 0; shift < 2; shift++) begin
        for (int back = 0; back < PASS_EDGES; back++) begin
          pass_cut(target, INIT_CYCLES + 6, back, shift, reset_values);
        end
      end
    end
    $display("RESULT AHB reset cuts: STA_REQ %0d writes (%0d done), STATUS %0d writes (%0d done) and %0d reads, AGREE %0d writes (%0d done) and %0d reads",
             cut_steps[CUT_REQUEST][1], cut_done[CUT_REQUEST], cut_steps[CUT_STATUS][1], cut_done[CUT_STATUS],
             cut_steps[CUT_STATUS][0], cut_steps[CUT_AGREE][1], cut_done[CUT_AGREE], cut_steps[CUT_AGREE][0]);
  endtask

  // Core reset alone in every cycle of a crossing transfer, mid-traffic, and both resets together
  task automatic run_core_reset();
    logic [31:0] data;
    int result;
    int write_result;
    int tries;
    int unsigned accepted;

    // hclk cycles of the write, which a faster clk only shortens
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ahb_transfer(1'b1, REG_TXOP, 32'h0000_2000 + 32'(offset), data, write_result);
        begin
          @(posedge hclk);
          while (ahb_hsel !== 1'b1) @(posedge hclk);
          repeat (offset) @(posedge hclk);
          // between hclk edges; the reset task keeps it off clk's edges at any ratio
          #(hclk_period * 0.45);
          assert_core_reset(reset_ns);
        end
      join
      if (write_result == AHB_TIMED_OUT || write_result == AHB_ABORTED) begin
        fail($sformatf("write cut by a core reset at offset %0d ended with %0d", offset, write_result));
      end
      // first access in the first cycle after rst_n rises: ERROR while the core is in reset, else held
      // to the end of the pass
      ahb_transfer(1'b0, REG_TXOP, '0, data, result);
      tries = 0;
      while (result == AHB_ERROR && tries < 10) begin
        ahb_transfer(1'b0, REG_TXOP, '0, data, result);
        tries++;
      end
      if (result != AHB_OKAY || data[15:0] !== 16'hFFFF) begin
        fail($sformatf("TXOP_LIMIT after a core reset at offset %0d: answer %0d, %h", offset, result, data));
      end
      if (tries > 2) begin
        fail($sformatf("%0d ERROR answers after a core reset had ended", tries));
      end
      wait_ports_open();
    end

    // address phases one to two hclk cycles after rst_n falls, before the slave's synchronizer
    // has seen the reset, are answered with ERROR too
    for (int lead = 0; lead < 4; lead++) begin
      @(negedge hclk);
      #(hclk_period * 0.25 * lead + 0.05);
      fork
        assert_core_reset(reset_ns);
        begin
          ahb_transfer(1'b0, REG_ID, '0, data, result);
          if (result != AHB_ERROR) begin
            fail($sformatf("read with its address phase just after rst_n fell (lead %0d) answered %0d", lead, result));
          end
        end
      join
      wait_ports_open();
    end

    // an access started while the core is in reset is answered with ERROR
    fork
      assert_core_reset(reset_ns);
      begin
        #(reset_ns * 0.3);
        ahb_transfer(1'b0, REG_ID, '0, data, result);
        if (result != AHB_ERROR) begin
          fail($sformatf("read during a core reset answered %0d", result));
        end
      end
    join
    wait_ports_open();

    // core reset alone mid-traffic
    for (int s = 80; s < 84; s++) begin
      configure_station(s, 0, 0, 255, 8'hFF);
      open_sp(s);
      background_stations.push_back(s);
    end
    wait_quiet();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    clocks(600);
    assert_core_reset(reset_ns);
    accepted = dma_accepted;
    wait_ports_open();
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_free_since(accepted);
    for (int s = 80; s < 84; s++) begin
      configure_station(s, 0, 0, 255, 8'hFF);
      open_sp(s);
    end
    clocks(600);

    // AHB reset alone mid-traffic
    assert_ahb_reset(reset_ns);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    clocks(300);

    // both together at minimum length, then the first access
    assert_both_resets(reset_ns);
    ahb_transfer(1'b0, REG_ID, '0, data, result);
    if (result == AHB_OKAY && data !== ID_VALUE) begin
      fail($sformatf("first read after both resets returned %h", data));
    end
    wait_ports_open();
    for (int s = 80; s < 84; s++) begin
      configure_station(s, 0, 0, 255, 8'hFF);
      open_sp(s);
    end
    clocks(600);
    background_on = 1'b0;
    wait_quiet();
    for (int s = 80; s < 84; s++) begin
      if (station_frames[s].size() > 0) flush_station(s);
    end
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // Requests that meet on one station, the SP close against a release, and the yield rule
  task automatic run_order();
    int unsigned slot;
    int unsigned granted_before;
    int unsigned refused_before;
    longint unsigned finish;

    for (int s = 30; s < 38; s++) begin
      configure_station(s, 0, 0, 64, 8'hFF);
      open_sp(s);
    end
    wait_quiet();

    // enqueue in slot k, release in slot k + 1
    slot = next_accepting_edge(edge_now + 4);
    enqueue(30, 100, 1, 1'b0, slot);
    request_release(30, slot + 2);
    wait_quiet();
    if (status_count[REL_GRANTED] != 1) fail("release in the slot after an enqueue did not see the frame");

    // release in slot k, enqueue in slot k + 1
    slot = next_accepting_edge(edge_now + 4);
    request_release(30, slot);
    enqueue(30, 100, 2, 1'b0, slot + 2);
    request_release(30, slot + 8);
    wait_quiet();

    // enqueue and release accepted at one edge: the release goes first
    slot = next_accepting_edge(edge_now + 4);
    request_release(30, slot);
    enqueue(30, 120, 3, 1'b0, slot);
    request_release(30, slot + 2);
    request_release(30, slot + 4);
    request_release(30, slot + 6);
    wait_quiet();

    // release of the last frame, then a release in the next slot
    enqueue(31, 90);
    wait_quiet();
    slot = next_accepting_edge(edge_now + 4);
    request_release(31, slot);
    request_release(31, slot + 2);
    wait_quiet();

    // flush in slot k and enqueue in slot k + 1 of the same station
    enqueue(32, 300);
    enqueue(32, 310);
    wait_quiet();
    fork
      flush_station(32);
      begin
        wait (ahb_hsel === 1'b1);
        @(negedge clk);
        while (!ahb_busy) @(negedge clk);
        while (ahb_busy) @(negedge clk);
      end
    join
    enqueue(32, 320);
    wait_quiet();
    request_release(32);
    request_release(32);
    wait_quiet();

    // release against the SP close, at both alignments of the TSF step to the slots
    for (int alignment = 0; alignment < 2; alignment++) begin
      configure_station(33 + alignment, 0, 0, 1, 8'hFF);
      open_sp(33 + alignment);
      for (int i = 0; i < 40; i++) begin
        enqueue(33 + alignment, 64);
      end
      wait_quiet();
      finish = records[newest_record(33 + alignment)].finish;
      if (alignment == 1) tsf_stretch = 1;
      wait_tsf(finish - 3);
      while (tsf_now() < finish + 2) begin
        @(negedge clk);
        if (rel_items.size() < 2) request_release(33 + alignment);
      end
      wait_quiet();
    end

    // yield: a MAC polling an empty station lets a stream of enqueues in
    refused_before = status_count[REL_EMPTY];
    for (int i = 0; i < 200; i++) begin
      request_release(35);
    end
    for (int i = 0; i < 20; i++) begin
      enqueue(36, 200);
    end
    clocks(240);
    if (dma_items.size() > 0) begin
      fail($sformatf("%0d enqueues held behind a MAC polling an empty list", dma_items.size()));
    end
    wait_quiet();

    // granted releases keep every slot while enqueues wait
    for (int i = 0; i < 30; i++) begin
      enqueue(37, 100);
    end
    wait_quiet();
    granted_before = status_count[REL_GRANTED];
    for (int i = 0; i < 32; i++) begin
      request_release(37);
    end
    for (int i = 0; i < 10; i++) begin
      enqueue(36, 100);
    end
    wait_quiet();
    if (status_count[REL_GRANTED] - granted_before < 30) begin
      fail("granted releases lost their slots to enqueues");
    end
    for (int s = 30; s < 38; s++) begin
      if (station_frames[s].size() > 0) flush_station(s);
    end
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // Interval above 2^24 us with G = 10; too long for the regular runs
  task automatic run_long_interval();
    longint unsigned wake;
    longint unsigned interval = longint'(257) << 16;
    set_ctrl(10, 1'b0);
    set_ctrl(10, 1'b1);
    configure_station(90, 257, 16, 1, 8'hFF);
    wake = tsf_now() + 600;
    enable_station(90, wake);
    wait_tsf(wake + 300);
    cycles_per_us = 1;
    wait_tsf(wake + interval - 3000);
    cycles_per_us = FAST_TSF_CYCLES;
    for (int i = 0; i < 4; i++) begin
      enqueue(90, 100);
    end
    wait_quiet();
    wait_tsf(wake + interval - 2);
    while (tsf_now() < wake + interval + 2) begin
      @(negedge clk);
      if (rel_items.size() < 2) request_release(90);
    end
    wait_quiet();
  endtask

  // Counterexamples of the pipeline model, cases C1 to C4
  task automatic run_murphi();
    int unsigned slot;
    int unsigned started;
    int accepted;
    logic [31:0] data;
    // 150 hclk cycles, 300 cycles at 1.25 and 2.5 ns, since the flush's AHB write fills most of it
    int unsigned flush_bound = hclk_in_clk(150);

    // C3, shortest form: flush straight after the pass, then the pool still takes 768
    flush_station(3);
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // C1: flush behind a MAC that asks an empty station every second slot
    configure_station(1, 0, 0, 64, 8'hFF);
    configure_station(0, 0, 0, 64, {5'd25, 3'd2});
    open_sp(1);
    for (int i = 0; i < 3; i++) begin
      enqueue(2, 500);
    end
    wait_quiet();
    slot = next_accepting_edge(edge_now + 40);
    started = edge_now;
    fork
      flush_station(2);
      begin
        for (int i = 0; i < 120; i++) begin
          request_release(1, slot + 4 * i);
        end
        for (int i = 0; i < 200; i++) begin
          enqueue(0, 100, i % 4);
        end
      end
    join
    if (rel_items.size() == 0) begin
      fail("C1: the flush finished only after the release stream ended");
    end
    if (edge_now - started > flush_bound) begin
      fail($sformatf("C1: the flush took %0d cycles behind the stream", edge_now - started));
    end
    wait_quiet();
    expect_free(POOL_CAPACITY - station_frames[0].size(), POOL_CAPACITY - station_frames[0].size());
    open_sp(0);
    for (int i = 0; i < 201; i++) begin
      request_release(0);
    end
    wait_quiet();

    // C2: flush behind granted releases, each seeing the frame enqueued one slot before
    configure_station(0, 0, 0, 32, {5'd25, 3'd2});
    open_sp(0);
    for (int i = 0; i < 3; i++) begin
      enqueue(2, 500);
    end
    enqueue(0, 100);
    wait_quiet();
    slot = next_accepting_edge(edge_now + 40);
    started = edge_now;
    fork
      flush_station(2);
      begin
        for (int i = 0; i < 120; i++) begin
          request_release(0, slot + 4 * i);
        end
        for (int i = 0; i < 150; i++) begin
          enqueue(0, 100);
        end
      end
    join
    if (rel_items.size() == 0 || edge_now - started > flush_bound) begin
      fail($sformatf("C2: the flush took %0d cycles behind the stream", edge_now - started));
    end
    wait_quiet();
    for (int i = 0; i < 40; i++) begin
      request_release(0);
    end
    wait_quiet();
    if (station_frames[0].size() > 0) flush_station(0);
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // C3: flush of an empty list writes nothing
    configure_station(5, 0, 0, 16, 8'hFF);
    configure_station(6, 0, 0, 16, 8'hFF);
    open_sp(5);
    enqueue(5, 100);
    wait_quiet();
    expect_free(POOL_CAPACITY - 1, POOL_CAPACITY - 1);
    request_release(5);
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
    enqueue(6, 200);
    enqueue(6, 300);
    wait_quiet();
    expect_free(POOL_CAPACITY - 2, POOL_CAPACITY - 2);
    flush_station(5);
    expect_free(POOL_CAPACITY - 2, POOL_CAPACITY - 2);
    expect_queue_registers(5);
    enqueue(5, 400);
    wait_quiet();
    expect_free(POOL_CAPACITY - 3, POOL_CAPACITY - 3);
    open_sp(6);
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      request_release(6);
    end
    request_release(5);
    request_release(5);
    wait_quiet();
    accepted = dma_accepted;
    for (int i = 0; i <= POOL_CAPACITY; i++) begin
      enqueue(7 + i % 5, 64);
    end
    clocks(2 * POOL_CAPACITY + 200);
    if (dma_accepted - accepted != POOL_CAPACITY) begin
      fail($sformatf("C3: %0d enqueues accepted after the empty flush, expected %0d",
                     dma_accepted - accepted, POOL_CAPACITY));
    end
    dma_items.delete();
    for (int s = 7; s < 12; s++) begin
      flush_station(s);
    end
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // C4: forwarding from the slot ahead, alone and with another station between
    for (int variant = 0; variant < 2; variant++) begin
      configure_station(0, 0, 0, 16, 8'hFF);
      open_sp(0);
      wait_quiet();
      slot = next_accepting_edge(edge_now + 20);
      enqueue(0, 111, 1, 1'b0, slot);
      if (variant == 1) begin
        enqueue(1, 222, 2, 1'b0, slot + 2);
        slot += 2;
      end
      request_release(0, slot + 2);
      request_release(0, slot + 4);
      enqueue(0, 333, 3, 1'b0, slot + 6);
      wait_quiet();
      flush_station(0);
      request_release(0);
      wait_quiet();
      if (station_frames[1].size() > 0) flush_station(1);
      expect_free(POOL_CAPACITY, POOL_CAPACITY);
    end

    // C5: an enqueue held behind two granted and three refused releases takes the yield slot
    configure_station(0, 0, 0, 32, 8'hFF);
    open_sp(0);
    enqueue(0, 100);
    enqueue(0, 110);
    wait_quiet();
    slot = next_accepting_edge(edge_now + 20);
    for (int i = 0; i < 8; i++) begin
      request_release(0, slot);
    end
    enqueue(0, 120, 2, 1'b0, slot);
    wait (dma_items.size() == 0);
    if (last_dma_edge != slot || last_rel_edge != slot) begin
      fail($sformatf("C5: enqueue (edge %0d) and release (edge %0d) not taken together at edge %0d",
                     last_dma_edge, last_rel_edge, slot));
    end
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // C6: a flush behind a held enqueue, granted releases and refused ones, at several arrivals
    configure_station(1, 0, 0, 32, 8'hFF);
    open_sp(1);
    wait_quiet();
    for (int arrival = 0; arrival < 12; arrival++) begin
      enqueue(0, 100);
      enqueue(0, 110);
      wait_quiet();
      slot = next_accepting_edge(edge_now + 30);
      request_release(1, slot);
      for (int i = 0; i < 3; i++) request_release(0, slot);
      for (int i = 0; i < 30; i++) request_release(i % 5 == 4 ? 0 : 1, slot);
      enqueue(0, 120, 1, 1'b0, slot);
      while (edge_now + 2 * arrival + 12 < slot) @(negedge clk);
      flush_station(2);
      if (rel_items.size() == 0) begin
        fail($sformatf("C6: the flush issued %0d cycles before the stream finished only after it",
                       2 * arrival + 12));
      end
      wait_quiet();
      if (station_frames[0].size() > 0) flush_station(0);
    end
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // Scan mode with shift off: each internal reset follows its pin, with no synchronizer
  task automatic run_scan();
    logic [31:0] data;
    int result;
    int unsigned accepted;

    // traffic and registers as in functional mode
    configure_station(50, 0, 0, 64, 8'hFF);
    configure_station(51, 0, 0, 64, 8'hFF);
    open_sp(50);
    open_sp(51);
    wait_quiet();
    background_stations.push_back(50);
    background_stations.push_back(51);
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    clocks(200);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_queue_registers(52);

    // hresetn in the data phase of a station read, which waits for the core
    for (int offset = 0; offset < 6; offset++) begin
      fork
        ahb_transfer(1'b0, station_address(50, STA_QCOUNT), '0, data, result);
        begin
          @(posedge hclk);
          while (ahb_hsel !== 1'b1) @(posedge hclk);
          repeat (offset + 1) @(posedge hclk);
          #(hclk_period * 0.3);
          fork
            assert_ahb_reset(reset_ns + 10.0 * offset);
          join_none
          check_ahb_reset_quiet($sformatf("AHB reset %0d hclk cycles into a data phase in scan mode", offset + 1));
        end
      join
      ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      ahb_expect(REG_TXOP, 32'h0000_FFFF, 32'h0000_FFFF);
    end

    // rst_n alone mid-traffic: ERROR while it is low, ports closed through the pass
    fork
      assert_core_reset(reset_ns * 4.0);
      begin
        #(reset_ns);
        ahb_transfer(1'b0, REG_ID, '0, data, result);
        if (result != AHB_ERROR) begin
          fail($sformatf("read during a core reset in scan mode answered %0d", result));
        end
      end
    join
    accepted = dma_accepted;
    wait_ports_open();
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_free_since(accepted);
    configure_station(50, 0, 0, 64, 8'hFF);
    configure_station(51, 0, 0, 64, 8'hFF);
    open_sp(50);
    open_sp(51);
    clocks(400);

    // both resets together
    assert_both_resets(reset_ns);
    ahb_transfer(1'b0, REG_ID, '0, data, result);
    if (result == AHB_OKAY && data !== ID_VALUE) begin
      fail($sformatf("first read after both resets in scan mode returned %h", data));
    end
    wait_ports_open();
    configure_station(50, 0, 0, 64, 8'hFF);
    configure_station(51, 0, 0, 64, 8'hFF);
    open_sp(50);
    open_sp(51);
    clocks(400);
    background_on = 1'b0;
    wait_quiet();
    for (int s = 50; s < 52; s++) begin
      if (station_frames[s].size() > 0) flush_station(s);
      station_request(s, 1'b1);
    end
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);

    // Shift opens every clock gate, and after chain insertion it also moves every flip-flop, so
    // the port checks rest while scan_en is high. Both resets follow, as on a tester.
    clocks(100);
    checks_on = 1'b0;
    ahb_checks_on = 1'b0;
    scan_en = 1'b1;
    clocks(40);
    scan_en = 1'b0;
    fork
      assert_both_resets(reset_ns);
    join_none
    // The checks resume once the first clk edge of the reset has forced every output.
    wait (!rst_n);
    @(posedge clk);
    #(clk_period / 4.0);
    checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    wait (rst_n && hresetn);
    wait_ports_open();
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
    configure_station(52, 0, 0, 16, 8'hFF);
    open_sp(52);
    for (int i = 0; i < 10; i++) begin
      enqueue(52, 200 + i);
    end
    wait_quiet();
    for (int i = 0; i < 11; i++) begin
      request_release(52);
    end
    wait_quiet();
    expect_free(POOL_CAPACITY, POOL_CAPACITY);
  endtask

  // STATUS.LATE_ARM
  // clk cycles, like the walk that arms the SP, so the bound holds at any period
  localparam int LATE_WAIT_CYCLES = 4000;
  localparam int NUDGES = 6;
  localparam int GAP_FIRST = 4;
  localparam int GAP_LAST = 12;
  localparam int CROWD = 64;
  localparam int IDLE_STATION = 255;
  localparam int FILLERS = 4;
  localparam int STAIR_STATIONS = 8;
  localparam int STAIR_TRIES = 48;

  typedef struct {
    int unsigned start;
    int unsigned done;
    bit          late;
  } status_read_t;

  task automatic expect_late_arm(bit expected, string what);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    if (data[2] !== expected) begin
      fail($sformatf("%s: STATUS.LATE_ARM reads %b, expected %0d", what, data[2], expected));
    end
  endtask

  // Every field but LATE_ARM as the bench knows it with the block idle
  task automatic expect_status_word(bit late, string what);
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, {6'd0, 10'(free_model), 13'd0, late, 1'b0, 1'b1});
  endtask

  task automatic write_status(logic [31:0] value);
    logic [31:0] rdata;
    int result;
    ahb_transfer(1'b1, REG_STATUS, value, rdata, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("STATUS write of %h answered %0d, expected OKAY", value, result));
    end
  endtask

  // Clear the flag once every late arm so far has been announced, and forget them.
  task automatic clear_late_arm(string what);
    write_status(32'h0000_0004);
    late_arm_possible = 1'b0;
    expect_late_arm(1'b0, what);
  endtask

  // Reads that straddle a late arm with the flag clear before it. The arming edge lies at most
  // NOTICE_CYCLES + 2 edges before the open notification, so a read that ended earlier still
  // reads 0, and a read whose address phase starts after the notification reads 1.
  function automatic void judge_late_reads(status_read_t reads [$], int unsigned notice_edge, string what);
    foreach (reads[i]) begin
      if (reads[i].done + NOTICE_CYCLES + 2 < notice_edge && reads[i].late !== 1'b0) begin
        fail($sformatf("%s: STATUS read ended at edge %0d reads LATE_ARM %0d, before the arm announced at edge %0d",
                       what, reads[i].done, reads[i].late, notice_edge));
      end
      if (reads[i].start > notice_edge && reads[i].late !== 1'b1) begin
        fail($sformatf("%s: STATUS read started at edge %0d reads LATE_ARM 0 after the late SP was announced at edge %0d",
                       what, reads[i].start, notice_edge));
      end
    end
  endfunction

  // Enable loose station s with its first wake `behind` us before the TSF, and read STATUS from
  // just before the enable until the SP is announced open, and once more. Gives the
  // notification's edge.
  task automatic enable_behind(int s, longint unsigned behind, string what, output int unsigned notice_edge);
    status_read_t reads [$];
    status_read_t one;
    logic [31:0] data;
    int announced = open_notices[s];
    int unsigned enabled_edge;
    longint unsigned wake = tsf_now() + 12 - behind;

    stage_wake(wake);
    expect_late_arm(1'b0, $sformatf("%s, before the enable", what));
    wait_tsf(wake + behind);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(s)});
    enabled_edge = ahb_done_edge;
    while (open_notices[s] == announced && edge_now < enabled_edge + LATE_WAIT_CYCLES) begin
      one.start = edge_now;
      ahb_read(REG_STATUS, data);
      one.done = ahb_done_edge;
      one.late = data[2];
      reads.push_back(one);
    end
    if (open_notices[s] == announced) begin
      fail($sformatf("%s: station %0d never announced open", what, s));
      notice_edge = NEVER;
      return;
    end
    notice_edge = loose_notices[s][loose_notices[s].size() - 1].at;
    one.start = edge_now;
    ahb_read(REG_STATUS, data);
    one.done = ahb_done_edge;
    one.late = data[2];
    reads.push_back(one);
    judge_late_reads(reads, notice_edge, what);
    if (trace) begin
      $display("TRACE late station %0d enabled at edge %0d, announced at edge %0d, %0d reads",
               s, enabled_edge, notice_edge, reads.size());
    end
  endtask

  // A skip-rule arm against a clear whose write starts `delay` cycles after the enable has
  // ended, with a doze of an idle station presented `nudge` cycles after the enable is issued.
  // Gives the flag after both, and the edges from the enable to the open notification.
  task automatic late_arm_against_clear(int s, int delay, int nudge, output bit outcome, output int lead);
    logic [31:0] data;
    int announced = open_notices[s];
    int unsigned enabled_edge;
    int unsigned notice_edge;
    int unsigned write_start;
    int unsigned write_done;
    longint unsigned wake = tsf_now() + 12 - 520;

    stage_wake(wake);
    wait_tsf(wake + 520);
    station_request(IDLE_STATION, 1'b1, edge_now + nudge);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(s)});
    enabled_edge = ahb_done_edge;
    while (edge_now < enabled_edge + delay) @(negedge clk);
    write_start = edge_now;
    write_status(32'h0000_0004);
    write_done = ahb_done_edge;
    while (open_notices[s] == announced && edge_now < enabled_edge + LATE_WAIT_CYCLES) @(negedge clk);
    outcome = 1'b0;
    lead = 0;
    if (open_notices[s] == announced) begin
      fail($sformatf("late SP of station %0d never announced", s));
      return;
    end
    notice_edge = loose_notices[s][loose_notices[s].size() - 1].at;
    lead = int'(notice_edge - enabled_edge);
    ahb_read(REG_STATUS, data);
    outcome = data[2];
    if (write_done + NOTICE_CYCLES + 2 < notice_edge && outcome !== 1'b1) begin
      fail($sformatf("clear written at edges %0d to %0d, before the arm announced at edge %0d, left LATE_ARM 0",
                     write_start, write_done, notice_edge));
    end else if (write_start > notice_edge && outcome !== 1'b0) begin
      fail($sformatf("clear written from edge %0d, after the arm announced at edge %0d, left LATE_ARM 1",
                     write_start, notice_edge));
    end
    if (trace) begin
      $display("TRACE sweep station=%0d nudge=%0d delay=%0d enabled=%0d write=%0d..%0d notice=%0d outcome=%0d",
               s, nudge, delay, enabled_edge, write_start, write_done, notice_edge, outcome);
    end
  endtask

  // Late arming: on-time traffic and triggers, a past first wake, the skip rule, writes to
  // STATUS, a clear against the set, the resets, overload and a dropped late SP
  task automatic run_late_arm();
    int scheduled [6] = '{160, 161, 162, 163, 164, 165};
    int triggered [4] = '{170, 171, 172, 173};
    int everyone [$];
    int past = 180;
    int skipped = 181;
    int reset_station = 179;
    int single = 178;
    int periodic = 177;
    int dropped = 120;
    int sweep_first = 182;
    int filler_first = 242;
    int stair_first = 246;
    int stair_delay;
    int stair_lead;
    int stair_set = 0;
    int stair_clear = 0;
    longint unsigned first_slot;
    int leads [NUDGES];
    int unsigned due_edge;
    int unsigned notice_edge;
    int unsigned granted_before;
    int set_count = 0;
    int clear_count = 0;
    int open_count;
    bit outcome;
    longint unsigned base;
    longint unsigned wake;
    logic [31:0] data;
    int s;

    // writes to STATUS are answered OKAY and change no other field
    expect_late_arm(1'b0, "after the core reset");
    write_status(32'hFFFF_FFFB);
    expect_status_word(1'b0, "after a write of all ones but bit 2");
    write_status(32'hFFFF_FFFF);
    expect_status_word(1'b0, "after a write of all ones");

    // ordinary traffic with every SP armed on time
    // Slots of 64 us and wakes 80 us apart keep every station alone in its slot, so that a walk
    // round stays well inside the 32 cycles of ARM_LEAD at the bench's TSF rate. With all six in
    // one slot the round grew long enough to arm an SP a few cycles after its start.
    set_ctrl(6, 1'b0);
    set_ctrl(6, 1'b1);
    base = tsf_now() + 200;
    foreach (scheduled[i]) begin
      configure_station(scheduled[i], 1, 9, 1, {5'(6 + 2 * i), 3'd3});
      enable_station(scheduled[i], base + 80 * i + 13);
      everyone.push_back(scheduled[i]);
    end
    foreach (triggered[i]) begin
      configure_station(triggered[i], 0, 0, 2, {5'(20 + i), 3'd3});
      open_sp(triggered[i]);
      everyone.push_back(triggered[i]);
    end
    reading = 1'b1;
    fork
      while (reading) begin
        expect_late_arm(1'b0, "during ordinary traffic");
        ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
        clocks(40);
      end
    join_none
    while (tsf_now() < base + 3 * 512 + 300) begin
      @(negedge clk);
      if (dma_items.size() < 2 && $urandom_range(99) < 30 && free_model > 40) begin
        enqueue(everyone[$urandom_range(everyone.size() - 1)], $urandom_range(1500, 40));
      end
      if (rel_items.size() < 2 && $urandom_range(99) < 40) begin
        s = everyone[$urandom_range(everyone.size() - 1)];
        if (sp_open_seen[s] || $urandom_range(9) == 0) request_release(s);
      end
      if (edge_now % 1000 == 500) begin
        s = triggered[$urandom_range(3)];
        station_request(s, 1'b1);
        station_request(s, 1'b0, edge_now + 100);
      end
    end
    reading = 1'b0;
    wait_quiet();
    foreach (scheduled[i]) begin
      disable_station(scheduled[i]);
    end
    foreach (everyone[i]) begin
      if (station_frames[everyone[i]].size() > 0) flush_station(everyone[i]);
    end
    wait_quiet();
    expect_late_arm(1'b0, "after ordinary traffic");

    // Triggers whose entries are written well after their start: the TSF runs at two cycles a
    // microsecond and station register reads keep the engine busy.
    cycles_per_us = 2;
    reading = 1'b1;
    fork
      while (reading) begin
        ahb_read(station_address(triggered[$urandom_range(3)], STA_AGREE), data);
      end
    join_none
    for (int i = 0; i < 24; i++) begin
      station_request(triggered[i % 4], i % 3 == 2, edge_now + 3 * i);
    end
    wait_quiet();
    clocks(200);
    reading = 1'b0;
    foreach (triggered[i]) begin
      station_request(triggered[i], 1'b1);
    end
    wait_quiet();
    cycles_per_us = FAST_TSF_CYCLES;
    wait_calendar_idle();
    expect_late_arm(1'b0, "after triggers and dozes with their start behind the TSF");

    // Slots of 1,024 us, so that a first wake up to a slot behind the TSF is walked at once.
    set_ctrl(6, 1'b0);
    set_ctrl(10, 1'b0);
    set_ctrl(10, 1'b1);

    // first wake 2 us behind the TSF, inside its SP
    configure_station(past, 0, 0, 2, 8'hFF);
    loose[past] = 1'b1;
    enqueue(past, 300);
    wait_quiet();
    enable_behind(past, 2, "first wake 2 us behind the TSF", notice_edge);
    granted_before = status_count[REL_GRANTED];
    request_release(past);
    wait_quiet();
    if (status_count[REL_GRANTED] != granted_before + 1) begin
      fail("the late SP does not admit its frame");
    end
    station_request(past, 1'b1);
    wait_quiet();

    // a write of 0 leaves the flag, a write of 1 clears it, other bits ignore both
    expect_status_word(1'b1, "after a late arm");
    write_status(32'hFFFF_FFFB);
    expect_status_word(1'b1, "after a write of all ones but bit 2");
    write_status(32'h0000_0000);
    expect_late_arm(1'b1, "after a write of 0");

    // refused writes with bit 2 set have no effect
    ahb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, 3'd1);
    ahb_expect_error(1'b1, REG_STATUS + 14'h2, 32'hFFFF_FFFF);
    ahb_expect_error(1'b1, station_address(0, STA_WAKEPOS), 32'hFFFF_FFFF);
    ahb_expect_error(1'b1, REG_ID, 32'hFFFF_FFFF);
    expect_late_arm(1'b1, "after refused writes with bit 2 set");
    write_status(32'hFFFF_FFFF);
    late_arm_possible = 1'b0;
    expect_status_word(1'b0, "after a write of all ones");
    clear_late_arm("after a second write of 1");

    // skip rule: the first SP has ended and the next one, 8 us behind the TSF, is armed late
    configure_station(skipped, 1, 9, 1, 8'hFF);
    loose[skipped] = 1'b1;
    enable_behind(skipped, 520, "skip rule", notice_edge);
    wake = enabled_wake[skipped] + 512;
    disable_station(skipped);
    wait_tsf(wake + 256 + 6);
    if (loose_notices[skipped].size() != 2 || !loose_notices[skipped][0].open || loose_notices[skipped][1].open) begin
      fail($sformatf("skip rule: station %0d got %0d notifications, expected open then close",
                     skipped, loose_notices[skipped].size()));
    end else if (loose_notices[skipped][1].tsf < wake + 256 || loose_notices[skipped][1].tsf > wake + 259) begin
      fail($sformatf("skip rule: SP from %0d closed at TSF %0d", wake, loose_notices[skipped][1].tsf));
    end
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
    expect_late_arm(1'b1, "after the SP that the skip rule armed late");
    wait_calendar_idle();

    // SPs that have ended when the engine reaches them are skipped, not armed late: a single SP,
    // and a periodic one whose next SP is more than ARM_LEAD away
    clear_late_arm("before SPs that have ended");
    configure_station(single, 0, 0, 1, 8'hFF);
    configure_station(periodic, 1, 10, 1, 8'hFF);
    loose[single] = 1'b1;
    loose[periodic] = 1'b1;
    stage_wake(tsf_now() - 300);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(single)});
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(periodic)});
    for (int i = 0; i < 40; i++) begin
      ahb_read(station_address(single, STA_SCHED), data);
      if (data[10:9] == 2'b00) break;
    end
    clocks(40 * cycles_per_us);
    ahb_expect(station_address(single, STA_SCHED), 32'h0000_0600, 32'd0);
    expect_late_arm(1'b0, "after SPs that had ended were skipped");
    disable_station(periodic);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
    if (loose_notices[single].size() != 0 || loose_notices[periodic].size() != 0) begin
      fail("an SP that had ended was announced");
    end
    late_arm_possible = 1'b0;
    wait_calendar_idle();

    // A clear swept across the arming edge of skip-rule arms. The clear and the enable both
    // start on the hclk grid, so the arm is moved against that grid in two ways: four stations
    // with wakes a wheel ahead stay linked in the slots that the TSF crosses meanwhile, and a
    // doze of an idle station is presented 0 to 5 cycles after each enable is issued. For each
    // such nudge the edges from the enable to the notification are measured once, and the
    // clear then starts from 12 down to 4 edges before the notification that the last try of
    // that nudge gave. A clear before the arming edge leaves the flag set, and so does one at
    // that edge.
    for (int i = 0; i < NUDGES * (GAP_LAST - GAP_FIRST + 2); i++) begin
      configure_station(sweep_first + i, 1, 9, 1, 8'hFF);
      loose[sweep_first + i] = 1'b1;
    end
    first_slot = ((tsf_now() + ARM_LEAD_US) >> 10) << 10;
    for (int i = 0; i < FILLERS; i++) begin
      configure_station(filler_first + i, 1, 9, 1, 8'hFF);
      loose[filler_first + i] = 1'b1;
      stage_wake(first_slot + 1024 * i + 100 + (longint'(256) << 10));
      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(filler_first + i)});
    end
    s = sweep_first;
    for (int nudge = 0; nudge < NUDGES; nudge++) begin
      clear_late_arm("before a try of the sweep");
      late_arm_against_clear(s, 0, nudge, outcome, leads[nudge]);
      disable_station(s);
      station_request(s, 1'b1);
      wait_calendar_idle();
      s++;
    end
    for (int gap = GAP_LAST; gap >= GAP_FIRST; gap--) begin
      for (int nudge = 0; nudge < NUDGES; nudge++) begin
        clear_late_arm("before a try of the sweep");
        late_arm_against_clear(s, leads[nudge] - gap, nudge, outcome, leads[nudge]);
        if (outcome) set_count++;
        else clear_count++;
        disable_station(s);
        station_request(s, 1'b1);
        wait_calendar_idle();
        s++;
      end
    end
    for (int i = 0; i < FILLERS; i++) begin
      disable_station(filler_first + i);
    end
    $display("RESULT late_arm sweep: %0d tries left LATE_ARM set, %0d cleared", set_count, clear_count);
    if (set_count == 0 || clear_count == 0) begin
      fail($sformatf("the clear sweep never crossed the arming edge (%0d set, %0d cleared)", set_count, clear_count));
    end

    // The same clear again as a staircase: after a try that left the flag set the next clear
    // starts one edge later, after one that cleared it one edge earlier. The tries then gather
    // where set and clear meet, whatever the enable-to-arm time of the design, which moves by
    // several edges from try to try.
    for (int i = 0; i < STAIR_STATIONS; i++) begin
      configure_station(stair_first + i, 1, 9, 1, 8'hFF);
      loose[stair_first + i] = 1'b1;
    end
    stair_delay = leads[0] - GAP_LAST;
    for (int i = 0; i < STAIR_TRIES; i++) begin
      s = stair_first + i % STAIR_STATIONS;
      clear_late_arm("before a try of the staircase");
      late_arm_against_clear(s, stair_delay, i % NUDGES, outcome, stair_lead);
      if (outcome) begin
        stair_set++;
        stair_delay++;
      end else begin
        stair_clear++;
        stair_delay--;
      end
      disable_station(s);
      station_request(s, 1'b1);
      wait_calendar_idle();
    end
    $display("RESULT late_arm staircase: %0d tries left LATE_ARM set, %0d cleared, last clear %0d edges after the enable",
             stair_set, stair_clear, stair_delay);
    if (stair_set == 0 || stair_clear == 0) begin
      fail($sformatf("the clear staircase never crossed the arming edge (%0d set, %0d cleared)", stair_set, stair_clear));
    end
    wait_quiet();
    wait_calendar_idle();

    // An AHB reset alone, in a STATUS read, in a write of 0 or alone, leaves the flag set.
    configure_station(reset_station, 0, 0, 1, 8'hFF);
    loose[reset_station] = 1'b1;
    clear_late_arm("before the AHB resets");
    enable_behind(reset_station, 2, "late arm before the AHB resets", notice_edge);
    station_request(reset_station, 1'b1);
    wait_quiet();
    assert_ahb_reset(reset_ns);
    expect_late_arm(1'b1, "after an AHB reset alone");
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          logic [31:0] rdata;
          int result;
          ahb_transfer(offset % 2 == 1, REG_STATUS, 32'h0000_0000, rdata, result);
          if (result == AHB_OKAY && offset % 2 == 0 && rdata[2] !== 1'b1) begin
            fail($sformatf("STATUS read cut by an AHB reset at offset %0d reads LATE_ARM 0", offset));
          end
        end
        begin
          @(posedge hclk);
          while (ahb_hsel !== 1'b1) @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #(hclk_period * 0.3);
          assert_ahb_reset(reset_ns);
        end
      join
      expect_late_arm(1'b1, $sformatf("after an AHB reset %0d hclk cycles into a STATUS %s", offset,
                                     offset % 2 == 1 ? "write of 0" : "read"));
    end

    // a core reset clears it
    assert_core_reset(reset_ns);
    wait_ports_open();
    expect_late_arm(1'b0, "after a core reset");
    expect_status_word(1'b0, "after a core reset");

    // Overload: twenty SPs of wake duration 0 at W - 8, fewer than 31 and with the TSF at its
    // specified rate, so armed on time, then 64 SPs at W. The entries are free again when those
    // at W fall due, so twenty of them are armed and 44 dropped, and many more than 31 due at
    // one TSF are armed late. Which of the 64 get entries is left open, since the interface
    // gives no walk order.
    set_ctrl(10, 1'b1);
    for (int i = 0; i < ACTIVE_ENTRIES + CROWD; i++) begin
      configure_station(i, 0, 0, i < ACTIVE_ENTRIES ? 0 : 16, 8'h08);
      loose[i] = 1'b1;
    end
    base = tsf_now() + 600;
    stage_wake(base);
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(i)});
    end
    stage_wake(base + 8);
    for (int i = ACTIVE_ENTRIES; i < ACTIVE_ENTRIES + CROWD; i++) begin
      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(i)});
    end
    if (tsf_now() + 20 > base) begin
      fail($sformatf("bench: enables of the overload ended at TSF %0d, too close to %0d", tsf_now(), base));
    end
    wait_tsf(base - 8);
    cycles_per_us = spec_cycles_per_us();
    wait_tsf(base);
    due_edge = edge_now;
    wait_tsf(base + 1);
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      if (loose_notices[i].size() != 2 || !loose_notices[i][0].open || loose_notices[i][1].open) begin
        fail($sformatf("overload: station %0d with a zero-length SP got %0d notifications, expected open then close",
                       i, loose_notices[i].size()));
      end else if (loose_notices[i][0].at < due_edge ||
                   loose_notices[i][1].at > due_edge + 2 * ACTIVE_ENTRIES + 2) begin
        fail($sformatf("overload: station %0d announced at edges %0d and %0d, TSF reached its start at edge %0d",
                       i, loose_notices[i][0].at, loose_notices[i][1].at, due_edge));
      end
    end
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
    expect_late_arm(1'b0, "after twenty SPs armed on time");
    cycles_per_us = FAST_TSF_CYCLES;
    for (int i = 0; i < LATE_WAIT_CYCLES && tsf_now() < base + 8 + 3000; i++) begin
      ahb_read(REG_DROPPED, data);
      if (data[15:0] >= 16'(CROWD - ACTIVE_ENTRIES)) break;
    end
    clocks(400);
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'(CROWD - ACTIVE_ENTRIES));
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'((64'd1 << ACTIVE_ENTRIES) - 1));
    expect_late_arm(1'b1, "after 64 SPs due at one TSF");
    open_count = 0;
    for (int i = ACTIVE_ENTRIES; i < ACTIVE_ENTRIES + CROWD; i++) begin
      if (loose_notices[i].size() > 0) open_count++;
    end
    if (open_count != ACTIVE_ENTRIES) begin
      fail($sformatf("overload: %0d of the 64 SPs due at one TSF announced, expected %0d", open_count, ACTIVE_ENTRIES));
    end
    for (int i = ACTIVE_ENTRIES; i < ACTIVE_ENTRIES + CROWD; i++) begin
      station_request(i, 1'b1);
    end
    wait_quiet();
    clocks(100);
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
    wait_calendar_idle();

    // a late SP dropped for want of an entry sets the flag and is counted
    clear_late_arm("before a dropped late SP");
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      configure_station(100 + i, 0, 0, 4, 8'h08);
      open_sp(100 + i);
    end
    wait_quiet();
    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'((64'd1 << ACTIVE_ENTRIES) - 1));
    expect_late_arm(1'b0, "with every entry taken by a trigger");
    configure_station(dropped, 0, 0, 1, 8'h08);
    loose[dropped] = 1'b1;
    wake = tsf_now() + 12;
    stage_wake(wake);
    wait_tsf(wake + 2);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(dropped)});
    for (int i = 0; i < 200; i++) begin
      ahb_read(REG_DROPPED, data);
      if (data[15:0] != 16'(CROWD - ACTIVE_ENTRIES)) break;
    end
    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'(CROWD - ACTIVE_ENTRIES + 1));
    expect_late_arm(1'b1, "after a late SP dropped for want of an entry");
    if (loose_notices[dropped].size() != 0) begin
      fail("the dropped late SP was announced");
    end
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      station_request(100 + i, 1'b1);
    end
    wait_quiet();
    expect_late_arm(1'b1, "at the end of the run");
  endtask

  // Each run has a process of its own, so the simulator builds each run's
  // code as a function of its own instead of one very large one. run_one
  // hands the run over by number and waits for it.
  int run_request = -1;
  bit run_busy = 1'b0;

  task automatic run_one(string name);
    case (name)
      "workload": run_request = 0;
      "init": run_request = 1;
      "wake": run_request = 2;
      "fill": run_request = 3;
      "budget": run_request = 4;
      "flush": run_request = 5;
      "calendar": run_request = 6;
      "ahb_reset": run_request = 7;
      "core_reset": run_request = 8;
      "order": run_request = 9;
      "murphi": run_request = 10;
      "scan": run_request = 11;
      "long_interval": run_request = 12;
      "late_arm": run_request = 13;
      default: begin
        fail($sformatf("unknown run %s", name));
        return;
      end
    endcase
    run_busy = 1'b1;
    wait (!run_busy);
  endtask

  initial forever begin
    wait (run_busy && run_request == 0);
    run_workload();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 1);
    run_init();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 2);
    run_wake();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 3);
    run_fill();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 4);
    run_budget();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 5);
    run_flush();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 6);
    run_calendar();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 7);
    run_ahb_reset();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 8);
    run_core_reset();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 9);
    run_order();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 10);
    run_murphi();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 11);
    run_scan();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 12);
    run_long_interval();
    run_busy = 1'b0;
  end

  initial forever begin
    wait (run_busy && run_request == 13);
    run_late_arm();
    run_busy = 1'b0;
  end

  // +test=A,B runs A, then B after a core reset of minimum length. The sign-off bench takes at
  // most twelve runs, so a later case can ride on an earlier one this way.
  task automatic run_selected();
    string names [$];
    int from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        background_on = 1'b0;
        reading = 1'b0;
        wait_quiet();
        background_stations.delete();
        cycles_per_us = FAST_TSF_CYCLES;
        tsf_stretch = 0;
        assert_core_reset(reset_ns);
        wait_ports_open();
      end
      run_one(names[i]);
      if (names.size() > 1) begin
        $display("RESULT part %s ended at edge %0d with %0d errors so far", names[i], edge_now, error_count);
      end
    end
  endtask

  // watchdog and verdict
  // The limit counts clk cycles, over ten times the longest sign-off run at 1.25 or 1.111 ns.
  initial begin
    int unsigned limit;
    limit = 2_000_000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (edge_now >= limit);
    $display("ERROR watchdog: run %s still going after %0d cycles", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    start_bench();
    run_selected();
    clocks(40);
    if (notices_outstanding > 0) begin
      fail($sformatf("%0d SP notifications still due at the end", notices_outstanding));
    end
    $display("RESULT run %s: %0d releases checked (granted %0d, empty %0d, no SP %0d, over budget %0d), %0d enqueues, %0d events, %0d SP notifications, %0d pool and queue-table accesses, %0d cycles, %0d errors",
             test_name, releases_checked, status_count[0], status_count[1], status_count[2], status_count[3],
             dma_accepted, evt_accepted, notices_seen, accesses_checked, edge_now, error_count);
    $display("RESULT run %s: %0d STATUS reads, %0d of them with LATE_ARM held to 0", test_name, status_reads,
             status_reads_clear);
    $display("RESULT run %s: %0d TWT parameter and calendar macro accesses, %0d of them left free while the walk could run; %0d hclk edges moved off clk edges",
             test_name, side_accesses_checked, side_accesses_free, hclk_edges_moved);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
