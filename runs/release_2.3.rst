Release 2.3 (runs adm1, adm2, dev23, rel23a, rel23, rel23-release, rel23-1.3-rel)
=================================================================================

Release 2.3 repairs the admission of a triggered SP whose active-table
entry is written at the edge that changes the registered TSF, in both
blocks, and rebuilds both levels on all layers. This record has the fault,
the repair, the bench cases and the mutant that called for one more, the
development layouts and the record and release runs.

The fault
---------

The interface (Admission) does not count the microsecond in which an SP
opens, so an idle SP of D microseconds uses D times the rate. The block
applies a change of the registered TSF one edge after it registers it
(``tsf_tick = tsf != tsf_prev``), and each entry's budget took the tick
whenever it was open. A trigger load sets an entry open at its own edge, so
an entry written at the very edge at which the registered TSF went from T to
T + 1 took the tick of that change at the next edge and was charged for
T + 1, the microsecond in which it opens. The table's copy (``tick_now``)
did the same for a release decided in the cycle after such a load. A
scheduled SP opens one edge after the TSF reaches its start and never met
the tick of the change that opens it, so only loads that leave the entry
open were hit: a new trigger and one that replaces its station's SP.

Case: 32 bytes/us for 256 us gives 8,192 bytes of slack at arming. After
idling through T + 2 and T + 3 the slack should be 8,128, and a frame of
8,128 bytes was refused (OVER_BUDGET, 8,096 left) when the entry was written
at the step's edge, and granted when it was written one to seven edges
later. With the walk idle a trigger's entry is written 8 edges after the
edge that takes it, always on an accepting edge, so the first release
decided after the load comes one cycle later than the case as first
written assumed and reads the entry, not the copy. The bench reaches the
copy's term by holding the load one edge behind another station's close
notification.

The repair
----------

Each entry registers its load (``fresh``) and is charged a tick only when it
is open and was not loaded at the edge before (``charged = open &
!fresh``). The entry's budget, ``tick_now`` and the held deduction's
``held_tick`` all take ``charged``. ``held`` never names an entry loaded at
the edge before, since an arm at E4 cancels the deduction, so ``held_tick``
is unchanged in effect and takes the same term for one rule. The change is
one flip-flop and one gate an entry (commit 7f7c4d0). Latency, the release
interval and the operation interval stay 5, 2 and 2 cycles (sign-off's bench
figures in every run below).

Bench cases (runs adm1, adm2)
-----------------------------

The budget run gained thirteen directed cases (commit 7de163d). It measures
from the open notification how many edges after the taking edge a trigger's
entry is written (8), then aims triggers of one station at the edge of a
hand-stepped TSF change and checks, after two idle microseconds, that a
frame of exactly the slack the rule leaves is granted and a 1-byte frame
after it is refused. Every case fails with a ``bench:`` message if the
trigger or the releases were not taken at the planned edges or the first
notification is not one edge after the planned load. Run adm1 is the
budget run on release 2.2's RTL: the five cases whose entry is written at
the step's edge fail, and the other eight (one to seven edges after the
step, one edge before it) pass:

.. code-block:: text

   ERROR edge 30709: trigger of station 10 written at the edge of the TSF step: frames of 8128 and then 1 byte at TSF 6075 gave 0 granted and 2 over budget, expected the first granted and the second over budget
   ERROR edge 32155: trigger of station 10 written at the edge of the TSF step, no release around it: (the same)
   ERROR edge 32511: trigger of station 10 written at the edge of the TSF step, replacing its open SP: (the same)
   ERROR edge 33199: trigger of station 10 written at the edge of the TSF step, held behind a close notification: (the same)
   ERROR edge 33931: trigger of station 10 written at the edge of the TSF step, replacing its open SP, held behind a close notification: (the same)
   BENCH FAIL

Run adm2 ran the same run against four wrong repairs on scratch copies of
the RTL: masking the entry alone fails the two held cases, masking two
cycles fails the edge-before case without releases, skipping the first tick
after every trigger fails the cases one to seven edges after the step, and
masking the copy for two cycles fails the edge-before case. Each aim check
failed once on a bench copy with a wrong delay, taking edge, release slots,
TSF or parity. ``make test-checks`` runs the budget run on a copy of the
entry that is charged whenever it is open (``tests/cases/tick_unmasked.py``)
and requires the step-edge case's message.

The Python reference model steps the TSF a microsecond at a time and opens
a trigger in the microsecond in which it is taken, so it follows the rule
but has no cycles in which the fault could show. It was read, not changed.

Development layouts (run dev23)
-------------------------------

Run dev23 built both levels in the working tree from the repaired RTL and
ran ``make signoff`` without a record. Every project check passed on
``gunnison_psb``, and sign-off passed 29 checks on each level and failed
only the record check, whose figures had moved from 2.2's: the derivative's
setup slack (+46.0 ps against +21.9 ps recorded), its wire length
(402,754 um against 417,042 um), and on both levels the excepted endpoints
(17,506 against 17,466, 40 more with the 20 new flip-flops) and
``gunnison_psb``'s cell area (7,136 against 7,285 um2). The derivative's
other project checks were not reached in that run, since its main run
comes first; run rel23a ran them. The views of dev23's layouts are commit
b9b9029.

First record run (rel23a)
-------------------------

A clean clone of commit 6563dbf was built with ``make signoff
SIGNOFF_FLAGS=--record`` (run rel23a, 82 minutes at 8 threads, with the
full-table case below written beside it). Every project check passed on
both levels, both manifests matched and both levels gave SIGNOFF PASS with
29 checks passed. Its mutation check left three survivors in each level:

.. code-block:: text

   survivor 12 (all): rtl/psb_macro_gate.sv:11: u_queue.u_pool.g_bank[0].u_high.u_gate.test_en inverted at pin SE of u_queue.u_pool.g_bank[3].u_high.u_gate.u_icg
   survivor 97 (control): rtl/psb_active_entry.sv:186: u_active.g_entry[14].u_entry.u_budget.load stuck at 1 in 'fresh <= 1'b0;', in the logic of u_active.g_entry[14].u_entry.fresh
   survivor 107 (control): rtl/psb_queue_manager.sv:514: 'issue_release | issue_enqueue | issue_host | e3_pop' stuck at 1 in 'issue_release | issue_enqueue | issue_host | e3_pop | (e3_release & e3_nonempty)', in the logic of u_queue.table_open

Survivors 12 and 107 are release 2.2's, which hold a gate open and change
no function. Survivor 97 is new: entry 14 is never charged a tick, so an SP
in it never loses slack. The directed cases put their SP in a low entry,
and the scoreboard allows both views of a tick. The budget run now fills
all 20 entries with triggered SPs of distinct stations and rates, each
written at the edge of a TSF step, checks from ``ACTIVE`` that each took the
lowest free entry (stations 245 down to 17 in steps of 12 in entries 0 to
19), idles six more microseconds and asks each entry for exactly its slack
and one byte more (commit 02a4e24). On scratch copies it fails with entry 14
never charged (the survivor), with no entry charged (0 of 20 exact) and with
every open entry charged (0 of 20), and passes on the RTL (20 of 20):

.. code-block:: text

   ERROR edge 37011: full table, entry 14 (station 77, 44 bytes/us, 11 us idle): frames of 10780 and then 1 byte at TSF 6657 gave 1 granted and 0 over budget, expected the first granted and the second over budget

The budget run grew from 30,484 cycles in 2.2 to 37,518. rel23a's layouts,
figures and record are those of rel23, which built the same commit's RTL,
flow and views again; they are not used further.

Closure of both levels (run rel23)
----------------------------------

Both levels were built from the clean clone at 8 threads and judged by
every sign-off check and every project check. Global routing left an
overflow of 9 tracks over the 20% reserve in ``gunnison_psb`` and 28 in the
derivative (44 before the stage's repair), no edge beyond its tracks, and
detailed routing no violation. The worst setup paths at SS:

- ``gunnison_psb``, +21.9 ps (+160.9 ps at 800 MHz): the pool read into the
  held deduction, from ``u_queue.u_pool.g_bank[3].u_high`` (clock at
  324.0 ps behind its gate and BUFx24, 239.8 ps clock-to-output) through
  the length's carry chain to ``u_active.held_owed[26]``, arriving at
  1,334.5 ps against its clock at 1,412.3 ps. In 2.2 the same class had
  +23.1 ps from bank 1.
- The derivative, +46.0 ps (+185.0 ps at 800 MHz): the ``dma_valid`` port,
  whose 625 ps input delay counts from the registers' mean of 338.7 ps, to
  the enable of enqueue buffer 0's clock gate, whose clock pin sits at
  191.4 ps, early in the tree as a gate's must. Its pool read into the held
  deduction has +75.1 ps, and the calendar's ``next_diff``, 2.2's worst,
  more.

Hold at FF is +11.7 ps (``gunnison_psb``) and +12.9 ps (derivative), on
scan paths in the calendar; port inputs at FF +23.7 and +24.1 ps, macro
inputs +16.8 and +18.7 ps. The gate enables have +123.7 and +161.7 ps of
setup at SS and +107.8 and +86.8 ps of hold at FF. The port registers lie
within 18.0 ps (``gunnison_psb``) and 13.7 ps (derivative) of their mean at
SS. Utilization at placement is 0.5324 (at most 0.55) and 0.6485 (0.645 to
0.655), the pin tables 505 of 505 and the strap tables 62 of 62 and 57 of
57 with the feed points on their crossings, and 456 spares free in 24
islands at most 27.4 and 26.6 um from any row point. SLVT is 1.24% of
46,912 cells and 1.23% of 47,914. The clock-slew check reads 45.1, 36.7
and 34.2 ps (``gunnison_psb``) and 48.3, 38.5 and 35.9 ps (derivative) at
SS, TT and FF. The drop fed from the top is 0.49% and 0.49%
(``gunnison_psb``) and 0.62% and 0.67% (derivative) on VDD and VSS, and over
all M9 pins 0.39% and 0.40%, 0.53% and 0.63%.

.. image:: ../doc/layout.png

.. image:: ../doc/layout_c.png

The pictures are drawn by ``make picture`` from run rel23's final layouts,
``gunnison_psb`` first.

Record and release runs (rel23, rel23-release, rel23-1.3-rel)
-------------------------------------------------------------

A clean clone of commit 02a4e24 beside the lock folder was built with
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads (run rel23,
74 minutes, nothing else running but this record's editing). Every
project check passed on both levels, both manifests matched the committed
views, and the sign-off command gave:

.. code-block:: text

   SIGNOFF PASS gunnison_psb_c: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutation check caught mutant 97 this time (all 29 of 30, 96.67%;
control 19 of 20, 95%), and survivors 12 and 107 remained. Coverage is
99.84% of lines (1,219 of 1,221) and 99.79% of branches (468 of 469); the
two lines and the branch left are ``psb_core_regs``'s unreachable default
decode, as in 2.2. Every other figure of the main, 800 MHz and all-pins
runs equals rel23a's but the simulator's run time, and the final DEF and
the pictures are the same bytes. The record was committed in the clone as
fd5a6b1. The release runs on each level's build and that commit ran side by
side, beside a CI run on a fresh clone of fd5a6b1 ("11 passed, 0 failed",
25 minutes under that load). The first release run of ``gunnison_psb`` was
killed by the kernel's out-of-memory killer after 316 seconds, with the
three runs' simulations side by side; it was run again (rel23-1.3-rel)
beside the end of the derivative's:

.. code-block:: text

   SIGNOFF PASS gunnison_psb_c: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gunnison_psb: 30 passed; not applicable: frozen, antenna, levels, faults

Both gave release true, nothing not run, and the record's 18 figures within
their bounds, in 34 and 28 minutes. Nothing stands in ``signoff/pending``.

Not run or left open
--------------------

- Survivors 12 and 107 of release 2.2's gate logic still survive: the bench
  judges the ports, and a gate held open changes no function.
- The repaired term was judged by the bench at RTL and gate level and by
  sign-off's equivalence of the netlists with the RTL; no formal proof of
  the admission rule was run.
- The derivative's global route leaves 28 tracks over the reserve, against
  3 in 2.2, with no edge short of tracks.
