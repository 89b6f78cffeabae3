Release 2.3
===========

Release 2.3 repairs the admission of a triggered SP in both blocks. The
interface (Admission) does not count the microsecond in which an SP opens,
but every release up to 2.2, whose active-table RTL is 1.0's, charged one
rate too many to a triggered SP whose active-table entry was written at the
very ``clk`` edge at which the registered TSF changed: the budget took the
tick of that change at the next edge. The same frame was granted when the entry was written one edge
later, so the outcome hung on a cycle that software can neither see nor
choose. Function otherwise, ports, registers, latency, intervals, outlines
and the SRAM clock gates are 2.2's. Both levels are rebuilt on all layers,
``gunnison_psb`` in release 1.3's outline and the derivative in 2.0's, each
at 900 MHz with the 800 MHz standard grade's record. The release is commit
fd5a6b1: commit 02a4e24 with the sign-off record of its own
build. A clean checkout of 02a4e24 was built with ``make signoff
SIGNOFF_FLAGS=--record`` (run rel23, 74 minutes at 8 threads),
which signed off both levels with every project check passing. The sign-off
command's release runs on each level's build and that commit (runs
rel23-release and rel23-1.3-rel) each gave SIGNOFF PASS with 30 checks
passed, release true, nothing not run and the record's 18 figures within
their bounds, so 2.3 is signed off. Release 2.2 is built from commit
a24a381, as the README says.

What changed
------------

- Each active-table entry registers its load and takes a TSF tick only when
  it is open and was not loaded at the edge before. The entry's budget, the
  table's copy of a release's entry and the held deduction all use that
  term, so a new trigger and one that replaces its station's SP are treated
  alike. A scheduled SP opens one edge after the TSF reaches its start and
  was never charged for it; nothing changes for it. The change adds one
  flip-flop an entry, 20 in all, which lengthens each ``clk`` scan chain
  from 524 or 525 cells to 526, all of them now non-inverting (integration
  notes, Scan).
- The bench's budget run aims triggers at the edge of a hand-stepped TSF
  change (13 cases) and fills all 20 entries to check each one's exact
  charge after an idle stretch. On 2.2's RTL five of the cases fail. ``make
  test-checks`` keeps a copy of the entry that is charged whenever it is
  open, which must fail the budget run.
- The interface states the rule where a reader looks for it (Admission, and
  Trigger and doze events: a trigger's entry is written open).

Nothing changes at the ports, and the hand-off views keep their pins and
outlines. The timing models, the constraints' reference registers, the
scan chains and the clock insertion follow the new layouts (integration
notes).

Figures
-------

All figures are from run rel23, those at 800 MHz from its layouts timed at
1,250 ps in the same run, beside 2.2's from run rel22. Figures that rest on
the SRAMs' typical-only Liberty view are estimates.

=================================== ==================== ==================== ==================== ====================
figure                              ``gunnison_psb_c``   2.2 (rel22)          ``gunnison_psb``     2.2 (rel22)
=================================== ==================== ==================== ==================== ====================
power at TT, 900 MHz                37.88 mW             37.78 mW             37.93 mW             38.14 mW
power at TT, 800 MHz                33.93 mW             33.84 mW             33.97 mW             34.16 mW
setup at SS, 900 MHz                +46.0 ps             +21.9 ps             +21.9 ps             +23.1 ps
setup at SS, 800 MHz                +185.0 ps            +160.9 ps            +160.9 ps            +162.1 ps
hold at SS, FF                      +43.9, +12.9 ps      +37.5, +13.6 ps      +31.2, +11.7 ps      +38.8, +12.8 ps
hold at FF, port and macro inputs   +24.1, +18.7 ps      +23.7, +16.9 ps      +23.7, +16.8 ps      +20.2, +18.0 ps
gate enables, setup SS, hold FF     +161.7, +86.8 ps     +115.8, +88.0 ps     +123.7, +107.8 ps    +225.4, +92.3 ps
clock slew, SS, TT, FF              48.3, 38.5, 35.9 ps  52.3, 40.9, 36.2 ps  45.1, 36.7, 34.2 ps  43.4, 36.1, 33.5 ps
static drop, VDD and VSS            0.62%, 0.67%         0.68%, 0.60%         0.49%, 0.49%         0.56%, 0.52%
cells in the layout, SLVT share     47,914, 1.23%        48,539, 0.60%        46,912, 1.24%        48,803, 1.37%
wire                                402,754 um           417,042 um           420,879 um           417,825 um
=================================== ==================== ==================== ==================== ====================

Synthesis gave 36,061 cells against 2.2's 36,733 for both levels; the two
netlists were not compared cell by cell. The macros' open-gate shares on
the workload are 2.2's (queue table 70.2%, calendar 32.9%, parameters 6.3%,
pool 3.9 to 27.9%), and their Liberty clock-pin power is 6.91 mW in both.

The worst setup path of ``gunnison_psb`` is again the pool read into the
active table's held deduction (bank 3's hi half to
``u_active.held_owed[26]``), at both grades. That of the derivative runs
from the ``dma_valid`` port to the enable of an enqueue buffer's clock gate,
at both grades; its pool read into the held deduction has +75.1 ps. The run
record gives the paths.

What is weak
------------

The README lists the weaknesses. Those of this release: the derivative's
global route leaves an overflow of 28 over the 20% reserve (9 in
``gunnison_psb``), with no edge beyond its tracks and no violation after
detailed routing; ``gunnison_psb``'s setup slack stays at +21.9 ps; and two
mutants of 2.2's gate logic that hold a gate open still survive, since no
function changes. The mutant of the new term that left entry 14 uncharged
survived run rel23a and is killed by the full-table case. CI passed its 11
steps on commit fd5a6b1, in 25 minutes beside both release runs.
