Keep-out in the GDS and repeatable views (runs views-a and views-b)
===================================================================

Two layouts were built from the RTL to the hand-off views in the working
tree, each in an empty build folder with a shared kit, at 4 threads:
``make handoff THREADS=4 BUILD=build/a KIT=build/kit`` (views-a) and the same
with ``BUILD=build/b`` (views-b). Every view of the two builds was then
compared byte for byte, and the GDS was judged by the new keep-out check.

Cause
-----

The abstract has left the process monitor's corner free since release 1.0,
but the GDS had not been checked. Streamed from the DEF as before, it carried
two shapes there:

.. code-block:: text

   check_keepout_gds: 235/0 shape (0 0) (191.592 147.96) in gunnison_psb lies in the keep-out (160.512 0) (191.592 31.08)
   check_keepout_gds: 31/0 shape (160.512 1.08) (190.512 31.08) in gunnison_psb lies in the keep-out (160.512 0) (191.592 31.08)
   check_keepout_gds: FAIL build/a/6_final.gds: shapes in the keep-out (160.512 0) (191.592 31.08): 1 on 235/0, 1 on 31/0

The 31/0 shape is the DEF's hard placement blockage over the keep-out, one of
nine placement-blockage markers that the DEF reader wrote on a layer that the
kit does not define. The 235/0 shape is the die outline, a full rectangle.

The GDS was also the only view that changed from build to build. Two merges
of the same DEF differed in 238 records, the library's date and one date for
each of the 237 cells, and in nothing else.

Fix
---

The merge no longer writes the DEF reader's placement or routing blockage
markers, takes the corner out of the die outline as the abstract does, and
writes no dates. The new check reads every layer of the top cell and of every
cell placed under it and fails on any shape that shares area with the corner.
``make handoff`` runs it on the built GDS.

================================== ================ ================
figure                             before           after
================================== ================ ================
shapes in the keep-out             2 (235/0, 31/0)  0 on 42 layers
GDS bytes                          90,854,966       90,854,406
GDS of two merges of one DEF       differ           equal
check time on the GDS              n/a              about 3 s
================================== ================ ================

The views of views-a and views-b are equal byte for byte: the abstract, the
three timing models, both modes' constraints, the netlist, the SPEF, the GDS,
the chain list and the clock insertion table, and every stage's database from
synthesis to the final one on the way. The GDS's SHA-256 is
``e7204a60fd97...`` and the SPEF's ``fe1a70b748f8...`` in both.

Checks on views-a
-----------------

``signoff run --only drc,lvs`` passed on the new GDS in 13 minutes: LVS 7 of
7 items, and DRC on the deck's 60 of 300 windows with its 48,081 markers all in
the 13 rules that stock blocks break too.

``--only rebuilt`` passed with the committed views. It failed on a committed
SDC with one setup uncertainty changed from 37.5 to 30 ps, and on a slow
timing model with one table entry raised by 20 ps, and passed again once both
were restored:

.. code-block:: text

   fail views/gunnison_psb.func.sdc: differs from build/a/views/gunnison_psb.func.sdc
   fail views/gunnison_psb_slow.lib: 1 entries differ from build/a/views/gunnison_psb_slow.lib:
        gunnison_psb/ahb_hready/timing/rise_constraint/values (324.96 against 304.96)

Not checked
-----------

Builds at different thread counts were not compared, and neither were builds
on another machine or under another user. The layout of views-a was built at
4 threads, where release 1.0 was built at 8, and its timing was not judged by
sign-off.
