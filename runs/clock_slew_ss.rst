Clock-pin slew at SS on the SRAM branches
=========================================

The project's clock-slew check on rel2 read 78.6 ps at SS on the outputs of
the SRAM pair buffers (11 pins over 60 ps), against 54.0 ps worst at TT, where
sign-off's 60 ps limit applies. The constraints set no clock-path slew limit,
so nothing failed, but we tried to bring the slow corner under 60 ps as well
before adding such a limit. Both tries rebuilt the layout from the placement
of rel2 with only the clock-tree script changed.

====== ================================================ ============ ============= ==================
run    change                                           worst at SS  pins over 60  SRAM clock spread
====== ================================================ ============ ============= ==================
rel2   pair buffers BUFx12f, pool root BUFx16f          78.6 ps      11            17.2 ps
exp1   pair buffers BUFx24                              67.0 ps      2             19.4 ps
exp2   pair buffers and pool root BUFx24                63.7 ps      1             19.7 ps
====== ================================================ ============ ============= ==================

Each macro clock pin carries 25 fF, so a BUFx12f driving a pair left 78 ps on
its output. With stronger pair buffers the worst pin moved to the input of the
westernmost pair buffer (``psb_cts_pool_pair0/A``), at the far end of the wire
from the pool root in the street; a stronger root shortened it only by 3 ps,
so that slew is set by the wire, not the driver. A fix would split the pool
branch with a second buffer near the west pairs, which changes the branch
whose spread the E3 to E4 path depends on. We stopped there, kept the
signed-off tree of rel2, and added no clock-path slew limit to the
constraints; the check still reports the slow corner in every ``make
signoff``.
