// Each enabled station sits in the chain of the wheel slot that holds its next
// wake time W, and one sequencer walks the chains of the slot that holds
// TSF + 4 us and of the slot before it, over and over. A station whose W is at
// most 4 us away is armed on the active table, gets its next wake time and
// moves to that slot's chain. The same sequencer serves station events,
// register accesses and station requests between visits, so it alone touches
// the parameter and calendar macros and the chains.
module psb_calendar_engine
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                init_done,
  output logic                calendar_init_done,
  input  logic [TSF_W-1:0]    tsf,
  input  logic                cfg_cal_en,
  input  logic [4:0]          cfg_slot_shift,
  input  logic [15:0]         cfg_txop_limit,
  input  logic                evt_valid,
  output logic                evt_ready,
  input  logic [STA_W-1:0]    evt_sta,
  input  logic                evt_kind,
  output logic                arm_valid,
  input  logic                arm_ready,
  output arm_kind_t           arm_kind,
  output logic [STA_W-1:0]    arm_sta,
  output logic [TSF_W-1:0]    arm_start,
  output logic [TSF_W-1:0]    arm_end,
  output logic [BUDGET_W-1:0] arm_slack,
  output logic [BUDGET_W-1:0] arm_txop,
  output logic [4:0]          arm_rate_mantissa,
  output logic [2:0]          arm_rate_exponent,
  input  logic                creg_valid,
  input  logic                creg_write,
  input  logic [STA_W-1:0]    creg_sta,
  input  logic [1:0]          creg_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         creg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                creg_done,
  output logic [31:0]         creg_rdata,
  input  logic                sreq_valid,
  input  logic [1:0]          sreq_kind,
  input  logic [STA_W-1:0]    sreq_sta,
  input  logic [TSF_W-1:0]    sreq_wake,
  output logic                sreq_done,
  output logic                busy,
  output logic                arm_late
);

  // parameter word fields
  localparam int AGREE_MSB = 28;
  localparam int DURATION_LSB = 21;
  localparam int RATE_LSB = 29;
  localparam int LINK_LSB = 37;
  localparam int LAST_BIT = 45;
  localparam int POS_HIGH_LSB = 46;

  // calendar word fields
  localparam int HEAD_VALID_BIT = 8;
  localparam int POS_LOW_LSB = 9;

  // stored wake position: W[48:0] with the slot bits taken out
  localparam int WAKE_W = 49;
  localparam int POS_W = 41;
  localparam int POS_LOW_W = 23;
  localparam int DIFF_W = 50;

  localparam int ARM_LEAD = 4;
  localparam int G_SHIFT_W = 5;

  // register selects
  localparam logic [1:0] SEL_AGREE = 2'd0;
  localparam logic [1:0] SEL_RATE = 2'd1;
  localparam logic [1:0] SEL_SCHED = 2'd2;

  // Station request kinds. The register block passes on only enable (1) and
  // disable (2), so every kind other than enable is taken as a disable.
  localparam logic [1:0] REQ_ENABLE = 2'd1;

  // adder result tags
  localparam logic [1:0] TAG_START = 2'd0;
  localparam logic [1:0] TAG_END = 2'd1;
  localparam logic [1:0] TAG_NEXT = 2'd2;

  typedef enum logic [4:0] {
    S_INIT,
    S_PICK,
    S_HEAD_READ,
    S_HEAD_CAPTURE,
    S_VISIT_READ,
    S_VISIT_CAPTURE,
    S_VISIT_LOW,
    S_VISIT_DIFF,
    S_DUE_FLAGS,
    S_DUE_START,
    S_DUE_END,
    S_DUE_REMAINDER,
    S_SKIP_REMAINDER,
    S_DUE_NEXT,
    S_ADD_WAIT,
    S_ARM_WAIT,
    S_PLACE,
    S_UNLINK_READ,
    S_UNLINK_CAPTURE,
    S_UNLINK_WRITE,
    S_LINK_READ,
    S_LINK_CAPTURE,
    S_LINK_WRITE,
    S_POS_READ,
    S_POS_CAPTURE,
    S_POS_WRITE,
    S_EVENT_READ,
    S_EVENT_CAPTURE,
    S_EVENT_ADD,
    S_REG_READ,
    S_REG_CAPTURE,
    S_REG_REPLY
  } state_t;

  typedef enum logic [1:0] {
    OP_WALK,
    OP_EVENT,
    OP_ENABLE,
    OP_HOLD
  } op_t;

  state_t state;
  op_t    op;

  logic [G_SHIFT_W-1:0] shift;

  assign shift = cfg_slot_shift;

  // wake position packing
  function automatic logic [POS_W-1:0] pack_position(input logic [WAKE_W-1:0] wake,
                                                     input logic [G_SHIFT_W-1:0] g);
    logic [WAKE_W-1:0] low_mask;
    low_mask = ~({WAKE_W{1'b1}} << g);
    return POS_W'((wake & low_mask) | ((wake >> 8) & ~low_mask));
  endfunction

  function automatic logic [WAKE_W-1:0] unpack_position(input logic [POS_W-1:0] position,
                                                        input logic [7:0] slot,
                                                        input logic [G_SHIFT_W-1:0] g);
    logic [WAKE_W-1:0] low_mask;
    logic [WAKE_W-1:0] slot_mask;
    logic [WAKE_W-1:0] wide;
    low_mask = ~({WAKE_W{1'b1}} << g);
    slot_mask = {{(WAKE_W-8){1'b0}}, 8'hFF} << g;
    wide = {{(WAKE_W-POS_W){1'b0}}, position};
    return (wide & low_mask) | ({{(WAKE_W-8){1'b0}}, slot} << g) | ((wide << 8) & ~(low_mask | slot_mask));
  endfunction

  function automatic logic [7:0] slot_of(input logic [TSF_W-1:0] time_value,
                                         input logic [G_SHIFT_W-1:0] g);
    return 8'(time_value >> g);
  endfunction

  // station flags
  logic [STATIONS-1:0] sta_enabled;
  logic [STATIONS-1:0] sta_linked;
  logic                unlink_pending;

  // macro ports
  logic        param_ce;
  logic        param_we;
  logic [7:0]  param_addr;
  logic [63:0] param_wdata;
  logic [63:0] param_rdata;
  logic        cal_ce;
  logic        cal_we;
  logic [7:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic [31:0] cal_rdata;

  // Macro clock gates
  // The sequencer alone accesses the two macros, so each gate opens in the
  // sequencer states that may access its macro: the initialization pass,
  // the walk's head and visit reads, the register and event reads, the
  // unlink, link and position steps and the register reply. Within a state
  // the chip enable keeps the final say (the unlink step's macro, the
  // position step's parameter write, a register write's select).
  logic param_open;
  logic cal_open;

  assign param_open = state inside {S_INIT, S_VISIT_READ, S_REG_READ, S_EVENT_READ, S_UNLINK_READ,
                                    S_UNLINK_WRITE, S_LINK_READ, S_LINK_WRITE, S_POS_READ, S_REG_REPLY};
  assign cal_open = state inside {S_INIT, S_HEAD_READ, S_VISIT_READ, S_REG_READ, S_UNLINK_READ,
                                  S_UNLINK_WRITE, S_LINK_READ, S_LINK_WRITE, S_POS_READ, S_POS_WRITE};

  psb_sram_256x64 u_param (
    .clk     (clk),
    .clk_en  (param_open),
    .test_en (test_en),
    .ce      (param_ce),
    .we      (param_we),
    .addr    (param_addr),
    .wdata   (param_wdata),
    .rdata   (param_rdata)
  );

  psb_sram_256x32 u_calendar (
    .clk     (clk),
    .clk_en  (cal_open),
    .test_en (test_en),
    .ce      (cal_ce),
    .we      (cal_we),
    .addr    (cal_addr),
    .wdata   (cal_wdata),
    .rdata   (cal_rdata)
  );

  // The gates in functional operation: open at every edge where the chip
  // enable is high, closed in the states that access neither macro (the
  // pick, the captures, the visit's compare steps, the due steps and the
  // waits) and in those that access only the other one.
  param_gate_open: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0) param_ce |-> param_open
  );

  cal_gate_open: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0) cal_ce |-> cal_open
  );

  param_gate_closed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0)
      state inside {S_PICK, S_HEAD_READ, S_HEAD_CAPTURE, S_VISIT_CAPTURE, S_VISIT_LOW, S_VISIT_DIFF,
                    S_DUE_FLAGS, S_DUE_START, S_DUE_END, S_DUE_REMAINDER, S_SKIP_REMAINDER, S_DUE_NEXT,
                    S_ADD_WAIT, S_ARM_WAIT, S_PLACE, S_UNLINK_CAPTURE, S_LINK_CAPTURE, S_POS_CAPTURE,
                    S_POS_WRITE, S_EVENT_CAPTURE, S_EVENT_ADD, S_REG_CAPTURE} |-> !param_open
  );

  cal_gate_closed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || test_en !== 1'b0)
      state inside {S_PICK, S_HEAD_CAPTURE, S_VISIT_CAPTURE, S_VISIT_LOW, S_VISIT_DIFF,
                    S_DUE_FLAGS, S_DUE_START, S_DUE_END, S_DUE_REMAINDER, S_SKIP_REMAINDER, S_DUE_NEXT,
                    S_ADD_WAIT, S_ARM_WAIT, S_PLACE, S_UNLINK_CAPTURE, S_LINK_CAPTURE, S_POS_CAPTURE,
                    S_EVENT_READ, S_EVENT_CAPTURE, S_EVENT_ADD, S_REG_CAPTURE, S_REG_REPLY} |-> !cal_open
  );

  // sequencer registers
  logic [7:0]  init_addr;
  logic [7:0]  subject;
  logic        op_turn;
  logic [1:0]  op_pointer;

  // walk position
  localparam logic [1:0] CHAIN_BEFORE = 2'd0;
  localparam logic [1:0] CHAIN_LEAD = 2'd1;
  localparam logic [1:0] CHAIN_SWEEP = 2'd2;

  logic        walk_busy;
  logic [1:0]  walk_chain;
  logic        walk_need_head;
  logic [7:0]  walk_slot;
  logic [7:0]  walk_round_slot;
  logic [7:0]  sweep_slot;
  logic [7:0]  walk_cur;
  logic [7:0]  walk_prev;
  logic        walk_prev_head;
  logic [7:0]  walk_next;
  logic        walk_next_last;
  logic        walk_moving;

  // due arithmetic
  logic [WAKE_W-1:0] diff;
  logic [DIFF_W-1:0] edge_diff;
  logic [DIFF_W-1:0] next_diff;
  logic              ended;
  logic              next_ahead;
  logic              one_shot;
  logic              arming;
  logic              due_now;

  assign ended = $signed(edge_diff) <= 0;
  assign next_ahead = $signed(next_diff) > 0;
  assign due_now = $signed(diff) <= $signed(WAKE_W'(ARM_LEAD));

  // staging, loaded at visits, events and read-modify-writes
  logic [63:0]      param_stage;
  logic [31:0]      cal_stage;
  logic [TSF_W-1:0] tsf_snap;
  logic [TSF_W-1:0] wake_next;

  // events
  logic       phase;
  logic       evt_pending;
  logic [7:0] evt_sta_held;
  logic       evt_kind_held;
  logic [TSF_W-1:0] evt_tsf_held;

  // agreement fields of the staged word
  logic [15:0]  stage_mantissa;
  logic [4:0]   stage_exponent;
  logic [7:0]   stage_duration;
  logic [4:0]   stage_rate_mantissa;
  logic [2:0]   stage_rate_exponent;
  logic [46:0]  stage_interval;
  logic [POS_W-1:0] stage_position;

  assign stage_mantissa = param_stage[15:0];
  assign stage_exponent = param_stage[20:16];
  assign stage_duration = param_stage[AGREE_MSB:DURATION_LSB];
  assign stage_rate_mantissa = param_stage[RATE_LSB+7:RATE_LSB+3];
  assign stage_rate_exponent = param_stage[RATE_LSB+2:RATE_LSB];
  assign stage_interval = {31'd0, stage_mantissa} << stage_exponent;
  assign stage_position = {param_stage[63:POS_HIGH_LSB], cal_stage[31:POS_LOW_LSB]};

  // Budgets at arming. The largest products, 255 x 31 x 2^15 and
  // 65,535 x 31 x 2^7, stay below 2^28 - 1, so neither can saturate.
  logic [12:0]         slack_units;
  logic [20:0]         txop_units;
  logic [BUDGET_W-1:0] slack_bytes;
  logic [BUDGET_W-1:0] txop_bytes;

  assign slack_units = 13'(stage_duration) * 13'(stage_rate_mantissa);
  assign txop_units = 21'(cfg_txop_limit) * 21'(stage_rate_mantissa);
  assign slack_bytes = BUDGET_W'({slack_units, 8'd0}) << stage_rate_exponent;
  assign txop_bytes = BUDGET_W'(txop_units) << stage_rate_exponent;

  // Visit decision, with the 49-bit difference split over two cycles: the low
  // 25 bits with their borrow first, then the high 24 bits and the compare.
  localparam int LOW_W = 25;

  logic [WAKE_W-1:0]       visit_wake;
  logic [LOW_W:0]          low_diff;
  logic [WAKE_W-LOW_W-1:0] wake_high;
  logic [WAKE_W-LOW_W-1:0] high_diff;
  logic [WAKE_W-1:0]       visit_diff;
  logic                    visit_due;

  assign visit_wake = unpack_position(stage_position, walk_slot, shift);
  assign high_diff = wake_high - tsf_snap[WAKE_W-1:LOW_W] - {{(WAKE_W-LOW_W-1){1'b0}}, low_diff[LOW_W]};
  assign visit_diff = {high_diff, low_diff[LOW_W-1:0]};
  assign visit_due = high_diff[WAKE_W-LOW_W-1] | (high_diff == '0 & low_diff[LOW_W-1:0] <= LOW_W'(ARM_LEAD));

  // next wake position and slot
  logic [POS_W-1:0] next_position;
  logic [7:0]       next_slot;

  assign next_position = pack_position(wake_next[WAKE_W-1:0], shift);
  assign next_slot = slot_of(wake_next, shift);

  // slot that holds TSF + ARM_LEAD
  logic [27:0] lead_time;
  logic [7:0]  lead_slot;

  assign lead_time = tsf[27:0] + 28'(ARM_LEAD);
  assign lead_slot = slot_of({36'd0, lead_time}, shift);

  // shared 64-bit adder
  logic        add_valid;
  logic [1:0]  add_tag;
  logic [63:0] add_a;
  logic [63:0] add_b;
  logic        sum_valid;
  logic [1:0]  sum_tag;
  logic [63:0] sum;
  logic        add_pending;

  psb_calendar_add64 u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (add_valid),
    .in_tag    (add_tag),
    .a         (add_a),
    .b         (add_b),
    .out_valid (sum_valid),
    .out_tag   (sum_tag),
    .sum       (sum)
  );

  // remainder of a late wake against its interval
  logic        remainder_start;
  logic        remainder_busy;
  logic [46:0] remainder;
  logic [48:0] late_by;

  // Wake or end time behind the TSF. Both offsets are at least -2^48, so
  // their negation fits in 49 bits.
  assign late_by = state == S_DUE_START ? 49'(-edge_diff) : 49'(-diff);

  psb_calendar_remainder u_remainder (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (remainder_start),
    .dividend  (late_by),
    .divisor   (stage_interval),
    .busy      (remainder_busy),
    .remainder (remainder)
  );

  // held enables
  logic        hold_push;
  logic        hold_pop;
  logic        hold_cancel;
  logic        hold_head_valid;
  logic        hold_head_live;
  logic [7:0]  hold_head_sta;
  logic [63:0] hold_head_wake;
  logic        hold_full;
  logic        hold_any_live;
  logic        sreq_held;
  logic        creg_held;

  psb_calendar_hold u_hold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (hold_push),
    .push_sta    (sreq_sta),
    .push_wake   (sreq_wake),
    .pop         (hold_pop),
    .cancel      (hold_cancel),
    .cancel_sta  (sreq_sta),
    .query_sta   (sreq_sta),
    .report_sta  (subject),
    .head_valid  (hold_head_valid),
    .head_live   (hold_head_live),
    .head_sta    (hold_head_sta),
    .head_wake   (hold_head_wake),
    .full        (hold_full),
    .any_live    (hold_any_live),
    .query_held  (sreq_held),
    .report_held (creg_held)
  );

  // A register or station request is a level held until its done pulse. The
  // next one is taken only after valid has been low, so a request whose valid
  // falls a few cycles after done is never carried out twice.
  logic       creg_answered;
  logic       sreq_answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creg_answered <= 1'b0;
      sreq_answered <= 1'b0;
    end else begin
      creg_answered <= creg_valid & (creg_answered | creg_done);
      sreq_answered <= sreq_valid & (sreq_answered | sreq_done);
    end
  end

  // requests waiting for the sequencer
  logic       creg_request;
  logic       sreq_request;
  logic       sreq_link_now;
  logic       hold_request;
  logic [3:0] op_request;
  logic       any_op;
  logic       walk_request;
  logic [1:0] op_choice;

  assign creg_request = creg_valid & !creg_done & !creg_answered;
  assign sreq_link_now = !sta_linked[sreq_sta] & !sreq_held;
  assign sreq_request = sreq_valid & !sreq_done & !sreq_answered & (sreq_kind != REQ_ENABLE | sreq_link_now | !hold_full);
  assign hold_request = hold_head_valid & (!hold_head_live | !sta_linked[hold_head_sta] | sta_enabled[hold_head_sta]);
  assign op_request = {hold_request, sreq_request, creg_request, evt_pending};
  assign any_op = |op_request;
  assign walk_request = walk_busy | cfg_cal_en | unlink_pending;

  // round-robin among the four request sources from op_pointer, taking
  // turns with the walk
  always_comb begin
    op_choice = op_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (op_request[2'(op_pointer + 2'(i))]) begin
        op_choice = 2'(op_pointer + 2'(i));
      end
    end
  end

  logic pick_op;
  logic pick_walk;
  logic pick_link;
  logic evt_consume;
  logic doze_consume;
  logic evt_take;

  assign pick_op = state == S_PICK & any_op & (op_turn | !walk_request);
  assign pick_walk = state == S_PICK & !pick_op & walk_request;
  assign pick_link = pick_op & ((op_choice == 2'd2 & sreq_kind == REQ_ENABLE & sreq_link_now)
                              | (op_choice == 2'd3 & hold_head_live & !sta_linked[hold_head_sta]));
  assign evt_consume = pick_op & op_choice == 2'd0;
  assign doze_consume = evt_consume & evt_kind_held;
  assign evt_take = evt_valid & evt_ready;

  // stage loads
  logic load_stage;
  logic load_arm;
  logic load_wake;
  logic stage_clk;
  logic arm_clk;
  logic wake_clk;
  logic event_clk;

  assign load_stage = state inside {S_VISIT_CAPTURE, S_UNLINK_CAPTURE, S_LINK_CAPTURE, S_POS_CAPTURE,
                                    S_EVENT_CAPTURE, S_REG_CAPTURE};
  assign load_arm = doze_consume | state == S_DUE_START | state == S_EVENT_ADD | sum_valid;
  assign load_wake = (sum_valid & sum_tag == TAG_NEXT) | pick_link;

  psb_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (load_stage | !rst_n),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  psb_clock_gate u_arm_gate (
    .clk     (clk),
    .enable  (load_arm | !rst_n),
    .test_en (test_en),
    .gclk    (arm_clk)
  );

  psb_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (evt_take | !rst_n),
    .test_en (test_en),
    .gclk    (event_clk)
  );

  psb_clock_gate u_wake_gate (
    .clk     (clk),
    .enable  (load_wake | !rst_n),
    .test_en (test_en),
    .gclk    (wake_clk)
  );

  // staged macro words
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      param_stage <= '0;
      cal_stage <= '0;
      tsf_snap <= '0;
    end else if (load_stage) begin
      param_stage <= param_rdata;
      cal_stage <= cal_rdata;
      if (state == S_VISIT_CAPTURE) begin
        tsf_snap <= tsf;
      end
      if (state == S_EVENT_CAPTURE) begin
        tsf_snap <= evt_tsf_held;
      end
    end
  end

  // arm request fields
  always_ff @(posedge arm_clk) begin
    if (!rst_n) begin
      arm_kind <= ARM_SCHEDULED;
      arm_sta <= '0;
      arm_start <= '0;
      arm_end <= '0;
      arm_slack <= '0;
      arm_txop <= '0;
      arm_rate_mantissa <= '0;
      arm_rate_exponent <= '0;
    end else begin
      if (doze_consume) begin
        arm_kind <= ARM_CLOSE;
        arm_sta <= evt_sta_held;
      end
      if (state == S_DUE_START || state == S_EVENT_ADD) begin
        arm_kind <= state == S_DUE_START ? ARM_SCHEDULED : ARM_TRIGGER;
        arm_sta <= subject;
        arm_slack <= slack_bytes;
        arm_txop <= txop_bytes;
        arm_rate_mantissa <= stage_rate_mantissa;
        arm_rate_exponent <= stage_rate_exponent;
      end
      if (state == S_EVENT_ADD) begin
        arm_start <= tsf_snap;
      end
      if (sum_valid && sum_tag == TAG_START) begin
        arm_start <= sum;
      end
      if (sum_valid && sum_tag == TAG_END) begin
        arm_end <= sum;
      end
    end
  end

  // next wake time, or the first wake of a station being linked
  always_ff @(posedge wake_clk) begin
    if (!rst_n) begin
      wake_next <= '0;
    end else if (sum_valid && sum_tag == TAG_NEXT) begin
      wake_next <= sum;
    end else if (pick_link) begin
      wake_next <= op_choice == 2'd3 ? hold_head_wake : sreq_wake;
    end
  end

  // adder inputs
  always_comb begin
    add_valid = 1'b0;
    add_tag = TAG_START;
    add_a = tsf_snap;
    add_b = {{(TSF_W-WAKE_W){diff[WAKE_W-1]}}, diff};
    case (state)
      S_DUE_START: begin
        add_valid = !ended & due_now;
      end
      S_DUE_END: begin
        add_valid = 1'b1;
        add_tag = TAG_END;
        add_b = {{(TSF_W-DIFF_W){edge_diff[DIFF_W-1]}}, edge_diff};
      end
      S_DUE_NEXT: begin
        add_valid = 1'b1;
        add_tag = TAG_NEXT;
        add_b = {{(TSF_W-DIFF_W){next_diff[DIFF_W-1]}}, next_diff};
      end
      S_EVENT_ADD: begin
        add_valid = 1'b1;
        add_tag = TAG_END;
        add_b = {48'd0, stage_duration, 8'd0};
      end
      default: begin
      end
    endcase
  end

  // adder results still in flight
  logic [1:0] add_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_in_flight <= '0;
    end else begin
      add_in_flight <= add_in_flight + {1'b0, add_valid} - {1'b0, sum_valid};
    end
  end

  assign add_pending = add_in_flight != 2'd0 || add_valid;

  assign remainder_start = (state == S_DUE_START & ended & !one_shot)
                         | (state == S_DUE_END & !one_shot & !next_ahead);

  // macro accesses
  always_comb begin
    param_ce = 1'b0;
    param_we = 1'b0;
    param_addr = subject;
    param_wdata = param_stage;
    cal_ce = 1'b0;
    cal_we = 1'b0;
    cal_addr = subject;
    cal_wdata = cal_stage;
    case (state)
      S_INIT: begin
        param_ce = 1'b1;
        param_we = 1'b1;
        param_addr = init_addr;
        param_wdata = '0;
        cal_ce = 1'b1;
        cal_we = 1'b1;
        cal_addr = init_addr;
        cal_wdata = '0;
      end
      S_HEAD_READ: begin
        cal_ce = 1'b1;
        cal_addr = walk_slot;
      end
      S_VISIT_READ, S_REG_READ: begin
        param_ce = 1'b1;
        cal_ce = 1'b1;
      end
      S_EVENT_READ: begin
        param_ce = 1'b1;
      end
      S_UNLINK_READ: begin
        param_ce = !walk_prev_head;
        param_addr = walk_prev;
        cal_ce = walk_prev_head;
        cal_addr = walk_slot;
      end
      S_UNLINK_WRITE: begin
        param_ce = !walk_prev_head;
        param_we = 1'b1;
        param_addr = walk_prev;
        param_wdata = {param_stage[63:LAST_BIT+1], walk_next_last, walk_next, param_stage[LINK_LSB-1:0]};
        cal_ce = walk_prev_head;
        cal_we = 1'b1;
        cal_addr = walk_slot;
        cal_wdata = {cal_stage[31:HEAD_VALID_BIT+1], !walk_next_last, walk_next};
      end
      S_LINK_READ: begin
        param_ce = 1'b1;
        cal_ce = 1'b1;
        cal_addr = next_slot;
      end
      S_LINK_WRITE: begin
        param_ce = 1'b1;
        param_we = 1'b1;
        param_wdata = {next_position[POS_W-1:POS_LOW_W], !cal_stage[HEAD_VALID_BIT], cal_stage[7:0],
                       param_stage[LINK_LSB-1:0]};
        cal_ce = 1'b1;
        cal_we = 1'b1;
        cal_addr = next_slot;
        cal_wdata = {cal_stage[31:HEAD_VALID_BIT+1], 1'b1, subject};
      end
      // a station that stays in its slot writes its parameter word alongside
      S_POS_READ: begin
        cal_ce = 1'b1;
        param_ce = op == OP_WALK & !walk_moving;
        param_we = 1'b1;
        param_wdata = {next_position[POS_W-1:POS_LOW_W], param_stage[POS_HIGH_LSB-1:0]};
      end
      S_POS_WRITE: begin
        cal_ce = 1'b1;
        cal_we = 1'b1;
        cal_wdata = {next_position[POS_LOW_W-1:0], cal_stage[HEAD_VALID_BIT:0]};
      end
      S_REG_REPLY: begin
        param_ce = creg_write & (creg_sel == SEL_AGREE | creg_sel == SEL_RATE);
        param_we = 1'b1;
        if (creg_sel == SEL_AGREE) begin
          param_wdata = {param_stage[63:AGREE_MSB+1], creg_wdata[AGREE_MSB:0]};
        end else begin
          param_wdata = {param_stage[63:RATE_LSB+8], creg_wdata[7:0], param_stage[AGREE_MSB:0]};
        end
      end
      default: begin
      end
    endcase
  end

  // register read data
  logic [31:0] reply_data;

  always_comb begin
    case (creg_sel)
      SEL_AGREE: reply_data = {3'd0, param_stage[AGREE_MSB:0]};
      SEL_RATE: reply_data = {24'd0, param_stage[RATE_LSB+7:RATE_LSB]};
      SEL_SCHED: reply_data = {20'd0,
                               creg_held | (sta_linked[subject] & !sta_enabled[subject]),
                               sta_enabled[subject],
                               sta_linked[subject],
                               param_stage[LAST_BIT],
                               param_stage[LAST_BIT-1:LINK_LSB]};
      default: reply_data = stage_position[31:0];
    endcase
  end

  // A walk reaches S_PLACE one edge after its arm was taken, and only then
  // with arming set. diff still holds the start against the visit's TSF.
  assign arm_late = (state == S_PLACE) & arming & diff[WAKE_W-1];

  // event acceptance, one event held at a time
  logic evt_pending_next;

  assign evt_pending_next = (evt_pending & !evt_consume) | evt_take;

  // A trigger starts at the TSF of the edge that takes it, however long the
  // event then waits for the sequencer.
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      evt_tsf_held <= '0;
    end else if (evt_take) begin
      evt_tsf_held <= tsf;
    end
  end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      evt_ready <= 1'b0;
      evt_pending <= 1'b0;
      evt_sta_held <= '0;
      evt_kind_held <= 1'b0;
    end else begin
      phase <= !phase;
      evt_ready <= init_done & !phase & !evt_pending_next;
      evt_pending <= evt_pending_next;
      if (evt_take) begin
        evt_sta_held <= evt_sta;
        evt_kind_held <= evt_kind;
      end
    end
  end

  // busy while a held enable waits or a disabled station is still linked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlink_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      unlink_pending <= |(sta_linked & ~sta_enabled);
      busy <= hold_any_live | (|(sta_linked & ~sta_enabled));
    end
  end

  // held-enable queue controls
  assign hold_push = pick_op & op_choice == 2'd2 & sreq_kind == REQ_ENABLE & !sreq_link_now;
  assign hold_cancel = pick_op & op_choice == 2'd2 & sreq_kind != REQ_ENABLE;
  assign hold_pop = (pick_op & op_choice == 2'd3 & !hold_head_live) | (state == S_POS_WRITE & op == OP_HOLD);

  // move on to the round's next chain, or end the round
  task automatic end_chain();
    if (walk_chain == CHAIN_BEFORE) begin
      walk_chain <= CHAIN_LEAD;
      walk_slot <= walk_round_slot;
      walk_need_head <= 1'b1;
    end else if (walk_chain == CHAIN_LEAD && unlink_pending) begin
      walk_chain <= CHAIN_SWEEP;
      walk_slot <= sweep_slot;
      sweep_slot <= sweep_slot + 8'd1;
      walk_need_head <= 1'b1;
    end else begin
      walk_busy <= 1'b0;
    end
  endtask

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_INIT;
      op <= OP_WALK;
      init_addr <= '0;
      calendar_init_done <= 1'b0;
      subject <= '0;
      op_turn <= 1'b0;
      op_pointer <= '0;
      walk_busy <= 1'b0;
      walk_chain <= CHAIN_BEFORE;
      walk_need_head <= 1'b0;
      walk_slot <= '0;
      walk_round_slot <= '0;
      sweep_slot <= '0;
      walk_cur <= '0;
      walk_prev <= '0;
      walk_prev_head <= 1'b0;
      walk_next <= '0;
      walk_next_last <= 1'b0;
      walk_moving <= 1'b0;
      low_diff <= '0;
      wake_high <= '0;
      diff <= '0;
      edge_diff <= '0;
      next_diff <= '0;
      one_shot <= 1'b0;
      arming <= 1'b0;
      arm_valid <= 1'b0;
      creg_done <= 1'b0;
      creg_rdata <= '0;
      sreq_done <= 1'b0;
      sta_enabled <= '0;
      sta_linked <= '0;
    end else begin
      creg_done <= 1'b0;
      sreq_done <= 1'b0;

      case (state)

        // clear both macros
        S_INIT: begin
          init_addr <= init_addr + 8'd1;
          if (init_addr == 8'hFF) begin
            calendar_init_done <= 1'b1;
            state <= S_PICK;
          end
        end

        // choose the next piece of work
        S_PICK: begin
          if (pick_op) begin
            op_turn <= 1'b0;
            op_pointer <= op_choice + 2'd1;
            case (op_choice)
              2'd0: begin
                subject <= evt_sta_held;
                op <= OP_EVENT;
                if (evt_kind_held) begin
                  arm_valid <= 1'b1;
                  state <= S_ARM_WAIT;
                end else begin
                  state <= S_EVENT_READ;
                end
              end
              2'd1: begin
                subject <= creg_sta;
                state <= S_REG_READ;
              end
              2'd2: begin
                subject <= sreq_sta;
                if (sreq_kind == REQ_ENABLE && sreq_link_now) begin
                  op <= OP_ENABLE;
                  state <= S_LINK_READ;
                end else begin
                  sreq_done <= 1'b1;
                  sta_enabled[sreq_sta] <= 1'b0;
                end
              end
              default: begin
                subject <= hold_head_sta;
                if (hold_head_live && !sta_linked[hold_head_sta]) begin
                  op <= OP_HOLD;
                  state <= S_LINK_READ;
                end else if (hold_head_live) begin
                  sta_enabled[hold_head_sta] <= 1'b0;
                end
              end
            endcase
          end else if (pick_walk) begin
            op_turn <= 1'b1;
            op <= OP_WALK;
            if (!walk_busy) begin
              walk_busy <= 1'b1;
              walk_need_head <= 1'b1;
              walk_round_slot <= lead_slot;
              if (cfg_cal_en) begin
                walk_chain <= CHAIN_BEFORE;
                walk_slot <= lead_slot - 8'd1;
              end else begin
                walk_chain <= CHAIN_SWEEP;
                walk_slot <= sweep_slot;
                sweep_slot <= sweep_slot + 8'd1;
              end
              state <= S_HEAD_READ;
            end else if (walk_need_head) begin
              state <= S_HEAD_READ;
            end else begin
              subject <= walk_cur;
              state <= S_VISIT_READ;
            end
          end
        end

        // chain head
        S_HEAD_READ: begin
          state <= S_HEAD_CAPTURE;
        end

        S_HEAD_CAPTURE: begin
          walk_need_head <= 1'b0;
          walk_prev_head <= 1'b1;
          walk_cur <= cal_rdata[7:0];
          subject <= cal_rdata[7:0];
          if (cal_rdata[HEAD_VALID_BIT]) begin
            state <= S_VISIT_READ;
          end else begin
            state <= S_PICK;
            end_chain();
          end
        end

        // station visit
        S_VISIT_READ: begin
          state <= S_VISIT_CAPTURE;
        end

        S_VISIT_CAPTURE: begin
          state <= S_VISIT_LOW;
        end

        S_VISIT_LOW: begin
          low_diff <= {1'b0, visit_wake[LOW_W-1:0]} - {1'b0, tsf_snap[LOW_W-1:0]};
          wake_high <= visit_wake[WAKE_W-1:LOW_W];
          state <= S_VISIT_DIFF;
        end

        S_VISIT_DIFF: begin
          diff <= visit_diff;
          walk_next <= param_stage[LAST_BIT-1:LINK_LSB];
          walk_next_last <= param_stage[LAST_BIT];
          walk_moving <= 1'b0;
          if (!sta_enabled[walk_cur]) begin
            state <= S_UNLINK_READ;
          end else if (visit_due && cfg_cal_en) begin
            state <= S_DUE_FLAGS;
          end else begin
            walk_prev <= walk_cur;
            walk_prev_head <= 1'b0;
            if (param_stage[LAST_BIT]) begin
              state <= S_PICK;
              end_chain();
            end else begin
              walk_cur <= param_stage[LAST_BIT-1:LINK_LSB];
              subject <= param_stage[LAST_BIT-1:LINK_LSB];
              state <= any_op ? S_PICK : S_VISIT_READ;
            end
          end
        end

        // due station: end and next-wake offsets from the TSF
        S_DUE_FLAGS: begin
          edge_diff <= {diff[WAKE_W-1], diff} + {34'd0, stage_duration, 8'd0};
          next_diff <= {diff[WAKE_W-1], diff} + {3'd0, stage_interval};
          one_shot <= stage_mantissa == 16'd0;
          state <= S_DUE_START;
        end

        S_DUE_START: begin
          arming <= !ended & due_now;
          if (ended) begin
            state <= one_shot ? S_ADD_WAIT : S_SKIP_REMAINDER;
          end else if (!due_now) begin
            next_diff <= {diff[WAKE_W-1], diff};
            state <= S_DUE_NEXT;
          end else begin
            state <= S_DUE_END;
          end
        end

        S_DUE_END: begin
          if (one_shot) begin
            state <= S_ADD_WAIT;
          end else if (next_ahead) begin
            state <= S_DUE_NEXT;
          end else begin
            state <= S_DUE_REMAINDER;
          end
        end

        // An ended SP moves the wake to the first SP of the station that has
        // not ended, which may still be due now and is then armed late.
        S_SKIP_REMAINDER: begin
          if (!remainder_busy) begin
            diff <= WAKE_W'({2'd0, stage_interval} - {2'd0, remainder} - {33'd0, stage_duration, 8'd0});
            state <= S_DUE_FLAGS;
          end
        end

        // a wake at or behind the TSF moves to the first multiple after it
        S_DUE_REMAINDER: begin
          if (!remainder_busy) begin
            next_diff <= {3'd0, stage_interval} - {3'd0, remainder};
            state <= S_DUE_NEXT;
          end
        end

        S_DUE_NEXT: begin
          state <= S_ADD_WAIT;
        end

        S_ADD_WAIT: begin
          if (!add_pending) begin
            if (op == OP_EVENT || arming) begin
              arm_valid <= 1'b1;
              state <= S_ARM_WAIT;
            end else begin
              state <= S_PLACE;
            end
          end
        end

        S_ARM_WAIT: begin
          if (arm_ready) begin
            arm_valid <= 1'b0;
            state <= op == OP_EVENT ? S_PICK : S_PLACE;
          end
        end

        // stay in this slot, move to another, or leave the wheel
        S_PLACE: begin
          if (one_shot) begin
            sta_enabled[walk_cur] <= 1'b0;
            state <= S_UNLINK_READ;
          end else if (next_slot == walk_slot) begin
            walk_prev <= walk_cur;
            walk_prev_head <= 1'b0;
            state <= S_POS_READ;
          end else begin
            walk_moving <= 1'b1;
            state <= S_UNLINK_READ;
          end
        end

        // take the station out of the walked chain
        S_UNLINK_READ: begin
          state <= S_UNLINK_CAPTURE;
        end

        S_UNLINK_CAPTURE: begin
          state <= S_UNLINK_WRITE;
        end

        S_UNLINK_WRITE: begin
          if (walk_moving) begin
            state <= S_LINK_READ;
          end else begin
            sta_linked[walk_cur] <= 1'b0;
            state <= S_PICK;
            if (walk_next_last) begin
              end_chain();
            end else begin
              walk_cur <= walk_next;
            end
          end
        end

        // put the station at the head of its new slot
        S_LINK_READ: begin
          state <= S_LINK_CAPTURE;
        end

        S_LINK_CAPTURE: begin
          state <= S_LINK_WRITE;
        end

        S_LINK_WRITE: begin
          // A station linked into the chain being walked becomes the
          // predecessor of the walk's station when that one is the head.
          if (op != OP_WALK && walk_busy && !walk_need_head && walk_prev_head && next_slot == walk_slot) begin
            walk_prev <= subject;
            walk_prev_head <= 1'b0;
          end
          state <= S_POS_READ;
        end

        // wake position bits in the station's own calendar word
        S_POS_READ: begin
          state <= S_POS_CAPTURE;
        end

        S_POS_CAPTURE: begin
          state <= S_POS_WRITE;
        end

        S_POS_WRITE: begin
          state <= S_PICK;
          case (op)
            OP_WALK: begin
              if (walk_next_last) begin
                end_chain();
              end else begin
                walk_cur <= walk_next;
              end
            end
            OP_ENABLE: begin
              sta_linked[subject] <= 1'b1;
              sta_enabled[subject] <= 1'b1;
              sreq_done <= 1'b1;
            end
            default: begin
              sta_linked[subject] <= 1'b1;
              sta_enabled[subject] <= 1'b1;
            end
          endcase
        end

        // trigger event
        S_EVENT_READ: begin
          state <= S_EVENT_CAPTURE;
        end

        S_EVENT_CAPTURE: begin
          state <= S_EVENT_ADD;
        end

        S_EVENT_ADD: begin
          arming <= 1'b1;
          state <= S_ADD_WAIT;
        end

        // register access
        S_REG_READ: begin
          state <= S_REG_CAPTURE;
        end

        S_REG_CAPTURE: begin
          state <= S_REG_REPLY;
        end

        S_REG_REPLY: begin
          creg_done <= 1'b1;
          creg_rdata <= creg_write ? 32'd0 : reply_data;
          state <= S_PICK;
        end

      endcase
    end
  end

endmodule
