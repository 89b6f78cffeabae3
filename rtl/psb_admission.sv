// Byte budget of one active-table entry. At arming the slack and TXOP budget
// take the calendar engine's values and nothing is owed. Each TSF tick while the
// entry is open sends up to one rate of owed bytes, and the part of the rate
// left unused comes off the slack. A granted release arrives one edge late as
// finished values from the table, with the tick of that edge already applied.
module psb_admission
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                load,
  input  logic [BUDGET_W-1:0] load_slack,
  input  logic [BUDGET_W-1:0] load_txop,
  input  logic [11:0]         rate,
  input  logic                tick,
  input  logic                deduct,
  input  logic [BUDGET_W-1:0] deduct_slack,
  input  logic [BUDGET_W-1:0] deduct_txop,
  input  logic [BUDGET_W-1:0] deduct_owed,

  output logic [BUDGET_W-1:0] next_slack,
  output logic [BUDGET_W-1:0] next_txop,
  output logic [BUDGET_W-1:0] next_owed
);

  logic [BUDGET_W-1:0] slack;
  logic [BUDGET_W-1:0] txop;
  logic [BUDGET_W-1:0] owed;

  // one microsecond of airtime
  logic                owed_covers;
  logic [11:0]         unused;
  logic [BUDGET_W-1:0] owed_left;
  logic [BUDGET_W-1:0] slack_left;

  assign owed_covers = owed >= BUDGET_W'(rate);
  assign owed_left = owed - BUDGET_W'(rate);
  assign unused = rate - owed[11:0];
  assign slack_left = (slack > BUDGET_W'(unused)) ? slack - BUDGET_W'(unused) : '0;

  // next state after a tick alone
  always_comb begin
    next_slack = slack;
    next_txop = txop;
    next_owed = owed;
    if (tick) begin
      if (owed_covers) begin
        next_owed = owed_left;
      end else begin
        next_slack = slack_left;
        next_owed = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slack <= '0;
      txop <= '0;
      owed <= '0;
    end else if (load) begin
      slack <= load_slack;
      txop <= load_txop;
      owed <= '0;
    end else if (deduct) begin
      slack <= deduct_slack;
      txop <= deduct_txop;
      owed <= deduct_owed;
    end else begin
      slack <= next_slack;
      txop <= next_txop;
      owed <= next_owed;
    end
  end

endmodule
