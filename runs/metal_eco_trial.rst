Trial of the metal-only change stage (run eco1)
===============================================

Run eco1 tried the metal-only change stage once, with a throwaway change, on
a copy of the final layout with the spare-cell islands (run int1's layout,
built again in the working tree at 8 threads, whose final DEF is equal to
int1's byte for byte). Its layout is a trial and not the release's, and the
release carries no part of it. A first try of the stage on a 4-thread build
of the same tree gave the same counts and the same sign-off verdicts.

Change
------

The change description is ``tests/eco/trial_change.txt``. A spare NAND2 of
island c2r1 takes two register outputs of the active table and drives the
data input of the island's first spare flip-flop over a new net. The
flip-flop's QN stays unloaded.

============================= ======================= ===========================================
pin                           before                  after
============================= ======================= ===========================================
``spare_c2r1_nand2_0/A``      ``spare_c2r1_lo_gates`` ``_07859_`` (``close_open`` of entry 12)
``spare_c2r1_nand2_0/B``      ``spare_c2r1_lo_gates`` ``_00117_`` (``sta[4]`` of entry 13)
``spare_c2r1_nand2_0/Y``      unconnected             ``eco_net_1`` (new)
``spare_c2r1_sdfh_0/D``       ``spare_c2r1_lo_flops`` ``eco_net_1``
============================= ======================= ===========================================

Commands
--------

.. code-block:: text

   make metal-eco ECO=tests/eco/trial_change.txt BUILD=build/i2 ECO_OUT=build/i2/metal_eco THREADS=8
   signoff run signoff/gunnison_psb_metal_eco.toml -D build=build/i2 \
       --only frozen,routing --out build/i2/signoff-metal-eco

The stage took 7 s from reading the database to the last output, and the
GDS merge about 50 s.

Results
-------

The stage's own log:

.. code-block:: text

   metal_eco: 5 nets touched: spare_c2r1_lo_gates, _07859_, _00117_, eco_net_1, spare_c2r1_lo_flops
   metal_eco: 0 design-rule markers, 0 wiring faults, 0 touched nets unrouted, 0 shapes in the keep-out
   metal_eco: cells moved or resized 0, added 0, removed 0
   metal_eco: 0 untouched nets routed again

Sign-off, with the released final DEF as the start and base layers, pins
and outline kept:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 156 s
   PASS  routing      6 of 6 items passed, 282 s
   SIGNOFF PARTIAL gunnison_psb_metal_eco (not signed off): 2 passed; not run: ...

   frozen: base_layers 0 changes, pins 0 changes, outline 0 changes
   routing: 0 of 49473 signal nets open, 0 shorts, 0 violations, 0 nets above M7
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
            router_violations=0 wire_length_um=408324.021 vias=516632

The five rerouted nets are the five touched nets; the router moved no other
wire. The stage's own timing after the change (its extraction, not
sign-off's): setup +40.3 ps at SS and hold +13.8 ps at FF, as before the
change; the new path into ``spare_c2r1_sdfh_0/D`` meets setup by 976.9 ps at
SS and hold by 16.6 ps at FF.

Notes
-----

The spare cells and their tie-off nets may not be touched by repair, which
also refuses any connection. The stage lifts that for the edited cell and
net alone and sets it again.

The stage repairs no timing, so a change with a shorter path can miss hold.
It writes every path through a changed pin to ``reports/metal_eco_paths.txt``
for that reason.

Not run on eco1: timing, DRC and LVS of the GDS, equivalence and the other
sign-off checks. The stage's refusals were seen to fail on their bad input
(``make test-metal-eco``, which ``make signoff`` runs), but its checks after
routing (rule markers, wiring, moved cells) were seen only to pass.
