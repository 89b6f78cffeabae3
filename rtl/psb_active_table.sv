// Active service-period table. The calendar engine arms one entry per station,
// and each entry opens and closes itself against the registered TSF. For a
// release the station's entry is looked up from E0 to E1, and a copy of its
// open flag and budgets is kept exact up to the length compare from E3 to E4,
// so the compare sees registers only. A granted release is deducted at E4 into
// registers of the table, which its entry takes over at E5.
module psb_active_table
  import psb_pkg::*;
#(
  parameter int ACTIVE_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic [TSF_W-1:0]        tsf,
  input  logic                    tsf_tick,

  // calendar engine
  input  logic                    arm_valid,
  output logic                    arm_ready,
  input  arm_kind_t               arm_kind,
  input  logic [STA_W-1:0]        arm_sta,
  input  logic [TSF_W-1:0]        arm_start,
  input  logic [TSF_W-1:0]        arm_end,
  input  logic [BUDGET_W-1:0]     arm_slack,
  input  logic [BUDGET_W-1:0]     arm_txop,
  input  logic [4:0]              arm_rate_mantissa,
  input  logic [2:0]              arm_rate_exponent,

  // queue manager
  input  logic                    rel_e0_valid,
  input  logic [STA_W-1:0]        rel_e0_sta,
  input  logic                    rel_e3_valid,
  input  logic [STA_W-1:0]        rel_e3_sta,
  input  logic [LEN_W-1:0]        rel_e3_len,
  input  logic                    rel_e3_nonempty,
  output logic                    rel_e3_open,
  output logic                    rel_e3_fits,

  // notifications and status
  output logic                    sp_valid,
  output logic                    sp_open,
  output logic [STA_W-1:0]        sp_sta,
  output logic [ACTIVE_DEPTH-1:0] active_open,
  output logic [15:0]             sp_dropped
);

  // entry state
  logic [ACTIVE_DEPTH-1:0] live;
  logic [ACTIVE_DEPTH-1:0] open;
  logic [ACTIVE_DEPTH-1:0] charged;
  logic [ACTIVE_DEPTH-1:0] reached;
  logic [ACTIVE_DEPTH-1:0] open_now;
  logic [ACTIVE_DEPTH-1:0] note;
  logic [ACTIVE_DEPTH-1:0] note_open;
  logic [ACTIVE_DEPTH-1:0] next_live;
  logic [STA_W-1:0]        sta        [ACTIVE_DEPTH];
  logic [STA_W-1:0]        note_sta   [ACTIVE_DEPTH];
  logic [11:0]             rate       [ACTIVE_DEPTH];
  logic [BUDGET_W-1:0]     next_slack [ACTIVE_DEPTH];
  logic [BUDGET_W-1:0]     next_txop  [ACTIVE_DEPTH];
  logic [BUDGET_W-1:0]     next_owed  [ACTIVE_DEPTH];

  assign active_open = open;

  // An entry admits from the first cycle in which the TSF reaches its start and
  // stops in the first cycle in which it reaches its end. Its own state follows
  // one edge later.
  assign open_now = live & (open ^ reached);

  // arm port
  logic                    arm_fire;
  logic                    arm_sets;
  logic                    arm_closes;
  logic [ACTIVE_DEPTH-1:0] arm_match;
  logic [ACTIVE_DEPTH-1:0] first_free;
  logic [ACTIVE_DEPTH-1:0] load;
  logic [ACTIVE_DEPTH-1:0] close;
  logic                    drop;
  logic [11:0]             arm_rate;

  // Arms wait while any notification is pending, so that an arm never meets an
  // unannounced close on the entry it loads or closes.
  assign arm_ready = !(|note);
  assign arm_fire = arm_valid & arm_ready;
  assign arm_sets = arm_fire & ((arm_kind == ARM_SCHEDULED) | (arm_kind == ARM_TRIGGER));
  assign arm_closes = arm_fire & (arm_kind == ARM_CLOSE);
  assign arm_rate = 12'(arm_rate_mantissa) << arm_rate_exponent;

  always_comb begin
    for (int i = 0; i < ACTIVE_DEPTH; i++) begin
      arm_match[i] = live[i] & (sta[i] == arm_sta);
    end
  end

  assign first_free = ~live & (live + 1'b1);
  assign load = arm_sets ? ((|arm_match) ? arm_match : first_free) : '0;
  assign close = arm_closes ? arm_match : '0;
  assign drop = arm_sets & !(|arm_match) & (&live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_dropped <= '0;
    end else if (drop & !(&sp_dropped)) begin
      sp_dropped <= sp_dropped + 1'b1;
    end
  end

  // release lookup during E0 to E1
  logic [ACTIVE_DEPTH-1:0] e0_match;
  logic                    e0_armed;

  always_comb begin
    for (int i = 0; i < ACTIVE_DEPTH; i++) begin
      e0_match[i] = live[i] & (sta[i] == rel_e0_sta);
    end
  end

  assign e0_armed = arm_sets & (arm_sta == rel_e0_sta);

  // Entry select from E1 to E2. An entry that closes at E1 is dropped at E2,
  // when the copy filters on the state of this cycle.
  logic                    s1_valid;
  logic [STA_W-1:0]        s1_sta;
  logic [ACTIVE_DEPTH-1:0] s1_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sta <= '0;
      s1_select <= '0;
    end else begin
      s1_valid <= rel_e0_valid;
      s1_sta <= rel_e0_sta;
      s1_select <= e0_armed ? load : e0_match;
    end
  end

  // The copy follows its entry at every edge: an arm of the same station moves
  // it to the armed entry, and an entry that is no longer live drops out of the
  // select one edge later, while admission already sees it closed. At E2
  // it misses the deduction of the release one slot ahead, which lands at the
  // same edge, and E3 loads it again, so it is exact in the cycle from E3 to E4.
  logic                    copy_valid;
  logic                    copy_e3;
  logic [STA_W-1:0]        copy_sta;
  logic [ACTIVE_DEPTH-1:0] copy_select;
  logic [11:0]             copy_rate;
  logic [BUDGET_W-1:0]     copy_slack;
  logic [BUDGET_W-1:0]     copy_txop;
  logic [BUDGET_W-1:0]     copy_owed;

  logic [STA_W-1:0]        source_sta;
  logic [ACTIVE_DEPTH-1:0] source_select;
  logic                    source_armed;
  logic [ACTIVE_DEPTH-1:0] copy_next_select;

  assign source_sta = s1_valid ? s1_sta : copy_sta;
  assign source_select = s1_valid ? s1_select : copy_select;
  assign source_armed = arm_sets & (arm_sta == source_sta);
  assign copy_next_select = source_armed ? load : (source_select & next_live);

  // admission in the cycle from E3 to E4
  logic grant;

  assign rel_e3_open = copy_e3 & (|(copy_select & open_now)) & (copy_sta == rel_e3_sta);
  assign rel_e3_fits = (BUDGET_W'(rel_e3_len) <= copy_slack) & (BUDGET_W'(rel_e3_len) <= copy_txop);
  assign grant = rel_e3_valid & rel_e3_open & rel_e3_nonempty & rel_e3_fits;

  // Deduction at E4, computed from the copy. The release is deducted before the
  // tick of the same edge, which counts only for an entry that is charged (open
  // and not loaded at the edge before, see the entry). The terms are arranged
  // so that the length, which arrives late from the pool, passes one adder only.
  logic [BUDGET_W-1:0] length;
  logic                tick_now;
  logic                owed_covers;
  logic [11:0]         gap;
  logic [BUDGET_W-1:0] owed_less_rate;
  logic [BUDGET_W-1:0] slack_less_gap;
  logic                length_covers;
  logic [BUDGET_W-1:0] slack_less_length;
  logic [BUDGET_W-1:0] owed_plus_length;
  logic [BUDGET_W-1:0] granted_slack;
  logic [BUDGET_W-1:0] granted_txop;
  logic [BUDGET_W-1:0] granted_owed;

  assign length = BUDGET_W'(rel_e3_len);
  assign tick_now = tsf_tick & (|(copy_select & charged));
  assign owed_covers = copy_owed >= BUDGET_W'(copy_rate);
  assign gap = copy_rate - copy_owed[11:0];
  assign owed_less_rate = copy_owed - BUDGET_W'(copy_rate);
  assign slack_less_gap = (copy_slack > BUDGET_W'(gap)) ? copy_slack - BUDGET_W'(gap) : '0;
  assign length_covers = rel_e3_len >= LEN_W'(gap);
  assign slack_less_length = copy_slack - length;
  assign owed_plus_length = copy_owed + length;
  assign granted_txop = copy_txop - length;

  // owed + slack never grows from its value at arming, so owed cannot overflow
  always_comb begin
    granted_slack = slack_less_length;
    granted_owed = owed_plus_length;
    if (tick_now) begin
      if (owed_covers) begin
        granted_owed = owed_less_rate + length;
      end else if (length_covers) begin
        granted_owed = length - BUDGET_W'(gap);
      end else begin
        granted_slack = slack_less_gap;
        granted_owed = '0;
      end
    end
  end

  // The result is held here for one cycle instead of going straight into the
  // entry, because the pool data and the grant would otherwise reach all the
  // entries' budget registers. For that cycle the entry's own registers are
  // one deduction behind, so the held values stand in for them wherever they
  // are read. An arm of the entry at E4 cancels the deduction.
  logic [ACTIVE_DEPTH-1:0] held;
  logic [BUDGET_W-1:0]     held_slack;
  logic [BUDGET_W-1:0]     held_txop;
  logic [BUDGET_W-1:0]     held_owed;
  logic [11:0]             held_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_slack <= '0;
      held_txop <= '0;
      held_owed <= '0;
      held_rate <= '0;
    end else begin
      held <= grant ? (copy_select & ~load) : '0;
      held_slack <= granted_slack;
      held_txop <= granted_txop;
      held_owed <= granted_owed;
      held_rate <= copy_rate;
    end
  end

  // held deduction after the tick of the next edge, as its entry would apply it
  logic                held_tick;
  logic [11:0]         held_gap;
  logic [BUDGET_W-1:0] deduct_slack;
  logic [BUDGET_W-1:0] deduct_txop;
  logic [BUDGET_W-1:0] deduct_owed;

  assign held_tick = tsf_tick & (|(held & charged));
  assign held_gap = held_rate - held_owed[11:0];
  assign deduct_txop = held_txop;

  always_comb begin
    deduct_slack = held_slack;
    deduct_owed = held_owed;
    if (held_tick) begin
      if (held_owed >= BUDGET_W'(held_rate)) begin
        deduct_owed = held_owed - BUDGET_W'(held_rate);
      end else begin
        deduct_slack = (held_slack > BUDGET_W'(held_gap)) ? held_slack - BUDGET_W'(held_gap) : '0;
        deduct_owed = '0;
      end
    end
  end

  // Copy next state. The arm port reaches the copy through the station
  // compare alone, so the lookup of the armed entry stays off these paths. An
  // entry with a held deduction gives the held values instead of its own.
  logic                source_held;
  logic [11:0]         copy_next_rate;
  logic [BUDGET_W-1:0] copy_next_slack;
  logic [BUDGET_W-1:0] copy_next_txop;
  logic [BUDGET_W-1:0] copy_next_owed;

  assign source_held = |(source_select & held);

  always_comb begin
    copy_next_rate = '0;
    copy_next_slack = '0;
    copy_next_txop = '0;
    copy_next_owed = '0;
    for (int i = 0; i < ACTIVE_DEPTH; i++) begin
      copy_next_rate = copy_next_rate | ({12{source_select[i]}} & rate[i]);
      copy_next_slack = copy_next_slack | ({BUDGET_W{source_select[i] & !held[i]}} & next_slack[i]);
      copy_next_txop = copy_next_txop | ({BUDGET_W{source_select[i] & !held[i]}} & next_txop[i]);
      copy_next_owed = copy_next_owed | ({BUDGET_W{source_select[i] & !held[i]}} & next_owed[i]);
    end
    copy_next_slack = copy_next_slack | ({BUDGET_W{source_held}} & deduct_slack);
    copy_next_txop = copy_next_txop | ({BUDGET_W{source_held}} & deduct_txop);
    copy_next_owed = copy_next_owed | ({BUDGET_W{source_held}} & deduct_owed);
    if (source_armed) begin
      copy_next_rate = arm_rate;
      copy_next_slack = arm_slack;
      copy_next_txop = arm_txop;
      copy_next_owed = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_e3 <= 1'b0;
      copy_sta <= '0;
      copy_select <= '0;
      copy_rate <= '0;
      copy_slack <= '0;
      copy_txop <= '0;
      copy_owed <= '0;
    end else begin
      copy_valid <= s1_valid;
      copy_e3 <= copy_valid;
      copy_sta <= source_sta;
      copy_select <= copy_next_select;
      copy_rate <= copy_next_rate;
      copy_slack <= copy_next_slack;
      copy_txop <= copy_next_txop;
      copy_owed <= copy_next_owed;
    end
  end

  // entries
  logic [ACTIVE_DEPTH-1:0] serve;

  for (genvar i = 0; i < ACTIVE_DEPTH; i++) begin : g_entry
    psb_active_entry u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .tsf          (tsf),
      .tsf_tick     (tsf_tick),
      .load         (load[i]),
      .load_open    (arm_kind == ARM_TRIGGER),
      .load_sta     (arm_sta),
      .load_start   (arm_start),
      .load_end     (arm_end),
      .load_slack   (arm_slack),
      .load_txop    (arm_txop),
      .load_rate    (arm_rate),
      .close        (close[i]),
      .deduct       (held[i]),
      .deduct_slack (deduct_slack),
      .deduct_txop  (deduct_txop),
      .deduct_owed  (deduct_owed),
      .serve        (serve[i]),
      .note         (note[i]),
      .note_open    (note_open[i]),
      .note_sta     (note_sta[i]),
      .live         (live[i]),
      .open         (open[i]),
      .charged      (charged[i]),
      .sta          (sta[i]),
      .rate         (rate[i]),
      .reached      (reached[i]),
      .next_live    (next_live[i]),
      .next_slack   (next_slack[i]),
      .next_txop    (next_txop[i]),
      .next_owed    (next_owed[i])
    );
  end

  // notification scanner, lowest entry first
  logic             serve_open;
  logic [STA_W-1:0] serve_sta;

  assign serve = note & (~note + 1'b1);

  always_comb begin
    serve_open = 1'b0;
    serve_sta = '0;
    for (int i = 0; i < ACTIVE_DEPTH; i++) begin
      serve_open = serve_open | (serve[i] & note_open[i]);
      serve_sta = serve_sta | ({STA_W{serve[i]}} & note_sta[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_valid <= 1'b0;
      sp_open <= 1'b0;
      sp_sta <= '0;
    end else begin
      sp_valid <= |note;
      sp_open <= serve_open;
      sp_sta <= serve_sta;
    end
  end

endmodule
