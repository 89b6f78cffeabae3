// One entry of the active service-period table. An armed entry compares the
// registered TSF with its start, and once open with its end. The compare acts
// on admission in the same cycle through the table, and on the entry's own
// state at the next edge. Openings and closings leave notifications for the
// scanner, and a closing keeps its own copy of the station.
module psb_active_entry
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic [TSF_W-1:0]    tsf,
  input  logic                tsf_tick,

  // arming and closing from the arm port
  input  logic                load,
  input  logic                load_open,
  input  logic [STA_W-1:0]    load_sta,
  input  logic [TSF_W-1:0]    load_start,
  input  logic [TSF_W-1:0]    load_end,
  input  logic [BUDGET_W-1:0] load_slack,
  input  logic [BUDGET_W-1:0] load_txop,
  input  logic [11:0]         load_rate,
  input  logic                close,

  // release granted at the edge before
  input  logic                deduct,
  input  logic [BUDGET_W-1:0] deduct_slack,
  input  logic [BUDGET_W-1:0] deduct_txop,
  input  logic [BUDGET_W-1:0] deduct_owed,

  // notification scanner
  input  logic                serve,
  output logic                note,
  output logic                note_open,
  output logic [STA_W-1:0]    note_sta,

  // state now
  output logic                live,
  output logic                open,
  output logic                charged,
  output logic [STA_W-1:0]    sta,
  output logic [11:0]         rate,
  output logic                reached,

  // state after this edge when the arm port and the release leave the entry alone
  output logic                next_live,
  output logic [BUDGET_W-1:0] next_slack,
  output logic [BUDGET_W-1:0] next_txop,
  output logic [BUDGET_W-1:0] next_owed
);

  // rarely loaded fields
  logic             gclk;
  logic [TSF_W-1:0] end_time;

  psb_clock_gate u_gate (
    .clk     (clk),
    .enable  (load | !rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // the gate opens only for a load or a reset, so the load needs no enable here
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sta <= '0;
      end_time <= '0;
      rate <= '0;
    end else begin
      sta <= load_sta;
      end_time <= load_end;
      rate <= load_rate;
    end
  end

  // time compare
  // The threshold holds the start until the entry opens and the end from then
  // on, so the compare starts from registers and not from a multiplexer on the
  // open flag. Its own gate also opens at the opening edge.
  logic             threshold_clk;
  logic [TSF_W-1:0] threshold;
  logic             opening;

  psb_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (load | opening | !rst_n),
    .test_en (test_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (load) begin
      threshold <= load_open ? load_end : load_start;
    end else begin
      threshold <= end_time;
    end
  end

  assign reached = tsf >= threshold;

  // notification state
  logic             pend_open;
  logic             pend_close;
  logic             close_open;
  logic [STA_W-1:0] close_sta;
  logic             serve_open;
  logic             serve_close;
  logic             serve_close_open;
  logic             pend_open_left;
  logic             close_busy;

  assign serve_close_open = serve & pend_close & close_open;
  assign serve_close = serve & pend_close & !close_open;
  assign serve_open = serve & !pend_close & pend_open;
  assign pend_open_left = pend_open & !serve_open;
  assign close_busy = pend_close & !serve_close;

  assign note = pend_open | pend_close;
  assign note_open = pend_close ? close_open : 1'b1;
  assign note_sta = pend_close ? close_sta : sta;

  // state changes, arm port first
  logic expiring;
  logic closing;
  logic next_open;

  assign opening = live & !open & reached;
  assign expiring = open & reached & !close_busy;
  assign closing = open & (load | close | expiring);

  assign next_live = live & !expiring;
  assign next_open = (open & !expiring) | opening;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      open <= 1'b0;
      pend_open <= 1'b0;
      pend_close <= 1'b0;
      close_open <= 1'b0;
      close_sta <= '0;
    end else begin
      if (load) begin
        live <= 1'b1;
        open <= load_open;
      end else if (close) begin
        live <= 1'b0;
        open <= 1'b0;
      end else begin
        live <= next_live;
        open <= next_open;
      end

      if (closing) begin
        pend_close <= 1'b1;
        close_open <= pend_open_left;
        close_sta <= sta;
      end else begin
        pend_close <= close_busy;
        close_open <= close_open & !serve_close_open;
      end

      if (load) begin
        pend_open <= load_open;
      end else if (opening & !close) begin
        pend_open <= 1'b1;
      end else if (closing) begin
        pend_open <= 1'b0;
      end else begin
        pend_open <= pend_open_left;
      end
    end
  end

  // An entry takes the TSF tick of an edge only if it was not loaded at the
  // edge before. A tick stands for the change that the edge before registered,
  // and an entry loaded open at that edge opens in the new microsecond, which
  // is not counted. An entry loaded armed is not open at the next edge anyway.
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= load;
    end
  end

  assign charged = open & !fresh;

  // byte budget
  psb_admission u_budget (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .load_slack   (load_slack),
    .load_txop    (load_txop),
    .rate         (rate),
    .tick         (tsf_tick & charged),
    .deduct       (deduct),
    .deduct_slack (deduct_slack),
    .deduct_txop  (deduct_txop),
    .deduct_owed  (deduct_owed),
    .next_slack   (next_slack),
    .next_txop    (next_txop),
    .next_owed    (next_owed)
  );

endmodule
