Runs
====

One line for each run that decided something. Slacks are at SS for setup and
at FF for hold, in ps; overflow counts global-route tracks over the 20%
reserve, never an edge beyond its physical tracks; DRC is the router's
checker on the final database; area is the standard-cell area in um2 without
macros (placed cells at the stages before routing include the scan flops).
Figures that rest on the SRAMs' typical-only Liberty view are estimates.

=============== ==================== ======== ========== ======= ========== ===== ========= ====================================
run             stage reached        WNS      TNS        hold    overflow   DRC   area      record
=============== ==================== ======== ========== ======= ========== ===== ========= ====================================
synth depth 8   synthesis            n/a      n/a        n/a     n/a        n/a   3,928     first synthesis
synth depth 16  synthesis            n/a      n/a        n/a     n/a        n/a   5,249     first synthesis
synth depth 20  synthesis            n/a      n/a        n/a     n/a        n/a   6,022     first synthesis
place run6      placement            -136.0   -125,200   n/a     n/a        n/a   n/a       placed timing at SS
place run9      placement            -118.6   -5,820     n/a     n/a        n/a   n/a       placed timing at SS
place run2      placement            +20.1    0          n/a     n/a        n/a   6,564     placed timing at SS (synthesis fix)
trial run1c     final                +28.8    0          +10.2   1          0     7,341     first full pass (earlier RTL)
run3            sign-off             +50.4    0          +9.7    2          0     7,031     first full pass
rel1            sign-off             +50.4    0          +9.7    2          0     7,031     first full pass
rel2            sign-off, PASS       +50.4    0          +9.7    2          0     7,031     first full pass
exp1, exp2      final                n/a      n/a        n/a     n/a        n/a   n/a       clock-pin slew at SS (not kept)
=============== ==================== ======== ========== ======= ========== ===== ========= ====================================
