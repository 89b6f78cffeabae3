// Bad input for the testbench: the 256x64 macro model with each write ORed into the old word
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= mem[addr_in] | wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {rd_out[62:0], rd_out[63]} ^ 64'h9e37_79b9_7f4a_7c15;
    end
  end

endmodule
