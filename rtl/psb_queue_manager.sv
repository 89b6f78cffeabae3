// Queue manager. One operation (release, enqueue or host operation) enters the
// pipeline at every second edge. It reads its station's record from the queue
// table at E1 and one pool node at E3, and writes both at E4, so reads fall on
// odd edges and writes on even edges. The operation just ahead writes its record
// after we read ours, so we take that record from a register instead.
module psb_queue_manager
  import psb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               init_done,
  output logic               queue_init_done,

  // host DMA enqueue
  input  logic               dma_valid,
  output logic               dma_ready,
  input  logic [STA_W-1:0]   dma_sta,
  input  logic [1:0]         dma_ac,
  input  logic [DESC_W-1:0]  dma_desc,

  // MAC release
  input  logic               rel_req_valid,
  output logic               rel_req_ready,
  input  logic [STA_W-1:0]   rel_req_sta,
  output logic               rel_valid,
  output logic [1:0]         rel_status,
  output logic [STA_W-1:0]   rel_sta,
  output logic [1:0]         rel_ac,
  output logic               rel_last,
  output logic [DESC_W-1:0]  rel_desc,

  // active table
  output logic               rel_e0_valid,
  output logic [STA_W-1:0]   rel_e0_sta,
  output logic               rel_e3_valid,
  output logic [STA_W-1:0]   rel_e3_sta,
  output logic [LEN_W-1:0]   rel_e3_len,
  output logic               rel_e3_nonempty,
  input  logic               rel_e3_open,
  input  logic               rel_e3_fits,

  // host operations
  input  logic               hop_valid,
  input  hop_kind_t          hop_kind,
  input  logic [STA_W-1:0]   hop_sta,
  output logic               hop_done,
  output logic [COUNT_W-1:0] hop_count,
  output logic [BYTES_W-1:0] hop_bytes,
  output logic [COUNT_W-1:0] hop_ac_count [4],
  output logic [COUNT_W-1:0] free_count
);

  // Bits [115:0] of a descriptor are the host's. The pool's hi half holds the
  // link in [63:54], the access category in [53:52] and the length in [15:0].
  localparam int HOST_W = DESC_AC_LSB;
  localparam int HIGH_HOST_W = HOST_W - 64;
  localparam int LINK_LSB = DESC_LINK_LSB - 64;
  localparam int AC_LSB = DESC_AC_LSB - 64;
  localparam int LEN_LSB = DESC_LEN_LSB - 64;
  localparam logic [NODE_W-1:0] FIRST_FREE = NODE_W'(STATIONS);
  localparam logic [COUNT_W-1:0] START_FREE = COUNT_W'(POOL_CAPACITY);

  typedef struct packed {
    logic [NODE_W-1:0]        head;
    logic [NODE_W-1:0]        tail;
    logic [COUNT_W-1:0]       count;
    logic [BYTES_W-1:0]       bytes;
    logic [3:0][COUNT_W-1:0]  ac_count;
  } record_t;

  // initialization pass
  logic              init_active;
  logic [STA_W-1:0]  e3_sta;
  logic [NODE_W-1:0] e3_node;

  assign init_active = ~queue_init_done;

  // The E3 station and node registers count through the 256 words during
  // the pass, because they already drive the write addresses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_init_done <= 1'b0;
    end else if (init_active) begin
      queue_init_done <= &e3_sta;
    end
  end

  // slot phase
  logic phase;
  logic slot;
  logic write_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      write_cycle <= 1'b1;
    end else begin
      phase <= ~phase;
      write_cycle <= ~phase | (init_active & ~&e3_sta);
    end
  end

  // The readies are high only while phase is 1, so every accepting edge ends
  // a phase-1 cycle and the slot cycle after it has phase 0. The macros write
  // in phase-1 cycles and in every cycle of the initialization pass.
  assign slot = ~phase;

  // east input register
  logic             east_valid;
  logic [STA_W-1:0] east_sta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_sta <= '0;
    end else begin
      east_valid <= rel_req_valid & rel_req_ready;
      east_sta <= rel_req_sta;
    end
  end

  assign rel_e0_valid = east_valid;
  assign rel_e0_sta = east_sta;

  // west input registers
  logic               dma_accept;
  logic               west_new;
  logic               west_valid;
  logic               write_buffer;
  logic               west_buffer;
  logic [STA_W-1:0]   buffer_sta [2];
  logic [1:0]         buffer_ac [2];
  logic [HOST_W-1:0]  buffer_desc [2];

  assign dma_accept = dma_valid & dma_ready;
  assign west_buffer = ~write_buffer;

  // Two descriptor buffers take enqueues in turn. An enqueue stays in its
  // buffer up to its pool write at E4, and the next enqueue but one cannot be
  // accepted before that edge, because dma_ready stays low while an enqueue
  // waits for its slot.
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic              load;
    logic              gated_clk;
    logic [STA_W-1:0]  sta;
    logic [1:0]        ac;
    logic [HOST_W-1:0] desc;

    assign load = dma_accept & (write_buffer == 1'(index));

    psb_clock_gate u_gate (
      .clk     (clk),
      .enable  (load | ~rst_n),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        sta <= '0;
        ac <= '0;
        desc <= '0;
      end else begin
        sta <= dma_sta;
        ac <= dma_ac;
        desc <= dma_desc[HOST_W-1:0];
      end
    end

    assign buffer_sta[index] = sta;
    assign buffer_ac[index] = ac;
    assign buffer_desc[index] = desc;
  end

  // slot arbitration
  logic             hop_busy;
  logic             host_request;
  logic             issue_release;
  logic             issue_enqueue;
  logic             issue_host;
  logic             issue_flush;
  logic             issue_read;
  logic [STA_W-1:0] issue_sta;

  assign host_request = hop_valid & ~hop_busy & init_done;
  assign issue_release = east_valid;
  assign issue_enqueue = slot & west_valid & ~east_valid;
  assign issue_host = slot & host_request & ~west_valid & ~east_valid;
  assign issue_flush = issue_host & (hop_kind == HOP_FLUSH);
  assign issue_read = issue_host & (hop_kind == HOP_READ);

  always_comb begin
    if (east_valid) begin
      issue_sta = east_sta;
    end else if (west_valid) begin
      issue_sta = buffer_sta[west_buffer];
    end else begin
      issue_sta = hop_sta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_new <= 1'b0;
      west_valid <= 1'b0;
      write_buffer <= 1'b0;
      hop_busy <= 1'b0;
    end else begin
      west_new <= dma_accept;
      if (dma_accept) begin
        west_valid <= 1'b1;
        write_buffer <= ~write_buffer;
      end else if (issue_enqueue) begin
        west_valid <= 1'b0;
      end
      hop_busy <= issue_host | (hop_busy & ~hop_done);
    end
  end

  // readies for the next accepting edge
  logic e4_release;
  logic e4_granted;
  logic west_waiting;
  logic host_waiting;
  logic free_available;
  logic yield;

  assign west_waiting = west_valid & ~issue_enqueue;
  assign host_waiting = host_request & ~issue_host;
  assign free_available = free_count > COUNT_W'(west_new);

  // A release that was not granted gives the slot after next to a waiting
  // enqueue or host operation. A waiting host operation also holds dma_ready
  // low, so that a steady stream of enqueues cannot starve it.
  assign yield = e4_release & ~e4_granted & (west_waiting | host_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_ready <= 1'b0;
      rel_req_ready <= 1'b0;
    end else begin
      dma_ready <= slot & init_done & free_available & ~west_waiting & ~host_waiting;
      rel_req_ready <= slot & init_done & ~yield;
    end
  end

  // queue table
  logic             table_write;
  logic             table_ce;
  logic             table_open;
  record_t          table_read;
  record_t          table_data;
  logic [LEN_W-1:0] table_read_pending;
  logic [LEN_W-1:0] table_data_pending;

  psb_queue_table u_table (
    .clk            (clk),
    .test_en        (test_en),
    .init           (init_active),
    .open           (table_open),
    .ce             (table_ce),
    .we             (write_cycle),
    .write_addr     (e3_sta),
    .read_addr      (issue_sta),
    .write_head     (table_data.head),
    .write_tail     (table_data.tail),
    .write_count    (table_data.count),
    .write_bytes    (table_data.bytes),
    .write_pending  (table_data_pending),
    .write_ac_count (table_data.ac_count),
    .read_head      (table_read.head),
    .read_tail      (table_read.tail),
    .read_count     (table_read.count),
    .read_bytes     (table_read.bytes),
    .read_pending   (table_read_pending),
    .read_ac_count  (table_read.ac_count)
  );

  // E1, record read
  logic             e1_release;
  logic             e1_enqueue;
  logic             e1_flush;
  logic             e1_read;
  logic [STA_W-1:0] e1_sta;
  logic             e1_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_release <= 1'b0;
      e1_enqueue <= 1'b0;
      e1_flush <= 1'b0;
      e1_read <= 1'b0;
      e1_sta <= '0;
      e1_buffer <= 1'b0;
    end else begin
      e1_release <= issue_release;
      e1_enqueue <= issue_enqueue;
      e1_flush <= issue_flush;
      e1_read <= issue_read;
      e1_sta <= issue_sta;
      e1_buffer <= west_buffer;
    end
  end

  // E2, record captured
  logic             e2_release;
  logic             e2_enqueue;
  logic             e2_flush;
  logic             e2_read;
  logic [STA_W-1:0] e2_sta;
  logic             e2_buffer;
  logic             e2_forward;
  record_t          e2_stored;
  logic [LEN_W-1:0] e2_stored_pending;
  record_t          e4_record;
  logic [LEN_W-1:0] e4_pending;

  // The operation ahead is in E3 to E4 now and writes its record at E4, one
  // edge after our read at E1, so a match takes its write data instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_release <= 1'b0;
      e2_enqueue <= 1'b0;
      e2_flush <= 1'b0;
      e2_read <= 1'b0;
      e2_sta <= '0;
      e2_buffer <= 1'b0;
      e2_forward <= 1'b0;
      e2_stored <= '0;
      e2_stored_pending <= '0;
    end else begin
      e2_release <= e1_release;
      e2_enqueue <= e1_enqueue;
      e2_flush <= e1_flush;
      e2_read <= e1_read;
      e2_sta <= e1_sta;
      e2_buffer <= e1_buffer;
      e2_forward <= table_write & (e3_sta == e1_sta);
      e2_stored <= table_read;
      e2_stored_pending <= table_read_pending;
    end
  end

  // E2 to E3, forwarding and pool read address
  logic [NODE_W-1:0] free_head;
  record_t           record;
  logic [LEN_W-1:0]  record_pending;
  logic              nonempty;
  logic [1:0]        enqueue_ac;
  logic [LEN_W-1:0]  enqueue_len;
  logic [NODE_W-1:0] read_node;
  logic [NODE_W-1:0] write_node;
  logic [3:0]        read_bank_hit;
  logic [3:0]        write_bank_hit;
  logic [3:0]        read_low;
  logic [3:0]        read_high;
  record_t           update;

  assign record = e2_forward ? e4_record : e2_stored;
  assign record_pending = e2_forward ? e4_pending : e2_stored_pending;
  assign nonempty = record.count != '0;
  assign enqueue_ac = buffer_ac[e2_buffer];
  assign enqueue_len = buffer_desc[e2_buffer][DESC_LEN_LSB +: LEN_W];

  // Release and flush read the head node, enqueue reads the free head. Release
  // frees the head, enqueue and flush write the reserved node.
  assign read_node = e2_enqueue ? free_head : record.head;
  assign write_node = e2_release ? record.head : record.tail;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_hit
    assign read_bank_hit[bank] = read_node[NODE_W-1:8] == 2'(bank);
    assign write_bank_hit[bank] = write_node[NODE_W-1:8] == 2'(bank);
  end

  assign read_low = (e2_release & nonempty) ? read_bank_hit : '0;
  assign read_high = ((e2_release | e2_flush) & nonempty) | e2_enqueue ? read_bank_hit : '0;

  // A granted release leaves its length in the record as pending instead of
  // taking it off the queued bytes, which keeps the subtraction off the
  // macro-to-macro stage. Every later operation settles it here.
  logic [BYTES_W-1:0] queued_bytes;

  assign queued_bytes = record.bytes - BYTES_W'(record_pending);

  // record after the operation, all but the release's pool fields
  always_comb begin
    update = record;
    update.bytes = queued_bytes;
    if (e2_enqueue) begin
      update.tail = free_head;
      update.count = record.count + 1'b1;
      update.bytes = queued_bytes + BYTES_W'(enqueue_len);
      update.ac_count[enqueue_ac] = record.ac_count[enqueue_ac] + 1'b1;
    end else if (e2_flush && nonempty) begin
      update.tail = record.head;
      update.count = '0;
      update.bytes = '0;
      update.ac_count = '0;
    end else if (e2_release) begin
      update.count = record.count - 1'b1;
    end
  end

  // E3, pool read
  logic                     e3_release;
  logic                     e3_flush;
  logic                     e3_read;
  logic                     e3_buffer;
  logic                     e3_nonempty;
  logic                     e3_last;
  logic                     e3_pop;
  logic [1:0]               e3_read_bank;
  logic [3:0]               e3_pool_low;
  logic [3:0]               e3_pool_high;
  logic [3:0]               e3_pool_release;
  logic [COUNT_W-1:0]       e3_freed;
  record_t                  e3_update;
  logic [3:0][COUNT_W-1:0]  e3_ac_less;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_release <= 1'b0;
      e3_flush <= 1'b0;
      e3_read <= 1'b0;
      e3_sta <= '0;
      e3_buffer <= 1'b0;
      e3_nonempty <= 1'b0;
      e3_last <= 1'b0;
      e3_pop <= 1'b0;
      e3_node <= '0;
      e3_read_bank <= '0;
      e3_pool_low <= '0;
      e3_pool_high <= '0;
      e3_pool_release <= '0;
      e3_freed <= '0;
      e3_update <= '0;
      e3_ac_less <= '0;
    end else if (init_active) begin
      e3_sta <= e3_sta + 1'b1;
      e3_node <= e3_node + 1'b1;
    end else begin
      e3_release <= e2_release;
      e3_flush <= e2_flush;
      e3_read <= e2_read;
      e3_sta <= e2_sta;
      e3_buffer <= e2_buffer;
      e3_nonempty <= nonempty;
      e3_last <= record.count == COUNT_W'(1);
      e3_pop <= e2_enqueue | (e2_flush & nonempty);
      e3_node <= write_node;
      e3_read_bank <= read_node[NODE_W-1:8];
      e3_pool_low <= e2_enqueue ? write_bank_hit : '0;
      e3_pool_high <= e2_enqueue | (e2_flush & nonempty) ? write_bank_hit : '0;
      e3_pool_release <= (e2_release & nonempty) ? write_bank_hit : '0;
      e3_freed <= e2_flush ? record.count : COUNT_W'(e2_release);
      e3_update <= update;
      for (int ac = 0; ac < 4; ac++) begin
        e3_ac_less[ac] <= record.ac_count[ac] - 1'b1;
      end
    end
  end

  // host read results
  logic result_clk;

  psb_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (e2_read | ~rst_n),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  logic [3:0][COUNT_W-1:0] result_ac_count;

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      hop_count <= '0;
      hop_bytes <= '0;
      result_ac_count <= '0;
    end else begin
      hop_count <= record.count;
      hop_bytes <= queued_bytes;
      result_ac_count <= record.ac_count;
    end
  end

  for (genvar ac = 0; ac < 4; ac++) begin : g_result
    assign hop_ac_count[ac] = result_ac_count[ac];
  end

  // pool
  logic [63:0] pool_low;
  logic [63:0] pool_high;

  // Macro clock gates
  // A pool macro's gate opens for the read that E2 plans (its bank, its
  // halves) and for the write that E3 plans, the table's gates for the read
  // at issue and the write at E3 of every operation. Only the admission term
  // (rel_e3_open, rel_e3_fits) stays out of the gates, so a refused release
  // opens the hi half and the table for one edge that writes nothing. Every
  // term comes from registers of the cycle before the edge, none from read
  // data of that cycle.
  logic [3:0] pool_ce_low;
  logic [3:0] pool_ce_high;
  logic [3:0] pool_open_low;
  logic [3:0] pool_open_high;

  assign pool_ce_low = read_low | e3_pool_low;
  assign pool_ce_high = read_high | e3_pool_high | (e3_pool_release & {4{rel_e3_open & rel_e3_fits}});
  assign pool_open_low = read_low | e3_pool_low;
  assign pool_open_high = read_high | e3_pool_high | e3_pool_release;
  assign table_ce = issue_release | issue_enqueue | issue_host | table_write;
  assign table_open = issue_release | issue_enqueue | issue_host | e3_pop | (e3_release & e3_nonempty);

  psb_pool u_pool (
    .clk        (clk),
    .test_en    (test_en),
    .init       (init_active),
    .open_low   (pool_open_low),
    .open_high  (pool_open_high),
    .ce_low     (pool_ce_low),
    .ce_high    (pool_ce_high),
    .we         (write_cycle),
    .write_addr (e3_node[7:0]),
    .read_addr  (read_node[7:0]),
    .write_low  (buffer_desc[e3_buffer][63:0]),
    .write_high ({free_head, buffer_ac[e3_buffer], buffer_desc[e3_buffer][HOST_W-1:64]}),
    .read_bank  (e3_read_bank),
    .read_low   (pool_low),
    .read_high  (pool_high)
  );

  // E3 to E4, admission and the writes. This is the macro-to-macro stage, so
  // everything that does not need the pool data was prepared at E3.
  logic [NODE_W-1:0] pool_link;
  logic [1:0]        pool_ac;
  logic [LEN_W-1:0]  pool_len;
  logic              grant;
  logic [1:0]        status;

  assign pool_link = pool_high[LINK_LSB +: NODE_W];
  assign pool_ac = pool_high[AC_LSB +: 2];
  assign pool_len = pool_high[LEN_LSB +: LEN_W];

  assign rel_e3_valid = e3_release;
  assign rel_e3_sta = e3_sta;
  assign rel_e3_len = pool_len;
  assign rel_e3_nonempty = e3_nonempty;

  assign grant = e3_release & e3_nonempty & rel_e3_open & rel_e3_fits;
  // Enqueue and a flush of a nonempty list pop the free list and write the
  // record whatever the admission says.
  assign table_write = e3_pop | grant;
  assign table_data_pending = e3_release ? pool_len : '0;

  always_comb begin
    table_data = e3_update;
    if (e3_release) begin
      table_data.head = pool_link;
      table_data.ac_count[pool_ac] = e3_ac_less[pool_ac];
    end
  end

  always_comb begin
    if (!rel_e3_open) begin
      status = REL_NO_SP;
    end else if (!e3_nonempty) begin
      status = REL_EMPTY;
    end else if (!rel_e3_fits) begin
      status = REL_OVER_BUDGET;
    end else begin
      status = REL_GRANTED;
    end
  end

  // free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= FIRST_FREE;
    end else if (e3_pop) begin
      free_head <= pool_link;
    end else if (grant) begin
      free_head <= e3_node;
    end
  end

  // E4, descriptor captured
  logic               capture_clk;
  logic [HOST_W-1:0]  capture_desc;
  logic [STA_W-1:0]   e4_sta;
  logic [1:0]         e4_status;
  logic [1:0]         e4_ac;
  logic               e4_last;
  logic [COUNT_W-1:0] e4_freed;

  psb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  ((e3_release & e3_nonempty) | ~rst_n),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_desc <= '0;
    end else begin
      capture_desc <= {pool_high[HIGH_HOST_W-1:0], pool_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_release <= 1'b0;
      e4_granted <= 1'b0;
      e4_sta <= '0;
      e4_status <= '0;
      e4_ac <= '0;
      e4_last <= 1'b0;
      e4_freed <= '0;
      e4_record <= '0;
      e4_pending <= '0;
      hop_done <= 1'b0;
    end else begin
      e4_release <= e3_release;
      e4_granted <= grant;
      e4_sta <= e3_release ? e3_sta : '0;
      e4_status <= e3_release ? status : REL_GRANTED;
      e4_ac <= grant ? pool_ac : '0;
      e4_last <= grant & e3_last;
      e4_freed <= (e3_release & ~grant) ? '0 : e3_freed;
      e4_record <= table_data;
      e4_pending <= table_data_pending;
      hop_done <= e3_flush | e3_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= START_FREE;
    end else begin
      free_count <= free_count + e4_freed - COUNT_W'(west_new);
    end
  end

  // E5, east output register
  logic [HOST_W-1:0] rel_host_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_status <= '0;
      rel_sta <= '0;
      rel_ac <= '0;
      rel_last <= 1'b0;
      rel_host_desc <= '0;
    end else begin
      rel_valid <= e4_release;
      rel_status <= e4_status;
      rel_sta <= e4_sta;
      rel_ac <= e4_ac;
      rel_last <= e4_last;
      rel_host_desc <= e4_granted ? capture_desc : '0;
    end
  end

  assign rel_desc = {{(DESC_W - HOST_W){1'b0}}, rel_host_desc};

  // The macro gates in functional operation: open at every edge where a chip
  // enable is high, closed where no operation may access the macro. The pool
  // may be read by an operation in E2 at its read node's bank and written by
  // a release or a pop in E3 at its write node's bank. The table may be read
  // by an operation at issue and written by one in E3. Shift opens every gate
  // and the initialization pass opens them all besides these terms.
  logic [3:0] pool_may;
  logic       table_may;

  for (genvar bank = 0; bank < 4; bank++) begin : g_pool_may
    assign pool_may[bank] = ((e2_release | e2_enqueue | e2_flush) & read_bank_hit[bank])
                          | ((e3_release | e3_pop) & (e3_node[NODE_W-1:8] == 2'(bank)));
  end
  assign table_may = east_valid | (slot & (west_valid | host_request)) | e3_release | e3_pop;

  pool_gate_open: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0)
      (pool_ce_low & ~pool_open_low) == '0 && (pool_ce_high & ~pool_open_high) == '0
  );

  pool_gate_closed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0)
      ((pool_open_low | pool_open_high) & ~pool_may) == '0
  );

  table_gate_open: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0) table_ce |-> table_open
  );

  table_gate_closed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0) table_open |-> table_may
  );

endmodule
