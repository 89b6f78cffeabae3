Runs
====

One line for each run that decided something. Slacks are at SS for setup and
at FF for hold, in ps; overflow counts global-route tracks over the 20%
reserve, never an edge beyond its physical tracks; DRC is the router's
checker on the final database; area is the standard-cell area in um2 without
macros (placed cells at the stages before routing include the scan flops).
Figures that rest on the SRAMs' typical-only Liberty view are estimates.
Runs marked "slack only" or "power and ir" ran only those sign-off checks on
their layout. From tree1 on the layouts are built at 8 threads, except ahb1,
grid0, grid1, views-a and views-b at 4; rel3 is a clean clone of commit 8766dbb, and int2 built
the same layout in the working tree; rel4 is a clean clone of commit 8ae23b7,
and int1 and i2 built the same layout in the working tree. eco1 is a throwaway change on int1's
layout, judged by sign-off's frozen and routing checks alone; its slacks are
the stage's own. eco2a, eco2b and eco2 are metal-only changes on rel4's
layout rebuilt in the working tree, and rel5 is a clean clone of commit
eaaf175 that built the base and eco2's change again; their area is the
base's cell area, which a metal-only change keeps, and the overflow column
does not apply, since the stage routes only the touched nets. fold1 and
fold2 built the folded design in the working tree, fold1's slacks being the
flow's own; fold3 is a clean clone of commit 280ca08. sw1, bench800 and
bench900 ran only sign-off's function checks: sw1 on a copy whose
same-edge clear wins, bench900 with ``clk`` at 1.111 ns. r13a to r13d built
release 1.3 in the working tree with ``clk`` at 1,111 ps, each judged by
sign-off's slack, clocks and electrical checks; their area is the router's
design area less the macros, taps included, about 140 um2 above sign-off's
figure on the same layout. r13d1 stopped at the gate before detailed
routing. adder1 and asrt1 built nothing: adder1 timed fold3's layout in the
router and in sign-off's own script, asrt1 ran the bench in the simulator.
rel13 is a clean clone of commit 9662931; rel13-800 is its layout timed at
1,250 ps by the standard grade's configuration, in the same run.
ref1 rebuilt release 1.3 from the tree with a description per level and
gds-bad the same with one shared stage changed, each judged by the GDS
comparison with 1.3's manifest alone. c1 and d0.7 to d0.9 placed the
compact derivative at the target densities their names give (c1 at 0.6);
d0.85 went on to GDS, with the flow's own figures after routing. ir-place,
ir-d085, ir-pins-d085 and ir-m8-d085 ran sign-off's power and drop alone on
d0.85's placed and routed layouts, with three feeds. c-timing1 and c-trial
judged the committed derivative in the working tree, c-trial with every
check. rel20 is a clean clone of commit cfa0d82 that built and signed off
both levels: rel20 is the derivative's main run, rel20-800 its layout at
1,250 ps, and rel20-1.3 release 1.3's main run in the same build. The
derivative's area is sign-off's cell area, taps included. cross20 and
cross21 ran only the crossing check on the RTL, cross20 with release 2.0's
AHB slave beside commit 1edc00d's other files. cross20-init and
cross21-init did the same with the check's init sweep added. rel20-re
rebuilt the derivative of release 2.0 in the working tree from commit
cfa0d82's RTL and gave rel20's GDS. slew0 to slew4 built both levels with release 2.1's
RTL in the working tree, the rows named -1.3 being release 1.3's level;
their slacks are the flow's own, except slew4's, which are sign-off's slack
check, and their area is the router's design area less the macros.
bench21 ran sign-off's function group alone on release 2.1's bench in the
working tree. rel21a is a clean clone of commit 54936e4 (rel21a its
derivative, rel21a-1.3 release 1.3's level); fix1 rebuilt the derivative in
the working tree and ran sign-off's power, drop and slack checks alone.
rel21 is a clean clone of commit 6aff36a, with rel21-800 and rel21-1.3-800
its layouts at 1,250 ps; its 1.3-level main run and the derivative's
800 MHz run were run again on the same build after the disk filled.
sf1 and sf2 ran sign-off's design and bench groups and its function group
alone on release 2.2's RTL in the working tree. dev22a built both levels of
release 2.2 in the working tree from commit 30e8a81: dev22a-1.3 is release
1.3's level with every sign-off check, which failed only the record check
(its figures were 2.1's), and dev22a the derivative with the slack, clocks,
power, electrical and sdc checks alone. dev22b rebuilt both levels from
commit dd9fc2c and ran the project's checks alone. rel22 is a clean clone of
commit a24a381, with rel22-800 and rel22-1.3-800 its layouts at 1,250 ps;
rel22-release and rel22-1.3-rel are the release runs on its builds.
adm1 and adm2 ran the bench's budget run alone in the simulator, adm1 on
release 2.2's RTL and adm2 on scratch copies with wrong admission repairs.
dev23 built both levels of release 2.3 in the working tree and ran ``make
signoff`` without a record; both main runs failed only the record check.
rel23a is a clean clone of commit 6563dbf, and rel23 a clean clone of commit
02a4e24, with rel23-800 and rel23-1.3-800 its layouts at 1,250 ps;
rel23-release and rel23-1.3-rel are the release runs on rel23's builds;
rel23-1.3-oom is the first release run of rel23's ``gunnison_psb``, killed
for want of memory.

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
tree1           final, slack only    +40.3    0          +11.8   n/a        0     n/a       clock-pin slew at SS
ahb1            final                n/a      n/a        n/a     5          0     n/a       AHB slave reset from an unknown start
grid0           final, power and ir  +50.4    0          +9.7    2          0     n/a       power grid and feed
grid1           final, power and ir  +37.6    0          +11.5   2          0     n/a       power grid and feed
int2            sign-off, FAIL       +42.1    0          +12.1   4          0     7,074     AHB slave reset from an unknown start
rel3            sign-off, PASS       +42.1    0          +12.1   4          0     7,074     worst paths and exceptions
rel3-release    release, PASS        +42.1    0          +12.1   4          0     7,074     release 1.0
int1            sign-off, FAIL       +54.3    0          +12.3   1          0     7,110     spare cells in the layout (record only)
eco1            metal-only trial     +40.3    0          +13.8   n/a        0     n/a       trial of the metal-only change stage
rel4            sign-off, PASS       +54.3    0          +12.3   1          0     7,110     release 1.1, spare cells in the layout
rel4-release    release, PASS        +54.3    0          +12.3   1          0     7,110     release 1.1
eco2a           metal-only, logic    n/a      n/a        n/a     n/a        0     7,110     release 1.2's metal-only change
eco2b           sign-off, FAIL       +41.8    0          +12.3   n/a        0     7,110     release 1.2's metal-only change
eco2            metal-only, slack    +53.8    0          +12.3   n/a        0     7,110     release 1.2's metal-only change
rel5            sign-off, PASS       +53.8    0          +12.3   n/a        0     7,110     release 1.2
rel5-release    release, PASS        +53.8    0          +12.3   n/a        0     7,110     release 1.2
views-a, -b     views, decks only    n/a      n/a        n/a     4          0     n/a       keep-out in the GDS, repeatable views
fold1           final                +11.3    0          +14.8   8          0     n/a       Release 1.2 folded into the RTL
fold2           sign-off, FAIL       +38.2    0          +4.4    1          0     7,124     Release 1.2 folded into the RTL
fold3           sign-off, PASS       +38.2    0          +4.4    1          0     7,124     Release 1.2 folded into the RTL
sw1             bench, FAIL          n/a      n/a        n/a     n/a        n/a   n/a       Release 1.2 folded into the RTL
bench800        bench, PASS          n/a      n/a        n/a     n/a        n/a   n/a       Testbench at both speed grades
bench900        bench, PASS          n/a      n/a        n/a     n/a        n/a   n/a       Testbench at both speed grades
r13a            sign-off, slack only +32.3    0          +13.4   3          0     7,317     Closure at 900 MHz
adder1          timing only          n/a      n/a        n/a     n/a        n/a   n/a       Closure at 900 MHz
r13b            sign-off, slack only +28.7    0          +1.2    3          0     7,320     Closure at 900 MHz
r13c            sign-off, slack only +22.4    0          +10.0   3          0     7,339     Closure at 900 MHz
r13d1           global route, FAIL   n/a      n/a        n/a     1 beyond   n/a   n/a       Closure at 900 MHz
r13d            sign-off, slack only +18.6    0          +10.8   6          0     7,342     Closure at 900 MHz
asrt1           bench, PASS          n/a      n/a        n/a     n/a        n/a   n/a       Closure at 900 MHz
rel13           sign-off, PASS       +18.6    0          +10.8   6          0     7,202     Closure at 900 MHz
rel13-800       slack and power      +157.6   0          +10.8   6          0     7,202     Closure at 900 MHz
rel13-release   release, PASS        +18.6    0          +10.8   6          0     7,202     Closure at 900 MHz
ref1            GDS check, PASS      n/a      n/a        n/a     n/a        n/a   n/a       The compact derivative
gds-bad         GDS check, FAIL      n/a      n/a        n/a     n/a        n/a   n/a       The compact derivative
c1              placement            -126.4   -2,989     n/a     n/a        n/a   n/a       The compact derivative
d0.7            placement            -22.1    n/a        n/a     n/a        n/a   n/a       The compact derivative
d0.8            placement            -3.6     n/a        n/a     n/a        n/a   n/a       The compact derivative
d0.9            placement            +2.3     n/a        n/a     n/a        n/a   n/a       The compact derivative
d0.85           final                +17.8    0          +15.1   19         0     n/a       The compact derivative
ir-place        power and ir, ERROR  n/a      n/a        n/a     n/a        n/a   n/a       The compact derivative
ir-d085         power and ir, PASS   n/a      n/a        n/a     n/a        n/a   n/a       The compact derivative
ir-pins-d085    power and ir, PASS   n/a      n/a        n/a     n/a        n/a   n/a       The compact derivative
ir-m8-d085      power and ir, PASS   n/a      n/a        n/a     n/a        n/a   n/a       The compact derivative
c-timing1       sign-off, slack only +48.3    0          +13.9   19         0     7,274     The compact derivative
c-trial         sign-off, FAIL       +48.3    0          +13.9   19         0     7,274     The compact derivative
rel20           sign-off, PASS       +48.3    0          +13.9   19         0     7,274     The compact derivative
rel20-800       slack and power      +187.3   0          +13.9   19         0     7,274     The compact derivative
rel20-1.3       sign-off, PASS       +18.6    0          +10.8   6          0     7,202     The compact derivative
rel20-release   release, PASS        +48.3    0          +13.9   19         0     7,274     The compact derivative
cross20         crossing check, FAIL n/a      n/a        n/a     n/a        n/a   n/a       The crossing check on releases 2.0 and 2.1
cross21         crossing check, PASS n/a      n/a        n/a     n/a        n/a   n/a       The crossing check on releases 2.0 and 2.1
cross20-init    crossing check, FAIL n/a      n/a        n/a     n/a        n/a   n/a       The crossing check on releases 2.0 and 2.1
cross21-init    crossing check, PASS n/a      n/a        n/a     n/a        n/a   n/a       The crossing check on releases 2.0 and 2.1
rel20-re        final                +38.9    0          +14.2   15         0     7,397     Clock slew with margin in both levels
slew0           final                +34.5    0          +13.9   14         0     7,403     Clock slew with margin in both levels
slew0-1.3       final                +28.0    0          +12.7   1          0     7,346     Clock slew with margin in both levels
slew1           final                +15.0    0          +10.5   17         0     7,472     Clock slew with margin in both levels
slew1-1.3       final                +11.4    0          +14.5   4          0     7,373     Clock slew with margin in both levels
slew2           final                +18.6    0          +13.5   18         0     7,454     Clock slew with margin in both levels
slew2-1.3       final                +20.0    0          +14.4   2          0     7,330     Clock slew with margin in both levels
slew3           final                +23.3    0          +13.0   24         0     7,480     Clock slew with margin in both levels
slew3-1.3       final                +26.5    0          +14.0   1          0     7,413     Clock slew with margin in both levels
slew4           sign-off, slack only +22.0    0          +12.6   19         0     7,485     Clock slew with margin in both levels
slew4-1.3       sign-off, slack only +44.5    0          +13.1   5          0     7,323     Clock slew with margin in both levels
bench21         sign-off, function   n/a      n/a        n/a     n/a        n/a   n/a       Release 2.1
rel21a          sign-off, FAIL drop  +22.0    0          +12.6   19         0     7,363     Release 2.1
rel21a-1.3      sign-off, PASS       +44.5    0          +13.1   5          0     7,184     Release 2.1
fix1            power, drop, slack   +23.1    0          +11.1   23         n/a   n/a       Release 2.1
rel21           sign-off, PASS       +23.1    0          +11.1   23         0     7,362     Release 2.1
rel21-800       slack and power      +162.1   0          +11.1   23         0     7,362     Release 2.1
rel21-1.3       sign-off, PASS       +44.5    0          +13.1   5          0     7,184     Release 2.1
rel21-1.3-800   slack and power      +183.5   0          +13.1   5          0     7,184     Release 2.1
rel21-release   release, PASS        +23.1    0          +11.1   23         0     7,362     Release 2.1
rel21-1.3-rel   release, PASS        +44.5    0          +13.1   5          0     7,184     Release 2.1
sf1             sign-off, function   n/a      n/a        n/a     n/a        n/a   n/a       Release 2.2
sf2             sign-off, function   n/a      n/a        n/a     n/a        n/a   n/a       Release 2.2
dev22a          sign-off, partial    +28.8    0          +12.5   1          n/a   n/a       Release 2.2
dev22a-1.3      sign-off, FAIL       +32.6    0          +13.1   1          0     7,295     Release 2.2
dev22b          project checks       n/a      n/a        n/a     3          n/a   n/a       Release 2.2
dev22b-1.3      project checks       n/a      n/a        n/a     1          n/a   n/a       Release 2.2
rel22           sign-off, PASS       +21.9    0          +13.6   3          0     7,262     Release 2.2
rel22-800       slack and power      +160.9   0          +13.6   3          0     7,262     Release 2.2
rel22-1.3       sign-off, PASS       +23.1    0          +12.8   1          0     7,285     Release 2.2
rel22-1.3-800   slack and power      +162.1   0          +12.8   1          0     7,285     Release 2.2
rel22-release   release, PASS        +21.9    0          +13.6   3          0     7,262     Release 2.2
rel22-1.3-rel   release, PASS        +23.1    0          +12.8   1          0     7,285     Release 2.2
adm1            simulator, FAIL      n/a      n/a        n/a     n/a        n/a   n/a       Release 2.3
adm2            simulator, FAIL      n/a      n/a        n/a     n/a        n/a   n/a       Release 2.3
dev23           sign-off, FAIL rec.  +46.0    0          +12.9   28         0     7,200     Release 2.3
dev23-1.3       sign-off, FAIL rec.  +21.9    0          +11.7   9          0     7,136     Release 2.3
rel23a          sign-off, PASS       +46.0    0          +12.9   28         0     7,200     Release 2.3
rel23a-1.3      sign-off, PASS       +21.9    0          +11.7   9          0     7,136     Release 2.3
rel23           sign-off, PASS       +46.0    0          +12.9   28         0     7,200     Release 2.3
rel23-800       slack and power      +185.0   0          +12.9   28         0     7,200     Release 2.3
rel23-1.3       sign-off, PASS       +21.9    0          +11.7   9          0     7,136     Release 2.3
rel23-1.3-800   slack and power      +160.9   0          +11.7   9          0     7,136     Release 2.3
rel23-release   release, PASS        +46.0    0          +12.9   28         0     7,200     Release 2.3
rel23-1.3-oom   release, killed      n/a      n/a        n/a     9          n/a   7,136     Release 2.3
rel23-1.3-rel   release, PASS        +21.9    0          +11.7   9          0     7,136     Release 2.3
=============== ==================== ======== ========== ======= ========== ===== ========= ====================================
