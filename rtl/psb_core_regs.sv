// Core-side register block. A request from the AHB side is captured once its
// synchronized xreq is seen, decoded, and carried out either here (global
// registers) or by the queue manager or the calendar engine, whose done pulse ends
// it. The answer is held with xack until xreq falls. A request whose xreq falls
// before it is done (an AHB reset) is finished without an acknowledge.
module psb_core_regs
  import psb_pkg::*;
#(
  parameter int ACTIVE_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    init_done,
  input  logic                    xreq,
  output logic                    xack,
  input  logic [13:2]             xaddr,
  input  logic                    xwrite,
  input  logic [31:0]             xwdata,
  output logic [31:0]             xrdata,
  output logic                    xerror,
  output logic                    hop_valid,
  output hop_kind_t               hop_kind,
  output logic [STA_W-1:0]        hop_sta,
  input  logic                    hop_done,
  input  logic [COUNT_W-1:0]      hop_count,
  input  logic [BYTES_W-1:0]      hop_bytes,
  input  logic [COUNT_W-1:0]      hop_ac_count [4],
  input  logic [COUNT_W-1:0]      free_count,
  output logic                    creg_valid,
  output logic                    creg_write,
  output logic [STA_W-1:0]        creg_sta,
  output logic [1:0]              creg_sel,
  output logic [31:0]             creg_wdata,
  input  logic                    creg_done,
  input  logic [31:0]             creg_rdata,
  output logic                    sreq_valid,
  output logic [1:0]              sreq_kind,
  output logic [STA_W-1:0]        sreq_sta,
  output logic [TSF_W-1:0]        sreq_wake,
  input  logic                    sreq_done,
  input  logic                    calendar_busy,
  output logic                    cfg_cal_en,
  output logic [4:0]              cfg_slot_shift,
  output logic [15:0]             cfg_txop_limit,
  input  logic [ACTIVE_DEPTH-1:0] active_open,
  input  logic [15:0]             sp_dropped,
  input  logic                    arm_late
);

  // global register word addresses
  localparam logic [10:0] ADDR_ID = 11'd0;
  localparam logic [10:0] ADDR_CTRL = 11'd1;
  localparam logic [10:0] ADDR_TXOP_LIMIT = 11'd2;
  localparam logic [10:0] ADDR_STATUS = 11'd3;
  localparam logic [10:0] ADDR_FLUSH = 11'd4;
  localparam logic [10:0] ADDR_SP_DROPPED = 11'd5;
  localparam logic [10:0] ADDR_ACTIVE = 11'd6;
  localparam logic [10:0] ADDR_STA_REQ = 11'd7;
  localparam logic [10:0] ADDR_WAKE_LO = 11'd8;
  localparam logic [10:0] ADDR_WAKE_HI = 11'd9;

  // station register word offsets
  localparam logic [2:0] FIELD_AGREE = 3'd0;
  localparam logic [2:0] FIELD_RATE = 3'd1;
  localparam logic [2:0] FIELD_SCHED = 3'd2;
  localparam logic [2:0] FIELD_QCOUNT = 3'd4;
  localparam logic [2:0] FIELD_QBYTES = 3'd5;
  localparam logic [2:0] FIELD_QAC01 = 3'd6;

  localparam logic [31:0] ID_VALUE = 32'h5053_4201;
  localparam logic [4:0] SLOT_SHIFT_MIN = 5'd6;
  localparam logic [4:0] SLOT_SHIFT_MAX = 5'd20;
  localparam logic [4:0] SLOT_SHIFT_RESET = 5'd10;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    WAIT_UNIT,
    ACK
  } state_t;

  state_t state;

  // request synchronizer
  logic req_sync;

  psb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (req_sync)
  );

  // request capture
  logic        capture;
  logic        capture_clk;
  logic [13:2] addr;
  logic        write;
  logic [31:0] wdata;

  assign capture = (state == IDLE) & req_sync & init_done;

  // Every gate here also opens while rst_n is low, because the flops behind it
  // reset synchronously and would otherwise keep their old value.
  psb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture | ~rst_n),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      addr <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else begin
      addr <= xaddr;
      write <= xwrite;
      wdata <= xwdata;
    end
  end

  // The crossing bound of one clk period is safe only if the payload has
  // settled for that long when it is taken, also at an AHB reset and when the
  // capture waits for init_done.
  capture_payload_settled: assert property (
    @(posedge clk) disable iff (!rst_n) capture |-> $stable({xaddr, xwrite, xwdata})
  );

  // decode
  logic             station_space;
  logic [10:0]      word;
  logic [STA_W-1:0] station;
  logic [2:0]       field;

  assign station_space = addr[13];
  assign word = addr[12:2];
  assign station = addr[12:5];
  assign field = addr[4:2];

  logic [4:0] write_shift;
  logic       ctrl_refused;

  assign write_shift = wdata[12:8];
  assign ctrl_refused = (write_shift < SLOT_SHIFT_MIN)
                      | (write_shift > SLOT_SHIFT_MAX)
                      | (cfg_cal_en & (write_shift != cfg_slot_shift));

  logic late_arm;

  // Outcome of the access in EXEC: answered here, handed to a unit, or refused.
  logic        local_done;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        use_hop;
  logic        use_creg;
  logic        use_sreq;

  always_comb begin
    local_done = 1'b1;
    local_error = 1'b0;
    local_rdata = '0;
    use_hop = 1'b0;
    use_creg = 1'b0;
    use_sreq = 1'b0;

    if (station_space) begin
      local_done = 1'b0;
      if (field[2]) begin
        use_hop = ~write;
      end else begin
        use_creg = ~write | (field == FIELD_AGREE) | (field == FIELD_RATE);
      end
      if (write && field != FIELD_AGREE && field != FIELD_RATE) begin
        local_done = 1'b1;
        local_error = 1'b1;
      end
    end else begin
      case (word)
        ADDR_ID: begin
          local_rdata = ID_VALUE;
          local_error = write;
        end
        ADDR_CTRL: begin
          local_rdata = {19'd0, cfg_slot_shift, 7'd0, cfg_cal_en};
          local_error = write & ctrl_refused;
        end
        ADDR_TXOP_LIMIT: begin
          local_rdata = {16'd0, cfg_txop_limit};
        end
        ADDR_STATUS: begin
          local_rdata = {6'd0, free_count, 13'd0, late_arm, calendar_busy, init_done};
        end
        ADDR_FLUSH: begin
          use_hop = write;
          local_done = ~write;
        end
        ADDR_SP_DROPPED: begin
          local_rdata = {16'd0, sp_dropped};
          local_error = write;
        end
        ADDR_ACTIVE: begin
          local_rdata = 32'(active_open);
          local_error = write;
        end
        ADDR_STA_REQ: begin
          use_sreq = write & (wdata[9:8] == 2'd1 || wdata[9:8] == 2'd2);
          local_done = ~use_sreq;
        end
        ADDR_WAKE_LO: begin
          local_rdata = sreq_wake[31:0];
        end
        ADDR_WAKE_HI: begin
          local_rdata = sreq_wake[63:32];
        end
        default: begin
          local_error = 1'b1;
        end
      endcase
    end
  end

  // unit requests
  assign hop_kind = station_space ? HOP_READ : HOP_FLUSH;
  assign hop_sta = station_space ? station : wdata[STA_W-1:0];

  assign creg_write = write;
  assign creg_sta = station;
  assign creg_sel = field[1:0];
  assign creg_wdata = (field == FIELD_AGREE) ? {3'd0, wdata[28:0]} : {24'd0, wdata[7:0]};

  assign sreq_kind = wdata[9:8];
  assign sreq_sta = wdata[STA_W-1:0];

  logic unit_done;

  assign unit_done = (hop_valid & hop_done) | (creg_valid & creg_done) | (sreq_valid & sreq_done);

  // read data from the units
  logic [31:0] unit_rdata;

  always_comb begin
    unit_rdata = '0;
    if (hop_valid && station_space) begin
      case (field)
        FIELD_QCOUNT: unit_rdata = {22'd0, hop_count};
        FIELD_QBYTES: unit_rdata = {8'd0, hop_bytes};
        FIELD_QAC01: unit_rdata = {6'd0, hop_ac_count[1], 6'd0, hop_ac_count[0]};
        // QAC23
        default: unit_rdata = {6'd0, hop_ac_count[3], 6'd0, hop_ac_count[2]};
      endcase
    end else if (creg_valid && !write) begin
      case (field)
        FIELD_AGREE: unit_rdata = {3'd0, creg_rdata[28:0]};
        FIELD_RATE: unit_rdata = {24'd0, creg_rdata[7:0]};
        FIELD_SCHED: unit_rdata = {20'd0, creg_rdata[11:0]};
        // WAKEPOS
        default: unit_rdata = creg_rdata;
      endcase
    end
  end

  // An AHB reset drops xreq while we may be waiting on a unit. The unit request is
  // finished, since its valid must stay up to the done pulse, but no acknowledge
  // follows, so the AHB side cannot take it for its next transfer.
  logic abandoned;
  logic respond;
  logic answer;

  assign respond = ((state == EXEC) & local_done) | ((state == WAIT_UNIT) & unit_done);
  assign answer = respond & req_sync & ~abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
      abandoned <= 1'b0;
      hop_valid <= 1'b0;
      creg_valid <= 1'b0;
      sreq_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (capture) begin
            state <= EXEC;
          end
        end

        EXEC, WAIT_UNIT: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (state == EXEC) begin
            hop_valid <= use_hop;
            creg_valid <= use_creg;
            sreq_valid <= use_sreq;
          end else if (unit_done) begin
            hop_valid <= 1'b0;
            creg_valid <= 1'b0;
            sreq_valid <= 1'b0;
          end
          if (respond) begin
            xack <= answer;
            state <= answer ? ACK : IDLE;
          end else begin
            state <= WAIT_UNIT;
          end
        end

        ACK: begin
          if (!req_sync) begin
            xack <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  // answer register, held while xack is high
  logic answer_clk;

  psb_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (answer | ~rst_n),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      xrdata <= '0;
      xerror <= 1'b0;
    end else begin
      xrdata <= (state == EXEC) ? local_rdata : unit_rdata;
      xerror <= (state == EXEC) & local_error;
    end
  end

  // The crossing into hclk is bounded by one hclk period, which holds only if
  // the answer is launched with or before the acknowledge and stays while the
  // acknowledge is up.
  answer_held: assert property (
    @(posedge clk) disable iff (!rst_n) xack && $past(xack) |-> $stable({xrdata, xerror})
  );

  // late arm flag, write one to clear
  logic status_access;
  logic late_arm_clear;

  assign status_access = (state == EXEC) & ~station_space & (word == ADDR_STATUS);
  assign late_arm_clear = status_access & write & wdata[2];

  // A set and a clear on one edge leave the flag set. That case has a branch
  // of its own so that coverage shows the bench reaching it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_arm <= 1'b0;
    end else if (arm_late && late_arm_clear) begin
      late_arm <= 1'b1;
    end else if (arm_late) begin
      late_arm <= 1'b1;
    end else if (late_arm_clear) begin
      late_arm <= 1'b0;
    end
  end

  // The ports cannot tell which of a same-edge set and clear won, so the
  // bench relies on this assertion to hold the order.
  late_arm_set_wins: assert property (
    @(posedge clk) disable iff (!rst_n) arm_late && late_arm_clear |=> late_arm
  );

  // configuration and wake staging
  logic global_write;
  logic ctrl_load;
  logic txop_load;
  logic wake_lo_load;
  logic wake_hi_load;

  assign global_write = (state == EXEC) & write & ~station_space;
  assign ctrl_load = global_write & (word == ADDR_CTRL) & ~ctrl_refused;
  assign txop_load = global_write & (word == ADDR_TXOP_LIMIT);
  assign wake_lo_load = global_write & (word == ADDR_WAKE_LO);
  assign wake_hi_load = global_write & (word == ADDR_WAKE_HI);

  logic ctrl_clk;
  logic txop_clk;
  logic wake_lo_clk;
  logic wake_hi_clk;

  psb_clock_gate u_ctrl_gate (
    .clk     (clk),
    .enable  (ctrl_load | ~rst_n),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  psb_clock_gate u_txop_gate (
    .clk     (clk),
    .enable  (txop_load | ~rst_n),
    .test_en (test_en),
    .gclk    (txop_clk)
  );

  psb_clock_gate u_wake_lo_gate (
    .clk     (clk),
    .enable  (wake_lo_load | ~rst_n),
    .test_en (test_en),
    .gclk    (wake_lo_clk)
  );

  psb_clock_gate u_wake_hi_gate (
    .clk     (clk),
    .enable  (wake_hi_load | ~rst_n),
    .test_en (test_en),
    .gclk    (wake_hi_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      cfg_cal_en <= 1'b0;
      cfg_slot_shift <= SLOT_SHIFT_RESET;
    end else begin
      cfg_cal_en <= wdata[0];
      cfg_slot_shift <= write_shift;
    end
  end

  always_ff @(posedge txop_clk) begin
    if (!rst_n) begin
      cfg_txop_limit <= 16'hFFFF;
    end else begin
      cfg_txop_limit <= wdata[15:0];
    end
  end

  logic [31:0] wake_lo;
  logic [31:0] wake_hi;

  always_ff @(posedge wake_lo_clk) begin
    if (!rst_n) begin
      wake_lo <= '0;
    end else begin
      wake_lo <= wdata;
    end
  end

  always_ff @(posedge wake_hi_clk) begin
    if (!rst_n) begin
      wake_hi <= '0;
    end else begin
      wake_hi <= wdata;
    end
  end

  assign sreq_wake = {wake_hi, wake_lo};

endmodule
