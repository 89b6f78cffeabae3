Design review
=============

The plan was reviewed twice against the requirements by reviewers who had
only the requirements and the plan. Each finding came with a failing case.
The first review's findings (R1 to R12) were fixed in the plan before any
RTL. The second review's cases (S1 to S6) were found by reading the plan and
were taken into the specification, the RTL or the constraints as shown. The
last column names the testbench run (``+test=NAME``), the check or the run
record that covers each one.

First review
------------

===== ======== =============================================== ================================================ ===============================================
id    severity failing case                                     fix                                              covered by
===== ======== =============================================== ================================================ ===============================================
R1    serious  Links, records and calendar words are memory    An initialization pass of 256 cycles writes      ``init``: ports closed during the pass, enqueue
               content that no reset writes. From an all-ones   every macro after every core reset; ports stay   and release in the first slot after it, frames
               start two stations share node 1023.              closed until it ends.                            through nodes that held all-ones words;
                                                                                                                 sign-off gate runs from random and all-ones
                                                                                                                 starts
R2    serious  An SP opened at slot entry, up to 2^G - 1 us     Entries carry a start time, are armed, and       ``wake``: wake 200 us into a G = 8 slot, polled
               before the station wakes; overlapping next       open and are announced only when the TSF         from slot start; overlapping next wake
               wake gave a station two entries.                 reaches it. One entry per station.
R3    serious  With one free node left, two enqueues two        A free-node counter, decremented at acceptance,  ``fill``: 768 back-to-back enqueues, the 769th
               cycles apart both passed.                        drives ``dma_ready``.                            held until a release frees a node
R4    serious  A budget fixed at SP open let a late MAC send    The slack also drops with idle time, and a       ``budget``: first request 900 us into a
               about 1,020 us of frames into 124 us.            release is admitted only if it fits.             1,024 us SP, releases stop at the remaining
                                                                                                                 time
R5    serious  Frames of an absent station filled the pool;     A flush over AHB returns a station's list to     ``flush``: 300-frame list flushed mid-traffic,
               a reused station number got old frames.          the free list in one slot.                       free count and later enqueues checked
R6    serious  Register read-modify-writes of the calendar      The engine alone changes the chains; enable and  ``calendar``: disable and re-enable racing the
               raced the engine and lost stations from chains.  disable are requests it carries out; unlink at   walk of the same slot, enable into the slot
                                                                the next walk, re-enable held.                   being walked
R7    serious  A ready from a synchronously reset flop took a   Readys gated by the asynchronously asserted      ``ahb_reset`` and ``core_reset``: each reset at
               transfer in the reset cycle; after ``hresetn``   reset; the AHB side waits for its synchronized   25 ns at every offset of a crossing transfer,
               the first transfer took a stale acknowledge.     acknowledge to read zero.                        alone and together, first access after it
R8    serious  The kit's SRAM model ORs writes, so reused       The project simulates the macros with its own    ``init`` and ``fill`` fail with the OR-ing model
               nodes kept old bits.                             model in which a write replaces the word.        in place of the project's (kept as a test case)
R9    minor    The E3 pool read drives the E4 write enables     Budgeted as macro to macro; queue table at the   placed timing at SS, path reported in the run
               through the admission compare, about 900 ps.     east end of the pool street.                     records
R10   minor    The outline formula and the stated outline       One measure of utilization everywhere, outline   the floorplan check in CI
               disagreed.                                       computed from it.
R11   minor    One entry is 400 to 500 cells, so the depth      Depth chosen at the first synthesis, before the  first synthesis record: 1,070 cells an entry,
               moves the count little.                          outline.                                         depth 20, corrected estimate
R12   minor    The macros' 50 ps hold needs several buffers     Pair channels leave room for them.               routed hold at FF in the run records
               on every input.
===== ======== =============================================== ================================================ ===============================================

Second review
-------------

===== ======== =============================================== ================================================ ===============================================
id    severity failing case                                     outcome                                          covered by
===== ======== =============================================== ================================================ ===============================================
S1    serious  With G = 10 an SP open from 900 to 2,436 us      Fixed. A station stays in its slot's chain       ``wake``: no refusal before 2,436, the next SP
               was replaced when its next SP (2,948) was armed  until due and is armed at most 4 us before its   opens at 2,948 exactly
               at slot entry (2,048).                           start.
S2    serious  Flushing an empty list read a stale link and     Fixed. A flush that finds a count of zero        ``flush`` (the case as given) and ``murphi``;
               put another station's reserved node on the       writes nothing.                                  the list model fails on the old rule
               free list.
S3    serious  Slack started at the smaller of wake duration    Fixed. Slack starts at wake duration times       ``budget``: 8,192 us SP, 2,048 us TXOP limit,
               and TXOP limit, so idle time used up the TXOP    rate, and a separate TXOP budget is reduced      100 B/us, 1,500 B frame granted at 3,000 us
               limit.                                           only by released bytes.
S4    serious  Clock groups cancelled the max-delay bounds on   Fixed. No clock groups; every crossing,          the constraints, and sign-off's constrained and
               the ``clk``/``hclk`` crossings.                  payload included, has ``set_max_delay``          exceptions checks
                                                                ``-ignore_clock_latency``, hold false path.
S5    serious  A MAC polling an empty station blocked           Fixed. Yield slot after a refused release, and   ``flush`` (polling MAC) and ``murphi`` (C1, C2);
               enqueues and flushes for good.                   a waiting host operation holds ``dma_ready``     the pipeline model fails on the plan's rule
                                                                low.
S6    serious  The TWT record did not fit 64 bits, so           Fixed. A 41-bit wake position split between      the testbench's ``long_interval`` run (16.8
               intervals above 2^24 us wrapped.                 the parameter word and the calendar word's       million cycles), run by ``make bench-long``
                                                                spare bits, and an 8-bit rate code.              within ``make signoff``, outside the sign-off
                                                                                                                 bench
===== ======== =============================================== ================================================ ===============================================

The protocol models found two further cases of the same kind as S5 (a flush
starved at yield slots by newly held enqueues, and at ordinary slots by a
run of granted releases with held enqueues). The arbitration as built covers
both, and the ``murphi`` run replays them.

Release 1.2
-----------

The late-arm flag of release 1.2 changes the architecture after tape-out,
so its plan (the interface's "Late arming" section, the specification's
"Late-arm flag" section, the RTL patch, the spare-cell description and the
build) had the same kind of review, by a reviewer who had only the
requirements and that plan. The reviewer also compared the spare-cell logic
with the RTL patch in every input combination of the flag, ``xrdata[2]`` and
``xerror`` (rst_n low included) and found no difference. The findings that
came with the change request itself are C1 to C5.

===== ======== =============================================== ================================================ ===============================================
id    severity failing case                                     outcome                                          covered by
===== ======== =============================================== ================================================ ===============================================
L1    serious  No bench case read ``STATUS[2]``: with the flag  Fixed. A bench and model patch in ``eco/``       the ``late_arm`` run (after ``order`` in one
               forced to 0 in a copy of the RTL, the bench      checks the flag from the interface's text.       simulation), and sign-off's mutants on the
               still passed 16 of 16.                                                                            patched copy
L2    minor    Every stage runs at the base's 8 threads,        Kept. The base is the flow's own output, and     ``base-check`` in ``make signoff``
               ``THREADS=4`` included.                          only at that count does it repeat bit for bit;
                                                                the views' manifest is made at the same count.
                                                                A different ``THREADS`` is reported and not
                                                                used.
L3    minor    ``make bench-long`` simulated 1.1's RTL.         Fixed. It runs the patched copy.                 ``make signoff``
L4    minor    The specification's "about 31 stations in 2 us"  Fixed. Recounted with 3,200 cycles and the      the ``late_arm`` run's overload case
               took 4 us as 1,600 cycles; 40 stations on one    measured step lengths.
               wake time are all armed on time.
L5    minor    An ``hresetn`` that clears the AHB side's        Listed. It needs a change of the base layers;    not covered; the interface's resets section
               request, address and data on one edge, while     the interface states the window, and the README  and the README list it
               the core may still capture the request, can      lists it.
               turn a ``STA_REQ`` write into a ``STATUS``
               write that clears ``LATE_ARM``.
L6    minor    ``views/`` and its manifest still held 1.1's     Fixed. ``make views-update`` on the changed      sign-off's rebuilt check and ``make
               views, so the manifest check would fail.         layout, committed with it.                       manifest-check``
L7    minor    The specification said the flag's faults reach   Fixed. The flag is observed through              the specification's "Late-arm flag" section
               no scan flip-flop; they reach ``xrdata[2]``.     ``xrdata[2]`` but cannot be loaded by scan.
C1    serious  A first wake time a little after the TSF is      Fixed. The cases start from a wake time 2 us     the ``late_arm`` run: past start, skip rule
               armed on time at light load, so it cannot test   before the TSF with the SP still open, and from
               the flag.                                        the skip rule.
C2    serious  With a table depth of 20, an overload of 32      Fixed. The overload case gives the first 20      the ``late_arm`` run's overload case, with
               stations gives drops, not late arms.             stations in walk order a wake duration of 0, so  ``SP_DROPPED``; the interface's "Late arming"
                                                                their entries free up; the interface says that   section
                                                                a late SP that is dropped sets the flag.
C3    serious  Rebuilding the base from git history breaks in   Fixed. The unchanged tree builds the base, and   ``make signoff`` from a clean clone (run rel5)
               a shallow clone, and editing ``rtl/`` in place   ``make eco-src`` applies the patches to a copy
               rebuilds every layer.                            in the build folder.
C4    serious  1.1's manifest was made at 8 threads and         Fixed. ``eco/base.txt`` carries 1.1's GDS hash   ``base-check``, first in ``make signoff``
               ``views-update`` overwrites it.                  and the thread count; the base is built at that
                                                                count and checked before the change.
C5    serious  The views and project checks read               Fixed. They read ``build/gunnison_psb/patched``;  ``make signoff`` (run rel5) and the release
               ``$(BUILD)/6_final.*``, which is the base.       the release runs the steps in the order of the   record
                                                                release record.
===== ======== =============================================== ================================================ ===============================================

Release 1.3
-----------

Release 1.3 closes the block at 900 MHz (``clk`` at 1,111 ps, ``hclk`` still
at 2,500 ps) for the SoC's faster speed grade, with 1.2's function, pins and
outline. Its plan had the same kind of review. The findings are numbered
S1 to S6 within that review. The groundwork (1.2 folded into the RTL, a
bench whose clock ratio is free) covered S1 and S5 before the speed push,
and release 1.3 itself covers the rest.

===== ======== =============================================== ================================================ ===============================================
id    severity failing case                                     outcome                                          covered by
===== ======== =============================================== ================================================ ===============================================
S1    serious  The bench set ``hclk`` to twice the core         Fixed. ``+hclk_period_ns`` sets ``hclk`` (2.5    run bench900 before the lock; in run rel13
               period, so ``+period_ns=1.111`` gave ``hclk``    ns by default) and ``+period_ns`` sets ``clk``   sign-off's bench, gate-level runs and power
               2.222 ns against the SDC's 2.5 ns; the bench     alone. ``design.json`` gives ``clk`` 1.111 ns    workload run with ``clk`` at 1.111 ns and
               and power checks could not both pass.            and ``hclk`` 2.5 ns.                             ``hclk`` at 2.5 ns and pass
S2    serious  The placed-design check holds utilization to     Fixed. The floorplan check holds utilization at  the floorplan check in CI (0.5333 in rel13),
               0.53 +- 0.005, which leaves 2.95% of cell area   placement, spare cells included, to at most      which fails the over-budget case at 0.5509
               over 1.2 for the 1,111 ps closure.               0.55; the outline check stays exact.
S3    minor    Both ``tb/pending`` and ``signoff/pending`` in   Fixed. The bench is locked with a pending list   ``signoff run --only lock`` in CI and in rel13
               the project stop every sign-off run.             of the single row ``*``; the project has no
                                                                ``tb/pending``, and ``signoff/pending`` stays
                                                                its one list.
S4    minor    The crossing bounds stay at 1,250 ps under       Fixed. Each crossing is bounded by one period    sign-off's exceptions and crossings checks in
               comments that say one core period.               of its capturing clock, 1,111 ps into ``clk``    rel13, and both grades' SDC views
                                                                and 2,500 ps into ``hclk``; ``rst_n`` by one
                                                                ``clk`` period.
S5    minor    The reset lengths were stated as 25 ns = 20      Fixed. The interface and the integration notes   the interface's resets section, the
               ``clk`` cycles, and the long-interval run        give 25 ns with the cycles at 800 and 900 MHz;   integration notes, and the ``bench-long``
               hard-coded a 1.25 ns period.                     the bench holds resets by time, and ``make       line of the ``make signoff`` log (rel13:
                                                                bench-long`` takes both periods from             ``clk 1111 ps``, ``hclk 2500 ps``)
                                                                ``design.json``.
S6    minor    The plan kept the macros, grid and islands and   Fixed. Pins, outline and the M8 and M9 straps    the floorplan check (in CI), which fails the
               also let them move; a moved macro moves its M5   are held to 1.2's: the ports to a table written  bad floorplan case on 499 missing and 6 moved
               straps.                                          from 1.2's abstract, the straps to a table       ports and the strap case on a moved, a missing
                                                                written from 1.2's placed layout. The macros     and an extra strap
                                                                and islands did not need to move.
===== ======== =============================================== ================================================ ===============================================

Release 2.0
-----------

Release 2.0 adds the compact derivative ``gunnison_psb_c``, release 1.3's
netlist in an outline sized for 65%, and keeps release 1.3 built from the
same tree to its released GDS. Its plan had the same kind of review, and
its findings are numbered C1 to C9 within that review.

===== ======== =============================================== ================================================ ===============================================
id    severity failing case                                    outcome                                          covered by
===== ======== =============================================== ================================================ ===============================================
C1    serious  1.3's pin table puts every ``mac_*`` pin at x = Fixed. The first floorplan placed the pins by a  the floorplan check (CI, on the derivative),
               191.592 and every ``ahb_*`` pin at y = 147.96,  rule (``scripts/pin_rule.py``: 1.3's edges,      which fails the compact case on a missing and a
               outside the derivative's die.                   order and layers on consecutive 0.096 um         moved pin (``make test-checks``)
                                                               tracks); the table is now the extract of the
                                                               derivative's abstract.
C2    serious  A later change of a shared stage moves 1.3's    Fixed. ``make gds-check`` builds 1.3 to GDS at   CI's ``gunnison_psb:gds-check``; seen failing
               stamps, and CI stops at placement, so a moved   the manifest's 8 threads and compares its        on a 3 to 2 um change of the keep-out's soft
               1.3 macro, island or branch lands unseen.       SHA-256 with 1.3's manifest. The refactor landed band in the shared floorplan stage (964cb8c3...
                                                               first, with that check passing.                  against 460ec045...)
C3    serious  One rail gets three feed rows, and the drop     Fixed. The drop was run on the first routed      sign-off's ir check in rel20; ``make ir-pins``
               scales to about 1.0% against the 1% share.      derivative (a placed layout has no nets for      and ``make ir-probe``
                                                               sign-off's extraction): 0.82% and 0.92%, 70% of
                                                               it under M8, so the grid keeps 1.3's layers and
                                                               widths with VSS on four feed rows.
C4    serious  A 65% outline departs from the requirements'    Not adopted as a change, as the plan answers.    the derivative's locked limits; CI's GDS
               53% starting utilization.                       The 65% is the derivative's own, tighter target, comparison of 1.3
                                                               stated as such; 1.3 keeps 53%.
C5    minor    "105 um above the keep-out" is at most 100.5    Fixed. The ``mac_*`` run is 22.7 um long and     the floorplan check's pin ranges and pin table
               um.                                             starts 41 um above the keep-out.
C6    minor    The die window and the 0.65 +- 0.005 band are   Fixed. The outline is computed at 0.65 and       the floorplan check and the die-area goal
               not one figure.                                 snapped, 0.6496; the die is 23,499.6 um2.
C7    minor    The derivative's configurations could name      Fixed. Each level has its own configurations     ``signoff lock``, the ``rebuilt`` check and the
               1.3's build and limits, and both levels' views  (main, all-pins drop, standard grade; the        manifest check of each level
               one manifest.                                   derivative also the M8 probe), each including
                                                               its own limits, and its own views folder and
                                                               manifest.
C8    minor    CI would run the function group twice, and      Fixed. CI runs it once; the README gives the     CI's time in each landing
               ``make signoff`` doubles.                       time of ``make signoff``.
C9    minor    More spare-grid points fall on macros, and 1.3  Fixed. The 6 by 4 grid spans the derivative's    the spare check on the derivative (26.6 um at
               already reaches 27.4 of the 30 um rule.         core, and the seven islands whose points fall on most)
                                                               a macro or the keep-out move to the nearest
                                                               rows.
===== ======== =============================================== ================================================ ===============================================

Release 2.1
-----------

Release 2.1 closes the AHB reset window in both blocks from one RTL change,
redesigns the SRAM clock branches for slew margin and holds the feed points
to the strap tables. Its plan had its own review, whose findings are
numbered R1 to R7 within it.

===== ======== =============================================== ================================================ ===============================================
id    severity failing case                                    outcome                                          covered by
===== ======== =============================================== ================================================ ===============================================
R1    serious  Committing only after the synchronized request  Fixed as the plan says. The slave drops only the the capture assertion
               stays up still captures a mixed payload (at     request at an AHB reset and keeps address,       ``u_regs.capture_payload_settled`` in every
               800 MHz, a reset edge 2,500 ps after the        direction and write data; a kept address phase   bench run, which release 2.0's slave fails 19
               request and a capture at 2,662 ps), and its     waits in registers of its own and loads the      times at 1.111 ns; the crossing check, which
               safety rests on the request's wire delay.       payload after the release. The crossing check    delays the request too (test-checks holds a
                                                               delays the request as well as the payload.       slave that clears the payload to its failure)
R2    serious  A run that delays bits inside the design cannot Fixed. The skewed run is the project's crossing  ``make crossing-check`` in ``make signoff`` and
               be a sign-off bench run.                        check, run by ``make signoff`` beside the scan   in CI; it fails on release 2.0's slave (94 word
                                                               and four-state checks and in CI; the bench's     faults, run record: The crossing check on
                                                               new cases are port-level only.                   releases 2.0 and 2.1)
R3    serious  Every ``hresetn`` fall within an ``hclk`` cycle Fixed. The crossing check sweeps ``hclk``'s      the crossing check's 14,540 steps at 1,111 and
               gives the same first reset edge, and the bench  phase over 16 points of a ``clk`` period, draws  1,250 ps; its placement of each step is
               fixes ``hclk``'s phase against ``clk``.         each bit's delay, and puts the reset's first     confirmed by the script, and a misplaced step
                                                               edge at every edge of the access.                fails
R4    serious  Reading all 2,058 words after each step costs   Fixed. Only the bit-subset words of the written  the crossing check's run time (about 20 s) and
               6 to 11 minutes of simulation.                  one are read after each step, and every word     the bench's (8.8 s of 40)
                                                               once at the end.
R5    minor    CI's GDS comparison fails every landing that    Fixed. Both levels' views and manifests were     CI's ``gunnison_psb:gds-check``
               moves a level's layout.                         rebuilt and committed with the change.
R6    minor    A hold counter for the payload cannot be        Fixed. No counter: the reset holds the payload   mutants at 100% with no survivor
               reached by the bench, so its mutants survive.   for its 25 ns minimum, far longer than the three
                                                               ``clk`` periods that a late capture needs.
R7    minor    A capture that waits for ``init_done`` meets    Fixed. The bench cuts writes left waiting        the bench's ``ahb_reset`` run and the capture
               the same window at any phase.                   through the initialization pass at seven edges   assertion; the crossing check's init sweep
                                                               up to ``init_done``'s rise, and the crossing     (clean on 2.1, 45 word faults on 2.0)
                                                               check sweeps the reset over the clk cycles
                                                               around it.
===== ======== =============================================== ================================================ ===============================================

Release 2.2
-----------

Release 2.2 clocks each of the twelve SRAM macros of both blocks through a
clock gate of its own, which opens only for the edges at which its macro
may be accessed, to bring the workload's power down. Function, ports and
latency do not change. Its plan had its own review, in which nothing was
run, and whose findings are numbered P1 to P4 within it. Each is covered
by run rel22, the clean build of release 2.2 that signed off both levels
with every project check passing, and by the function runs before it (sf1,
sf2).

===== ======== =============================================== ================================================ ============================================================
id    severity failing case                                    outcome                                          covered by
===== ======== =============================================== ================================================ ============================================================
P1    serious  The workload turns the calendar on, and the     Fixed. The parameter and calendar gates are      the locked bench's ``workload``, ``wake`` and ``calendar``
               walk reads and writes the parameter and         decoded from the calendar engine's sequencer     runs, which pass with the gates (bench group, 16 of 16
               calendar macros outside any operation, pass,    state (``param_open``, ``cal_open``), since the  items, in runs sf1, sf2 and rel22 and at gate level, 24 of
               AHB access or station event. Gates built from   sequencer alone accesses those macros. The       24, in rel22); ``u_calendar.param_gate_open`` and
               that list stay closed, the head read takes a    pipeline's plan drives the pool and queue-table  ``u_calendar.cal_gate_open`` in every RTL bench run
               stale word and no scheduled SP opens.           gates.
P2    serious  The locked scan run raises ``scan_en`` for 40   Fixed. Both assertions of each gate are disabled the locked bench's ``scan`` run, which passes (the same
               cycles with nothing due. Every gate opens in    in reset and while ``scan_en`` is high. The      runs); the scan shift check on both final netlists in rel22
               shift, so an unconditional closed-gate          macro gates open in shift like every other gate,
               assertion fails the run.                        and the initialization pass after the next core
                                                               reset rewrites the macros.
P3    serious  No gate of the kit drives a 25 fF macro clock   Fixed. Each gate stands before its macro's       the project's clock-slew check on both final layouts of
               pin within the slew limit at SS (ICGx4 about    BUFx24 in the pair's channel, the branch ends at rel22 (worst 43.4 ps in ``gunnison_psb``, 52.3 ps in the
               106 ps, ICGx8DC about 55 ps, BUFx24 32 ps). A   the gates' clock pins, and the clock-tree stage  derivative, every pin, corner and mode); sign-off's setup
               gate in front of the buffer adds 30 to 45 ps at takes those pins off ``clk``. The tap search     and hold at every gate enable in both modes at SS and FF
               SS against +16.6 and +20.8 ps of hold at FF at  keeps its aim and picks the level with the       (worst +115.8 ps setup at SS, +88.0 ps hold at FF); the
               the macro inputs, and the clock-tree stage      gate's delay included.                           specification's insertion table
               stopped on any macro pin not on ``clk``.
P4    serious  A gate enable left unknown after a reset from   Fixed. The project's four-state check gains a    the four-state check on the RTL and both netlists of each
               an unknown start gives an unknown macro clock,  monitor, outside the locked bench, of every gate level in rel22, all clean, and its two bad inputs in ``make
               which the locked SRAM model takes for an open   enable and macro clock pin by name, which fails  test-checks``, which fail it (the run record of Release 2.2)
               gate, and the locked four-state bench judges    on an unknown value after the stated reset edge.
               only the ports.
===== ======== =============================================== ================================================ ============================================================

Mutants
-------

The first full pass left two mutants of the sign-off draw alive, and the
AHB slave's change after the freeze a third. None is equivalent, and each now
fails a testbench run.

===== ================================================ ================================================ ===============================================
id    failing case                                     outcome                                          covered by
===== ================================================ ================================================ ===============================================
M1    Pool bank 3's read enable stuck on: every pool   A testbench check, active in every run, follows  every run with traffic; the draw's mutant fails
      read of another bank also enables both bank 3    each node through the lists and the free list    ``fill``, ``workload`` and ``init``
      macros. The data are never used, so no port      and holds each pool and queue-table macro enable
      showed it.                                       to an access that an operation's slot makes due,
                                                       at that word and edge.
M2    The step that keeps a due station in its slot    A calendar case in which the lead slot's only    ``calendar``: station 92, enabled with a past
      leaves the walk marked as in the slot before, so station is due at every visit, after a station   wake in the slot before the lead slot, opens
      the walk revisits the lead chain and, while its  of the slot before has been kept in its slot.    within 16 us
      last station stays due, never returns to the
      slot before.
M3    The kept-phase register cleared outside IDLE     A case in which a transfer that the slave        ``ahb_reset``: an unmapped read, a misaligned
      instead of in it: a refused transfer whose       refuses (unmapped, misaligned or not 32-bit)     write and a byte read at the first and second
      address phase comes at the first edge after      has its address phase at the first or second     edge after a release between edges, each with
      ``hresetn`` rises between edges leaves the       edge after ``hresetn`` rises between edges, and  its two-cycle ERROR and a normal read after it
      slave in IDLE with hreadyout low and ERROR       must get the two-cycle ERROR followed by a
      until the next reset. No run reached that edge.  normal transfer.
===== ================================================ ================================================ ===============================================

Two reset cases of the AHB slave were settled in the interface rather than
in the design, because the slave sees ``hresetn`` only through its
synchronizer and no other input tells the first edge of a reset from the edge
after a kept address phase. From an arbitrary state (power-up, or a scan
shift) and where ``hresetn`` falls again right after a kept address phase,
``ahb_hreadyout`` and ``ahb_hresp`` are defined from the third edge of the
reset instead of the second. The ``scan`` run covers the first case and
``ahb_reset`` the second.
