// SRAM clock gates in the four-state run, judged by scripts/four_state_check.py
module four_state_gates (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 12;

  // Each level of clk is sampled this long after the edge that starts it,
  // when the zero-delay gates have settled and before the bench's next edge.
  // It is clear of the bench's reset at 0.1 ns.
  localparam real SETTLE_NS = 0.2;

  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] macro_clock;

  function automatic string macro_name(int index);
    case (index)
      0: return "u_queue.u_pool.g_bank[0].u_low";
      1: return "u_queue.u_pool.g_bank[1].u_low";
      2: return "u_queue.u_pool.g_bank[2].u_low";
      3: return "u_queue.u_pool.g_bank[3].u_low";
      4: return "u_queue.u_pool.g_bank[0].u_high";
      5: return "u_queue.u_pool.g_bank[1].u_high";
      6: return "u_queue.u_pool.g_bank[2].u_high";
      7: return "u_queue.u_pool.g_bank[3].u_high";
      8: return "u_queue.u_table.u_low";
      9: return "u_queue.u_table.u_high";
      10: return "u_calendar.u_param";
      11: return "u_calendar.u_calendar";
      default: return "";
    endcase
  endfunction

  // gate enables and macro clock pins by name
  // A netlist keeps the wrapper paths as flat escaped instance names. A name
  // that is missing stops the simulator, so the run fails.
`ifdef FOUR_STATE_FLAT
  assign enable[0] = dut.\u_queue.u_pool.g_bank[0].u_low.u_gate.u_icg .ENA;
  assign enable[1] = dut.\u_queue.u_pool.g_bank[1].u_low.u_gate.u_icg .ENA;
  assign enable[2] = dut.\u_queue.u_pool.g_bank[2].u_low.u_gate.u_icg .ENA;
  assign enable[3] = dut.\u_queue.u_pool.g_bank[3].u_low.u_gate.u_icg .ENA;
  assign enable[4] = dut.\u_queue.u_pool.g_bank[0].u_high.u_gate.u_icg .ENA;
  assign enable[5] = dut.\u_queue.u_pool.g_bank[1].u_high.u_gate.u_icg .ENA;
  assign enable[6] = dut.\u_queue.u_pool.g_bank[2].u_high.u_gate.u_icg .ENA;
  assign enable[7] = dut.\u_queue.u_pool.g_bank[3].u_high.u_gate.u_icg .ENA;
  assign enable[8] = dut.\u_queue.u_table.u_low.u_gate.u_icg .ENA;
  assign enable[9] = dut.\u_queue.u_table.u_high.u_gate.u_icg .ENA;
  assign enable[10] = dut.\u_calendar.u_param.u_gate.u_icg .ENA;
  assign enable[11] = dut.\u_calendar.u_calendar.u_gate.u_icg .ENA;

  assign macro_clock[0] = dut.\u_queue.u_pool.g_bank[0].u_low.u_macro .clk;
  assign macro_clock[1] = dut.\u_queue.u_pool.g_bank[1].u_low.u_macro .clk;
  assign macro_clock[2] = dut.\u_queue.u_pool.g_bank[2].u_low.u_macro .clk;
  assign macro_clock[3] = dut.\u_queue.u_pool.g_bank[3].u_low.u_macro .clk;
  assign macro_clock[4] = dut.\u_queue.u_pool.g_bank[0].u_high.u_macro .clk;
  assign macro_clock[5] = dut.\u_queue.u_pool.g_bank[1].u_high.u_macro .clk;
  assign macro_clock[6] = dut.\u_queue.u_pool.g_bank[2].u_high.u_macro .clk;
  assign macro_clock[7] = dut.\u_queue.u_pool.g_bank[3].u_high.u_macro .clk;
  assign macro_clock[8] = dut.\u_queue.u_table.u_low.u_macro .clk;
  assign macro_clock[9] = dut.\u_queue.u_table.u_high.u_macro .clk;
  assign macro_clock[10] = dut.\u_calendar.u_param.u_macro .clk;
  assign macro_clock[11] = dut.\u_calendar.u_calendar.u_macro .clk;
`else
  assign enable[0] = dut.u_queue.u_pool.g_bank[0].u_low.u_gate.u_icg.ENA;
  assign enable[1] = dut.u_queue.u_pool.g_bank[1].u_low.u_gate.u_icg.ENA;
  assign enable[2] = dut.u_queue.u_pool.g_bank[2].u_low.u_gate.u_icg.ENA;
  assign enable[3] = dut.u_queue.u_pool.g_bank[3].u_low.u_gate.u_icg.ENA;
  assign enable[4] = dut.u_queue.u_pool.g_bank[0].u_high.u_gate.u_icg.ENA;
  assign enable[5] = dut.u_queue.u_pool.g_bank[1].u_high.u_gate.u_icg.ENA;
  assign enable[6] = dut.u_queue.u_pool.g_bank[2].u_high.u_gate.u_icg.ENA;
  assign enable[7] = dut.u_queue.u_pool.g_bank[3].u_high.u_gate.u_icg.ENA;
  assign enable[8] = dut.u_queue.u_table.u_low.u_gate.u_icg.ENA;
  assign enable[9] = dut.u_queue.u_table.u_high.u_gate.u_icg.ENA;
  assign enable[10] = dut.u_calendar.u_param.u_gate.u_icg.ENA;
  assign enable[11] = dut.u_calendar.u_calendar.u_gate.u_icg.ENA;

  assign macro_clock[0] = dut.u_queue.u_pool.g_bank[0].u_low.u_macro.clk;
  assign macro_clock[1] = dut.u_queue.u_pool.g_bank[1].u_low.u_macro.clk;
  assign macro_clock[2] = dut.u_queue.u_pool.g_bank[2].u_low.u_macro.clk;
  assign macro_clock[3] = dut.u_queue.u_pool.g_bank[3].u_low.u_macro.clk;
  assign macro_clock[4] = dut.u_queue.u_pool.g_bank[0].u_high.u_macro.clk;
  assign macro_clock[5] = dut.u_queue.u_pool.g_bank[1].u_high.u_macro.clk;
  assign macro_clock[6] = dut.u_queue.u_pool.g_bank[2].u_high.u_macro.clk;
  assign macro_clock[7] = dut.u_queue.u_pool.g_bank[3].u_high.u_macro.clk;
  assign macro_clock[8] = dut.u_queue.u_table.u_low.u_macro.clk;
  assign macro_clock[9] = dut.u_queue.u_table.u_high.u_macro.clk;
  assign macro_clock[10] = dut.u_calendar.u_param.u_macro.clk;
  assign macro_clock[11] = dut.u_calendar.u_calendar.u_macro.clk;
`endif

  // watch list
  initial begin
    for (int index = 0; index < MACROS; index++) begin
      $display("FOUR_STATE GATE WATCH %s", macro_name(index));
    end
  end

  // samples
  // Rising edges are counted as the bench counts them, and the low level
  // before the first one is edge 0. A line is printed when a signal turns
  // unknown and when it is known again.
  int  rising = 0;
  int  samples = 0;
  bit  enable_unknown [MACROS];
  bit  clock_unknown [MACROS];

  task automatic note(string signal, int index, string level, bit now, ref bit was);
    if (now != was) begin
      $display("FOUR_STATE GATE %s %s %s edge %0d level %s time %0t step %s", now ? "UNKNOWN" : "KNOWN",
               macro_name(index), signal, rising, level, $realtime, four_state_tb.step);
    end
    was = now;
  endtask

  task automatic sample(string level);
    samples++;
    for (int index = 0; index < MACROS; index++) begin
      note("enable", index, level, $isunknown(enable[index]), enable_unknown[index]);
      note("clock", index, level, $isunknown(macro_clock[index]), clock_unknown[index]);
    end
  endtask

  always @(posedge clk) begin
    rising++;
  end

  initial begin
    #(SETTLE_NS);
    sample("low");
  end

  always @(clk) begin
    automatic string level = clk ? "high" : "low";
    #(SETTLE_NS);
    sample(level);
  end

  final begin
    $display("FOUR_STATE GATE END edge %0d samples %0d", rising, samples);
  end

endmodule

bind four_state_tb four_state_gates u_gates (.clk(clk));
