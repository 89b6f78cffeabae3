--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=calendar",
       "+test=ahb_reset",
       "+test=core_reset",
-      "+test=order",
+      "+test=order,late_arm",
       "+test=murphi",
       "+test=scan"
     ]
--- a/model/psb_model.py
+++ b/model/psb_model.py
@@ -12,6 +12,10 @@
 NO_SP = 2
 OVER_BUDGET = 3
 
+STATUS_INIT_DONE = 1 << 0
+STATUS_LATE_ARM = 1 << 2
+STATUS_FREE_LSB = 16
+
 LINK_LSB = 118
 AC_LSB = 116
 LEN_LSB = 64
@@ -211,6 +215,11 @@
         return entry
 
 
+def late_arm_next(flag, late_set, clear):
+    """STATUS.LATE_ARM after one edge: a set and a clear on the same edge leave it set."""
+    return late_set or (flag and not clear)
+
+
 def next_wake(wake, interval, tsf_at_arming):
     """The wake after an SP at wake: one interval on, or the first multiple after the TSF."""
     candidate = wake + interval
@@ -239,7 +248,12 @@
 
 
 class Block:
-    """Slot-level model: one operation per slot, the yield rule, and the TSF in microseconds."""
+    """Slot-level model: one operation per slot, the yield rule, and the TSF in microseconds.
+
+    The calendar here arms every due SP in the microsecond it falls due, so LATE_ARM follows
+    only from wake times already behind the TSF (a past first wake and the skip rule), never
+    from many stations due at once. A new Block stands for a core reset.
+    """
 
     def __init__(self, txop_limit=0xFFFF, yield_gap=3):
         self.queues = Queues()
@@ -252,6 +266,7 @@
         self.yield_slots = set()
         self.waiting_enqueue = None
         self.waiting_flush = []
+        self.late_arm = False
 
     # service periods
     def _arm(self, station, start):
@@ -260,6 +275,11 @@
                       rate_bytes(config.rate_code), self.txop_limit)
         return self.table.arm(entry, self.tsf)
 
+    def _arm_scheduled(self, station, start):
+        """Arm a scheduled SP. Returns True when it is late, whether armed or dropped."""
+        self._arm(station, start)
+        return start < self.tsf
+
     def enable(self, station, wake):
         config = self.stations[station]
         config.enabled = True
@@ -274,10 +294,14 @@
     def doze(self, station):
         self.table.doze(station, self.tsf)
 
-    def set_tsf(self, tsf):
-        """Step the TSF one microsecond at a time, arming SPs ARM_LEAD ahead of their wake."""
+    def set_tsf(self, tsf, clear=False):
+        """Step the TSF one microsecond at a time, arming SPs ARM_LEAD ahead of their wake.
+
+        clear is a STATUS write of LATE_ARM that falls on the last step, with that step's arms.
+        """
         while self.tsf < tsf:
             self.tsf += 1
+            late = False
             for number, config in enumerate(self.stations):
                 if not config.enabled or config.wake is None:
                     continue
@@ -289,7 +313,7 @@
                 if wake + config.duration_us <= self.tsf and config.interval > 0:
                     wake += ((self.tsf - wake - config.duration_us) // config.interval + 1) * config.interval
                 if wake + config.duration_us > self.tsf and wake <= self.tsf + ARM_LEAD:
-                    self._arm(number, wake)
+                    late |= self._arm_scheduled(number, wake)
                 elif wake + config.duration_us > self.tsf:
                     config.wake = wake
                     continue
@@ -302,6 +326,21 @@
                 if entry.is_open(self.tsf):
                     entry.advance(self.tsf)
             self.table._retire(self.tsf)
+            self.late_arm = late_arm_next(self.late_arm, late, clear and self.tsf == tsf)
+
+    # registers
+    def write_status(self, value, tsf=None):
+        """A STATUS write; only bit 2 acts. With tsf it falls on the step that reaches tsf."""
+        clear = bool(value & STATUS_LATE_ARM)
+        if tsf is None or tsf <= self.tsf:
+            self.late_arm = late_arm_next(self.late_arm, False, clear)
+        else:
+            self.set_tsf(tsf, clear=clear)
+
+    def read_status(self):
+        """STATUS without REQ_BUSY, which the model does not follow."""
+        late = STATUS_LATE_ARM if self.late_arm else 0
+        return (self.queues.free_count << STATUS_FREE_LSB) | late | STATUS_INIT_DONE
 
     # operations
     def release(self, station):
--- a/model/test_psb_model.py
+++ b/model/test_psb_model.py
@@ -4,8 +4,8 @@
 
 from check_trace import Replay, read_trace
 from psb_model import (
-    ACTIVE_DEPTH, EMPTY, GRANTED, NO_SP, OVER_BUDGET, POOL_CAPACITY, Block, Entry,
-    ModelError, Queues, frame_length, next_wake, rate_bytes, rate_code,
+    ACTIVE_DEPTH, EMPTY, GRANTED, NO_SP, OVER_BUDGET, POOL_CAPACITY, STATUS_LATE_ARM, Block, Entry,
+    ModelError, Queues, frame_length, late_arm_next, next_wake, rate_bytes, rate_code,
 )
 
 
@@ -348,3 +348,102 @@
     block.set_tsf(400)
     assert not config.enabled
     assert 41 not in block.table.entries
+
+
+# STATUS.LATE_ARM
+def calendar_block(station, wake, mantissa=0, exponent=0, duration_units=1, tsf=1000):
+    block = Block()
+    config = block.stations[station]
+    config.duration_units = duration_units
+    config.rate_code = rate_code(1, 0)
+    config.mantissa, config.exponent = mantissa, exponent
+    block.tsf = tsf
+    block.enable(station, wake)
+    return block
+
+
+def test_first_wake_behind_tsf_sets_late_arm():
+    block = calendar_block(50, 998)
+    assert not block.late_arm
+    block.set_tsf(1001)
+    assert block.table.entries[50].start == 998
+    assert block.late_arm
+    assert block.read_status() & STATUS_LATE_ARM
+
+
+def test_on_time_arm_and_start_at_tsf_leave_late_arm_clear():
+    block = calendar_block(51, 1100, mantissa=1, exponent=9)
+    block.set_tsf(1700)
+    assert block.table.entries[51].start == 1612
+    assert not block.late_arm
+    block = calendar_block(52, 1001)
+    block.set_tsf(1001)
+    assert block.table.entries[52].start == 1001
+    assert not block.late_arm
+
+
+def test_skip_rule_arm_sets_late_arm():
+    # first SP 480 to 736 has ended, the next from 992 has started
+    block = calendar_block(53, 480, mantissa=1, exponent=9)
+    block.set_tsf(1001)
+    assert block.table.entries[53].start == 992
+    assert block.late_arm
+
+
+def test_skipped_sps_leave_late_arm_clear():
+    block = calendar_block(54, 700)
+    block.set_tsf(1001)
+    assert 54 not in block.table.entries
+    assert not block.late_arm
+    block = calendar_block(55, 700, mantissa=1, exponent=10)
+    block.set_tsf(1001)
+    assert 55 not in block.table.entries
+    assert not block.late_arm
+
+
+def test_dropped_late_sp_sets_late_arm():
+    block = calendar_block(56, 998, tsf=1000)
+    for station in range(ACTIVE_DEPTH):
+        block.stations[station].duration_units = 4
+        block.trigger(station)
+    assert not block.late_arm
+    block.set_tsf(1001)
+    assert block.table.dropped == 1
+    assert block.late_arm
+
+
+def test_trigger_never_sets_late_arm():
+    block = open_block(57, 1, rate_code(1, 0), start=500)
+    block.doze(57)
+    block.set_tsf(600)
+    assert not block.late_arm
+
+
+def test_only_bit_2_of_a_status_write_clears():
+    block = calendar_block(58, 998)
+    block.set_tsf(1001)
+    block.write_status(0)
+    assert block.late_arm
+    block.write_status(0xFFFF_FFFF & ~STATUS_LATE_ARM)
+    assert block.late_arm
+    block.write_status(STATUS_LATE_ARM)
+    assert not block.late_arm
+    assert block.read_status() == (POOL_CAPACITY << 16) | 1
+
+
+def test_set_wins_over_a_clear_on_one_edge():
+    assert late_arm_next(False, True, True)
+    assert late_arm_next(True, True, True)
+    assert not late_arm_next(True, False, True)
+    block = calendar_block(59, 998)
+    block.write_status(STATUS_LATE_ARM, tsf=1001)
+    assert block.late_arm
+    block.write_status(STATUS_LATE_ARM, tsf=1002)
+    assert not block.late_arm
+
+
+def test_core_reset_clears_late_arm():
+    block = calendar_block(60, 998)
+    block.set_tsf(1001)
+    assert block.late_arm
+    assert not Block().late_arm
--- a/tb/psb_tb.sv
+++ b/tb/psb_tb.sv
@@ -313,6 +313,19 @@
   int               dropped_model = 0;
   logic [31:0]      ctrl_reg = 32'h0000_0A00;
 
+  // LATE_ARM as the bench follows it
+  // STATUS.LATE_ARM must read 0 until some SP may have been armed late since the last core
+  // reset, or since a run of its own accounted for a clear.
+  localparam logic [31:0] STATUS_RESERVED = 32'hFC00_FFF8;
+  localparam longint unsigned ON_TIME_US = 8;
+  bit               late_arm_possible = 1'b0;
+  bit               ever_enabled [STATIONS];
+  bit               enabled_now [STATIONS];
+  longint unsigned  enabled_wake [STATIONS];
+  logic [63:0]      staged_wake = '0;
+  int unsigned      status_reads = 0;
+  int unsigned      status_reads_clear = 0;
+
   // figures
   int unsigned      release_latency_max = 0;
   int unsigned      releases_checked = 0;
@@ -340,6 +353,9 @@
       tracked[s] = 1'b0;
       sp_open_seen[s] = 1'b0;
       open_notices[s] = 0;
+      ever_enabled[s] = 1'b0;
+      enabled_wake[s] = 0;
+      enabled_now[s] = 1'b0;
     end
     for (int h = 0; h < HISTORY; h++) begin
       tsf_at[h] = 0;
@@ -625,6 +641,99 @@
     last_grant_e4 = rel.edge0 + 4;
   endfunction
 
+  // late arms
+  function automatic void late_arm_may_set(string reason);
+    if (!late_arm_possible && trace) begin
+      $display("TRACE late_arm_possible edge=%0d %s", edge_now, reason);
+    end
+    late_arm_possible = 1'b1;
+  endfunction
+
+  function automatic bit wakes_close(longint unsigned first, longint unsigned second);
+    return first + ON_TIME_US > second && second + ON_TIME_US > first;
+  endfunction
+
+  // The interface promises an on-time arm for a first wake at least 8 us ahead, and names the
+  // skip rule and many stations due together as the causes of late arms. An enable held behind
+  // an unlink is carried out when the walk reaches the old slot, up to a wheel later.
+  function automatic void note_enable(int s, longint unsigned wake);
+    longint unsigned tsf = tsf_at[edge_now % HISTORY];
+    longint unsigned wheel = longint'(256) << ctrl_reg[12:8];
+    longint unsigned other;
+    if (wake < tsf + ON_TIME_US) begin
+      late_arm_may_set($sformatf("station %0d enabled with wake %0d at TSF %0d", s, wake, tsf));
+    end else if (ever_enabled[s] && wake < tsf + ON_TIME_US + wheel) begin
+      late_arm_may_set($sformatf("enable of station %0d may wait for its unlink", s));
+    end else if (interval_of(s) != 0 && interval_of(s) < ON_TIME_US) begin
+      late_arm_may_set($sformatf("station %0d wakes every %0d us", s, interval_of(s)));
+    end
+    for (int t = 0; t < STATIONS; t++) begin
+      other = sched_on[t] && !loose[t] ? sched_wake[t] : enabled_wake[t];
+      if (t != s && enabled_now[t] && wakes_close(wake, other)) begin
+        late_arm_may_set($sformatf("stations %0d and %0d wake within %0d us", s, t, ON_TIME_US));
+        break;
+      end
+    end
+    ever_enabled[s] = 1'b1;
+    enabled_now[s] = 1'b1;
+    enabled_wake[s] = wake;
+  endfunction
+
+  // An arm that the calendar model makes after its first chance, or next to another, may be late.
+  longint unsigned previous_arm_wake = 0;
+
+  function automatic void note_scheduled_arm(int s, longint unsigned wake, longint unsigned tsf);
+    if (tsf + ARM_LEAD_US > wake) begin
+      late_arm_may_set($sformatf("station %0d armed for wake %0d at TSF %0d", s, wake, tsf));
+    end
+    if (previous_arm_wake != 0 && wakes_close(wake, previous_arm_wake)) begin
+      late_arm_may_set($sformatf("station %0d due within %0d us of the SP before", s, ON_TIME_US));
+    end
+    foreach (tracked_list[k]) begin
+      if (tracked_list[k] != s && sched_on[tracked_list[k]] && !loose[tracked_list[k]] &&
+          wakes_close(wake, sched_wake[tracked_list[k]])) begin
+        late_arm_may_set($sformatf("stations %0d and %0d due within %0d us", s, tracked_list[k], ON_TIME_US));
+      end
+    end
+    previous_arm_wake = wake;
+  endfunction
+
+  // STATUS as read over AHB
+  function automatic void judge_status(logic [31:0] data);
+    status_reads++;
+    if ((data & STATUS_RESERVED) !== '0) begin
+      fail($sformatf("STATUS reads %h, with reserved bits set", data));
+    end
+    if (!late_arm_possible) begin
+      status_reads_clear++;
+    end
+    if (data[2] !== 1'b0 && !late_arm_possible) begin
+      fail($sformatf("STATUS.LATE_ARM reads %b with no SP armed late since the last core reset or clear", data[2]));
+    end
+  endfunction
+
+  // register accesses that the LATE_ARM rules follow
+  function automatic void follow_register(bit write, logic [13:0] address, logic [31:0] wdata,
+                                          logic [31:0] rdata, int result, logic [2:0] size);
+    if (size != 3'd2 || result == AHB_ERROR || result == AHB_TIMED_OUT) begin
+      return;
+    end
+    if (write) begin
+      case (address)
+        REG_WAKE_LO: staged_wake[31:0] = wdata;
+        REG_WAKE_HI: staged_wake[63:32] = wdata;
+        REG_STA_REQ: begin
+          if (wdata[9:8] == 2'd1) note_enable(int'(wdata[7:0]), staged_wake);
+          if (wdata[9:8] == 2'd2) enabled_now[wdata[7:0]] = 1'b0;
+        end
+        default: begin
+        end
+      endcase
+    end else if (address == REG_STATUS && result == AHB_OKAY) begin
+      judge_status(rdata);
+    end
+  endfunction
+
   // stations whose newest record is armed or open
   function automatic int entries_in_use(int unsigned now, longint unsigned tsf);
     int count = 0;
@@ -656,7 +765,9 @@
             records[id].closed = 1'b1;
           end
           void'(new_record(s, 1'b1, wake, wake, 0, 0));
+          note_scheduled_arm(s, wake, tsf);
         end else if (wake + duration_of(s) > tsf) begin
+          note_scheduled_arm(s, wake, tsf);
           dropped_model++;
           if (trace) begin
             $display("TRACE dropped edge=%0d sta=%0d wake=%0d", now, s, wake);
@@ -1332,8 +1443,13 @@
       agree_reg[s] = '0;
       rate_reg[s] = '0;
       sp_open_seen[s] = 1'b0;
+      ever_enabled[s] = 1'b0;
+      enabled_now[s] = 1'b0;
     end
     notices_outstanding = 0;
+    late_arm_possible = 1'b0;
+    previous_arm_wake = 0;
+    staged_wake = '0;
     pending_releases.delete();
     clear_nodes();
     enqueue_waiting = 1'b0;
@@ -1660,6 +1776,7 @@
       end
     end
     host_answered(ticket, result);
+    follow_register(write, address, wdata, rdata, result, size);
     ahb_wait_cycles = waited;
     ahb_done_edge = edge_now;
     ahb_busy = 1'b0;
@@ -3769,23 +3886,659 @@
     expect_free(POOL_CAPACITY, POOL_CAPACITY);
   endtask
 
-  task automatic run_selected();
-    case (test_name)
-      "workload": run_workload();
-      "init": run_init();
-      "wake": run_wake();
-      "fill": run_fill();
-      "budget": run_budget();
-      "flush": run_flush();
-      "calendar": run_calendar();
-      "ahb_reset": run_ahb_reset();
-      "core_reset": run_core_reset();
-      "order": run_order();
-      "murphi": run_murphi();
-      "scan": run_scan();
-      "long_interval": run_long_interval();
-      default: fail($sformatf("unknown run %s", test_name));
+  // STATUS.LATE_ARM
+  localparam int LATE_WAIT_CYCLES = 4000;
+  localparam int NUDGES = 6;
+  localparam int GAP_FIRST = 4;
+  localparam int GAP_LAST = 12;
+  localparam int CROWD = 64;
+  localparam int IDLE_STATION = 255;
+  localparam int FILLERS = 4;
+
+  typedef struct {
+    int unsigned start;
+    int unsigned done;
+    bit          late;
+  } status_read_t;
+
+  task automatic expect_late_arm(bit expected, string what);
+    logic [31:0] data;
+    ahb_read(REG_STATUS, data);
+    if (data[2] !== expected) begin
+      fail($sformatf("%s: STATUS.LATE_ARM reads %b, expected %0d", what, data[2], expected));
+    end
+  endtask
+
+  // Every field but LATE_ARM as the bench knows it with the block idle
+  task automatic expect_status_word(bit late, string what);
+    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, {6'd0, 10'(free_model), 13'd0, late, 1'b0, 1'b1});
+  endtask
+
+  task automatic write_status(logic [31:0] value);
+    logic [31:0] rdata;
+    int result;
+    ahb_transfer(1'b1, REG_STATUS, value, rdata, result);
+    if (result != AHB_OKAY) begin
+      fail($sformatf("STATUS write of %h answered %0d, expected OKAY", value, result));
+    end
+  endtask
+
+  // Clear the flag once every late arm so far has been announced, and forget them.
+  task automatic clear_late_arm(string what);
+    write_status(32'h0000_0004);
+    late_arm_possible = 1'b0;
+    expect_late_arm(1'b0, what);
+  endtask
+
+  // Reads that straddle a late arm with the flag clear before it. The arming edge lies at most
+  // NOTICE_CYCLES + 2 edges before the open notification, so a read that ended earlier still
+  // reads 0, and a read whose address phase starts after the notification reads 1.
+  function automatic void judge_late_reads(status_read_t reads [$], int unsigned notice_edge, string what);
+    foreach (reads[i]) begin
+      if (reads[i].done + NOTICE_CYCLES + 2 < notice_edge && reads[i].late !== 1'b0) begin
+        fail($sformatf("%s: STATUS read ended at edge %0d reads LATE_ARM %0d, before the arm announced at edge %0d",
+                       what, reads[i].done, reads[i].late, notice_edge));
+      end
+      if (reads[i].start > notice_edge && reads[i].late !== 1'b1) begin
+        fail($sformatf("%s: STATUS read started at edge %0d reads LATE_ARM 0 after the late SP was announced at edge %0d",
+                       what, reads[i].start, notice_edge));
+      end
+    end
+  endfunction
+
+  // Enable loose station s with its first wake `behind` us before the TSF, and read STATUS from
+  // just before the enable until the SP is announced open, and once more. Gives the
+  // notification's edge.
+  task automatic enable_behind(int s, longint unsigned behind, string what, output int unsigned notice_edge);
+    status_read_t reads [$];
+    status_read_t one;
+    logic [31:0] data;
+    int announced = open_notices[s];
+    int unsigned enabled_edge;
+    longint unsigned wake = tsf_now() + 12 - behind;
+
+    stage_wake(wake);
+    expect_late_arm(1'b0, $sformatf("%s, before the enable", what));
+    wait_tsf(wake + behind);
+    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(s)});
+    enabled_edge = ahb_done_edge;
+    while (open_notices[s] == announced && edge_now < enabled_edge + LATE_WAIT_CYCLES) begin
+      one.start = edge_now;
+      ahb_read(REG_STATUS, data);
+      one.done = ahb_done_edge;
+      one.late = data[2];
+      reads.push_back(one);
+    end
+    if (open_notices[s] == announced) begin
+      fail($sformatf("%s: station %0d never announced open", what, s));
+      notice_edge = NEVER;
+      return;
+    end
+    notice_edge = loose_notices[s][loose_notices[s].size() - 1].at;
+    one.start = edge_now;
+    ahb_read(REG_STATUS, data);
+    one.done = ahb_done_edge;
+    one.late = data[2];
+    reads.push_back(one);
+    judge_late_reads(reads, notice_edge, what);
+    if (trace) begin
+      $display("TRACE late station %0d enabled at edge %0d, announced at edge %0d, %0d reads",
+               s, enabled_edge, notice_edge, reads.size());
+    end
+  endtask
+
+  // A skip-rule arm against a clear whose write starts `delay` cycles after the enable has
+  // ended, with a doze of an idle station presented `nudge` cycles after the enable is issued.
+  // Gives the flag after both, and the edges from the enable to the open notification.
+  task automatic late_arm_against_clear(int s, int delay, int nudge, output bit outcome, output int lead);
+    logic [31:0] data;
+    int announced = open_notices[s];
+    int unsigned enabled_edge;
+    int unsigned notice_edge;
+    int unsigned write_start;
+    int unsigned write_done;
+    longint unsigned wake = tsf_now() + 12 - 520;
+
+    stage_wake(wake);
+    wait_tsf(wake + 520);
+    station_request(IDLE_STATION, 1'b1, edge_now + nudge);
+    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(s)});
+    enabled_edge = ahb_done_edge;
+    while (edge_now < enabled_edge + delay) @(negedge clk);
+    write_start = edge_now;
+    write_status(32'h0000_0004);
+    write_done = ahb_done_edge;
+    while (open_notices[s] == announced && edge_now < enabled_edge + LATE_WAIT_CYCLES) @(negedge clk);
+    outcome = 1'b0;
+    lead = 0;
+    if (open_notices[s] == announced) begin
+      fail($sformatf("late SP of station %0d never announced", s));
+      return;
+    end
+    notice_edge = loose_notices[s][loose_notices[s].size() - 1].at;
+    lead = int'(notice_edge - enabled_edge);
+    ahb_read(REG_STATUS, data);
+    outcome = data[2];
+    if (write_done + NOTICE_CYCLES + 2 < notice_edge && outcome !== 1'b1) begin
+      fail($sformatf("clear written at edges %0d to %0d, before the arm announced at edge %0d, left LATE_ARM 0",
+                     write_start, write_done, notice_edge));
+    end else if (write_start > notice_edge && outcome !== 1'b0) begin
+      fail($sformatf("clear written from edge %0d, after the arm announced at edge %0d, left LATE_ARM 1",
+                     write_start, notice_edge));
+    end
+    if (trace) begin
+      $display("TRACE sweep station=%0d nudge=%0d delay=%0d enabled=%0d write=%0d..%0d notice=%0d outcome=%0d",
+               s, nudge, delay, enabled_edge, write_start, write_done, notice_edge, outcome);
+    end
+  endtask
+
+  // Late arming: on-time traffic and triggers, a past first wake, the skip rule, writes to
+  // STATUS, a clear against the set, the resets, overload and a dropped late SP
+  task automatic run_late_arm();
+    int scheduled [6] = '{160, 161, 162, 163, 164, 165};
+    int triggered [4] = '{170, 171, 172, 173};
+    int everyone [$];
+    int past = 180;
+    int skipped = 181;
+    int reset_station = 179;
+    int single = 178;
+    int periodic = 177;
+    int dropped = 120;
+    int sweep_first = 182;
+    int filler_first = 242;
+    longint unsigned first_slot;
+    int leads [NUDGES];
+    int unsigned due_edge;
+    int unsigned notice_edge;
+    int unsigned granted_before;
+    int set_count = 0;
+    int clear_count = 0;
+    int open_count;
+    bit outcome;
+    longint unsigned base;
+    longint unsigned wake;
+    logic [31:0] data;
+    int s;
+
+    // writes to STATUS are answered OKAY and change no other field
+    expect_late_arm(1'b0, "after the core reset");
+    write_status(32'hFFFF_FFFB);
+    expect_status_word(1'b0, "after a write of all ones but bit 2");
+    write_status(32'hFFFF_FFFF);
+    expect_status_word(1'b0, "after a write of all ones");
+
+    // Slots of 1,024 us, so that a first wake up to a slot behind the TSF is walked at once.
+    set_ctrl(10, 1'b0);
+    set_ctrl(10, 1'b1);
+
+    // ordinary traffic with every SP armed on time
+    base = tsf_now() + 200;
+    foreach (scheduled[i]) begin
+      configure_station(scheduled[i], 1, 9, 1, {5'(6 + 2 * i), 3'd3});
+      enable_station(scheduled[i], base + 40 * i + 13);
+      everyone.push_back(scheduled[i]);
+    end
+    foreach (triggered[i]) begin
+      configure_station(triggered[i], 0, 0, 2, {5'(20 + i), 3'd3});
+      open_sp(triggered[i]);
+      everyone.push_back(triggered[i]);
+    end
+    reading = 1'b1;
+    fork
+      while (reading) begin
+        expect_late_arm(1'b0, "during ordinary traffic");
+        ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
+        clocks(40);
+      end
+    join_none
+    while (tsf_now() < base + 3 * 512 + 300) begin
+      @(negedge clk);
+      if (dma_items.size() < 2 && $urandom_range(99) < 30 && free_model > 40) begin
+        enqueue(everyone[$urandom_range(everyone.size() - 1)], $urandom_range(1500, 40));
+      end
+      if (rel_items.size() < 2 && $urandom_range(99) < 40) begin
+        s = everyone[$urandom_range(everyone.size() - 1)];
+        if (sp_open_seen[s] || $urandom_range(9) == 0) request_release(s);
+      end
+      if (edge_now % 1000 == 500) begin
+        s = triggered[$urandom_range(3)];
+        station_request(s, 1'b1);
+        station_request(s, 1'b0, edge_now + 100);
+      end
+    end
+    reading = 1'b0;
+    wait_quiet();
+    foreach (scheduled[i]) begin
+      disable_station(scheduled[i]);
+    end
+    foreach (everyone[i]) begin
+      if (station_frames[everyone[i]].size() > 0) flush_station(everyone[i]);
+    end
+    wait_quiet();
+    expect_late_arm(1'b0, "after ordinary traffic");
+
+    // Triggers whose entries are written well after their start: the TSF runs at two cycles a
+    // microsecond and station register reads keep the engine busy.
+    cycles_per_us = 2;
+    reading = 1'b1;
+    fork
+      while (reading) begin
+        ahb_read(station_address(triggered[$urandom_range(3)], STA_AGREE), data);
+      end
+    join_none
+    for (int i = 0; i < 24; i++) begin
+      station_request(triggered[i % 4], i % 3 == 2, edge_now + 3 * i);
+    end
+    wait_quiet();
+    clocks(200);
+    reading = 1'b0;
+    foreach (triggered[i]) begin
+      station_request(triggered[i], 1'b1);
+    end
+    wait_quiet();
+    cycles_per_us = 8;
+    wait_calendar_idle();
+    expect_late_arm(1'b0, "after triggers and dozes with their start behind the TSF");
+
+    // first wake 2 us behind the TSF, inside its SP
+    configure_station(past, 0, 0, 2, 8'hFF);
+    loose[past] = 1'b1;
+    enqueue(past, 300);
+    wait_quiet();
+    enable_behind(past, 2, "first wake 2 us behind the TSF", notice_edge);
+    granted_before = status_count[REL_GRANTED];
+    request_release(past);
+    wait_quiet();
+    if (status_count[REL_GRANTED] != granted_before + 1) begin
+      fail("the late SP does not admit its frame");
+    end
+    station_request(past, 1'b1);
+    wait_quiet();
+
+    // a write of 0 leaves the flag, a write of 1 clears it, other bits ignore both
+    expect_status_word(1'b1, "after a late arm");
+    write_status(32'hFFFF_FFFB);
+    expect_status_word(1'b1, "after a write of all ones but bit 2");
+    write_status(32'h0000_0000);
+    expect_late_arm(1'b1, "after a write of 0");
+
+    // refused writes with bit 2 set have no effect
+    ahb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, 3'd1);
+    ahb_expect_error(1'b1, REG_STATUS + 14'h2, 32'hFFFF_FFFF);
+    ahb_expect_error(1'b1, station_address(0, STA_WAKEPOS), 32'hFFFF_FFFF);
+    ahb_expect_error(1'b1, REG_ID, 32'hFFFF_FFFF);
+    expect_late_arm(1'b1, "after refused writes with bit 2 set");
+    write_status(32'hFFFF_FFFF);
+    late_arm_possible = 1'b0;
+    expect_status_word(1'b0, "after a write of all ones");
+    clear_late_arm("after a second write of 1");
+
+    // skip rule: the first SP has ended and the next one, 8 us behind the TSF, is armed late
+    configure_station(skipped, 1, 9, 1, 8'hFF);
+    loose[skipped] = 1'b1;
+    enable_behind(skipped, 520, "skip rule", notice_edge);
+    wake = enabled_wake[skipped] + 512;
+    disable_station(skipped);
+    wait_tsf(wake + 256 + 6);
+    if (loose_notices[skipped].size() != 2 || !loose_notices[skipped][0].open || loose_notices[skipped][1].open) begin
+      fail($sformatf("skip rule: station %0d got %0d notifications, expected open then close",
+                     skipped, loose_notices[skipped].size()));
+    end else if (loose_notices[skipped][1].tsf < wake + 256 || loose_notices[skipped][1].tsf > wake + 259) begin
+      fail($sformatf("skip rule: SP from %0d closed at TSF %0d", wake, loose_notices[skipped][1].tsf));
+    end
+    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
+    expect_late_arm(1'b1, "after the SP that the skip rule armed late");
+    wait_calendar_idle();
+
+    // SPs that have ended when the engine reaches them are skipped, not armed late: a single SP,
+    // and a periodic one whose next SP is more than ARM_LEAD away
+    clear_late_arm("before SPs that have ended");
+    configure_station(single, 0, 0, 1, 8'hFF);
+    configure_station(periodic, 1, 10, 1, 8'hFF);
+    loose[single] = 1'b1;
+    loose[periodic] = 1'b1;
+    stage_wake(tsf_now() - 300);
+    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(single)});
+    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(periodic)});
+    for (int i = 0; i < 40; i++) begin
+      ahb_read(station_address(single, STA_SCHED), data);
+      if (data[10:9] == 2'b00) break;
+    end
+    clocks(40 * cycles_per_us);
+    ahb_expect(station_address(single, STA_SCHED), 32'h0000_0600, 32'd0);
+    expect_late_arm(1'b0, "after SPs that had ended were skipped");
+    disable_station(periodic);
+    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
+    if (loose_notices[single].size() != 0 || loose_notices[periodic].size() != 0) begin
+      fail("an SP that had ended was announced");
+    end
+    late_arm_possible = 1'b0;
+    wait_calendar_idle();
+
+    // A clear swept across the arming edge of skip-rule arms. The clear and the enable both
+    // start on the hclk grid, so the arm is moved against that grid in two ways: four stations
+    // with wakes a wheel ahead stay linked in the slots that the TSF crosses meanwhile, and a
+    // doze of an idle station is presented 0 to 5 cycles after each enable is issued. For each
+    // such nudge the edges from the enable to the notification are measured once, and the
+    // clear then starts from 12 down to 4 edges before the notification that the last try of
+    // that nudge gave. A clear before the arming edge leaves the flag set, and so does one at
+    // that edge.
+    for (int i = 0; i < NUDGES * (GAP_LAST - GAP_FIRST + 2); i++) begin
+      configure_station(sweep_first + i, 1, 9, 1, 8'hFF);
+      loose[sweep_first + i] = 1'b1;
+    end
+    first_slot = ((tsf_now() + ARM_LEAD_US) >> 10) << 10;
+    for (int i = 0; i < FILLERS; i++) begin
+      configure_station(filler_first + i, 1, 9, 1, 8'hFF);
+      loose[filler_first + i] = 1'b1;
+      stage_wake(first_slot + 1024 * i + 100 + (longint'(256) << 10));
+      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(filler_first + i)});
+    end
+    s = sweep_first;
+    for (int nudge = 0; nudge < NUDGES; nudge++) begin
+      clear_late_arm("before a try of the sweep");
+      late_arm_against_clear(s, 0, nudge, outcome, leads[nudge]);
+      disable_station(s);
+      station_request(s, 1'b1);
+      wait_calendar_idle();
+      s++;
+    end
+    for (int gap = GAP_LAST; gap >= GAP_FIRST; gap--) begin
+      for (int nudge = 0; nudge < NUDGES; nudge++) begin
+        clear_late_arm("before a try of the sweep");
+        late_arm_against_clear(s, leads[nudge] - gap, nudge, outcome, leads[nudge]);
+        if (outcome) set_count++;
+        else clear_count++;
+        disable_station(s);
+        station_request(s, 1'b1);
+        wait_calendar_idle();
+        s++;
+      end
+    end
+    for (int i = 0; i < FILLERS; i++) begin
+      disable_station(filler_first + i);
+    end
+    $display("RESULT late_arm sweep: %0d tries left LATE_ARM set, %0d cleared", set_count, clear_count);
+    if (set_count == 0 || clear_count == 0) begin
+      fail($sformatf("the clear sweep never crossed the arming edge (%0d set, %0d cleared)", set_count, clear_count));
+    end
+    wait_quiet();
+    wait_calendar_idle();
+
+    // An AHB reset alone, in a STATUS read, in a write of 0 or alone, leaves the flag set.
+    configure_station(reset_station, 0, 0, 1, 8'hFF);
+    loose[reset_station] = 1'b1;
+    clear_late_arm("before the AHB resets");
+    enable_behind(reset_station, 2, "late arm before the AHB resets", notice_edge);
+    station_request(reset_station, 1'b1);
+    wait_quiet();
+    assert_ahb_reset(reset_ns);
+    expect_late_arm(1'b1, "after an AHB reset alone");
+    for (int offset = 0; offset < 12; offset++) begin
+      fork
+        begin
+          logic [31:0] rdata;
+          int result;
+          ahb_transfer(offset % 2 == 1, REG_STATUS, 32'h0000_0000, rdata, result);
+          if (result == AHB_OKAY && offset % 2 == 0 && rdata[2] !== 1'b1) begin
+            fail($sformatf("STATUS read cut by an AHB reset at offset %0d reads LATE_ARM 0", offset));
+          end
+        end
+        begin
+          @(posedge hclk);
+          while (ahb_hsel !== 1'b1) @(posedge hclk);
+          repeat (offset) @(posedge hclk);
+          #(hclk_period * 0.3);
+          assert_ahb_reset(reset_ns);
+        end
+      join
+      expect_late_arm(1'b1, $sformatf("after an AHB reset %0d hclk cycles into a STATUS %s", offset,
+                                     offset % 2 == 1 ? "write of 0" : "read"));
+    end
+
+    // a core reset clears it
+    assert_core_reset(reset_ns);
+    wait_ports_open();
+    expect_late_arm(1'b0, "after a core reset");
+    expect_status_word(1'b0, "after a core reset");
+
+    // Overload: twenty SPs of wake duration 0 at W - 8, fewer than 31 and with the TSF at its
+    // specified rate, so armed on time, then 64 SPs at W. The entries are free again when those
+    // at W fall due, so twenty of them are armed and 44 dropped, and many more than 31 due at
+    // one TSF are armed late. Which of the 64 get entries is left open, since the interface
+    // gives no walk order.
+    set_ctrl(10, 1'b1);
+    for (int i = 0; i < ACTIVE_ENTRIES + CROWD; i++) begin
+      configure_station(i, 0, 0, i < ACTIVE_ENTRIES ? 0 : 16, 8'h08);
+      loose[i] = 1'b1;
+    end
+    base = tsf_now() + 600;
+    stage_wake(base);
+    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
+      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(i)});
+    end
+    stage_wake(base + 8);
+    for (int i = ACTIVE_ENTRIES; i < ACTIVE_ENTRIES + CROWD; i++) begin
+      ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(i)});
+    end
+    if (tsf_now() + 20 > base) begin
+      fail($sformatf("bench: enables of the overload ended at TSF %0d, too close to %0d", tsf_now(), base));
+    end
+    wait_tsf(base - 8);
+    cycles_per_us = 800;
+    wait_tsf(base);
+    due_edge = edge_now;
+    wait_tsf(base + 1);
+    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
+      if (loose_notices[i].size() != 2 || !loose_notices[i][0].open || loose_notices[i][1].open) begin
+        fail($sformatf("overload: station %0d with a zero-length SP got %0d notifications, expected open then close",
+                       i, loose_notices[i].size()));
+      end else if (loose_notices[i][0].at < due_edge ||
+                   loose_notices[i][1].at > due_edge + 2 * ACTIVE_ENTRIES + 2) begin
+        fail($sformatf("overload: station %0d announced at edges %0d and %0d, TSF reached its start at edge %0d",
+                       i, loose_notices[i][0].at, loose_notices[i][1].at, due_edge));
+      end
+    end
+    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
+    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'd0);
+    expect_late_arm(1'b0, "after twenty SPs armed on time");
+    cycles_per_us = 8;
+    for (int i = 0; i < LATE_WAIT_CYCLES && tsf_now() < base + 8 + 3000; i++) begin
+      ahb_read(REG_DROPPED, data);
+      if (data[15:0] >= 16'(CROWD - ACTIVE_ENTRIES)) break;
+    end
+    clocks(400);
+    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'(CROWD - ACTIVE_ENTRIES));
+    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'((64'd1 << ACTIVE_ENTRIES) - 1));
+    expect_late_arm(1'b1, "after 64 SPs due at one TSF");
+    open_count = 0;
+    for (int i = ACTIVE_ENTRIES; i < ACTIVE_ENTRIES + CROWD; i++) begin
+      if (loose_notices[i].size() > 0) open_count++;
+    end
+    if (open_count != ACTIVE_ENTRIES) begin
+      fail($sformatf("overload: %0d of the 64 SPs due at one TSF announced, expected %0d", open_count, ACTIVE_ENTRIES));
+    end
+    for (int i = ACTIVE_ENTRIES; i < ACTIVE_ENTRIES + CROWD; i++) begin
+      station_request(i, 1'b1);
+    end
+    wait_quiet();
+    clocks(100);
+    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'd0);
+    wait_calendar_idle();
+
+    // a late SP dropped for want of an entry sets the flag and is counted
+    clear_late_arm("before a dropped late SP");
+    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
+      configure_station(100 + i, 0, 0, 4, 8'h08);
+      open_sp(100 + i);
+    end
+    wait_quiet();
+    ahb_expect(REG_ACTIVE, 32'hFFFF_FFFF, 32'((64'd1 << ACTIVE_ENTRIES) - 1));
+    expect_late_arm(1'b0, "with every entry taken by a trigger");
+    configure_station(dropped, 0, 0, 1, 8'h08);
+    loose[dropped] = 1'b1;
+    wake = tsf_now() + 12;
+    stage_wake(wake);
+    wait_tsf(wake + 2);
+    ahb_write(REG_STA_REQ, {22'd0, 2'd1, 8'(dropped)});
+    for (int i = 0; i < 200; i++) begin
+      ahb_read(REG_DROPPED, data);
+      if (data[15:0] != 16'(CROWD - ACTIVE_ENTRIES)) break;
+    end
+    ahb_expect(REG_DROPPED, 32'h0000_FFFF, 32'(CROWD - ACTIVE_ENTRIES + 1));
+    expect_late_arm(1'b1, "after a late SP dropped for want of an entry");
+    if (loose_notices[dropped].size() != 0) begin
+      fail("the dropped late SP was announced");
+    end
+    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
+      station_request(100 + i, 1'b1);
+    end
+    wait_quiet();
+    expect_late_arm(1'b1, "at the end of the run");
+  endtask
+
+  // Each run has a process of its own, so the simulator builds each run's
+  // code as a function of its own instead of one very large one. run_one
+  // hands the run over by number and waits for it.
+  int run_request = -1;
+  bit run_busy = 1'b0;
+
+  task automatic run_one(string name);
+    case (name)
+      "workload": run_request = 0;
+      "init": run_request = 1;
+      "wake": run_request = 2;
+      "fill": run_request = 3;
+      "budget": run_request = 4;
+      "flush": run_request = 5;
+      "calendar": run_request = 6;
+      "ahb_reset": run_request = 7;
+      "core_reset": run_request = 8;
+      "order": run_request = 9;
+      "murphi": run_request = 10;
+      "scan": run_request = 11;
+      "long_interval": run_request = 12;
+      "late_arm": run_request = 13;
+      default: begin
+        fail($sformatf("unknown run %s", name));
+        return;
+      end
     endcase
+    run_busy = 1'b1;
+    wait (!run_busy);
+  endtask
+
+  initial forever begin
+    wait (run_busy && run_request == 0);
+    run_workload();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 1);
+    run_init();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 2);
+    run_wake();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 3);
+    run_fill();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 4);
+    run_budget();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 5);
+    run_flush();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 6);
+    run_calendar();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 7);
+    run_ahb_reset();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 8);
+    run_core_reset();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 9);
+    run_order();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 10);
+    run_murphi();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 11);
+    run_scan();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 12);
+    run_long_interval();
+    run_busy = 1'b0;
+  end
+
+  initial forever begin
+    wait (run_busy && run_request == 13);
+    run_late_arm();
+    run_busy = 1'b0;
+  end
+
+  // +test=A,B runs A, then B after a core reset of minimum length. The sign-off bench takes at
+  // most twelve runs, so a later case can ride on an earlier one this way.
+  task automatic run_selected();
+    string names [$];
+    int from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      if (i > 0) begin
+        background_on = 1'b0;
+        reading = 1'b0;
+        wait_quiet();
+        background_stations.delete();
+        cycles_per_us = 8;
+        tsf_stretch = 0;
+        assert_core_reset(reset_ns);
+        wait_ports_open();
+      end
+      run_one(names[i]);
+      if (names.size() > 1) begin
+        $display("RESULT part %s ended at edge %0d with %0d errors so far", names[i], edge_now, error_count);
+      end
+    end
   endtask
 
   // watchdog and verdict
@@ -3809,6 +4562,8 @@
     $display("RESULT run %s: %0d releases checked (granted %0d, empty %0d, no SP %0d, over budget %0d), %0d enqueues, %0d events, %0d SP notifications, %0d pool and queue-table accesses, %0d cycles, %0d errors",
              test_name, releases_checked, status_count[0], status_count[1], status_count[2], status_count[3],
              dma_accepted, evt_accepted, notices_seen, accesses_checked, edge_now, error_count);
+    $display("RESULT run %s: %0d STATUS reads, %0d of them with LATE_ARM held to 0", test_name, status_reads,
+             status_reads_clear);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
