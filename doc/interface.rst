Interface
=========

This page gives what is seen at the ports and registers of ``gunnison_psb``.
It is written to be verified from: every rule that a testbench needs is stated
here once, and the ordering between requests that meet on one station, one
memory or one register is given with its outcome. The two blocks of releases
2.1 to 2.3, ``gunnison_psb`` in release 1.3's outline and the compact
derivative ``gunnison_psb_c``, have the same ports, registers and behaviour;
only their pin positions differ (integration notes, The compact derivative).
Their ports and timing budgets, the register map, the release latency and
the operation intervals are those of release 2.1. Release 2.2 gates the
clocks of the SRAM macros inside the block and changes nothing that this
page describes. Release 2.3 makes the admission of a triggered SP follow
Admission below when its entry is written at the edge that registers a TSF
change; releases up to 2.2 charged such an SP one rate too many.

Conventions
-----------

All ``mac_*`` and ``dma_*`` ports are synchronous to ``clk``. All ``ahb_*``
ports are synchronous to ``hclk``. A cycle is one ``clk`` period unless stated
otherwise. An edge named E\ *n* is the *n*-th rising edge of ``clk`` after the
edge at which a request was accepted (E0). Valid/ready handshakes transfer at a
rising edge at which both are high.

Parameters
----------

============================ ======= ==============================================
name                         value   meaning
============================ ======= ==============================================
``STATIONS``                 256     station numbers 0 to 255
``NODES``                    1,024   descriptor pool nodes 0 to 1,023
``POOL_CAPACITY``            768     descriptors that can be queued at once
``ACTIVE_DEPTH``             20      entries of the active service-period table
``SCAN_CHAINS``              17      chains 0 to 15 on ``clk``, chain 16 on ``hclk``
============================ ======= ==============================================

Ports
-----

Clocks, resets and test (south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================== ===== ====== ========================================================
port               dir   width  description
================== ===== ====== ========================================================
``clk``            in    1      core clock, 900 MHz (800 MHz in the standard grade)
``rst_n``          in    1      core reset, active low, asynchronous assertion
``hclk``           in    1      AHB fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``        in    1      AHB reset, active low, asynchronous assertion
``scan_en``        in    1      scan shift enable; 0 in functional mode
``scan_mode``      in    1      scan test mode; 0 in functional mode
``scan_in``        in    17     scan chain inputs
``scan_out``       out   17     scan chain outputs; 0 in the RTL, the last flop of each chain after
                                   insertion; defined only while shifting
================== ===== ====== ========================================================

Host DMA enqueue (west edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================== ===== ====== ========================================================
port               dir   width  description
================== ===== ====== ========================================================
``dma_valid``      in    1      an enqueue request is presented
``dma_ready``      out   1      the block takes the request at the next rising edge
``dma_sta``        in    8      station
``dma_ac``         in    2      access category (0 BK, 1 BE, 2 VI, 3 VO)
``dma_desc``       in    128    frame descriptor; bits [127:116] must be zero
================== ===== ====== ========================================================

MAC release, TSF, station events and SP notifications (east edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======================== ===== ====== ==================================================
port                     dir   width  description
======================== ===== ====== ==================================================
``mac_tsf``              in    64     timing synchronization function, in microseconds
``mac_rel_req_valid``    in    1      a release request is presented
``mac_rel_req_ready``    out   1      the block takes the request at the next rising edge
``mac_rel_req_sta``      in    8      station whose next frame is asked for
``mac_rel_valid``        out   1      a release response, for one cycle
``mac_rel_status``       out   2      outcome, see below
``mac_rel_sta``          out   8      station of the response
``mac_rel_ac``           out   2      access category of the released frame
``mac_rel_last``         out   1      the released frame was the station's last queued frame
``mac_rel_desc``         out   128    released descriptor; bits [127:116] are zero
``mac_evt_valid``        in    1      a station event is presented
``mac_evt_ready``        out   1      the block takes the event at the next rising edge
``mac_evt_sta``          in    8      station of the event
``mac_evt_kind``         in    1      0 trigger (opens an SP now), 1 doze (ends the station's SP now)
``mac_sp_valid``         out   1      an SP notification, for one cycle
``mac_sp_open``          out   1      1 an SP opened, 0 an SP closed
``mac_sp_sta``           out   8      station of the notification
======================== ===== ====== ==================================================

When ``mac_rel_valid`` is low, ``mac_rel_status``, ``mac_rel_sta``,
``mac_rel_ac``, ``mac_rel_last`` and ``mac_rel_desc`` are 0. When
``mac_sp_valid`` is low, ``mac_sp_open`` and ``mac_sp_sta`` are 0. Every
output but ``scan_out`` is driven by a register and is never unknown once the
synchronized reset of its domain has been asserted, except ``ahb_hreadyout``
and ``ahb_hresp``, which are defined from the second ``hclk`` edge of a reset,
or in two cases from the third (see Resets). ``scan_out`` follows the
last flop of its chain, which in functional mode may hold SRAM read data that
is undefined until the first read.

AHB-Lite slave (north edge, ``hclk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================== ===== ====== =======================================================
port                dir   width  description
=================== ===== ====== =======================================================
``ahb_hsel``        in    1      slave select
``ahb_haddr``       in    14     byte address
``ahb_htrans``      in    2      transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``      in    1      1 write, 0 read
``ahb_hsize``       in    3      transfer size; only 2 (32 bits) is legal
``ahb_hwdata``      in    32     write data, in the data phase
``ahb_hready``      in    1      the bus is ready; an address phase counts only with it high
``ahb_hreadyout``   out   1      this slave ends its data phase
``ahb_hresp``       out   1      0 OKAY, 1 ERROR
``ahb_hrdata``      out   32     read data, valid with ``ahb_hreadyout`` high and OKAY
=================== ===== ====== =======================================================

Descriptor format
-----------------

A descriptor is 128 bits. The block reads only the fields below and carries
every other bit from ``dma_desc`` to ``mac_rel_desc`` unchanged.

=========== ============================================================================
bits        use
=========== ============================================================================
[127:118]   link to the next node while the descriptor is queued; 0 at both ports
[117:116]   access category while queued, taken from ``dma_ac``; 0 at both ports
[79:64]     MPDU length in bytes (``len``), used for admission and the queued bytes
other bits  the host's, passed through unchanged
=========== ============================================================================

The block stores ``dma_ac`` in bits [117:116] and returns it on
``mac_rel_ac``. A descriptor whose bits [127:116] are not zero at
``dma_desc`` is still taken, with those bits ignored.

Enqueue and release
-------------------

Operation slots
^^^^^^^^^^^^^^^

A phase bit toggles at every ``clk`` edge from the end of the core reset. The
block takes at most one operation every second cycle, at the *accepting
edges*, which are every second edge. ``dma_ready``, ``mac_rel_req_ready`` and
``mac_evt_ready`` are high only in the cycle just before an accepting edge,
so a port that is always ready is high every second cycle.

An operation is a release, an enqueue, a flush issued over AHB, or an AHB
read of a station's ``QCOUNT``, ``QBYTES``, ``QAC01`` or ``QAC23``. Each takes
one slot of the queue pipeline. Station events do not take a slot.

Release
^^^^^^^

A release request is accepted at edge E0 and its response is registered at
E5: ``mac_rel_valid`` and the response fields are high in the cycle from E5 to
E6, for that cycle only. The latency, from the accepting edge to the edge that
registers the response, is exactly 5 cycles. A release
is accepted in every slot in which the MAC presents one, unless the yield rule
below holds the slot for an enqueue or a flush.

The outcome is one of:

======= ============= =================================================================
value   name          meaning
======= ============= =================================================================
0       GRANTED       the head frame is removed from the list and returned
1       EMPTY         the station's list holds no frame
2       NO_SP         the station has no open SP
3       OVER_BUDGET   the head frame's ``len`` exceeds the entry's slack or TXOP budget
======= ============= =================================================================

NO_SP takes precedence over EMPTY, which takes precedence over OVER_BUDGET. A
release that is not granted changes nothing but the yield rule. On GRANTED,
``mac_rel_desc`` carries the descriptor with bits [127:116] cleared,
``mac_rel_ac`` its access category, and ``mac_rel_last`` is 1 when the list
is empty after the release. For any other outcome ``mac_rel_ac``,
``mac_rel_last`` and ``mac_rel_desc`` are 0.

The SP state that decides a release is the state of the station's active-table
entry in the cycle from E3 to E4, after the budget taken by any release
accepted in the slot before. A release of one station is back to back when
accepted in consecutive slots (every second cycle). Such releases are granted
while the list holds frames and the SP admits them, with no gap.

Enqueue
^^^^^^^

An enqueue is accepted at an accepting edge when ``dma_valid`` and
``dma_ready`` are high. It is queued at the tail of its station's list,
whatever the station's SP state. ``dma_ready`` is low while the pool has no
free node for it, counting enqueues already accepted. It is also low while a
flush or a station queue-register read waits for a slot, so that enqueues
cannot hold it off. Enqueues are never
refused once accepted, and the descriptors of one station are released in
the order in which they were accepted.

If an enqueue and a release are accepted at the same edge, the release takes
that slot and the enqueue takes the next free slot. ``dma_ready`` is then low
until the enqueue has been given its slot.

Yield rule
^^^^^^^^^^

Releases have priority over enqueues and flushes, except after a release that
is not granted. Once such a release has its outcome decided, the next slot
goes to an enqueue that was accepted and is waiting, or else to a waiting
flush or station queue-register read; ``mac_rel_req_ready`` is low for that
slot when such an operation waits. For a release accepted at E0 that slot is the one whose accepting edge
is E6. Granted releases therefore
keep their back-to-back rate, and a MAC that keeps asking for an empty list
cannot hold an enqueue off for more than three slots, or a flush or station
read for more than five, plus one slot for each granted release in between.

Flush
^^^^^

A flush is issued by writing a station number to ``FLUSH``. It takes one slot
and empties that station's list, returning every node to the free list; the
free-node count rises by the number of frames flushed. Flushing an empty list
changes nothing. The AHB write completes once the flush has taken its slot.

Free list
^^^^^^^^^

After every core reset the pool holds 768 free nodes and every list is empty.
``STATUS.FREE`` gives the number of free nodes; it drops by one in the cycle
after an enqueue is accepted and rises by one at the freeing write of each
frame released (E4) or flushed.

Requests that meet on one station
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================================ ==========================================
case                                             outcome
================================================ ==========================================
enqueue in slot *k*, release of that station     the release sees the new frame (granted if
in slot *k* + 1                                  the SP admits it)
release in slot *k*, enqueue in slot *k* + 1     the release sees the list as it was before
                                                 the enqueue
enqueue and release accepted at one edge         the release goes first
release of the last frame in slot *k*,           the release in *k* + 1 returns EMPTY
release in slot *k* + 1
flush in slot *k*, enqueue in slot *k* + 1       the frame lands in the emptied list
enqueue in slot *k*, flush in slot *k* + 1       the frame is flushed
release granted and SP closing at one edge       the entry state in the cycle E3 to E4
                                                 decides; a closed entry gives NO_SP
================================================ ==========================================

Service periods
---------------

Active-table entries
^^^^^^^^^^^^^^^^^^^^

The active table holds up to ``ACTIVE_DEPTH`` entries. An entry belongs to one
station and holds the SP's start and end as full 64-bit TSF values, a slack in
bytes, a TXOP budget in bytes, the bytes owed, and the station's rate. A
station has at most one entry.

An entry is *armed* when it is written and *opens* in the first cycle in
which the registered TSF is at least its start. It *closes* in the first cycle
in which the registered TSF is at least its end, on a doze event, or when a
new SP for the same station replaces it. Releases see the open state from
that first cycle; the ``ACTIVE`` register and the notification follow one
cycle later. An entry is announced on ``mac_sp_*`` when it opens and when an
open entry closes. Notifications are given one per cycle, in ascending entry
order, each within ``ACTIVE_DEPTH`` + 2 cycles of its event, or within
2 x ``ACTIVE_DEPTH`` + 2 cycles when several SPs of wake duration 0 open at one
TSF (each of those opens and closes, so there are twice as many notifications
as entries). An SP takes the lowest free entry, and an SP that replaces one of
its station takes that SP's entry; the close of the replaced SP is announced
before the open of the SP that replaces it. An armed SP whose end
is not after its start admits for one cycle and is announced open and then
closed. A doze on an entry that is armed but not open frees it without a
notification.

The block registers ``mac_tsf`` every cycle. The TSF must advance by one each
microsecond, and the block treats each change of the registered value as one
microsecond elapsed.

Admission
^^^^^^^^^

The rate of a station is coded in 8 bits as a mantissa *m* (bits [7:3]) and
an exponent *e* (bits [2:0]), meaning *m* x 2^\ *e* bytes per microsecond.
At arming an entry takes:

- slack = wake duration in microseconds x rate;
- TXOP budget = ``TXOP_LIMIT`` in microseconds x rate;
- owed = 0.

Each microsecond that the entry is open, the owed bytes drop by the rate
(not below zero), and the slack drops by the part of the rate that the owed
bytes did not use (not below zero). A release is admitted when the entry is
open, the head frame's ``len`` is at most the slack and at most the TXOP
budget. Its ``len`` is then taken from the slack and the TXOP budget and
added to the owed bytes. Slack and TXOP budget saturate at 2^28 - 1. A
change of the registered TSF, a TSF tick, reaches the budgets at the edge
after the one that registers it. When a granted release and a TSF tick fall
on one edge, the release is deducted first and the tick applied to the
result. The microsecond in which an SP opens is not counted, so an idle SP of
D microseconds uses D times the rate; an entry written open at the edge that
registers a change therefore does not take that tick.

Calendar
^^^^^^^^

A slot of the 256-slot wheel covers 2^G microseconds of TSF, where G is
``CTRL.SLOT_SHIFT`` (6 to 20). Each enabled station has a next wake time W,
a full TSF value. The calendar engine arms the station's SP no earlier than
``ARM_LEAD`` = 4 microseconds before W, and no later than W unless it is
armed late (Late arming). The SP runs from
W to W + wake duration, where the wake duration field counts units of 256
microseconds. After arming, the next wake time becomes W + mantissa x
2^exponent, and if that sum is not after the TSF at arming, the multiple of
the interval that is first after it.

A station is enabled by writing its first wake time to ``WAKE_LO`` and
``WAKE_HI`` and then an enable request to ``STA_REQ``. An enable of a station
that is not linked into a slot chain is carried out within 2 microseconds. A
disable request stops further SPs at once; an SP already armed or open runs
on, and the station is unlinked from its chain when the engine next walks
its slot. To move a station's wake time, software disables it and enables it
again with the new time. An enable of a station that is still linked is
held until the unlink is done. Up to four held enables wait in order; a
further ``STA_REQ`` write that must be held waits for a place
(``ahb_hreadyout`` stays low).
``STATUS.REQ_BUSY`` is 1 while any enable is held or any disabled station is
still linked.

An SP that has already ended when the engine reaches it is skipped, not
armed and not counted. The station's next wake time then moves on by whole
intervals to its first SP that has not ended, and that SP is armed at once if
its start is at most ``ARM_LEAD`` away, even if it has already started.

An enable of a station that is already enabled is a change of wake time: the
station's further SPs stop at once, an SP already armed or open runs on, and
the enable is held until the station is unlinked. A disable cancels any enable of the same station that is still
held. Disabled stations are unlinked whether ``CAL_EN`` is 1 or 0. A wake
interval of zero (mantissa 0) gives a single SP: once it is armed or skipped,
the station is disabled and unlinked. An interval (mantissa x 2^exponent)
that is not zero but shorter than ``ARM_LEAD`` must not be used. ``SLOT_SHIFT`` must not change while any
station is linked. A first wake time must lie within 2^48 microseconds of the
TSF, and at least 8 microseconds after it for its first SP to be armed on
time.

If an SP is due while every entry is armed or open, it is not armed, unless
its station has an entry, which it replaces; ``SP_DROPPED`` counts an SP that
is not armed, and the station's next wake time advances as usual.

Late arming
^^^^^^^^^^^

An SP is armed late when its start is earlier than the TSF that the calendar
engine sampled for the visit that arms it. The engine samples the registered
TSF once a visit, in the cycle after it reads the station's parameter and
calendar words, and judges the SP's start against that value alone. Late
arming happens when many stations are due at one time, since the engine
visits one station at a time, and to the SP that the skip rule arms after it
has started. From release 1.2 on,
``STATUS.LATE_ARM`` records it:

- The *arming edge* of a scheduled SP is the ``clk`` edge at which the active
  table takes the engine's arm request. The entry is written, or the SP is
  dropped and counted in ``SP_DROPPED``, at that edge.
- ``LATE_ARM`` is set at the edge after the arming edge of every scheduled SP
  that is armed late. An SP that is armed late and then dropped for want of
  an entry sets it too, and ``SP_DROPPED`` counts it.
- An SP whose start equals the sampled TSF is not late. Neither is an SP whose
  start passes while its arm request waits for the active table, because the
  rule reads only the visit's sample.
- Trigger and doze events never set ``LATE_ARM``.
- A write to ``STATUS`` with bit 2 set clears ``LATE_ARM`` at the edge that
  ends the core's handling of the write. A write with bit 2 clear leaves it.
  When a set and a clear fall on one edge, the flag is set after it.
- A ``STATUS`` read returns the flag as it was before the edge at which the
  core registers the read's answer. A read answered at the setting edge
  returns the old value, and a read answered at the next edge or later
  returns 1, so the first read that sees a late arm is answered two edges
  after its arming edge. Over AHB, a read whose address phase starts after the setting
  edge returns 1 unless a write has cleared the flag since. A read whose
  data phase has ended before the arming edge returns the old value, and a
  read that overlaps those edges may return either.

The order in which the walk visits the stations of one slot is not
specified, so which of many SPs due at one time are armed late, or dropped,
is left open. A first wake time already behind the TSF is reached when the
walk next visits its slot, which at a small ``SLOT_SHIFT`` can be about one
turn of the wheel later; its SP is then judged by the skip rule.

Only the flag is kept, so software reads ``STATUS``, handles a 1, and then
writes 1 to bit 2. A late arm between that read and that write is cleared
with the earlier one.

Trigger and doze events
^^^^^^^^^^^^^^^^^^^^^^^

A trigger event on ``mac_evt_*`` arms and opens an SP for the station,
starting at the registered TSF of the edge that takes the event and
ending one wake duration later, with the slack and TXOP budget computed as
above, for a station enabled or not. A doze event closes the station's entry if
it has one. Each event replaces any entry of the same station. A trigger for
a station without an entry while every entry is armed or open is not armed,
and ``SP_DROPPED`` counts it. The calendar engine
serves an event between the steps of its walk, so the entry changes within
512 cycles of the edge that takes the event (``EVENT_CYCLES``). A trigger's
entry is written open, and its notification follows as for any other entry. A release decided in that window
may see the entry before or after the change. The bound covers a due step of
the walk, two serial remainders and three other requests ahead of the event;
in the usual case the change follows within 30 cycles. Events are
taken once the initialization pass has ended and while the core is not in
reset; ``mac_evt_ready`` is low otherwise, and low in any slot in which the
engine cannot take the event.

Registers
---------

Every register lives in the ``clk`` domain and is reached over a
request/acknowledge crossing. Only word accesses (``ahb_hsize`` = 2) to
mapped addresses are legal; any other access, and any access that a core reset
ends (AHB timing), is answered with a two-cycle ERROR and has no effect.
Reserved bits read 0 and ignore writes. Reset values hold after every core
reset.

Global registers
^^^^^^^^^^^^^^^^

======== ============== ====== ====================================================================
address  name           access fields (reset value)
======== ============== ====== ====================================================================
0x0000   ``ID``         RO     [31:0] 0x5053_4201
0x0004   ``CTRL``       RW     [0] ``CAL_EN`` calendar engine walks the wheel (0); [12:8] ``SLOT_SHIFT``
                               G, 6 to 20 (10); a write with G outside 6 to 20, or that changes G while
                               ``CAL_EN`` is 1, is answered with ERROR
0x0008   ``TXOP_LIMIT`` RW     [15:0] TXOP limit in microseconds (0xFFFF)
0x000C   ``STATUS``     RW1C   [0] ``INIT_DONE``; [1] ``REQ_BUSY`` station requests pending;
                               [2] ``LATE_ARM`` a scheduled SP was armed late, write 1 to clear
                               (0, from release 1.2); [25:16] ``FREE`` free nodes; a write is
                               answered OKAY and changes only ``LATE_ARM`` (release 1.1 read 0 in
                               bit 2 and answered a write with ERROR)
0x0010   ``FLUSH``      WO     [7:0] station to flush; reads 0
0x0014   ``SP_DROPPED`` RO     [15:0] SPs not armed for want of an entry, saturating; cleared by reset
0x0018   ``ACTIVE``     RO     [``ACTIVE_DEPTH``-1:0] 1 for each open entry
0x001C   ``STA_REQ``    WO     [7:0] station; [9:8] 1 enable, 2 disable; 0 and 3 do nothing; reads 0
0x0020   ``WAKE_LO``    RW     [31:0] staged wake time, bits [31:0] (0)
0x0024   ``WAKE_HI``    RW     [31:0] staged wake time, bits [63:32] (0)
======== ============== ====== ====================================================================

Station registers
^^^^^^^^^^^^^^^^^

Station *s* has eight words at 0x2000 + 32 x *s*.

====== ============ ====== ======================================================================
offset name         access fields
====== ============ ====== ======================================================================
0x00   ``AGREE``    RW     [15:0] interval mantissa; [20:16] interval exponent; [28:21] wake
                           duration in units of 256 us; Calendar gives the intervals that must
                           not be used
0x04   ``RATE``     RW     [7:0] rate code
0x08   ``SCHED``    RO     [7:0] next station in the same slot; [8] last in its slot chain;
                           [9] linked into a slot chain; [10] enabled; [11] request pending
0x0C   ``WAKEPOS``  RO     [31:0] the stored position of the next wake time within the wheel,
                           as the specification's calendar section packs it
0x10   ``QCOUNT``   RO     [9:0] frames queued
0x14   ``QBYTES``   RO     [23:0] bytes queued, modulo 2^24
0x18   ``QAC01``    RO     [9:0] frames of AC 0; [25:16] frames of AC 1
0x1C   ``QAC23``    RO     [9:0] frames of AC 2; [25:16] frames of AC 3
====== ============ ====== ======================================================================

Station fields, agreement and queue, are 0 after every core reset. A write to
a read-only register is answered with ERROR. ``STATUS`` has been writable
since release 1.2, for ``LATE_ARM`` alone.

AHB timing
^^^^^^^^^^

An access holds ``ahb_hreadyout`` low until the core side answers. A register
access takes at most 40 ``hclk`` cycles when the core is idle; a station
register or ``FLUSH`` may wait further for its memory or slot. During the
initialization pass accesses wait until it ends. When the core is idle, a
global register access has its data phase end 9 to 11 ``hclk`` edges after
the edge that samples its address phase. Release 2.1 closed the AHB reset
window without changing these lengths.

An access ends with ERROR when ``rst_n`` is low at any ``hclk`` edge from two
cycles before its address phase to three cycles before its data phase would
end. An access whose answer was taken earlier ends OKAY, and what it wrote is
cleared by the core reset. After ``hresetn`` rises, the slave sees ``rst_n``
from the third ``hclk`` edge on. An access for which ``rst_n`` was low only at
earlier edges is served after the initialization pass.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``rst_n`` must be held low for at least 25 ns
and ``hresetn`` for at least 25 ns; both may be asserted at any time, alone
or together. The length is given in ns because it does not change with the
clock: 25 ns is 20 ``clk`` cycles at 800 MHz and 23 at 900 MHz (22.5
rounded up), and 10 ``hclk`` cycles at 400 MHz in both speed grades.

==================== =================================================================================
event                what is seen
==================== =================================================================================
``rst_n`` low        from the asserting edge, ``dma_ready``, ``mac_rel_req_ready`` and
                     ``mac_evt_ready`` are low; at the next ``clk`` edge every ``mac_*`` output is 0;
                     queued frames, open SPs, the calendar and all core registers are lost, and
                     ``STATUS.LATE_ARM`` reads 0 once the core is out of reset; the
                     AHB side answers ERROR to an access in flight or started while the core is
                     in reset, as AHB timing gives
``rst_n`` released   the initialization pass runs for 256 cycles after the synchronizer;
                     ``dma_ready``, ``mac_rel_req_ready`` and ``mac_evt_ready`` are first high in
                     the cycle before the 259th ``clk`` edge after the first edge that samples
                     ``rst_n`` high (``STATUS.INIT_DONE`` then reads 1)
``hresetn`` low      a master sampling at the second ``hclk`` edge of the reset and later sees
                     ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0; this holds from the third edge
                     where the slave's state is arbitrary (at power-up, or after a scan shift)
                     and where ``hresetn`` falls again before the edge after an address phase
                     that the slave kept across its last release; the core keeps running; a
                     register write in flight is done either in full, at its own word with its
                     own data, or not at all, whichever cycle of the access the reset meets and
                     also while the access waits for the initialization pass; a read in flight
                     and the reset itself change no register
``hresetn`` released the slave takes a transfer once its synchronized acknowledge reads 0, and holds
                     ``ahb_hreadyout`` low for a transfer until then; a transfer whose address
                     phase comes in the first two ``hclk`` cycles after ``hresetn`` rises is held
                     with ``ahb_hreadyout`` low and served once the synchronizer has released;
                     the slave sees ``rst_n`` from the third ``hclk`` edge on (AHB timing)
==================== =================================================================================

Releases up to 2.0 had one exception to these rules. Their AHB side cleared
the address and write data together with the request at the first ``hclk``
edge of an AHB reset, while the core could still capture the request through
its synchronizer, so a write could land on a word whose address bits are a
subset of its own, with a subset of its data bits (a ``STA_REQ`` write at
0x01C could become a ``STATUS`` write at 0x00C). From release 2.1 the AHB
side drops only the request and keeps the address and data until the next
access, and the exception is gone.

Scan
----

With ``scan_mode`` at 1 each internal reset follows its reset pin, and every
clock gate is open while ``scan_en`` is 1. ``scan_en`` selects shift. Chains 0
to 15 hold ``clk`` flip-flops and chain 16 ``hclk`` flip-flops; the scan
outputs invert the shifted data where a chain holds an odd number of inverting
scan cells, and the hand-off notes give each chain's length and polarity.
