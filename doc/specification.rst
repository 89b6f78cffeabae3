gunnison_psb specification
==========================

``gunnison_psb`` is the target-wake-time (TWT) and power-save buffer manager
of the access point SoC, one instance per radio. The host DMA enqueues
128-bit frame descriptors for a station, the block keeps them in one linked
list per station, and it hands them to the MAC transmit scheduler while that
station's service period (SP) is open. It is a single hardened block in
ASAP7 with twelve single-port SRAM macros, closed flat at 900 MHz. Parts
that meet only 800 MHz ship as the standard grade from the same masks.

The ports, registers and the ordering of requests that meet are given in the
interface document (Interface). This document explains how the block works,
why it is built that way, and derives its sizes and budgets.

Units
-----

============================ =========================== ==================================================
unit                         module                      job
============================ =========================== ==================================================
queue manager                ``psb_queue_manager``       operation pipeline, arbitration, free list,
                                                         per-station lists, forwarding, initialization
descriptor pool              ``psb_pool``                1,024 x 128 on eight 256x64 macros
queue table                  ``psb_queue_table``         256 x 128 records on two 256x64 macros
active SP table              ``psb_active_table``        ``ACTIVE_DEPTH`` flop entries, open and close
admission checker            ``psb_admission``           byte slack, TXOP budget and owed bytes of an entry
calendar engine              ``psb_calendar_engine``     256-slot wheel, next wake times, station requests,
                                                         trigger and doze events
AHB-Lite slave               ``psb_ahb_slave``           ``hclk`` side of configuration access
core registers               ``psb_core_regs``           ``clk`` side registers and routing to the units
wrappers                     ``psb_sram_256x64``,        the only files that name kit cells and macros
                             ``psb_sram_256x32``,
                             ``psb_clock_gate``,
                             ``psb_macro_gate``,
                             ``psb_sync``,
                             ``psb_reset_sync``
============================ =========================== ==================================================

Descriptor lists
----------------

The descriptor format is in the interface document. Bits [127:116] belong to
the block while a descriptor is queued: the 10-bit link to the next node and
the access category. The MPDU length sits in bits [79:64], in the hi half.

Each station's list always ends in one empty *reserved node*. An enqueue
writes its descriptor into that node, with the link pointing at a node just
popped from the free list, which becomes the new reserved node. That takes one
pool write per enqueue. A plain append would also have to rewrite the old
tail's link, and because the macros have no write mask that would destroy the
tail's data.

Nodes 0 to 255 start as the reserved nodes of stations 0 to 255 and nodes 256
to 1,023 form the free list, so the pool holds up to 768 descriptors. The free
list is a stack chained through the link field of free nodes, with its head in
a register and a free-node counter beside it. The counter drops when an
enqueue is accepted and rises at each freeing write, and ``dma_ready`` is low
while no node is left for a further enqueue, so an accepted enqueue always has
a node.

Example: after reset, station 5 owns reserved node 5 and the free head is 256.
An enqueue for station 5 writes the frame into node 5 with link 256, pops 256
(the new free head is 257, read from node 256's link) and records head 5,
tail 256. A release of station 5 reads node 5, returns the frame, sets the
head to 256 and pushes node 5 on the free list (its link gets 257).

Flush
^^^^^

A flush empties one station's list in one pipeline slot. It reads the head H
at E3 and writes the old free head into the reserved node R at E4. The free
list then starts at H's successor and runs through the flushed nodes and R,
and H becomes the station's new reserved node. The free-node counter rises by
the station's count.

A flush of an empty list writes nothing and leaves the free head, the counter
and the record unchanged. Without that rule, H equals R, its link field is
stale, and the flush would put a node that another station now owns back on
the free list.

Initialization pass
^^^^^^^^^^^^^^^^^^^

All of this starting state is memory content, so an initialization pass
writes it after every core reset, before any port opens. In 256 cycles, with
every macro written in parallel, it sets each queue-table record to an empty
list on the station's own reserved node, links the hi halves of nodes 256 to
1,023 into the free list, empties every calendar slot and clears every TWT
parameter word. ``dma_ready``, ``mac_rel_req_ready`` and ``mac_evt_ready``
stay low and AHB accesses to the core wait until the pass ends.

Operation pipeline
------------------

One operation (release, enqueue or flush) is accepted every second cycle, at
the accepting edges of a phase bit that runs from reset. Each macro then gets
a read slot on odd edges and a write slot on even edges, so no read meets a
write. A release request is accepted at edge E0 and its response is
registered at E5.

=============== ============================================ ==========================================
edge or stage   release                                      enqueue
=============== ============================================ ==========================================
E0              request registered at the east edge          request registered at the west edge
E0 to E1        active-table lookup, queue-table address     queue-table address
E1              queue-table read                             queue-table read
E1 to E2        record captured                              record captured
E2 to E3        forward from the operation ahead, pool       forward, pool address from the free head
                address from the head
E3              pool read of the head node, both halves      pool read of the free head, hi half
E3 to E4        descriptor captured, link to the next-head   link to the free-head register
                register, length against slack and TXOP
                budget decides admission and gates the E4
                writes
E4              freeing write of the head's hi half,         descriptor write into the reserved node,
                queue-table write                            queue-table write
E4 to E5        descriptor to the east output register
E5              ``mac_rel_valid``, status and descriptor
                out (latency 5)
=============== ============================================ ==========================================

A queue-table write at E4 lands after the next operation's read at E3, so each
operation takes the record, next head, free head and slack of the operation
just ahead from registers instead of the macro. Only one operation can be
ahead, because reads at E5 already see the write at E4. The same-station
release loop is then two cycles, pool read at E3 and freeing write at E4, with
the link registered between them. The free-list pop has the same shape.

Forwarding takes the whole record (head, tail, count, queued bytes and the
per-category counts) from the same-station operation one slot ahead, whatever
its outcome. The free head needs no forwarding, because it is a register
written at E4, before the next operation forms its pool address. A release or
flush that finds a count of zero gates every E4 write, so the link of a
reserved node is never read.

Releases have priority so that the MAC can release back to back. After a
release that is not granted, the slot whose accepting edge is that release's
E6 goes to an enqueue that was accepted and is waiting, else to a waiting
flush or station queue-register read. A MAC that polls an empty station every
second cycle would otherwise keep out the very enqueue it waits for.

Yielding alone is not enough. The pipeline model (see Protocol models) found
two ways in which a flush still waited for good: every yield slot went to a
newly held enqueue, and, with every release granted, each held enqueue took
the idle slot after the release. So a waiting flush or station read also holds
``dma_ready`` low. The enqueue already held takes its turn, no other is
accepted, and the next free or yield slot is the host operation's. A host
operation can still wait behind a run of granted releases, but only while the
list lasts, because no enqueue can join it meanwhile: at most about 770 slots,
about 1.9 us.

Admission
---------

Each active entry keeps a slack in bytes, which is what can still go out
before the SP ends less what was released and not yet sent, and a TXOP budget
in bytes, which only released bytes reduce. At arming the slack is the wake
duration times the station's rate and the TXOP budget is the TXOP limit times
the rate. Every microsecond of TSF the owed bytes drop by the rate, and the
slack drops by whatever part of the rate the owed bytes did not use, so an
idle medium uses up the SP but not the TXOP budget. A release is admitted when
the SP is open and the frame's length is at most the slack and at most the
TXOP budget. Its length then moves from slack to owed and comes off the TXOP
budget. The TSF register's change reaches the budgets one edge later, as a
tick. An entry loaded at the edge that registers the change does not take
its tick, since a trigger's SP loaded there opens in the new microsecond; the
entry, the active table's copy and the held deduction all mask it so.

Example: a wake duration of 8,192 us, a TXOP limit of 2,048 us and a rate of
100 bytes/us give a slack of 819,200 bytes and a TXOP budget of 204,800 bytes.
With no frame for the first 3,000 us the slack falls to 519,200 bytes and the
TXOP budget is untouched, so a 1,500-byte frame is granted. Had the slack
started at the smaller of the two limits, it would have reached zero at
2,048 us and every later frame would have been refused.

The rate is an 8-bit code, a 5-bit mantissa *m* and a 3-bit exponent *e* for
*m* x 2^\ *e* bytes per microsecond. Arming then needs only small products,
and the per-microsecond step is a shift.

Calendar engine
---------------

A slot of the 256-slot wheel covers 2^G microseconds of TSF. The calendar word
of a slot holds the first station whose next wake falls in it, and each
station's parameter word holds its agreement, its rate, the link to the next
station in the same slot, and where in the wheel its next wake falls.

A station stays in its slot's chain until its SP is due. The engine walks the
chain of the slot that holds TSF + 4 us (the lead slot) and the chain of the
slot before it, over and over, and arms a station's SP when its start is at
most 4 us away. The slot before is walked as well, because a station whose
wake lies just before the lead slot's start, or one enabled there with its
wake already past, is still due once TSF + 4 us has moved on. Each visit to
the slot before is followed by a visit to the lead slot, and a round that has
an unlink pending then sweeps one more slot. Arming at slot entry would be simpler,
but with G = 10 a station whose SP runs from 900 to 2,436 us and whose next
wake is 2,948 us would have its open SP replaced at 2,048, and a slot holding
many short SPs in a row would take one entry for each.

The wake position of a station is P = {W[48:G+8], W[G-1:0]}, 41 bits, with
the slot bits left out because the chain gives them. The words are packed as
follows.

=================== ================================================================
word                fields
=================== ================================================================
parameter word *s*  [15:0] interval mantissa, [20:16] interval exponent, [28:21]
                    wake duration, [36:29] rate code, [44:37] next station in the
                    chain, [45] last in the chain, [63:46] P[40:23]
calendar word *k*   [7:0] first station of slot *k*, [8] slot *k*'s chain is not
                    empty, [31:9] P[22:0] of station *k*
=================== ================================================================

``WAKEPOS`` reads P[31:0]. The spare bits of calendar word *k* carry station
*k*'s low position bits only because 64 bits are not enough for the agreement,
the rate, the link and a position that must cover intervals up to
65,535 x 2^31 us without wrapping.

One walk visits a station in 4 cycles, so a round over a 256-station chain
takes 1,030 cycles, inside the 4 us window. A step that arms a station takes
about 17 cycles, or 23 if the station moves to another slot. The step lengths
are in cycles, so the faster grade arms more stations inside the window:

=============================== ================ ================
figure                          800 MHz          900 MHz
=============================== ================ ================
4 us window                     3,200 cycles     3,600 cycles
round over 256 stations         1.29 us          1.14 us
armed in time, all moving       about 100        about 110
armed in time, none moving      about 190        about 210
last of 256 on one wake time    about 5 us late  about 4 us late
G = 6 slot                      51,200 cycles    57,600 cycles
=============================== ================ ================

Stations beyond those counts are armed late. The counts are estimates from
the step lengths of the RTL, with the round taken out of the window for the
lower one. The bench reaches late arming with a TSF that runs faster than
specified, at both grades. A G = 6 slot is about 50 rounds.

The engine alone changes the chains. Software writes only a station's
agreement fields and rate, and issues enable and disable requests that the
engine carries out. A disabled station is unlinked when the engine next walks
its slot, since only then is its predecessor known, and a re-enable is held
until that is done.

Clocks, resets and test
-----------------------

=========== ============ ============ ==============================================
clock       ``func``     ``shift``    drives
=========== ============ ============ ==============================================
``clk``     1,111 ps     10,000 ps    every unit but the AHB side (1,250 ps in the
                                      standard grade)
``hclk``    2,500 ps     10,000 ps    the AHB slave, asynchronous to ``clk``
=========== ============ ============ ==============================================

All sequential logic uses a synchronous reset from its domain's synchronized
reset, because ASAP7's scan flip-flops have no asynchronous reset. Only the
two reset synchronizers use asynchronous flip-flops. While ``scan_mode`` is 1
each internal reset follows its reset pin. The ready outputs are also gated
by the asynchronously asserted reset, so no transfer is accepted in the cycle
a reset arrives.

A reset of one domain alone leaves the other running. The AHB side learns of a
core reset through its own synchronizer of the ``rst_n`` pin and answers ERROR
to an access that the core reset meets, as the interface document gives (AHB
timing). After its own reset it takes no transfer until its
synchronized acknowledge reads zero, so a stale acknowledge from before the
reset is never taken for a new one.

Register accesses cross from ``hclk`` to ``clk`` over a four-phase
request and acknowledge, each through a two-flop synchronizer. The address,
direction and write data are launched with or before the request and held
while it is up, and the answer with or before the acknowledge and held while
that is up. The synchronized handshake then takes them no sooner than two
edges of the capturing clock after the request or acknowledge reached the
first stage, so one period of the capturing clock bounds each crossing in
the constraints (1,111 ps into ``clk`` at 900 MHz, 2,500 ps into ``hclk``).
Two assertions hold the premise in every bench run
(``u_ahb.request_payload_held`` and ``u_regs.answer_held``), and sign-off's
crossing check holds the netlist to the qualified scheme.

AHB reset and the crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^

An AHB reset drops the request at its first ``hclk`` edge and leaves the
address, direction and write data as they are. The core can still see the
request for up to three ``clk`` edges after it falls (two synchronizer stages
and the capture), and what it captures then is the request's own payload, so
a write in flight is carried out in full at its own word or not at all, and a
read changes nothing. Up to release 2.0 the slave cleared the payload with the
request, and a capture in those edges could take a mix of old and cleared
bits: a ``STA_REQ`` write at 0x01C could land on ``STATUS`` at 0x00C with part
of its data and clear ``LATE_ARM``, and a station word could land on the same
field of a station whose number is a subset of its own.

The payload changes only when the next access loads it, and the earliest is
the first ``hclk`` cycle after the slave's own reset releases, at least 25 ns
after the request fell. An address phase that the slave keeps across its
release waits in registers of its own (``captured_addr``,
``captured_write``) and is copied into the payload in that first cycle,
where an ordinary address phase loads it too. No access takes longer, and no
counter holds the payload: the reset itself holds it far longer than the
three ``clk`` periods that a late capture needs.

=============================== ============================== =====================================
``hclk`` edge                   request                        payload
=============================== ============================== =====================================
address phase *A*               0                              address and direction loaded
*A* + 1 and on, data phase      raised once the acknowledge    write data loaded at each edge up
                                reads 0                        to and with the one raising the
                                                               request, then held
capture in the core             2 or 3 ``clk`` edges after the held, at least one ``clk`` period
                                request reaches the first      old at the capture
                                stage, or at ``init_done``
first edge of an AHB reset      dropped                        held
kept address phase              0                              into ``captured_addr`` and
                                                               ``captured_write``
first edge after the release    0                              loaded from the kept phase
=============================== ============================== =====================================

A third assertion, ``u_regs.capture_payload_settled``, holds at every capture
that the payload has not changed within the ``clk`` period before it, which is
the crossing bound. A capture that waits for ``init_done`` is one of them.
Release 2.0's slave with this assertion added fails it in the bench's
``ahb_reset`` run 19 times at 1,111 ps and 9 times at 1,250 ps, where the
word checks pass, since a cleared payload reads the ``ID`` word.

Register-level simulation changes every payload bit at one instant, so the
mix itself never shows there (a cleared payload reads the ``ID`` word).
The project's crossing check shows it. It joins the slave and the register
block through a transport delay on each payload bit and on the request, each
drawn within the crossing bound, sweeps ``hclk``'s phase over 16 points of a
``clk`` period and puts the reset's first edge at every ``hclk`` edge of a
write's life, and in each ``clk`` cycle around ``init_done``'s rise for a
write that waits for the initialization pass, at 1,111 and 1,250 ps. After
each step it reads the words whose addresses are bit-subsets of the written
one, and every word at the end. On release 2.0's slave it finds writes that
landed on other words (a ``STA_REQ`` write that cleared ``LATE_ARM``, a
station's ``AGREE`` written into another station's), and on release 2.1's
none in 14,540 steps (run record, The crossing check on releases 2.0 and
2.1).

The minimum length of each reset is 25 ns, which is 23 ``clk`` cycles at
900 MHz (22.5 rounded up), 20 at 800 MHz, and 10 ``hclk`` cycles in both
grades. For ``rst_n`` it covers the longest handshake round trip that the
core reset must clear: the AHB side
must see the reset through its two-stage synchronizer (up to 7.5 ns at
``hclk``) to end an access in flight with ERROR, and the core's own pipeline,
initialization counter and request synchronizer all clear at the first
``clk`` edge. For ``hresetn`` it covers the slave's own synchronizer and
request register. The AHB reset need not cover the core's longest access
(a flush or station request can take far longer than 25 ns): the core finishes
an access abandoned by an AHB reset without acknowledging it, so a stale
acknowledge never reaches the next transfer.

Clock tree and scan
^^^^^^^^^^^^^^^^^^^

Every pin of both clock trees, from the port to the register and macro
clock pins, is held to 55 ps of slew at every corner in both modes. Sign-off
applies 60 ps to ASAP7 clock pins at the typical corner. We hold 55 ps at
every corner because the weakest pins are those at the end of long clock
wires, which are slowest at SS, and a new placement can lengthen such a
wire. Release 2.0's derivative came within 1.3 ps of 60 ps at one of them.
The constraints of both modes state the limit (``set_max_transition
-clock_path``), and the project's clock-slew check reads every tree pin on
the final layout at each corner and mode against it.

The register tree is built by the tree builder with the clock pins of the
SRAM clock gates taken off it. The SRAMs hang, each through its own gate
(SRAM clock gates), on two branches of their own, one for the pool and the
queue table and one for the TWT parameter and calendar pair. The pool and
the queue table share a branch because the E3 pool read drives the E4
queue-table write directly, and the spread of their ten clock pins is held
under 50 ps by the clock-tree stage.

Each branch starts at an entry buffer placed beside the driver of the
register-tree net that it taps, so the tapped net carries only a short stub
and the wire out to the branch has a driver of its own. The tap is chosen
one to eight levels above the leaf of the register nearest the branch, where
the macros come closest to 20 ps ahead of the registers' mean arrival at SS.
The macros' arrival is read at their own clock pins, so it includes the gate
and the macro buffer in front of each. The driver of each tapped net is
raised to BUFx12f where it is smaller, since the builder did not size it for
the entry's input.

=================== ======== ============================================= ================================
buffer              cell     placed                                        drives
=================== ======== ============================================= ================================
pool entry          BUFx16f  beside the tapped net's driver                pool root
pool root           BUFx16f  in the street, at the mean x of the five      north and south buffers
                             pairs' clock pins
north, south        BUFx24   one row above the north row's pins (north),   the clock gates of that side
                             in the street (south)
macro clock gate    ICGx3    in the pair's channel, 6 um from the clock    its macro's buffer
                             pin, on the macro buffer's row
macro buffer        BUFx24   in the pair's channel, 2 um from the clock    one macro clock pin (25 fF)
                             pin; the derivative's corner pair on a row
                             just above its last VDD feed row
corner entry        BUFx16f  beside the tapped net's driver                the corner pair's two clock
                                                                           gates
=================== ======== ============================================= ================================

A pair goes with the north or the south buffer by the side of the street on
which its macros' centre lies, so the queue table is on the south side in
both levels. In the derivative the table reaches up to the street and its
clock pins stand just above the street's middle. Each macro has a buffer of
its own because one BUFx24 on the two pins of a pair (50 fF) reads 52 to
53.4 ps on its output at SS, whatever the placement. The derivative's corner
pair has its clock pins on the north edge, 39 um above its last VDD feed
row, and two BUFx24 beside them raised the drop of that row to 1.04%, so
its level stands them and their clock gates 37 um lower in the channel
(die y 96.08).

Full scan uses mux-D scan flip-flops, swapped in after the floorplan and
stitched by location after the first global placement: 16 chains on ``clk``
and one on ``hclk``. Clock gates sit on register groups that load rarely
(active-table entries, parameter staging, configuration) and in front of
every SRAM macro. Every gate takes its test enable from ``scan_en``.

SRAM clock gates
^^^^^^^^^^^^^^^^

The SRAMs' Liberty view charges 1.345 pJ to a macro's clock pin on every
rising and every falling edge, whether the macro is enabled or not. In
release 2.1 that was about 29 mW of the 61.2 to 61.6 mW that the two levels
drew on the sign-off workload at TT and 900 MHz, although an operation uses
at most 3 of the 16 edges that its two cycles give the eight pool macros.
From release 2.2 each of the twelve macros is clocked through a clock gate
of its own (``psb_macro_gate``, one ICGx3), which opens for an edge only
when the macro may be accessed at that edge. The gate stands inside the SRAM
wrapper as ``u_gate``, in front of ``u_macro``, so every macro keeps its
instance path.

A gate's enable is a superset of its macro's chip enable, and the chip
enable keeps the final say. The enable is formed in the cycle before the
edge, from registers through a little logic, and never from the admission
decision or from read data of that cycle. A gate can then open for an edge
at which nothing happens, but it cannot miss an access.

For the pool and the queue table the enables come from the operation
pipeline. The edges below are those of the table in Operation pipeline,
counted for each operation from the edge at which it enters the pipeline.

====== ========================== ======================================== ==================================
edge   macro                      opened for                               enable terms and their registers
====== ========================== ======================================== ==================================
E1     queue table, both halves   the record read of every operation       ``east_valid``, ``west_valid``,
                                                                           the host request and ``phase``
E3     pool lo half, bank *b*     a release's read of its head node        ``read_low``, from ``e2_release``
                                                                           and the record's count and head
E3     pool hi half, bank *b*     a release's or flush's read of the head  ``read_high``, from ``e2_release``,
                                  node, an enqueue's read of the free      ``e2_flush``, ``e2_enqueue``, the
                                  head                                     record's count and head and
                                                                           ``free_head``
E4     pool lo half, bank *b*     an enqueue's write into the reserved     ``e3_pool_low``
                                  node
E4     pool hi half, bank *b*     an enqueue's or flush's write into the   ``e3_pool_high``,
                                  reserved node, a release's freeing       ``e3_pool_release``
                                  write of its head, admitted or not
E4     queue table, both halves   the record write of an enqueue, or of a  ``e3_pop``, ``e3_release``,
                                  release or flush that found a non-empty  ``e3_nonempty``
                                  list, admitted or not
every  all ten                    the initialization pass                  ``init_active``
====== ========================== ======================================== ==================================

A pool gate opens only in the bank of the node that is read or written.
The E3 terms are decoded between E2 and E3 from the operation's E2
registers, the record captured at E2 (or the record of the operation ahead,
forwarded from its E4 registers) and the free-head register. In the
same-station release loop the head is therefore the link that the
operation ahead registered at its E4. The E4 terms are registered at E3.

The chip enables of a release's E4 writes also need the admission decision
(``rel_e3_open`` and ``rel_e3_fits``), which is formed from the pool's read
data between E3 and E4 and stays out of the gates. A release that is refused
for no open SP or for its budget therefore opens its head's hi half and both
queue-table macros for one E4 edge at which nothing is written. A release or
flush that finds an empty list, and a station queue-register read, open only
the queue table at E1.

Example: a release of station 5 whose head is node 300 (bank 1) opens both
queue-table macros at E1, both halves of bank 1 at E3, and bank 1's hi half
and both queue-table macros at E4, whether it is granted or not. The other
seven pool macros stay closed at its E3 and E4.

The TWT parameter and calendar macros are accessed by the calendar engine's
sequencer alone, so their gates are decoded from its state register
(``param_open``, ``cal_open``). The sequencer accesses a macro at the edge
that ends a cycle spent in an access state, so a gate is open at every edge
that ends a cycle in one of the states below. Within a state the chip enable
still decides, as the table shows.

===================================== ====================================== ======================================
sequencer state                       parameter macro                        calendar macro
                                      (``u_calendar.u_param``)               (``u_calendar.u_calendar``)
===================================== ====================================== ======================================
``S_INIT``                            written by the initialization pass     written by the initialization pass
``S_HEAD_READ``                       closed                                 read of the walked slot's word
``S_VISIT_READ``, ``S_REG_READ``      read                                   read
``S_EVENT_READ``                      read                                   closed
``S_UNLINK_READ``, ``S_UNLINK_WRITE`` open, accessed when the station has a  open, accessed when the station heads
                                      predecessor in its chain               its slot's chain
``S_LINK_READ``, ``S_LINK_WRITE``     read, then written                     read, then written
``S_POS_READ``                        open, written when a walked station    read
                                      stays in its slot
``S_POS_WRITE``                       closed                                 written
``S_REG_REPLY``                       open, written for an ``AGREE`` or      closed
                                      ``RATE`` write
every other state                     closed                                 closed
===================================== ====================================== ======================================

The enable is timed against the gate's own clock pin, which the gate and the
macro buffer put an estimated 80 to 95 ps ahead of the macro's pin at SS.
The enables come from registers with little logic between, so this costs
slack and not a pipeline stage. Sign-off's timing check holds every
enable's setup and hold at the gate in both modes at SS and FF. A late pool
enable must be fixed on its path. Opening more banks than the operation
addresses would give up the saving and fail ``u_queue.pool_gate_closed``.

In shift every macro gate is open, like every other clock gate of the
block, because each takes ``scan_en`` as its test enable. We keep the
macro gates to the rule of every other gate, which the testbench's scan run
expects. A gate held closed in shift would need a test control of its own
and would set the macros apart from the rest of the tree in shift. The
shifted registers then drive the macros' chip enables and addresses, so
their contents are undefined after shift. The initialization pass after the
core reset that follows shift rewrites them, as it did before release 2.2,
when the macros were clocked in shift anyway.

Eight assertions, built with the gates, state the rules above. Each is
disabled unless the synchronized core reset is 1 and ``scan_en`` is 0, so
they hold in functional operation only and not while either is unknown. In shift every gate is open with
nothing due, and in reset the registers that form the enables are still
being cleared. They are checked in every testbench run on the RTL.

================================= ================================================================
assertion                         rule at every ``clk`` edge in functional operation
================================= ================================================================
``u_queue.pool_gate_open``        a pool macro whose chip enable is high has its gate open
``u_queue.pool_gate_closed``      a pool gate is open, the initialization pass aside, only in the
                                  bank of the read node of an operation in E2 or of the write
                                  node of a release, enqueue or non-empty flush in E3
``u_queue.table_gate_open``       the queue table's gates are open whenever its chip enable is high
``u_queue.table_gate_closed``     the queue table's gates are open, the initialization pass aside,
                                  only for a release registered at E0, an enqueue or host
                                  operation waiting in a slot cycle, or a release, enqueue or
                                  non-empty flush in E3
``u_calendar.param_gate_open``    ``param_ce`` high means ``param_open`` high
``u_calendar.cal_gate_open``      ``cal_ce`` high means ``cal_open`` high
``u_calendar.param_gate_closed``  the parameter gate is closed in every state that accesses
                                  neither macro or only the calendar macro
``u_calendar.cal_gate_closed``    the calendar gate is closed in every state that accesses
                                  neither macro or only the parameter macro
================================= ================================================================

In the layout each gate stands in its pair's channel in front of the macro's
own BUFx24, and the branch that drove the macro buffers up to release 2.1
now ends at the gates' clock pins (Clock tree and scan). The buffer stays
because no gate of the kit drives a macro clock pin within the 55 ps limit.
Into the pin's 25 fF and its stub at SS, ICGx4 gives about 106 ps of slew,
ICGx6p67DC about 65 ps and ICGx8DC about 55 ps with no room for its input
slew, against 32 ps for the BUFx24. The clock-tree stage takes the gates'
clock pins off ``clk`` for the tree builder, where it took the macro pins
before, and stops when a macro is not clocked by a gate that drives it
alone. The entry buffers, the rows and the single branch of the pool and the
queue table are kept.

The gate adds an estimated 30 to 45 ps at SS and 15 to 25 ps at FF in front
of each macro. The tap search keeps its aim, the macros about 20 ps ahead of
the registers' mean at SS, and reads the macros' arrival through the gate,
so the level that it picks has the gate's delay included. The paths that
show the change are the macro inputs' hold at FF and the pool read into the
E4 registers. Each branch's tap moved one level up the register tree in
``gunnison_psb`` (pool 6 to 7, corner 3 to 4). In the derivative both taps
kept their levels (pool 6, corner 4), because the new tree reaches the
registers 48 ps earlier. The tap levels are steps of about 30 ps, so the
macro pins keep 2.1's arrival only to within about 12 ps against the
registers' mean. Figures at SS from the
clock-tree stage and sign-off of run rel22 (release 2.2) and rel21 (2.1):

================================== ===================== ===================== ===================== =====================
figure                             ``gunnison_psb`` 2.1  ``gunnison_psb`` 2.2  derivative 2.1        derivative 2.2
================================== ===================== ===================== ===================== =====================
``clk`` insertion, SS (model)      275.4 to 361.9 ps     307.6 to 370.6 ps     304.0 to 387.7 ps     238.2 to 312.6 ps
``clk`` insertion, FF (model)      154.2 to 194.0 ps     171.8 to 200.7 ps     175.6 to 211.6 ps     135.7 to 168.9 ps
registers' mean arrival, SS        356.1 ps              378.7 ps              361.1 ps              313.5 ps
pool and table pins, SS            311.1 to 320.1 ps     345.3 to 355.1 ps     353.0 to 361.7 ps     295.5 to 304.5 ps
pool and table against the mean    -45 to -36 ps         -33 to -24 ps         -8 to +1 ps           -18 to -9 ps
corner pair against the mean       -17, -16 ps           -11, -8 ps            -28, -26 ps           -24, -20 ps
macro inputs' hold, FF             +20.8 ps              +18.0 ps              +16.6 ps              +16.9 ps
pool read into the E4 registers    +63.2 ps              +23.1 ps              +33.4 ps              +45.2 ps
gate enables, setup at SS          (no gates)            +225.4 ps             (no gates)            +115.8 ps
gate enables, hold at FF           (no gates)            +92.3 ps              (no gates)            +88.0 ps
================================== ===================== ===================== ===================== =====================

The pool read into the E4 registers is the worst path of ``gunnison_psb``
at 900 MHz, since its pool pins arrive about 12 ps later against the
registers than in 2.1: in release 2.3 from pool bank 3's hi half to
``u_active.held_owed[26]`` at +21.9 ps (run rel23). Sign-off
times each gate's enable at the gate's ``ENA`` pin against its ``CLK`` pin,
by the setup and hold arcs of the cell's Liberty view. In release 2.3 the
worst enable at SS is pool bank 0's hi half's from ``e2_forward`` in both
levels (in 2.2 the derivative's was the calendar gate's from the sequencer
state), and the worst at FF a pool hi half's from ``e3_pool_release``.

Floorplan
---------

The outline is rectangular, 1.3 wide by 1 high, sized for 53% utilization
and fixed at the RTL freeze. This section and the next two describe release
1.3 (``gunnison_psb``); the compact derivative has its own outline,
arrangement and feed (Compact derivative). Utilization is measured one way everywhere: standard-cell area of the scan
netlist plus 8,076 um2 of macros (eleven 256x64 macros of 16.72 x 42 um and one
256x32 macro of 8.36 x 42 um), over the core area less the 900 um2 keep-out.

For the frozen netlist the scan netlist holds 6,076 um2 of cells, so the core
is (6,076 + 8,076) / 0.53 + 900 = 27,602 um2 before it is snapped to the row
and track grid: 189.432 x 145.800 um, in a die of 191.592 x 147.960 um with a
1.08 um margin (the block is fed from above over its M9 straps and has no
ring). Utilization by this measure is 53.0% at placement; the clock tree, hold
buffers and repair raise the cell area to about 7,030 um2.

The floorplan stage draws exactly this die and core whatever netlist it
reads, so an ECO or a later netlist changes the utilization, not the outline
(a die area of 28,348 um2, which the sign-off limits hold as a goal). The
floorplan check fails on any other die or core, and when utilization at
placement, spare cells included, is over 0.55. In the frozen outline that
leaves 6,619 um2 for cells, so the scan netlist can grow to 6,565 um2 beside
the 54 um2 of spares (8.7% over release 1.2's 6,040 um2).

Macros stand upright (R0 or MY), because all their pins are on M4 along one
vertical edge. Each 128-bit word is a facing pair, lo in MY and hi in R0, with
a 14 um channel between them that holds that bank's capture and write
staging, so both halves reach one register over short wires.

=========================== ======== ==========================================================
group                       macros   place
=========================== ======== ==========================================================
pool banks 0 and 1          4        west half, upper row, pairs back to back
pool banks 2 and 3          4        west half, lower row, a 10 um street between the rows
queue table                 2        east end of the street, channel mouth toward the bank mux
TWT parameters, calendar    2        north-east corner
=========================== ======== ==========================================================

The enqueue pins sit on the west edge beside the pool, the AHB pins on the
north edge, and the release, TSF, event and SP pins on the east edge above the
process monitor's 30 x 30 um keep-out in the south-east corner. The keep-out
is a hard placement blockage and a routing blockage on M1 to M9. Signals route
on M1 to M7; M8 and M9 carry power only.

Power grid
----------

Every row has M1 and M2 rails. M5 and M6 straps repeat every 5.4 um and M7
every 10.8 um. M8 and M9 carry supply alone, in straps 2 um wide every
10.8 um with VDD 5.4 um from VSS, and the M9 straps are the block's supply
pins. Every macro has its own M5 straps every 2.16 um over its M4 supply bars.
The grid stops short of the keep-out, so the three M9 straps of each net over
it start at y = 32 um.

The block's share of the static drop is 1% of 0.7 V, 7 mV per rail, which
leaves 2% to the top. The sign-off workload drew 54.3 mW when the grid was
sized (54.5 mW in release 1.1, run rel4), with each SRAM at
its Liberty figure plus 1.5 mW (1.0 mW for the 256x32), so each rail carries
77.5 mA, on average J = 2.9 uA/um2 over the 26,720 um2 of core outside the
keep-out. With the old grid fed over the whole of every M8 strap (a probe on
rel2), the layers below M8 and the macros already dropped 3.7 mV on VDD and
4.1 mV on VSS. That leaves about 2.9 mV for M8 and M9, and we size them for
2 mV so that some margin stays for the SRAM estimates. At 900 MHz the grid
is unchanged and the macros are taken at 1.6875 and 1.125 mW (the same
energy an access, one access a cycle). The workload then draws 61.4 mW,
about 88 mA a rail, and the block drops 0.72% on VDD and 0.59% on VSS fed as
the integration notes state (run rel13), still under its 1%. With release
2.2's SRAM clock gates the workload draws 38.14 mW, about 54 mA a rail,
and the block drops 0.56% and 0.52% (run rel22); release 2.3's layout draws
37.93 mW and drops 0.49% and 0.49% (run rel23). The macros' figures added
for the drop are unchanged, so the drop still covers any access pattern.

A strap of width W at pitch p carries J p per unit of its length, and over a
span L fed at both ends it drops J p rho L^2 / (8 W) at mid-span. Sign-off
takes rho = 0.401 ohm/sq for M8 and M9. An M8 strap spans the M9 pitch, and
an M9 strap spans the distance P between the top's feed rows.

==================== ================== ========== ========== ==========
M8 and M9            feed rows P        M8         M9         sum
==================== ================== ========== ========== ==========
1.6 um every 21.6    43.2 um            0.92 mV    3.66 mV    4.58 mV
2.0 um every 21.6    43.2 um            0.73 mV    2.93 mV    3.66 mV
2.0 um every 10.8    43.2 um            0.09 mV    1.47 mV    1.56 mV
2.0 um every 10.8    64.8 um            0.09 mV    3.30 mV    3.39 mV
2.0 um every 10.8    block edges only   0.09 mV    16.7 mV    16.8 mV
==================== ================== ========== ========== ==========

The deck allows M8 and M9 at most 2 um wide, so the pitch had to halve to
10.8 um (M7's pitch), and each layer is now 37% supply metal. Since M8 and M9
carry no signals, this costs only the V7 and V8 arrays under them. With that
grid the feed rows may be at most 49 um apart, so they lie 43.2 um apart, over
every fourth M8 strap. The estimate is conservative because M8 also shares
the current between neighbouring M9 straps.

The top cannot feed the straps at the block edges alone (the last row of the
table), and bumps at 43 um are finer than any bump array. The feed therefore
comes from the top's Pad layer, which lies above M9 and runs across it. Its
straps cross the block in VDD and VSS pairs, each over an M8 strap of its own
net, and drop a V9 array onto every M9 strap of that net. In block
coordinates (the die's lower left corner) the feed rows and straps are:

==== ======================== ========================= ==========================
net  feed rows (y, um)        M9 straps (x, um)         crossings
==== ======================== ========================= ==========================
VSS  3.78 + 43.2 j, j = 0-3   3.78 + 10.8 i, i = 0-17   69, none at j = 0, i > 14
VDD  9.18 + 43.2 j, j = 0-3   9.18 + 10.8 i, i = 0-16   65, none at j = 0, i > 13
==== ======================== ========================= ==========================

Each pair of rows carries about 19 mA per rail, and each crossing about
1.2 mA. The main sign-off configuration feeds the block at exactly these
crossings.

=========== ======================= ============= ============== ==============
run         M8 and M9               feed          VDD            VSS
=========== ======================= ============= ============== ==============
grid0-feed  1.6 um every 21.6 um    Pad pairs     0.97%          0.99%
grid1-feed  2.0 um every 10.8 um    Pad pairs     0.58%          0.55%
grid1-pins  2.0 um every 10.8 um    all M9 pins   0.49%          0.47%
=========== ======================= ============= ============== ==============

These drops rest on the SRAMs' typical-only power and are estimates.

Because the top's feed sits on them, the M8 and M9 straps keep release 1.2's
widths, pitches and ends in later releases. They run over the macros
unbroken, so a moved macro moves only its own M5 straps.
``flow/levels/gunnison_psb.straps.txt`` lists them as ``scripts/strap_table.py`` wrote
them from a placed layout. The floorplan check fails when a strap of the
table is missing or moved, or when the layout has one that the table lacks.

The floorplan check also holds the feed points of each level's sign-off
configurations to its strap table. In the main configuration every point
must lie on an M9 strap of its own net where that strap crosses the M8
strap under one of the top's Pad rows, and every such crossing must have a
point. The rows of each level (net, first row and count) stand in its level
description. Points are given to 0.01 um, so a point within 5 nm of a
crossing counts as on it. The all-pins configuration must list no point,
since sign-off then feeds each net at all its pins on their highest layer,
and the layout's supply pins must be exactly the table's M9 straps. The
derivative's M8 probe must have a point every 2.7 um along every M8 strap,
from 1.35 um past its low end to 1 um short of its high end.

Spare cells
-----------

A fix after tape-out may change metal only, so the base layers carry spare
gates and flip-flops that such a fix can wire in. They stand in 24 islands of
19 cells, 456 in all, about 1% of the final cell count. The mix follows what
a fix of this logic would take:

=========== =================== ====== ====== =================================================================
kind        cell                island total  why
=========== =================== ====== ====== =================================================================
flip-flop   ``SDFHx1`` (RVT)    2      48     8,136 of the 8,489 registers map to it; a fix adds a flag or a stage
enable      ``AO32x1``          2      48     the registers' load enable and synchronous reset are one AO32 ahead
                                              of D in 1,959 registers (AND2 in 877); one for each spare flip-flop,
                                              and with inputs left on the tie it serves as AND2 or AND3
NAND, NOR   ``NAND2x1``,        2, 2   48, 48 a missing or extra term in a condition
            ``NOR2x1``
inverter    ``INVx1``           3      72     the scan flip-flop has only QN, so a new bit or a changed polarity
                                              needs one, and a mux needs one for its select
XOR, XNOR   ``XOR2x2``,         1, 1   24, 24 compares, parity and a counter bit
            ``XNOR2x2``
AOI, OAI    ``AOI22x1``,        1, 1   24, 24 a 2:1 mux with an inverter, or an AND-OR term as the design's
            ``OAI22x1``                       AO and OA gates have it
buffer      ``BUFx2``           1      24     drives a new net that runs beyond an island
tie high    ``TIEHIx1``         1      24     a constant 1 for a fix that needs one
tie low     ``TIELOx1``         2      48     the islands' tie-offs, also a constant 0 for a fix
=========== =================== ====== ====== =================================================================

The smallest drives that the flow allows are used (it bars the ``xp`` and
``x1p`` cells), in RVT like most of the logic. The islands together hold
about 54 um2 of cells, 0.8% of the cell area.

The islands stand on a grid of 6 columns by 4 rows over the core, one at the
centre of each 31.6 x 36.5 um grid cell. Where that point falls on a macro,
its halo, the keep-out or a placement blockage, the island moves to the
nearest pair of rows with room for it, so every island lies on standard-cell
rows clear of the keep-out and the halos. An island takes two rows and about
4.2 um of each, a little more where a tap cell stands in it. With that grid, no point of any standard-cell row lies more
than 30 um from the nearest spare flip-flop or from the nearest gate of each
kind; 30 um of M2 to M5 adds a few ps to a net at this node, well inside one
cycle's slack for a fix of a few gates.

Every spare input is tied low through a tie cell of its own island, never
straight to a rail, so a metal change cuts a pin off its tie net and wires
it to the fix. One ``TIELOx1`` ties the two flip-flops and their AO32 gates
(16 pins), the other the remaining gates (24 pins). Outputs drive nothing.
Each spare flip-flop's clock pin is on ``clk``, and the clock tree reaches
it like any other register: a flip-flop whose clock is tied off has no
clock for timing, which the constraint check reports as an unclocked
register, and a fix would need a new clock wire, whose delay the tree has
not balanced. The cost is 48 clock pins of 0.45 fF, about 22 fF on the
leaf nets, or about 10 uW of switching at 900 MHz before the flip-flops'
internal clock power; the run's figures are in the integration notes.
``SE`` and ``SI`` are tied low, so no spare flip-flop is in a scan chain and
the chain list is unchanged. A fix that uses one and wants it scanned
cuts ``SE`` and ``SI`` off the tie, puts ``SE`` on the nearest ``scan_en``
buffer's net and splices the flip-flop into the nearest chain (``SI`` from
the stage before, ``QN`` to the stage after). That lengthens the chain by
one, flips its polarity and changes the chain list that the top's test
program reads.

The spares are placed and fixed before global placement, and the gates and
tie cells and their nets may not be touched by repair, so they survive every
repair, resizing, tree and ECO stage. The flip-flops are only fixed in place,
since the tree builder stops at a register that may not be touched; nothing
resizes them, as no timed path ends at them. The spare check reads the final
layout and fails on any other count of a kind, on an input that is not on a
spare tie cell's net (a flip-flop's clock aside, which must be on a clock
buffer's net), on a loaded output, on a spare that is not fixed, and on any
row point more than 30 um from the nearest spare of a kind.

Compact derivative
------------------

The chip carries three copies of the block, and release 1.3's outline,
sized for the requirements' 53% starting utilization, leaves its placed
cells at about 39% of the room beside the macros. The compact derivative
(level ``gunnison_psb_c``, release 2.0) is the same block in a smaller
outline: 1.3's RTL, synthesized netlist (byte for byte, since synthesis
does not see the outline), function, ports, clocks, grades and constraints.
Its outline is sized for 65% by the measure above. The 65% is the
derivative's own target, tighter than the requirements' 53%, and every
other target of the requirements holds for it unchanged. Release 1.3 stays
the block of today's chip and is built from the same tree to its released
GDS. The abstract's cell is ``gunnison_psb`` at both levels, so the top
instantiates either without a change.

Both levels are built by the same stages. What differs is a description
per level (``flow/levels/gunnison_psb.tcl`` and
``flow/levels/gunnison_psb_c.tcl``): the outline, the macro arrangement,
the channel mouths, the pin ranges and pin table, the M8 and M9 strap
offsets, the spare grid and the placement density. The clock-tree stage
finds its branches from the placed macros and needs nothing of its own.

Outline
^^^^^^^

At placement release 1.3 has 6,120.0 um2 of scan-netlist cells, 54.2 um2 of
spares and 8,075.8 um2 of macros, 14,250.0 um2 in all. At 0.65 over the core
less the 900 um2 keep-out, the core is 14,250.0 / 0.65 + 900 = 22,823.1 um2,
at 1.3:1 that is 172.249 x 132.499 um. Snapped to the nearest site (0.054 um)
and row (0.27 um) it is 172.260 x 132.570 um, 22,836.5 um2, and the
utilization 0.6496. With 1.3's margin of four rows the die is 174.420 x
134.730 um, 23,499.6 um2, inside the limits' window of 23,000 to
23,600 um2 and 17% under 1.3's 28,348 um2.

The floorplan check holds this outline exactly and the utilization at
placement, spares included, to 0.65 +- 0.005. Counted over every placed
cell, repair and port buffers included, the placed derivative is at
0.6680 (the floorplan check prints both figures), and sign-off counts
the final layout's 48,899 cells at 67.8%.

Arrangement
^^^^^^^^^^^

In a core 132.6 um high, 1.3's arrangement leaves 6.5 um over the pool
for the AHB slave, and across the die 4 um beside the queue table for the
release registers. The derivative's arrangement keeps 1.3's facing pairs
and street, and moves what the data flow lets move:

============================ ======== ================================= ==========================================
group                        macros   place (core, lower left, um)      why
============================ ======== ================================= ==========================================
pool banks 0 and 1           4        x 12.0 and 61.4, y 76.5           upper row, channels open up to the AHB strip
pool banks 2 and 3           4        x 12.0 and 61.4, y 24.5           lower row, a 10 um street above it
queue table                  2        x 110.9, y 32.0                   east of the street, 2 um over the keep-out;
                                                                        its channel opens into the street
TWT parameters, calendar     2        x 110.9, y 90.6                   north-east, over the table's west part
============================ ======== ================================= ==========================================

The queue table hangs below the street's east end as in 1.3, but the pool
no longer has to stand as high as the table: the table stands 2 um above
the keep-out, at 32 um, and the pool's lower row at 24.5 um, so the street
(66.5 to 76.5 um) passes over the table's mouth at 74 um. Above the table
the street runs on east, 16.6 um high between the table and the admission
corner, to the east edge, where the MAC pins stand on it. The strip over
the pool is 14.07 um high for the AHB slave, the west strip 12 um wide for
the enqueue staging, and the band under the pool 24.5 um high for the
active table, which holds about half the block's cells. Macros are upright, each
word a facing pair with 1.3's 14.04 um channel, which leaves room for the
hold buffers that the macros' 50 ps input hold needs.

The five paths that the arrangement is drawn for, with the length that the
arrangement gives them (end to end, along the channels and the street) and
the worst setup path of each in the placed layout (run rel20; length along
the path's pins and distance between its ends):

======================= ============= ============= ========================= =========================
path                    planned,      planned,      placed, derivative        placed, 1.3
                        derivative    1.3           (along / ends, slack)     (along / ends, slack)
======================= ============= ============= ========================= =========================
pool read to pool hi    148 um        158 um        212 / 98 um, +23.7 ps     266 / 142 um, +12.2 ps
and queue-table write
same-station loop       131 um        131 um        159 / 43 um, +38.3 ps     209 / 85 um, +56.9 ps
(read to link register)
same-station loop                                   219 / 118 um, +436 ps     300 / 110 um, +297 ps
(link to address)
release bus, pool to    120 um        131 um        215 / 51 um, +411 ps      173 / 167 um, +399 ps
capture
release bus, capture                                33 / 33 um, +865 ps       62 / 55 um, +811 ps
to output register
release bus, output                                 126 / 107 um, +285 ps     135 / 104 um, +210 ps
register to pins
admission corner, read  20 um         20 um         54 / 29 um, +458 ps       136 / 89 um, +389 ps
admission corner, write 20 um         20 um         128 / 10 um, +244 ps      98 / 85 um, +306 ps
enqueue staging         10 um         10 um         231 / 102 um, +152 ps     269 / 112 um, +90 ps
AHB slave               8 um          8 um          17 / 4 um, +838 ps        32 / 24 um, +836 ps
======================= ============= ============= ========================= =========================

The planned lengths are Manhattan distances between the pins and the
logic that the arrangement puts them beside, taken from the arrangement
alone; they were written down after the first trial placement. The placed
rows are each class's worst setup path at placement (``make path-lengths``),
so the two need not join the same pins. The placer keeps the release's output
registers beside the capture registers in the street, about 107 um from
the east pins, in both levels, and it keeps the enqueue staging registers
about 100 um from the west pins. Both have hundreds of ps to spare, so they
are left where timing-driven placement put them.

Pins
^^^^

1.3's pin table is an extract of 1.3's abstract and puts every east pin at
1.3's die edge, so the derivative's first floorplan placed its pins by a
rule (``scripts/pin_rule.py``): each interface on 1.3's edge, in 1.3's
order along it, on 1.3's layer, on consecutive tracks of 0.096 um in one
run. The runs are centred where their logic stands:

========== ======= ===== ======================== =====================================
ports      edge    layer run (um from die origin)  centred on
========== ======= ===== ======================== =====================================
``mac_*``  east    M4    y 72.108 to 94.764        the street's east exit, 41 um above
                                                    the keep-out
``dma_*``  west    M4    y 65.868 to 79.212        the street's west mouth
``ahb_*``  north   M5    x 92.940 to 101.292       the AHB strip, west of the admission
                                                    corner
south      south   M5    x 70.284 to 74.028        the middle of the edge west of the
                                                    keep-out
========== ======= ===== ======================== =====================================

The derivative's abstract places every pin where the rule put it, and its
pin table (``flow/levels/gunnison_psb_c.pins.txt``) is now the extract of
that abstract, which the floorplan check holds.

Power grid and feed
^^^^^^^^^^^^^^^^^^^

The grid is 1.3's in every layer and width: M5 and M6 every 5.4 um, M7
every 10.8 um, M8 and M9 2 um wide every 10.8 um with VDD 5.4 um past VSS,
and the macros' own M5 straps. Only the M8 and M9 offsets are the
derivative's, 1.35 um, so that a VSS strap lies 1.35 um inside the core's
south and west edges. The top's Pad straps cross in VDD and VSS pairs every
43.2 um. The core is 132.57 um high, and four pairs would span 135 um, so
one rail gets four feed rows and the other three. VSS gets four (y = 2.43
+ 43.2 j in the die), from the south edge to the north, and VDD three (y =
7.83 + 43.2 j), which leaves VDD's straps unfed for the 39.4 um above its
last row. VSS takes the fourth row because it drops more in the layers under
M8 (below). The sign-off configuration feeds the block at the 61 VSS and 45
VDD crossings (``scripts/feed_points.py`` writes them from the strap table).

The drop was run on the first derivative taken to routing (trial d0.85),
before any closure work, with 1.6875 and 1.125 mW a macro. Sign-off's drop
needs routed nets, and on the placed layout it stopped at "extraction found
no routed net", so the routed trial stands in for placement. The workload
drew 61.24 mW, 0.2% under 1.3's 61.37 mW, over 18% less area than 1.3 has
outside the keep-out:

==================================== ============== ============== =========================================
feed (trial d0.85)                   VDD            VSS            worst point (die, um)
==================================== ============== ============== =========================================
the top's Pad crossings              0.82% 5.75 mV  0.92% 6.47 mV  VDD (140.7, 117.5), VSS (91.8, 64.8)
all M9 pins                          0.61% 4.27 mV  0.73% 5.13 mV  both near (91.9, 64.6)
every M8 strap, every 2.7 um         0.58% 4.05 mV  0.73% 5.10 mV  both near (91.9, 64.6)
==================================== ============== ============== =========================================

Fed along every M8 strap, M9 and the spacing of the feed rows drop nothing,
so the last row is what the layers under M8 and the macros' grids drop:
4.05 mV of VDD's 5.75 and 5.10 mV of VSS's 6.47, over 70% in both. Its
worst point lies in the channel of pool bank 3, where the channel's logic
and the two macros draw from M5 and M6 straps that the macros' halos
interrupt. M8, M9 and the feed add 1.70 mV on VDD, most of it north of
VDD's last feed row (the worst point lies in the admission corner at y =
117.5 um), and 1.37 mV on VSS.

A wider M8 or M9 is not possible (the deck allows 2 um). A denser one costs
no signal track, since both carry supply alone, but can remove only part of
the 1.7 and 1.4 mV. The rest would take a denser M5 and M6, which are
signal layers: each M5 strap pair takes 8 of the 112 M5 tracks in 5.4 um
and each M6 pair 12 of the 84 M6 tracks, and a second pair would double
that in the pool channels, where the 128-bit buses and the hold buffers
already crowd. With the grid as it is, the block drops 0.82% and 0.92%, under
its 1% share of the requirements' 3% a rail, so the grid stays 1.3's. The
all-pins run is the one that ``make signoff`` repeats (``make ir-pins``),
and ``make ir-probe`` repeats the M8 probe.

Placement and closure
^^^^^^^^^^^^^^^^^^^^^

The first placement at 1.3's target density of 0.6 ended 126 ps short at
SS. The placer had spread every unit over the free core, and the worst path,
from the TSF register by the east pins through the compare of the active
table's admission logic to the queue table's enable, ran about 450 um: down
into the band under the table, west along it and back up to the street. At
0.85 the units stay together and placement ends at +11.4 ps, 1.3's +12.2 ps
within a few ps; 0.7 gave -22.1 ps and 0.8 -3.6 ps. Global route then has no
edge beyond its tracks (19 tracks over the 20% reserve), and the layout
routes with no violation. Every other stage is 1.3's.

The derivative meets 900 MHz with more margin than 1.3 (sign-off, run
rel20): setup +48.3 ps at SS, on the calendar's wake compare into its state
register, and hold +44.3 ps at SS and +13.9 ps at FF. At FF the port inputs
meet hold by 15.8 ps and the macro inputs, their 50 ps included, by 15.5 ps.
The shorter wires of the smaller core gave the margin: 409,331 um of wire
against 1.3's 426,542 um. The threshold-voltage plan is 1.3's, and the final
layout has 0.59% SLVT, 14.69% LVT and 84.72% RVT of 48,899 cells (1.3:
0.86%, 11.58%, 87.57% of 48,007); leakage at TT is 1.566 mW against 1.565.

In release 2.0 the worst clock slew was 58.7 ps at SS (37.9 ps at FF), on
the input of the pool's root buffer in the street, 1.3 ps inside the 60 ps
limit of that release. The root then hung on the tapped net itself, four
levels above the nearest register's leaf. That net's driver stood in the
band under pool bank 2, and the root's wire made the net 172 um long. With
the entry buffers and the other branch changes described in Clocks, resets
and test, the derivative's worst tree pin on release 2.1's netlist is
48.2 ps at SS, on a leaf buffer of the register tree, and the SRAM branches'
worst is 45.9 ps, on a macro buffer's input at the west end of the south
side (run slew4). Release 2.0's port registers' clocks lie within 23.2 ps of
their mean at SS, its tree's insertion at SS is 282 to 345 ps, and the
spare islands reach every row within 26.6 um.

Release 2.1's derivative (run rel21) meets 900 MHz by 23.1 ps at SS, on
the calendar's difference register, and hold by 42.0 ps at SS and 11.1 ps
at FF; at FF the port inputs meet hold by 21.8 ps and the macro inputs by
16.6 ps. It drops 0.88% (VDD) and 0.82% (VSS) fed from the top, with the
corner pair's clock buffers on a row just above VDD's last feed row
(Clocks, resets and test). Its port registers' clocks lie within 24.3 ps
of their mean at SS, its ``clk`` insertion at SS is 304 to 388 ps,
and the spare islands reach every row within 26.6 um.

Release 2.2's derivative (run rel22) meets 900 MHz by 21.9 ps at SS, on the
calendar's ``next_diff``, and hold by 37.5 ps at SS and 13.6 ps at FF; at FF
the port inputs meet hold by 23.7 ps and the macro inputs by 16.9 ps. With
its SRAM clocks gated it draws 37.78 mW on the workload at 900 MHz and
drops 0.68% (VDD) and 0.60% (VSS) fed from the top. Its port registers'
clocks lie within 18.8 ps of their mean at SS, and its ``clk`` insertion at
SS is 238 to 313 ps.

Release 2.3's derivative (run rel23) meets 900 MHz by 46.0 ps at SS, on the
``dma_valid`` port into an enqueue buffer's clock gate, and hold by 43.9 ps
at SS and 12.9 ps at FF; at FF the port inputs meet hold by 24.1 ps and the
macro inputs by 18.7 ps. It draws 37.88 mW on the workload at 900 MHz and
drops 0.62% (VDD) and 0.67% (VSS) fed from the top. Its port registers'
clocks lie within 13.7 ps of their mean at SS, and its ``clk`` insertion at
SS is 271 to 346 ps.

Spare cells
^^^^^^^^^^^

The derivative keeps 1.3's 456 spares and 6 by 4 grid, spread over its own
core (a grid cell of 28.7 x 33.1 um). Seven of the 24 grid points fall on a
macro, its halo or the keep-out, and their islands move 6.6 to 20.6 um to
the nearest rows with room, as in 1.3: c5r0 above the keep-out, c2r1 and
c3r1 into the channel of pool bank 3, c2r2 and c3r2 into the street, and
c0r1 and c0r2 into the west strip. The others stand within 4.7 um of their
points. No row point lies more than 26.6 um from the
nearest spare of each kind (1.3: 27.4 um). The metal-only stage's 28
refusals, its sound change and its planted faults run on the derivative's
layout in ``make signoff`` as on 1.3's.

Late-arm flag
-------------

Under load the calendar engine arms some SPs after their start: with more
than about 100 to 190 stations due at one wake time (about 110 to 210 at
900 MHz) the walk reaches the
last ones late, and the skip rule arms a station's next SP at once even when
it has already started. Release 1.1 gave software no sign of it, so release
1.2 added a flag, ``STATUS.LATE_ARM``. The interface's "Late arming" section
gives its rule, the edge at which it is set and how it is cleared.

The rule is built from registers that the calendar engine has anyway. A walk
that arms an SP goes from the arm wait to ``S_PLACE`` at the edge at which
the active table takes the arm, and only such a walk is in ``S_PLACE`` with
``arming`` set. ``diff`` still holds the SP's start less the TSF sampled at
the visit, so its sign bit says whether the start was earlier. The set term
is

    state == ``S_PLACE`` (5'b10000) and ``arming`` and ``diff[48]``

(the engine's ``arm_late`` output), and the flag takes it at the edge after
the arming edge. The flag is a register of the register block on ``clk``. A
``STATUS`` access is decoded from the register block's captured address and
state (``EXEC``, word 3 of the global space), and the same term clears the
flag on a write with bit 2 set, adds the flag to bit 2 of the read answer and
takes the write out of the ERROR decode. A set and a clear on one edge leave
the flag set. The ports cannot show which of the two won, so the register
block asserts it (``late_arm_set_wins``), and a failed assertion fails the
bench. The core reset clears the flag, like every core register.

============== ================================== ==========================================
release        ``STATUS`` bit 2                   write to ``STATUS``
============== ================================== ==========================================
1.0, 1.1       reads 0                            answered ERROR, no effect
1.2 and later  ``LATE_ARM``, write 1 to clear     answered OKAY, clears ``LATE_ARM`` if bit 2
============== ================================== ==========================================

Release 1.2 was built as a metal-only change of 1.1: the same logic written
as an RTL patch and as a description in 28 spare cells of islands c2r3,
c3r3 and c4r3, with the flag's flip-flop outside every scan chain. Its
release note and its release commit keep that build. The tree now holds the
change in the RTL itself and builds it on all layers. The flag is an
ordinary scan flip-flop, stitched into a chain by location like every other
register, so scan loads and observes it and the stuck-at faults that 1.2's
scan patterns left untested on the flag, its hold and reset gate and its set
term are in reach again. The chain count stays 17; the lengths and order of
the chains follow the new placement (``views/gunnison_psb.scan_chains.txt``).
Every spare island is unused again, and the ports keep 1.2's positions.

After a metal-only change the spare check reads the layout together with the
change description, as the stage resolved it, and calls a spare *used* when
the description names any of its pins. It then holds the unused count of each
kind to the count above less the used ones, and skips two rules on the pins
that the description names, and on those alone: an input on the island's
TIELO net and an unloaded output. A named pin must instead be on the net that
its line gives, and a named output must drive a pin. The 30 um distance is
held on the spares as placed. The distance to the nearest *unused* spare of a
kind is reported beside it, because it grows once a change has taken an
island's only cell of a kind. On release 1.2's layout (run eco2) it read
63.0 um for NAND2 and NOR2, 51.1 um for AOI22, 51.0 um for OAI22, 50.3 um for
AO32 and 36.3 um for INV, all at the top edge above the three islands used.
The folded tree uses no spare, so both distances are the same there.

Timing budgets
--------------

A ``clk`` cycle of 1,111 ps leaves about 1,020 ps after 37.5 ps of setup
uncertainty, 5% OCV and skew (about 1,150 ps of 1,250 ps in the standard
grade). A macro launch spends 240 ps of it (218 ps typical plus the 10%
derate for a typical-only view), so a macro-to-register path has about
780 ps of logic and wire, 15% less than at 800 MHz. One stage is macro to macro by design: from the pool read
at E3, the bank mux, the length compare and the admit decision drive the
write enables and data of the pool hi half and the queue table at E4. That is
why the queue table sits at the end of the pool street.

Input and output delays are 500 ps on ``mac_*`` and 625 ps on ``dma_*``
against ``clk``, and 1,125 ps on ``ahb_*`` against ``hclk``. The budgets stay
in ps at 900 MHz, which leaves the block 611 ps on the east ports and 486 ps
on the west ones, enough for a port's register to stand away from its edge,
as it does in both layouts (Compact derivative, Arrangement). The 128-bit
release bus is captured at E4 and leaves from its output registers at E5, so
the wire from those registers to the east pins has the output budget alone.

Threshold voltages
------------------

The kit's flip-flops, clock gates and clock buffers are used in RVT alone,
so the tree's delay and the registers' timing do not depend on which
flavour the logic gets. The logic may use the faster flavours only where a
stage's timing asks for them:

=================================== ================ =====================================================
stage                               flavours         criterion
=================================== ================ =====================================================
synthesis                           RVT, LVT, SLVT   per gate, by the synthesizer's delay estimate against
                                                     the 1,111 ps clock (wires, tree and port buffers
                                                     included)
placement, clock tree, global       RVT, LVT         the resizer changes a cell only to mend slew,
route, routed repair                                 capacitance or hold, or on an endpoint that misses
                                                     setup by the stage's margin (10 ps after the tree,
                                                     5 ps at global route and after routing)
clock tree and spare cells          RVT              fixed by the scripts
=================================== ================ =====================================================

No layout stage may pick SLVT, and a resized SLVT gate becomes LVT or RVT.
SLVT therefore stays on the gates that synthesis found short of the clock
and that no later repair touched. At 900 MHz synthesis gave 10.4% SLVT and
10.8% LVT, placement 2.6% and 28.2%, and the final layout 0.9% and 11.6%, far
under the 25% that the specification allows for SLVT. LVT and SLVT leak
several times more than RVT, and this split kept leakage where it was: the
workload's leakage at TT is 1.565 mW at 900 MHz (run rel13) against
1.564 mW in release 1.2, and the whole workload draws 61.4 mW at 900 MHz
against 1.2's 54.6 mW at 800 MHz (integration notes, Power).

Protocol models
---------------

The list protocol and the pipeline were model-checked in Murphi before the
queue manager's RTL was written (``make model``, outside CI). One model takes
each operation as an atomic message, at two stations and five nodes. The
other steps the pipeline edge by edge with both memories single-ported and
forwarding only from the operation one slot ahead. Both check that every node
belongs to exactly one list, the free list or one station's reserved node,
that each station gets its frames back in order and intact, that the free
counter equals the free list's length, and that no operation can be held off
for good. What the models leave out is written beside them, with their state
counts and run times. Their counterexamples are testbench cases.
At the models' size a held enqueue waited at most 5 slots and a flush at most
8, and both bounds are tight. The plan's original yield rule fails the flush
bound there.

Size
----

One active-table entry costs about 1,070 cells (its 64-bit TSF comparator and
threshold register, the slack, TXOP budget and owed-byte arithmetic, and the
clock-gated fields with their reset), not the 400 to 500 that were planned. At
the first synthesis the block had 28,110 cells at a depth of 8 and 41,962 at
20 on one RTL snapshot, so ``ACTIVE_DEPTH`` is 20, the nearest to the planned
50,000 within the accepted 8 to 20. The corrected estimate is about 37,300
synthesized cells (37,317 at the RTL freeze, 36,705 after the AHB slave's
reset change) and about 47,900 after scan, the clock tree and repair
(47,931 with the 456 spare cells in release 1.1; 37,501 and 48,358 with the
late-arm flag in the RTL, run fold3; 36,648 and 48,007 at 900 MHz, run
rel13). The sign-off limits hold the synthesized netlist to 75,000 cells, twice that
estimate. The table therefore tracks up to 20 concurrent SPs.

The rebank
----------

The withdrawn 256x128 macro is replaced by two 256x64 macros per word. The
rebank and the check that nothing names the withdrawn macro are described in
the rebank note (Rebank).
