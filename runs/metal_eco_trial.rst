Trial of the metal-only change stage (run eco1)
===============================================

Run eco1 tried the metal-only change stage once, with a throwaway change on a
copy of the final layout. Its layout is a trial and not the release's, and
the release carries no part of it. The start was the final layout of the
working tree with the spare-cell islands, built with ``make final`` at 4
threads. Release 1.0 (rel3) has no spare cells, so eco1 could not start from
it.

Change
------

The change description is ``tests/eco/trial_change.txt``. A spare NAND2 of
island c2r1 takes two register outputs of the active table whose flip-flops
lie within 1 um of it, and drives the data input of the island's first spare
flip-flop over a new net. The flip-flop's QN stays unloaded.

============================= ======================= =========================
pin                           before                  after
============================= ======================= =========================
``spare_c2r1_nand2_0/A``      ``spare_c2r1_lo_gates`` ``_07859_`` (``close_open`` of entry 12)
``spare_c2r1_nand2_0/B``      ``spare_c2r1_lo_gates`` ``_00117_`` (``sta[4]`` of entry 13)
``spare_c2r1_nand2_0/Y``      unconnected             ``eco_net_1`` (new)
``spare_c2r1_sdfh_0/D``       ``spare_c2r1_lo_flops`` ``eco_net_1``
============================= ======================= =========================

Commands
--------

.. code-block:: text

   make metal-eco ECO=tests/eco/trial_change.txt ECO_OUT=build/gunnison_psb/metal_eco THREADS=4
   signoff run signoff/gunnison_psb_metal_eco.toml -D build=build/gunnison_psb \
       --only frozen,routing --out build/gunnison_psb/signoff-metal-eco
   signoff validate signoff/gunnison_psb_metal_eco.toml

The make call first rebuilt the start from synthesis to the final layout,
because the build folder's stamps came from a run at 8 threads. That took
3 min 19 s with the change. The stage itself took 10 s from reading the
database to the last output, 2 s of it in detailed routing, and the GDS merge
about 50 s. After sign-off the stage's count of drivers was corrected to
leave output ports out. The stage was run again and wrote the same DEF and
netlist, byte for byte, so the sign-off result below stands for it.

Results
-------

The stage's own log:

.. code-block:: text

   metal_eco: 5 nets touched: spare_c2r1_lo_gates, _07859_, _00117_, eco_net_1, spare_c2r1_lo_flops
   metal_eco: 0 design-rule markers, 0 wiring faults, 0 touched nets unrouted, 0 shapes in the keep-out
   metal_eco: cells moved or resized 0, added 0, removed 0
   metal_eco: 0 untouched nets routed again

Sign-off gave both checks passed, in 179 s (frozen) and 308 s (routing):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 179 s
   PASS  routing      6 of 6 items passed, 308 s
   SIGNOFF PARTIAL gunnison_psb_metal_eco (not signed off): 2 passed; not run: ...

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
            router_violations=0 wire_length_um=409308.866 vias=520922

The five rerouted nets are the five touched nets. A comparison of the NETS
sections of both DEFs found no other net with a changed route, so the router
moved no neighbour. The validation of the configuration reported valid keys,
types and limits.

============================================ ================= =================
figure (database, or the stage's timing)     start             eco1
============================================ ================= =================
standard cells, fill and taps aside          49,031            49,031
cell area without fill and taps              7,200.3 um2       7,200.3 um2
nets                                         50,574            50,575
wire length of all nets                      409,893.4 um      409,896.0 um
``_07859_``, pins and wire                   5, 4.75 um        6, 5.33 um
``_00117_``, pins and wire                   8, 8.33 um        9, 8.82 um
``spare_c2r1_lo_gates``, pins and wire       25, 5.97 um       23, 5.58 um
``spare_c2r1_lo_flops``, pins and wire       17, 2.96 um       16, 3.18 um
``eco_net_1``, pins and wire                 none              2, 1.71 um
worst setup slack at SS                      +44.3 ps          +44.3 ps
worst hold slack at SS and FF                +40.3, +14.2 ps   +40.3, +14.2 ps
new path into ``spare_c2r1_sdfh_0/D``        none              setup +976.9 ps (SS), hold +16.6 ps (FF)
============================================ ================= =================

The slacks come from the stage's own extraction and timing, not from
sign-off, which did not time eco1.

Notes
-----

The spare cells and their tie-off nets are dont_touch, which refuses any
connection. The stage lifts the flag on the cell and the old net for the
edit alone and sets it again.

The router did not stop on a pin without an access point, and it left
every other wire where it was, so no net had to be added to the destroyed set
and nothing had to be held by hand.

The new path meets hold at FF by 16.6 ps through a single NAND2. The stage
repairs no timing, so a change with a shorter path can miss hold. It writes
every path through a changed pin to ``reports/metal_eco_paths.txt`` for that
reason.

Not run on eco1: timing, DRC and LVS of the GDS, equivalence and the other
sign-off checks. The refusals of the stage were seen to fail on their bad
input (``make test-metal-eco``), but its checks after routing (rule markers,
wiring, moved cells) were seen only to pass.
