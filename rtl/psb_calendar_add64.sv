// 64-bit adder split over two cycles, low half first
module psb_calendar_add64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_tag,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        out_valid,
  output logic [1:0]  out_tag,
  output logic [63:0] sum
);

  // low half and carry
  logic        low_valid;
  logic [1:0]  low_tag;
  logic [31:0] low_sum;
  logic        low_carry;
  logic [31:0] a_high;
  logic [31:0] b_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_tag <= '0;
      low_sum <= '0;
      low_carry <= 1'b0;
      a_high <= '0;
      b_high <= '0;
    end else begin
      low_valid <= in_valid;
      low_tag <= in_tag;
      {low_carry, low_sum} <= {1'b0, a[31:0]} + {1'b0, b[31:0]};
      a_high <= a[63:32];
      b_high <= b[63:32];
    end
  end

  // high half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      sum <= '0;
    end else begin
      out_valid <= low_valid;
      out_tag <= low_tag;
      sum <= {a_high + b_high + {31'd0, low_carry}, low_sum};
    end
  end

endmodule
