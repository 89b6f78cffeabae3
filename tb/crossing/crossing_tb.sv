// Register accesses met by an AHB reset, judged by scripts/crossing_check.py
module crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psb_pkg::*;

  // register map
  localparam logic [13:0] REG_CTRL = 14'h0004;
  localparam logic [13:0] REG_STATUS = 14'h000C;
  localparam logic [13:0] REG_ACTIVE = 14'h0018;
  localparam logic [13:0] REG_STA_REQ = 14'h001C;
  localparam logic [13:0] REG_WAKE_LO = 14'h0020;
  localparam logic [13:0] REG_WAKE_HI = 14'h0024;
  localparam logic [4:0] STA_AGREE = 5'h00;
  localparam logic [4:0] STA_RATE = 5'h04;
  localparam logic [4:0] STA_SCHED = 5'h08;
  localparam int GLOBAL_WORDS = 10;
  localparam int STATION_WORDS = 8;

  // stations
  localparam int LATE_STATION = 200;
  localparam int ENABLE_STATION = 20;
  localparam int AGREE_STATION = 11;
  localparam int FRAME_LENGTH = 100;

  // Enables name a wake far beyond the TSF, so that nothing is armed while the steps run.
  localparam logic [63:0] FAR_WAKE = 64'h0000_0100_A5C3_0F0F;

  // STATUS writes carry bit 11 besides LATE_ARM's bit 2, because a write that lands on CTRL
  // with bit 11 alone sets a legal SLOT_SHIFT of 8 and shows.
  localparam logic [31:0] STATUS_DATA = 32'h0000_0804;

  // limits
  localparam int RESET_NS = 25;
  // init_done rises at the 258th clk edge after rst_n is released: two edges of the reset
  // synchronizer, then the 256 cycles of the initialization pass.
  localparam int INIT_EDGES = 2 + 256;
  localparam int HCLK_PERIOD_PS = 2500;
  // The TSF steps every 8 clk cycles, so that the late arm's microseconds pass in a few hundred
  // cycles.
  localparam int TSF_CYCLES = 8;
  localparam int AHB_LIMIT = 6000;
  localparam int POLL_LIMIT = 2000;
  localparam int LIFE_LIMIT = 64;

  // steps: writes to STA_REQ, a station's AGREE and STATUS, and a read of STATUS
  localparam int TARGETS = 4;
  localparam int TARGET_STA_REQ = 0;
  localparam int TARGET_AGREE = 1;
  localparam int TARGET_STATUS_READ = 2;
  localparam int TARGET_STATUS = 3;

  // The init sweep writes STA_REQ and STATUS alone. A core reset leaves LATE_ARM clear and
  // the queues empty, but a mixed capture of either write can still land on CTRL, TXOP_LIMIT
  // or another station's SCHED.
  localparam int INIT_TARGETS [2] = '{TARGET_STA_REQ, TARGET_STATUS};

  // ports
  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   hresetn = 1'b1;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   dma_valid = 1'b0;
  wire                    dma_ready;
  logic [STA_W-1:0]       dma_sta = '0;
  logic [DESC_W-1:0]      dma_desc = '0;
  logic [TSF_W-1:0]       mac_tsf = 64'd1000;
  wire                    mac_rel_req_ready;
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
  logic [31:0]            ahb_hwdata = '0;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;
  wire  [31:0]            ahb_hrdata;

  gunnison_psb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .dma_valid         (dma_valid),
    .dma_ready         (dma_ready),
    .dma_sta           (dma_sta),
    .dma_ac            (2'd0),
    .dma_desc          (dma_desc),
    .mac_tsf           (mac_tsf),
    .mac_rel_req_valid (1'b0),
    .mac_rel_req_ready (mac_rel_req_ready),
    .mac_rel_req_sta   ('0),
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
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // time in picoseconds
  // $realtime goes through a variable, as one simulator drops its fraction in $realtime * 1000.0.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clocks
  // clk rises at clk_first_ps + k * clk_period_ps. hclk keeps 2,500 ps but for one stretched low
  // phase before each step, which sets the phase of its next rising edge against clk.
  int     clk_period_ps = 1250;
  longint clk_first_ps;
  int     hclk_stretch_ps = 0;

  initial begin : clk_generator
    int high_ps;
    void'($value$plusargs("period_ps=%d", clk_period_ps));
    high_ps = clk_period_ps / 2;
    clk_first_ps = clk_period_ps - high_ps;
    forever begin
      #((clk_period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : hclk_generator
    int stretch;
    forever begin
      #((HCLK_PERIOD_PS / 2) * 1ps);
      while (hclk_stretch_ps > 0) begin
        stretch = hclk_stretch_ps;
        hclk_stretch_ps = 0;
        #(stretch * 1ps);
      end
      hclk = 1'b1;
      #((HCLK_PERIOD_PS / 2) * 1ps);
      hclk = 1'b0;
    end
  end

  // Called at a falling hclk edge: the next rising edge comes phase_ps after a rising clk edge.
  task automatic place_hclk(int phase_ps);
    longint rise = now_ps() + HCLK_PERIOD_PS / 2;
    longint offset = (rise - clk_first_ps) % clk_period_ps;
    hclk_stretch_ps = int'((phase_ps - offset + clk_period_ps) % clk_period_ps);
  endtask

  // TSF
  int tsf_count = 0;

  always @(negedge clk) begin
    if (++tsf_count == TSF_CYCLES) begin
      tsf_count = 0;
      mac_tsf <= mac_tsf + 1;
    end
  end

  // crossing delays
  // Every bit of the request and its payload gets its own delay, drawn below one clk period,
  // the crossing's bound.
  task automatic draw_delays(int unsigned seed);
    process::self().srandom(seed);
    dut.u_delay_xreq.delay_ps[0] = $urandom_range(clk_period_ps - 1);
    dut.u_delay_xwrite.delay_ps[0] = $urandom_range(clk_period_ps - 1);
    for (int index = 0; index < 12; index++) begin
      dut.u_delay_xaddr.delay_ps[index] = $urandom_range(clk_period_ps - 1);
    end
    for (int index = 0; index < 32; index++) begin
      dut.u_delay_xwdata.delay_ps[index] = $urandom_range(clk_period_ps - 1);
    end
  endtask

  // The simulator must keep a pulse shorter than the delay.
  logic probe_in = 1'b0;
  logic probe_out;

  crossing_delay #(
    .WIDTH (1)
  ) u_probe (
    .d (probe_in),
    .q (probe_out)
  );

  task automatic probe_transport();
    longint start;
    longint rise = -1;
    longint fall = -1;
    u_probe.delay_ps[0] = 700;
    start = now_ps();
    probe_in = 1'b1;
    #100ps;
    probe_in = 1'b0;
    fork
      begin
        @(posedge probe_out);
        rise = now_ps() - start;
        @(negedge probe_out);
        fall = now_ps() - start;
      end
      #2ns;
    join_any
    disable fork;
    $display("CROSSING TRANSPORT delay 700 pulse 100 rise %0d fall %0d", rise, fall);
  endtask

  // AHB master
  function automatic string result_name(int result);
    case (result)
      0: return "OKAY";
      1: return "ERROR";
      2: return "ABORTED";
      default: return "TIMEOUT";
    endcase
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
  endtask

  // where the last address phase, the last reset's first edge and init_done's last rise fell
  longint address_edge_ps = 0;
  longint reset_edge_ps = -1;
  longint init_rise_ps = -1;

  always @(posedge hclk) begin
    if (!hresetn && reset_edge_ps < 0) reset_edge_ps = now_ps();
  end

  always @(posedge dut.init_done) begin
    init_rise_ps = now_ps();
  end

  // Starts at a falling hclk edge and ends at one. Gives 0 OKAY, 1 ERROR, 2 aborted by an AHB
  // reset or 3 timed out, and the rising edges from the address phase to the response.
  task automatic ahb_transfer(bit write, logic [13:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output int result, output int edges);
    int waited = 0;
    rdata = '0;
    edges = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;

    // address phase
    result = 3;
    while (waited < AHB_LIMIT) begin
      @(posedge hclk);
      if (!hresetn) begin
        result = 2;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        address_edge_ps = now_ps();
        break;
      end
      waited++;
    end
    @(negedge hclk);
    ahb_idle();
    if (result == 2 || waited >= AHB_LIMIT) return;

    // data phase
    ahb_hwdata = wdata;
    while (edges < AHB_LIMIT) begin
      @(posedge hclk);
      edges++;
      if (!hresetn) begin
        result = 2;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        result = ahb_hresp === 1'b1 ? 1 : 0;
        rdata = ahb_hrdata;
        break;
      end
    end
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic ahb_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int result;
    int edges;
    ahb_transfer(1'b1, address, data, rdata, result, edges);
    $display("CROSSING WRITE %h %h %s", address, data, result_name(result));
  endtask

  task automatic ahb_read(logic [13:0] address, output logic [31:0] data, output int result);
    int edges;
    ahb_transfer(1'b0, address, '0, data, result, edges);
  endtask

  // A read that the check judges. The bench keeps the last value of each word for its next step.
  logic [31:0] seen [logic [13:0]];

  task automatic read_word(string tag, logic [13:0] address);
    logic [31:0] data;
    int result;
    ahb_read(address, data, result);
    $display("CROSSING READ %s %h %h %s", tag, address, data, result_name(result));
    seen[address] = data;
  endtask

  // STATUS until the mask reads value, or the limit
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    int result;
    for (int count = 0; count < POLL_LIMIT; count++) begin
      ahb_read(REG_STATUS, data, result);
      if (result == 0 && (data & mask) == value) return;
    end
    $display("CROSSING ERROR STATUS never read %h under mask %h (%s)", value, mask, what);
  endtask

  function automatic logic [13:0] station_address(int station, logic [4:0] offset);
    return 14'h2000 + 14'(station * 32) + 14'(offset);
  endfunction

  // host DMA and MAC events, presented at a falling clk edge and taken at the next rising edge
  // that sees ready
  task automatic enqueue(int station);
    @(negedge clk);
    dma_valid = 1'b1;
    dma_sta = 8'(station);
    dma_desc = '0;
    dma_desc[DESC_LEN_LSB +: LEN_W] = 16'(FRAME_LENGTH);
    dma_desc[31:0] = 32'(station);
    while (dma_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    dma_valid = 1'b0;
    $display("CROSSING ENQUEUE %0d %0d", station, FRAME_LENGTH);
  endtask

  task automatic doze(int station);
    @(negedge clk);
    mac_evt_valid = 1'b1;
    mac_evt_sta = 8'(station);
    mac_evt_kind = 1'b1;
    while (mac_evt_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    mac_evt_valid = 1'b0;
  endtask

  // what each target's steps write and read
  function automatic logic [13:0] target_address(int target);
    case (target)
      TARGET_STA_REQ: return REG_STA_REQ;
      TARGET_AGREE: return station_address(AGREE_STATION, STA_AGREE);
      default: return REG_STATUS;
    endcase
  endfunction

  // The words whose addresses are bit-subsets of the target's, and for STA_REQ the SCHED words of
  // the stations whose numbers are bit-subsets of the one it names
  function automatic void words_read(int target, ref logic [13:0] words [$]);
    logic [13:0] address = target_address(target);
    words.delete();
    for (int word = 0; word < 14'h1000; word++) begin
      logic [13:0] candidate = 14'(word * 4);
      if ((candidate & ~address) != 0) continue;
      if (!candidate[13] && candidate[12:2] >= GLOBAL_WORDS) continue;
      words.push_back(candidate);
    end
    if (target == TARGET_STA_REQ) begin
      for (int station = 0; station < 256; station++) begin
        if ((station & ~ENABLE_STATION) == 0) words.push_back(station_address(station, STA_SCHED));
      end
    end
  endfunction

  // LATE_ARM
  // A single SP of 512 us whose first wake is 2 us behind the TSF is armed late. The writes that
  // can land on STATUS show only while the flag is set, so it is set again before such a step
  // whenever the last read found it clear.
  task automatic set_late_arm();
    logic [31:0] data;
    int result;
    longint unsigned wake;

    @(negedge hclk);
    ahb_write(REG_CTRL, {19'd0, 5'd10, 7'd0, 1'b1});
    wake = mac_tsf + 10;
    ahb_write(REG_WAKE_LO, wake[31:0]);
    ahb_write(REG_WAKE_HI, wake[63:32]);
    while (mac_tsf < wake + 2) @(negedge hclk);
    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(LATE_STATION)});
    poll_status(32'h0000_0004, 32'h0000_0004, "late arm");

    // The SP is closed again and the walk stopped, so that no word changes on its own later.
    doze(LATE_STATION);
    for (int count = 0; count < POLL_LIMIT; count++) begin
      @(negedge hclk);
      ahb_read(REG_ACTIVE, data, result);
      if (result == 0 && data == 0) break;
    end
    ahb_write(REG_CTRL, {19'd0, 5'd10, 7'd0, 1'b0});
    poll_status(32'h0000_0002, 32'h0000_0000, "walk after the late arm");
    ahb_write(REG_WAKE_LO, FAR_WAKE[31:0]);
    ahb_write(REG_WAKE_HI, FAR_WAKE[63:32]);
    $display("CROSSING LATE_ARM %0d", LATE_STATION);
    seen[REG_STATUS][2] = 1'b1;
  endtask

  // power-up, both resets together
  task automatic power_up();
    #0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS * 1ns);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    poll_status(32'h0000_0001, 32'h0000_0001, "initialization pass");
  endtask

  task automatic setup();
    logic [13:0] words [$];

    power_up();

    @(negedge hclk);
    ahb_write(station_address(LATE_STATION, STA_AGREE), {3'd0, 8'd2, 5'd0, 16'd0});
    ahb_write(station_address(LATE_STATION, STA_RATE), 32'h0000_00FF);
    set_late_arm();

    // A frame at every station that a STA_REQ write could flush, so that a flush shows in
    // STATUS.FREE
    for (int station = 0; station < 256; station++) begin
      if ((station & ~ENABLE_STATION) == 0) enqueue(station);
    end

    // words that a landing write would change
    @(negedge hclk);
    for (int station = 0; station < 256; station++) begin
      if ((station & ~AGREE_STATION) == 0) begin
        ahb_write(station_address(station, STA_AGREE), 32'h1555_5555 ^ (32'(station) << 9));
      end
    end

    for (int target = 0; target < TARGETS; target++) begin
      words_read(target, words);
      foreach (words[index]) read_word("setup", words[index]);
    end
  endtask

  // The init sweep needs no late arm or frames, since every step begins with a core reset.
  task automatic init_setup();
    logic [13:0] words [$];

    power_up();

    foreach (INIT_TARGETS[index]) begin
      words_read(INIT_TARGETS[index], words);
      foreach (words[word]) read_word("setup", words[word]);
    end
  endtask

  // one step
  int unsigned base_seed = 1;
  int          phases = 16;
  int          phase_first = 0;
  int          phase_last = 15;
  int          draws = 1;
  int          steps = 0;
  string       sweep = "access";
  int          init_first = -3;
  int          init_last = 2;

  task automatic run_step(int target, int phase_index, int draw, int cycle, output bit life_over);
    int unsigned seed = base_seed * 1000003 + clk_period_ps * 7919 + phase_index * 1031 + draw * 257
                        + target * 67 + cycle;
    int phase_ps = ((2 * phase_index + 1) * clk_period_ps) / (2 * phases);
    bit write = target != TARGET_STATUS_READ;
    logic [13:0] address = target_address(target);
    logic [31:0] data;
    logic [31:0] rdata;
    logic [13:0] words [$];
    longint reset_at;
    int result;
    int edges;

    if (target != TARGET_AGREE && seen[REG_STATUS][2] !== 1'b1) set_late_arm();

    // data
    // STA_REQ steps enable and disable ENABLE_STATION in turn, and AGREE steps write a new value.
    draw_delays(seed);
    case (target)
      TARGET_STA_REQ: begin
        data = {22'd0, seen[station_address(ENABLE_STATION, STA_SCHED)][10] ? 2'd2 : 2'd1, 8'(ENABLE_STATION)};
      end
      TARGET_AGREE: begin
        data = {3'd0, 29'($urandom())};
        if (data == seen[address]) data ^= 32'h0000_0001;
      end
      TARGET_STATUS_READ: data = '0;
      default: data = STATUS_DATA;
    endcase
    steps++;
    $display("CROSSING STEP %0d access period %0d phase %0d draw %0d cycle %0d seed %0d %s %h data %h",
             steps, clk_period_ps, phase_ps, draw, cycle, seed, write ? "write" : "read", address, data);

    // The address phase is taken at the rising hclk edge placed at phase_ps, and the reset's
    // first hclk edge is the cycle-th one after it.
    @(negedge hclk);
    place_hclk(phase_ps);
    reset_edge_ps = -1;
    fork
      begin
        repeat (cycle) @(negedge hclk);
        hresetn = 1'b0;
        reset_at = now_ps();
      end
      ahb_transfer(write, address, data, rdata, result, edges);
    join
    life_over = result != 2;
    @(posedge hclk);
    @(negedge hclk);
    $display("CROSSING RESULT %0d %s %h edges %0d phase %0d reset edge %0d", steps, result_name(result), rdata,
             edges, (address_edge_ps - clk_first_ps) % clk_period_ps,
             (reset_edge_ps - address_edge_ps) / HCLK_PERIOD_PS);

    // the reset at its minimum length, then the words
    if (now_ps() < reset_at + RESET_NS * 1000) begin
      #((reset_at + RESET_NS * 1000 - now_ps()) * 1ps);
    end
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    poll_status(32'h0000_0002, 32'h0000_0000, "station requests after a step");
    words_read(target, words);
    foreach (words[index]) read_word($sformatf("%0d", steps), words[index]);
  endtask

  // one step of the init sweep
  // A core reset is given and released, and a write is issued while the initialization pass runs,
  // so that its request waits for init_done. The AHB reset's first hclk edge is placed cycle clk
  // cycles and phase_ps after init_done's rise.
  task automatic run_init_step(int target, int phase_index, int draw, int cycle);
    int unsigned seed = base_seed * 1000003 + clk_period_ps * 7919 + phase_index * 1031 + draw * 257
                        + target * 67 + 500009 + cycle;
    int phase_ps = ((2 * phase_index + 1) * clk_period_ps) / (2 * phases);
    logic [13:0] address = target_address(target);
    logic [31:0] data;
    logic [31:0] rdata;
    logic [13:0] words [$];
    longint first_edge_ps;
    longint reset_target_ps;
    longint reset_at;
    int measured_phase;
    int result;
    int edges;

    // data
    // Every step starts from a core reset, which disables every station, so STA_REQ steps always
    // enable ENABLE_STATION.
    draw_delays(seed);
    data = target == TARGET_STA_REQ ? {22'd0, 2'd1, 8'(ENABLE_STATION)} : STATUS_DATA;
    steps++;
    $display("CROSSING STEP %0d init period %0d phase %0d draw %0d cycle %0d seed %0d write %h data %h",
             steps, clk_period_ps, phase_ps, draw, cycle, seed, address, data);

    // core reset at its minimum length, released at a falling clk edge
    @(negedge hclk);
    rst_n = 1'b0;
    #(RESET_NS * 1ns);
    @(negedge clk);
    rst_n = 1'b1;
    first_edge_ps = clk_first_ps + ((now_ps() - clk_first_ps) / clk_period_ps + 1) * clk_period_ps;
    reset_target_ps = first_edge_ps + (INIT_EDGES - 1 + cycle) * clk_period_ps + phase_ps;
    init_rise_ps = -1;
    reset_edge_ps = -1;

    // The write starts once the AHB side sees the core out of reset. The AHB reset falls at the
    // last falling hclk edge before its target, whose low phase is stretched to reach it.
    fork
      begin
        repeat (4) @(negedge hclk);
        ahb_transfer(1'b1, address, data, rdata, result, edges);
      end
      begin
        @(negedge hclk);
        while (reset_target_ps - now_ps() >= HCLK_PERIOD_PS / 2 + HCLK_PERIOD_PS) @(negedge hclk);
        hclk_stretch_ps = int'(reset_target_ps - now_ps() - HCLK_PERIOD_PS / 2);
        hresetn = 1'b0;
        reset_at = now_ps();
      end
    join

    // the reset at its minimum length, then where it fell against init_done
    if (now_ps() < reset_at + RESET_NS * 1000) begin
      #((reset_at + RESET_NS * 1000 - now_ps()) * 1ps);
    end
    hresetn = 1'b1;
    if (init_rise_ps < 0) begin
      $display("CROSSING ERROR init_done did not rise before the end of the AHB reset");
    end
    measured_phase = int'((reset_edge_ps - clk_first_ps) % clk_period_ps);
    $display("CROSSING RESULT %0d %s %h edges %0d phase %0d reset edge %0d", steps, result_name(result), rdata,
             edges, measured_phase, (reset_edge_ps - init_rise_ps - measured_phase) / clk_period_ps);

    repeat (4) @(negedge hclk);
    poll_status(32'h0000_0002, 32'h0000_0000, "station requests after a step");
    words_read(target, words);
    foreach (words[index]) read_word($sformatf("%0d", steps), words[index]);
  endtask

  // run
  initial begin : run
    bit life_over;
    void'($value$plusargs("seed=%d", base_seed));
    void'($value$plusargs("phases=%d", phases));
    phase_last = phases - 1;
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_last=%d", phase_last));
    void'($value$plusargs("draws=%d", draws));
    void'($value$plusargs("sweep=%s", sweep));
    void'($value$plusargs("init_first=%d", init_first));
    void'($value$plusargs("init_last=%d", init_last));

    probe_transport();

    if (sweep == "init") begin
      init_setup();
      foreach (INIT_TARGETS[index]) begin
        for (int phase_index = phase_first; phase_index <= phase_last; phase_index++) begin
          for (int draw = 0; draw < draws; draw++) begin
            for (int cycle = init_first; cycle <= init_last; cycle++) begin
              run_init_step(INIT_TARGETS[index], phase_index, draw, cycle);
            end
          end
        end
      end
    end else if (sweep == "access") begin
      setup();
      for (int target = 0; target < TARGETS; target++) begin
        for (int phase_index = phase_first; phase_index <= phase_last; phase_index++) begin
          for (int draw = 0; draw < draws; draw++) begin
            life_over = 1'b0;
            for (int cycle = 1; cycle <= LIFE_LIMIT && !life_over; cycle++) begin
              run_step(target, phase_index, draw, cycle, life_over);
            end
            if (!life_over) begin
              $display("CROSSING ERROR access to %h at phase %0d outlived %0d reset cycles",
                       target_address(target), phase_index, LIFE_LIMIT);
            end
          end
        end
      end
    end else begin
      $display("CROSSING ERROR no sweep named %s", sweep);
    end

    // every word once
    for (int word = 0; word < GLOBAL_WORDS; word++) begin
      read_word("final", 14'(word * 4));
    end
    for (int station = 0; station < 256; station++) begin
      for (int offset = 0; offset < STATION_WORDS; offset++) begin
        read_word("final", station_address(station, 5'(offset * 4)));
      end
    end
    $display("CROSSING DONE %0d steps", steps);
    $finish;
  end

endmodule
