// Held station enables, four entries in arrival order
module psb_calendar_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        push,
  input  logic [7:0]  push_sta,
  input  logic [63:0] push_wake,
  input  logic        pop,
  input  logic        cancel,
  input  logic [7:0]  cancel_sta,
  input  logic [7:0]  query_sta,
  input  logic [7:0]  report_sta,
  output logic        head_valid,
  output logic        head_live,
  output logic [7:0]  head_sta,
  output logic [63:0] head_wake,
  output logic        full,
  output logic        any_live,
  output logic        query_held,
  output logic        report_held
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] live;
  logic [7:0]       sta [DEPTH];
  logic [63:0]      wake [DEPTH];
  logic [2:0]       count;

  assign head_valid = valid[0];
  assign head_live = live[0];
  assign head_sta = sta[0];
  assign head_wake = wake[0];
  assign full = valid[DEPTH-1];
  assign any_live = |live;

  always_comb begin
    query_held = 1'b0;
    report_held = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      query_held = query_held | (live[i] & (sta[i] == query_sta));
      report_held = report_held | (live[i] & (sta[i] == report_sta));
    end
  end

  // flags and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      live <= '0;
      count <= '0;
    end else if (push) begin
      valid[count[1:0]] <= 1'b1;
      live[count[1:0]] <= 1'b1;
      count <= count + 3'd1;
    end else if (pop) begin
      valid <= {1'b0, valid[DEPTH-1:1]};
      live <= {1'b0, live[DEPTH-1:1]};
      count <= count - 3'd1;
    end else if (cancel) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (sta[i] == cancel_sta) begin
          live[i] <= 1'b0;
        end
      end
    end
  end

  // entry storage, loaded only on push and pop
  logic gclk;

  psb_clock_gate u_gate (
    .clk     (clk),
    .enable  (push | pop | !rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        sta[i] <= '0;
        wake[i] <= '0;
      end
    end else if (push) begin
      sta[count[1:0]] <= push_sta;
      wake[count[1:0]] <= push_wake;
    end else if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        sta[i] <= sta[i+1];
        wake[i] <= wake[i+1];
      end
    end
  end

endmodule
