The compact derivative (runs ref1, gds-bad, c1, d0.7 to d0.9, ir-place, ir-d085, ir-pins-d085, ir-m8-d085, c-timing1, c-trial, rel20, rel20-release)
========================================================================================================================================================

Release 2.0 builds two levels from one tree: release 1.3 (``gunnison_psb``)
and the compact derivative (``gunnison_psb_c``). Every run below built at 8
threads; a layout from synthesis to GDS takes about two and a half minutes.

One tree, and 1.3's GDS held (ref1, gds-bad)
--------------------------------------------

The outline, the macro arrangement, the pin ranges, the strap offsets and
the spare grid moved from the stages into ``flow/levels/gunnison_psb.tcl``.
Run ref1 built 1.3 from that tree (commit 7088953) to GDS, and
``make gds-check`` compared it with 1.3's manifest:

.. code-block:: text

   check_manifest: gunnison_psb.gds: matches, 92892990 bytes
   check_manifest: PASS 1 views in build/gunnison_psb/6_final.gds match views/MANIFEST.sha256

CI (``.ci/run`` with an empty HOME on a fresh clone of the commit after it)
passed with 10 steps in 16.4 minutes, the GDS comparison among them. In run
gds-bad the keep-out's soft band in the shared floorplan stage was narrowed
from 3 to 2 um in a scratch worktree, and the same check failed:

.. code-block:: text

   check_manifest: gunnison_psb.gds: sha256 964cb8c3dac29cf40f4929f5f80593f928843a89cd03278bfd4dd5dac2845bba where the manifest has 460ec045faf919f73c8c6f93d230ea08104445ae33122bc070152ad3781afc53
   check_manifest: FAIL 1 of 1 views in build/gunnison_psb/6_final.gds differ from views/MANIFEST.sha256 or are missing

Placement density (c1, d0.7 to d0.9)
------------------------------------

The first placement of the derivative (c1), at 1.3's target density of 0.6,
ended at -126.4 ps (TNS -2,989 ps) on ideal clocks. The worst path ran from
the TSF register by the east pins through the admission compare into the
queue table's enable, about 450 um along its cells: from (149, 87) down to
(136, 37) in the table's channel, east to (165, 54), back to (137, 75), down
to (130, 21) under the table, west to (90, 26) and up to the street at
(85, 70) before the table's pin at (143, 33). The placer had spread each
unit over the whole free core, since the target was far above the cells'
45% share of it. A higher target keeps the units together:

=========== =================== =============================================
run         density             placement, setup at SS
=========== =================== =============================================
c1          0.6 (1.3's)         -126.4 ps, TSF compare into the table's enable
d0.7        0.7                 -22.1 ps
d0.8        0.8                 -3.6 ps, pool bank 2 read into ``held_owed``
d0.85       0.85                +11.4 ps
d0.9        0.9                 +2.3 ps
=========== =================== =============================================

0.85 was kept. Taken on to GDS, d0.85 reached +34.9 ps after the tree, a
global route with 19 tracks over the 20% reserve and no edge beyond its
tracks, +17.8 ps after routed repair (the flow's own figures) and no router
violation. Its picture showed the units in 1.3's places relative to the
macros, the active table in the band under the pool and round the table,
the calendar in the north strip and the admission corner. The congestion report
after routed repair lists 15 gcell edges, each one track over the reserve
and all horizontal: in pool bank 3's channel beside its lo macro's pins
(x 77 to 78 um, y 58 to 64 um) and at that channel's mouth in the street
(x 71 to 77 um, y 72 to 75 um). None is beyond its tracks.

The drop, before closure (ir-place, ir-d085, ir-pins-d085, ir-m8-d085)
-----------------------------------------------------------------------

Sign-off's power and drop were first run on d0.85's placed layout
(``-D layout=3_place``). Its extraction needs routed nets, and the run
stopped:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 920 s
           error run: extraction found no routed net

The routed d0.85, before any closure work, stood in. Three feeds were run,
each with 1.6875 and 1.125 mW a macro, at 61.24 mW:

============= ==================================== ============== ==============
run           feed                                 VDD            VSS
============= ==================================== ============== ==============
ir-d085       the top's Pad crossings (61 VSS,     0.822%         0.924%
              45 VDD)                              5.75 mV        6.47 mV
ir-pins-d085  all M9 pins                          0.610%         0.732%
ir-m8-d085    every M8 strap, every 2.7 um         0.579%         0.728%
============= ==================================== ============== ==============

With M9 and the feed rows taken out (ir-m8-d085), 4.05 and 5.10 mV remain,
over 70% of the drop, at (91.9, 64.5) in pool bank 3's channel for both
nets. M8, M9 and the feed add 1.70 mV on VDD, at (140.7, 117.5) above VDD's
last feed row, and 1.37 mV on VSS. A wider M8 or M9 is not allowed, a denser
one would remove part of 1.4 to 1.7 mV, and the rest needs denser M5 and M6
in the pool channels, which are signal layers there. The block was under
its 1% share, so the grid kept 1.3's layers, widths and pitch, with VSS on
the four feed rows (specification, Compact derivative).

Sign-off on the working tree (c-timing1, c-trial)
-------------------------------------------------

The committed derivative (d0.85's layout, commit 5d6c91e) was judged by
sign-off's slack, clocks and electrical checks (c-timing1), then by a whole
sign-off run (c-trial), and ``make signoff-level LEVEL=gunnison_psb_c`` ran
the project's checks on it. c-trial passed 29 checks and failed only the
record, since ``runs/signoff.csv`` had no row for ``gunnison_psb_c`` yet:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  gatesim      24 of 24 items passed, 1964 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gunnison_psb_c: run once with --record, and commit it

The first record attempt stopped after synthesis: the two levels' builds
both checked the shared kit stamp and one removed the other's temporary
file. Each writer now has its own (commit cfa0d82).

Record and release (rel20, rel20-release)
-----------------------------------------

A clean clone of commit cfa0d82, beside the lock folder, was built with
``make signoff SIGNOFF_FLAGS=--record`` (run rel20): synthesis once, then
both levels side by side, each with its views, the project's checks, its
all-pins drop and its standard-grade record, and the two main sign-off runs
one after the other. Every project check passed on both layouts, and both
manifests held:

.. code-block:: text

   check_manifest: PASS 3 views in build/gunnison_psb_c/views match views/gunnison_psb_c/MANIFEST.sha256
   check_manifest: PASS 3 views in build/gunnison_psb/views match views/MANIFEST.sha256
   SIGNOFF PASS gunnison_psb_c: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's final layout, drawn by ``make picture LEVEL=gunnison_psb_c``
in rel20:

.. image:: ../doc/layout_c.png
   :width: 100%

The derivative's figures equal c-trial's. Its worst setup path at SS is the
calendar's wake compare into its state register, at both grades (the same
arrival, 5% OCV and 37.5 ps of uncertainty):

.. code-block:: text

   Startpoint: u_calendar.wake_high[0]$_SDFFE_PP0P_
   Endpoint: u_calendar.state[2]$_SDFFE_PP0P_
                  clk at 1,111 ps    clk at 1,250 ps
   data arrival    1.3117 ns          1.3117 ns
   data required   1.3600 ns          1.4990 ns
   slack          +0.0483 ns         +0.1873 ns

The next ends at 900 MHz are the active table's owed-byte copy (+52.8 ps)
and the calendar's difference register (+62.0 ps). Hold at FF is set by a
scan shift path inside one active-table entry (+13.9 ps, ``slack[24]`` to
``slack[22]/SI``); the worst port input is ``dma_desc[78]`` into the enqueue
staging (+15.8 ps), the worst macro input the parameter macro's
``wd_in[55]`` (+15.5 ps, its 50 ps included).

The record was committed in the clone as d6b80fe: new rows for
``gunnison_psb_c``, and 1.3's rows unchanged. The sign-off command's release
run on the derivative's build and that commit (rel20-release, 26 minutes)
gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gunnison_psb_c: 30 passed; not applicable: frozen, antenna, levels, faults

with release true and nothing not run. ``make signoff`` took 92 minutes for
both levels at 8 threads, a CI run beside it for 16 of them.
