// Serial remainder of a 49-bit dividend by a 47-bit divisor, one bit a cycle.
// The divisor must hold still while busy.
module psb_calendar_remainder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [48:0] dividend,
  input  logic [46:0] divisor,
  output logic        busy,
  output logic [46:0] remainder
);

  logic [48:0] bits_left;
  logic [5:0]  count;
  logic [47:0] partial;
  logic [47:0] trial;

  assign partial = {remainder, bits_left[48]};
  assign trial = partial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      bits_left <= '0;
      remainder <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 6'd49;
      bits_left <= dividend;
      remainder <= '0;
    end else if (busy) begin
      bits_left <= {bits_left[47:0], 1'b0};
      count <= count - 6'd1;
      busy <= count != 6'd1;
      if (!trial[47]) begin
        remainder <= trial[46:0];
      end else begin
        remainder <= partial[46:0];
      end
    end
  end

endmodule
