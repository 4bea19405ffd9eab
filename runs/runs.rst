=====================
Walleye-TEQ Run Table
=====================

Each row is one run of the layout flow on the full design (W = 8) at the slow
corner (SS, 0.63 V, 100 C). Slack is from ``openroad`` with placement-estimated
parasitics and ideal clocks until a clock tree exists. Runs that decided
something have a record of their own.

===  ==========  ===========================  ===========  ========  ========  ========  =========  =====  =============================
Run  Commit      Stage reached                WNS (ps)     TNS (ps)  Hold      Overflow  DRC        Area   Record
===  ==========  ===========================  ===========  ========  ========  ========  =========  =====  =============================
1a   7c33f35     detailed placement (failed)  not timed    n/a       n/a       n/a       n/a        54%    ``r01_first_placement.rst``
1b   addb30c     detailed placement           0 (+15.6)    0         not run   n/a       not run    54%    ``r01_first_placement.rst``
2    0845108     clock tree, global route     0 (+5.0)     0         -95.5     0         not run    n/a    ``r02_first_clock_tree.rst``
3    5c7edd7     GDS, full sign-off           0 (+1.6)     0         -0.017    0         1          56%    ``r03_first_full_pass.rst``
4    a05c4aa     GDS (flow figures)           -12.2        -234      -16.4     0         1          56%    ``r04_grid_tree_names.rst``
4c   f359a82     global route                 -35.7        -4,296    +7.8      0         not run    56%    ``r04_grid_tree_names.rst``
5    1256e01     GDS, full sign-off           -31.9        -120.1    -41.2     0         1          55%    ``r05_clock_nets_names.rst``
5p   f3b45f9     global route                 -9.2         -38       -48.3     0         not run    55%    ``r05_clock_nets_names.rst``
6    e4b9aaf     global route                 -32.3        -3,366    +8.9      0         not run    56%    ``r06_port_registers.rst``
7    905095c     GDS, full sign-off           -5.1         -5.1      -16.1     0         0          56%    ``r06_port_registers.rst``
7e   460306e     ECO to ``eco``, sign-off     +10.2        0         -1.7      n/a       0          56%    ``r07_routed_eco.rst``
7f   6784b13     ECO to ``eco2``, sign-off    +10.1        0         +0.3      n/a       0          56%    ``r07_routed_eco.rst``
7g   ce5ce43     ECO rebuilt, sign-off        +10.5        0         +2.0      n/a       0          56%    ``r07_eco_rebuild.rst``
8    f12f8a0     ECO pass 3 (stopped)         -39.8        -2,638    -11.2     0         0          56%    ``r08_clean_runs.rst``
8c   257e7ed     global route                 +5.1         0         +13.3     0         not run    56%    ``r08_clean_runs.rst``
9    6d3d328     ECO pass 2 (stopped)         -16.6        -70       -1.1      0         0          56%    ``r08_clean_runs.rst``
10   8db9467     ECO pass 1 (session ended)   n/a          n/a       n/a       n/a       n/a        n/a    ``r08_clean_runs.rst``
11   5ae448d     ECO, sign-off (fail)         +6.0         0         +1.9      0         0          56%    ``r11_eco_estimate.rst``
12   d6a30ae     ECO, sign-off (pass)         +7.6         0         +2.1      0         0          56%    ``r11_eco_estimate.rst``
13   080f6e9     clean run, sign-off (pass)   +7.6         0         +2.1      0         0          56%    ``r13_clean_run.rst``
14   18a9a8b     release 1.0 ECO passes       n/a          n/a       n/a       0         n/a        56%    ``r14_eco1_trials.rst``
15   a1b3474     1.1 ECO, sign-off (pass)     +7.6         0         +2.1      n/a       0          56%    ``r15_eco1_run.rst``
16   2f37c58     1.1 clean, sign-off (pass)   +7.6         0         +2.1      0         0          56%    ``r16_clean_run.rst``
17   8ea267a     ECO pass 2 (stopped)         -16.6        -70       n/a       0         0          56%    ``r17_mends.rst``
18   b086c4b     1.1 mended, sign-off (pass)  +4.95        0         +2.1      0         0          56%    ``r18_mended_eco.rst``
19a  dd571f4     1.1 valid flag, ECO (stop)   -104.4       -3,708    +1.2      n/a       0          56%    ``r19_snapshot_valid.rst``
19b  3af5823     1.1 valid flag, ECO timing   +7.23        0         +2.14     n/a       0          56%    ``r19_snapshot_valid.rst``
20   537c5da     global route (lost)          n/a          n/a       n/a       n/a       n/a        n/a    ``r20_reset_fall.rst``
21   16cb934     1.1 ECO timing (stopped)     -16.56       -70.32    -1.14     0         0          56%    ``r21_mended_layout.rst``
22   be107a2     1.1 ECO, sign-off (pass)     +5.67        0         +2.14     0         0          56%    ``r22_eco_placement.rst``
===  ==========  ===========================  ===========  ========  ========  ========  =========  =====  =============================

Area is the design area over the core (41,675 um2 of 76,930 um2 for run 1b,
43,439 um2 for run 3). Run 3's slack and DRC figures are sign-off's on the
routed layout (extracted parasitics, worst of every mode and corner, one
router marker); run 2's are the flow's after the clock tree. Run 3 was built
on the RTL of ``aff83f8``. Run 4 was built on the RTL of ``3a3f1b9`` with
the new power grid and clock tree. Its figures are the flow's final report
on the routed layout with the flow's extraction at each corner, and its DRC
count is the router's (43,184 um2 of cells at global route, where setup was
-25.5 ps and hold +4.4 ps). Sign-off has not judged it.

Run 5 was built on the RTL of ``3a3f1b9`` with the synthesis of ``cd86175``
and the clock-tree stage of ``1256e01``. Its slack and hold figures are
sign-off's (worst of every mode and corner, setup TNS over internal and
output endpoints at SS), its DRC count the router's, and its area the
check-layout figure with macros. Run 5p takes run 5's placement through the
tree with the port registers within 50 ps of the latest (``f3b45f9``,
reverted in ``364ed33``) and global route, with the flow's figures.

Run 6 was built on run 5's synthesized netlist with the two-cut rail via
stacks of ``7ff9857`` and the port-register step of ``e4b9aaf``, and was
stopped in detailed routing. Run 7 takes run 6's placement through the tree
stage of ``905095c``. Its slack and hold figures are sign-off's (worst of
every mode and corner), its DRC count the router's, which sign-off's DRC
and routing checks confirm, and its area the flow's final report.

Runs 7e and 7f are run 7's routed layout after the ECO passes of ``make eco``
(section 13.1 of the plan): 7e after the two clock passes and one timing
pass, 7f after the second timing pass. Their figures are sign-off's (worst
of every mode and corner), their DRC count the router's, which sign-off's DRC
and routing checks confirm, and their area the flow's final report.

Run 7g is the ECO of ``make eco`` built again on run 7's routed layout with
the scripts of ``ce5ce43`` (dont-use list, size steps on the extraction and
margins in ps in the timing pass, scan chain heads in the port-register
lists). Its figures are sign-off's, which passed in full, its DRC count the
router's and its area the flow's final report.

Run 8 is the first ``make signoff`` from a clean clone with an empty build
folder, at fourteen threads. Its figures are the flow's final report on the
routed layout before the ECO (worst of the corners, setup TNS at SS), its
DRC count the router's, its area the flow's. It was stopped in the routing
of its fourth ECO pass, and sign-off did not judge it. Run 8c takes run 8's
placement through the tree stage and global route with the clock repair's
stop of ``257e7ed``, with the flow's figures after global route. Run 9 is
``make signoff`` from a clean clone of ``6d3d328``, with the flow's figures
on its routed layout before the ECO; it was stopped in its second ECO pass.
Run 10 is ``make signoff`` in a fresh clone of ``8db9467`` on run 9's kept
build, which kept its seven flow stages by their keys and ran the ECO
again; the end of the working session stopped it in its first ECO pass.
Run 11 is the same in a fresh clone of ``5ae448d`` (no stage input changed
since ``8db9467``), which ran the four ECO passes, the views, sign-off and
the own checks. Its figures are sign-off's (worst of every mode and
corner), which failed on the port-register spread alone, its DRC count the
router's and its area the flow's final report. Run 12 is the same on a copy
of run 9's flow stages with the clock pass of ``d6a30ae``, with the figures
of sign-off, which passed, the router and the flow's final report.

Run 13 is ``make signoff THREADS=14`` on a clean checkout of ``080f6e9``
with an empty build folder, which built every stage from synthesis to the
views. Its sign-off step was stopped by the out-of-memory killer, and the
same target run again in that checkout built nothing and passed. Its
figures are sign-off's (worst of every mode and corner), its DRC count the
router's and its area the flow's final report; its databases equal run
12's.

Run 14 is ``make eco THREADS=14`` on a clean checkout of ``18a9a8b`` with an
empty build folder on a new machine, which rebuilds release 1.0's layout
for the release 1.1 ECO. Its overflow is that of the flow's global route,
and sign-off has not judged it. The ECO scripts were tried on its
intermediate databases (record ``r14_eco1_trials.rst``).

Run 15 is ``make signoff THREADS=14`` on a clean checkout of ``bdeaab1``
with an empty build folder on a new machine, which rebuilt release 1.0's
layout and ran the release 1.1 ECO on it, resumed after three fixes of the
ECO scripts and finished by hand at ``a1b3474``, where sign-off with
``--record`` passed. Its figures are sign-off's
on the ECO's layout (worst of every mode and corner), its DRC count the
router's and its area the flow's final report.

Run 16 is ``make signoff THREADS=14`` on a clean checkout of ``2f37c58``
with an empty build folder, which built release 1.0's layout, the release
1.1 ECO, its views, the ECO configuration's sign-off and the own checks in
one piece. Its figures are sign-off's on the ECO's layout (worst of every
mode and corner), its overflow that of the flow's global route, its DRC
count the router's and its area the flow's final report. Its databases
equal run 15's.

Run 17 is ``make eco THREADS=14`` on a clean checkout of ``8ea267a`` with an
empty build folder, the start of the release 1.1 ECO with the mends. Its
figures are the flow's final report before the ECO passes (setup WNS and
TNS at SS), its overflow that of the global route, its DRC count the
router's and its area the flow's. It was stopped in its second ECO pass.

Run 18 is ``make signoff THREADS=14`` at ``b086c4b`` on run 17's build
folder, which ran release 1.0's last three ECO passes and the release 1.1
ECO with the mends, its views, the ECO configuration's sign-off and the own
checks. Its figures are sign-off's on the ECO's layout (worst of every mode
and corner), its DRC count the router's and its area the flow's final
report. Its overflow is that of run 17's global route.

Runs 19a and 19b are ECO passes of release 1.1 with the snapshot's valid
flag on release 1.0's layout, with the flow's figures after each pass. Run
20 is ``make eco THREADS=14`` at ``537c5da`` from an empty build folder on
a new machine. It had passed global route when its session ended, and its
build folder was lost with the machine, so it has no figures.

Run 21 is ``make eco THREADS=14`` at ``16cb934`` from an empty build folder
on a new machine, followed in the same clone by the ECO of the mended patch
and its sign-off. Its figures are the flow's final report before the ECO
passes (setup WNS and TNS, hold at SS), its overflow that of the global
route, its DRC count the router's and its area the flow's. It reached the
routing of the release 1.1 ECO's timing pass and was stopped there.

Run 22 is ``make eco THREADS=14`` at ``3249285`` from an empty build folder
on a new machine, followed in the same clone at ``be107a2`` by the ECO of
the mended patch with the placement and fan-out fixes, its views and its
sign-off. Its figures are those of the ECO's final report (the second
timing pass), which sign-off's equal (setup +5.666 ps at SS, hold +2.138
ps at FF), its DRC count the router's and its area the flow's. The
sign-off of ``make signoff`` failed on stale pending rows and on the
record of the layout before; ``signoff run`` with ``--record`` and then
with ``--release`` on the same build at ``444210c`` passed.
