Release 2.1 (runs bench21, rel21a, fix1, rel21, rel21-release, rel21-1.3-rel)
=============================================================================

Release 2.1 changes the RTL of both blocks so that an AHB reset no longer
lets a register write in flight land on another word, and rebuilds both
levels on all layers. The change, its proof and the clock branches have
records of their own (The crossing check on releases 2.0 and 2.1, Clock
slew with margin in both levels). This record has the bench's changes, the
closure of both levels, the drop failure of the first record run and its
fix, and the record and release runs.

The change
----------

The AHB slave no longer clears ``xaddr``, ``xwrite`` and ``xwdata`` at its
reset, only ``xreq``. An address phase that it keeps across its release
goes into ``captured_addr`` and ``captured_write`` and is copied into the
payload in the first cycle after the release, where it used to be written
into the payload during the reset. The register block asserts
``capture_payload_settled`` at every capture. The 45 payload flip-flops
lost their reset, and synthesis gives 36,481 cells against 2.0's 36,648.
Access lengths are unchanged: the bench's ``wake`` run at 1.111 ns traced
with ``+ahb_trace`` gives the same 22,927 lines, edge for edge, with
release 2.0's slave and with 2.1's.

The bench's AHB reset cases (run bench21)
-----------------------------------------

The bench was unlocked for this release. Against the locked copy as of
commit 4008d5f, ``git diff 4008d5f -- tb/`` shows ``tb/psb_tb.sv`` with 340
lines added and one removed, and the crossing check's own bench
(``tb/crossing/``, new). The removed line is the one-line comment above
``run_ahb_reset``, which now has three lines naming the new cases. No check
and no other statement of the locked copy is removed or changed. The new
parts all sit in the ``ahb_reset`` run, after its existing last check, so
the bench keeps its twelve runs:

- Cuts of one access by an AHB reset. ``hresetn`` falls first just before
  the address phase and then one ``hclk`` cycle later each step, until the
  access has been answered; at 1.111 ns each step repeats at four ``hclk``
  phases against ``clk``, at 1.25 ns the bench's clocks allow one. The
  accesses are a ``STA_REQ`` enable of station 0x0D, a ``STATUS`` write of
  1 to ``LATE_ARM`` while it is set (set by a skip-rule SP of station 0xE0),
  a write to ``AGREE`` of station 0x91, and reads of ``STATUS`` and that
  ``AGREE``.
- After each cut every mapped word whose address is a bit-subset of the
  target's is read back (8 for 0x01C, 4 for 0x00C, 10 for the ``AGREE``
  word). The written word must hold its old value or the new one in full,
  and every other word must be unchanged; a read must change nothing. The
  ``STA_REQ`` enable is judged by its effect: ``SCHED`` and ``WAKEPOS`` of
  station 0x0D, and ``SCHED`` of its seven bit-subset stations. The TSF is
  held and traffic stopped during the cuts, so only ``STATUS.REQ_BUSY`` is
  masked.
- Writes left waiting through the initialization pass: a core reset, then
  a ``STA_REQ`` or ``AGREE`` write that waits for ``init_done``, cut at one
  place in mid-pass and at seven consecutive ``hclk`` edges before
  ``init_done`` rises, each with ``rst_n`` moved by 0 and by 1 ``clk``
  period, with the same word checks.
- What these need: constants for the targets and stations, the watched
  words and per-target counters, helper functions for the addresses, the
  masked bits and ``WAKEPOS``, and the tasks that place the cut, set
  ``LATE_ARM``, read and judge the words, and print one ``RESULT AHB reset
  cuts`` line.

``make bench-ahb-reset-800`` runs the same run at 1.25 ns inside ``make
signoff``, since the sign-off bench runs at ``design.json``'s 1.111 ns.

.. code-block:: text

   1.111 ns: RESULT AHB reset cuts: STA_REQ 75 writes (57 done), STATUS 44 writes (36 done) and 44 reads, AGREE 71 writes (53 done) and 56 reads
   1.25 ns:  RESULT AHB reset cuts: STA_REQ 30 writes (18 done), STATUS 11 writes (9 done) and 11 reads, AGREE 30 writes (18 done) and 15 reads

``ahb_reset`` grew from 11,459 to 109,494 cycles at 1.111 ns (0.7 to 2.7 s
in the simulator). The sign-off command's function group on the new bench
(run bench21, ``--only lock,design,bench,mutants,coverage``, 14 minutes)
passed every check:

================================== ================= =================
figure                             release 2.0       release 2.1
================================== ================= =================
RTL bench time, all twelve runs    7.1 s             8.8 s (limit 40)
mutants, control mutants           100%, 100%        100% (30 of 30), 100% (20 of 20)
line coverage                      99.84%            99.84% (1,214 of 1,216)
branch coverage                    99.79%            99.79% (466 of 467)
================================== ================= =================

No mutant survives, and two are now caught first by ``ahb_reset``. The one
branch that no run reaches is still the register block's ``default``
decode, since the AHB slave answers an unmapped address with ERROR itself.

With release 2.0's slave beside 2.1's register block the run fails on
``u_regs.capture_payload_settled``, 19 times at 1.111 ns and 9 times at
1.25 ns (2 before the new cases), among them the cut just before the end of
the initialization pass. Every word check passes there, since in
register-level simulation the cleared payload reads the ``ID`` word. Two
probes that were not kept (a reset that clears only ``xwdata``, or only the
station bits of ``xaddr``) did fail the word checks.

The derivative's drop at the corner buffers (rel21a, fix1)
----------------------------------------------------------

The first record run, rel21a (a clean clone of commit 54936e4), passed every
check of release 1.3's level and every check of the derivative but one:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail ir_drop_pct: 1.0434 (at most 1)
   drop/VDD  1.0434 % (at most 3), 7.3 mV at psb_cts_corner_pair_east (140.616, 133.11)
   drop/VSS  0.82814 % (at most 3), 5.8 mV at _48260_ (141.21, 43.74)

The worst VDD point was the new BUFx24 of the calendar macro's clock pin,
on the top row of the channel between the TWT parameter and calendar
macros. The derivative's VDD has no feed row above die y 94.23, 39 um below
the north edge, and those macros' clock pins lie on that edge. Release 2.0
had one BUFx24 in the same row (5.2 mV there, 5.8 mV at worst lower in the
channel); release 2.1 put one beside each pin, 2 um from the calendar
macro, and the row's rail there read 7.3 mV, fillers beside the buffer
included. The drop map in 15 um squares (mV, VDD, the channel's column)
shows the rise only in the top square:

=============== ========= =========
die y (um)      rel20     rel21a
=============== ========= =========
95 to 100       3.2       2.8
105 to 110      5.2       4.9
115 to 120      5.8       4.2
130 to 135      5.2       7.3
=============== ========= =========

The derivative's level now gives the corner pair's buffers a row of their
own, just above the last VDD feed row (``psb_level(corner_buffer_y)``, die
y 96.08), and they drive the pins 37 um up the channel. Release 1.3's level
gives none, so its layout and GDS are unchanged. Run fix1 rebuilt the
derivative in the working tree with that change:

================================ ================ ================
figure (derivative)              rel21a           fix1
================================ ================ ================
drop, VDD                        1.04%            0.88%
drop, VSS                        0.83%            0.82%
worst VDD point                  corner buffer,   pool pair 1's
                                 die y 133.1      east buffer, y 119.6
setup at SS                      +22.0 ps         +23.1 ps
hold at FF                       +12.6 ps         +11.1 ps
worst clock slew, SS             48.2 ps          48.7 ps
================================ ================ ================

fix1 ran sign-off's power, drop and slack checks alone on the rebuilt
derivative, and the project's clock-slew, floorplan, spare, scan and
four-state checks. Release 1.3's level was rebuilt with the changed stage
and gave the GDS of its manifest.

Record (rel21)
--------------

A clean clone of commit 6aff36a was built with ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads. Both levels were built and every
project check passed on each final layout: the floorplan check with the
feed points, spares, scan shift through the 17 chains, four-state, the
crossing check, clock slew at every corner and mode, the metal-only stage's
refusals and planted faults, the manifests of both levels' views, the long
calendar run and the AHB reset run at 1.25 ns. The derivative's main
sign-off gave SIGNOFF PASS (29 passed) and wrote its record rows, and both
levels' drop over all M9 pins and 1.3's level's 800 MHz run passed.

Then the machine's disk filled, with old builds in the build cache, while
1.3's level's main sign-off and the derivative's 800 MHz run were running.
Both stopped with errors that name the disk, not the design:

.. code-block:: text

   error run: openroad exited with 1: Error: error writing "file4": no space left on device
   error synth/build: make exited with 2: Vbench__Syms.h:49:2: error: while writing precompiled header: No space left on device
   OSError: [Errno 28] No space left on device

and ``make signoff`` ended with status 2 after 66 minutes. The old
builds were removed, and the two runs were started again, as they stand in
the Makefile, on the same build in the same clone: ``make signoff-800
manifest-check`` for the derivative and the main sign-off with ``--record``
for 1.3's level (SIGNOFF PASS for 1.3's level, 29 checks passed, in 36 minutes, with its record rows; the derivative's 800 MHz run passed its three checks and its manifest check passed). No input of either run changed between the
two starts, and the release runs below repeat every check on
each level's build.

=================================== ==================== ==================== ==================== ====================
figure                              derivative, 900 MHz  derivative, 800 MHz  1.3's level, 900 MHz 1.3's level, 800 MHz
=================================== ==================== ==================== ==================== ====================
setup at SS                         +23.1 ps             +162.1 ps            +44.5 ps             +183.5 ps
hold at SS, FF                      +42.0, +11.1 ps      the same             +44.0, +13.1 ps      the same
hold at FF, port and macro inputs   +21.8, +16.6 ps      the same             +23.1, +20.8 ps      the same
port-register skew                  24.3 ps              the same             15.0 ps              the same
clock slew at SS, TT, FF            48.7, 40.2, 37.1 ps  the same tree        47.2, 39.9, 37.6 ps  the same tree
drop, VDD and VSS; over all M9 pins 0.88, 0.82; 0.72,    not run              0.76, 0.68; 0.69,    not run
                                    0.69%                                     0.58%
power at TT, leakage                61.63, 1.566 mW      54.95, 1.566 mW      61.21, 1.570 mW      54.58, 1.570 mW
cells, SLVT and LVT share           49,862; 0.71, 14.59% the same             47,958; 1.39, 14.40% the same
wire, vias                          428,313 um, 567,209  the same             412,113 um, 526,042  the same
utilization at placement            0.6491               the same             0.5329               the same
spares, worst distance              26.6 um              the same             27.4 um              the same
=================================== ==================== ==================== ==================== ====================

.. image:: ../doc/layout_c.png
   :width: 100%

.. image:: ../doc/layout.png
   :width: 100%

The pictures are drawn by ``make picture`` from the final layouts of rel21,
the derivative first. Release 1.3's level keeps rel21a's layout, GDS and
figures, since its inputs did not change between the two runs.

The derivative's worst setup path at SS is the calendar's difference
register from its parameter staging, at both
grades (the same arrival, 5% OCV and 37.5 ps of uncertainty):

.. code-block:: text

   Startpoint: u_calendar.param_stage[16]$_SDFFE_PP0P_
   Endpoint: u_calendar.diff[43]$_SDFFE_PP0P_
                  clk at 1,111 ps    clk at 1,250 ps
   data arrival    1.3786 ns          1.3786 ns
   data required   1.4017 ns          1.5407 ns
   slack          +0.0231 ns         +0.1621 ns

Release 1.3's level's worst setup path is the active table's slack copy
from an entry's rate, also at both grades:

.. code-block:: text

   Startpoint: u_active.g_entry[15].u_entry.rate[0]$_SDFF_PP0_
   Endpoint: u_active.copy_slack[0]$_SDFF_PP0_
                  clk at 1,111 ps    clk at 1,250 ps
   data arrival    1.3494 ns          1.3494 ns
   data required   1.3939 ns          1.5329 ns
   slack          +0.0445 ns         +0.1835 ns

In the derivative hold at FF is set by a scan shift path of the enqueue
staging (``g_buffer[1].sta[1]`` to ``g_buffer[0].sta[2]/SI``, +11.1 ps); its
worst port input is ``dma_desc[103]`` into the enqueue staging (+21.8 ps)
and its worst macro input pool bank 0's ``wd_in[13]`` (+16.6 ps). In release 1.3's level hold at FF is set by a scan shift path
of the calendar (``walk_slot[6]`` to ``walk_slot[3]/SI``, +13.1 ps); its
worst port input is ``dma_desc[77]`` into the enqueue staging (+23.1 ps)
and its worst macro input the parameter macro's ``wd_in[54]`` (+20.8 ps).
The crossing paths into ``clk`` have more than 800 ps to spare against
their bound of one period in both levels.

Release runs
------------

The record was committed in the clone as ed631b6. The sign-off command's
release runs on each level's build and that commit gave:

.. code-block:: text

   rel21-release (gunnison_psb_c, 48 minutes)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gunnison_psb_c: 30 passed; not applicable: frozen, antenna, levels, faults

   rel21-1.3-rel (gunnison_psb, 38 minutes)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gunnison_psb: 30 passed; not applicable: frozen, antenna, levels, faults

each with release true and nothing not run. The two were started side by
side with a CI run beside them, and at 9 minutes the kernel's
out-of-memory killer stopped the sign-off command of rel21-1.3-rel
(``Out of memory: Killed process 6080 (python3)``, 5.8 GB resident). The CI
run was stopped, and rel21-1.3-rel was started again with the derivative's
release run still going; the figures above are from that second start.
The Makefile's reason for letting the main sign-off runs take turns, their
memory, holds for the release runs too.
