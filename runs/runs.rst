.. ============================================================
.. runs.rst  Table of implementation runs
.. ============================================================

==========
TDEC Runs
==========

Every run below was made with the flow of the commit named.
Placement runs (P) are timed at SS (0.63 V, 100 C) with parasitics estimated from placement and ideal clocks.
Clock-tree and routing runs (R) load SS and FF together; their hold figure is the worst of the two corners.
WNS and TNS are setup figures in mode ``func``, and hold is the worst hold slack.

=====  =======  =============  ==========  =========  =========  ==========  ========  ===  ========================  ====================================
Run    Commit   Level          Stage       WNS (ps)   TNS (ps)   Hold (ps)   Overflow  DRC  Area                      Record
=====  =======  =============  ==========  =========  =========  ==========  ========  ===  ========================  ====================================
P1     (a)      tdec_engine    placement   0          0          +6.8        n/a       n/a  5,081 um2, 33,354 cells   ``engine_first_placement.rst``
P2     (a)      tdec_cluster   placement   -250.4     -1,760.9   n/a         n/a       n/a  1,989 um2, 10,358 cells   ``cluster_reset_synchronizer.rst``
P3     (a)      tdec_cluster   placement   -692.8     -26,639.2  +18.3       n/a       n/a  1,966 um2                 ``cluster_reset_synchronizer.rst``
P4     2530aca  tdec_cluster   placement   -84.8      -435.4     +2.6        n/a       n/a  1,969 um2, 10,674 cells   ``cluster_reset_synchronizer.rst``
P5     ccda167  tdec_engine    placement   0          0          +7.6        n/a       n/a  5,077 um2, 33,332 cells   ``engine_first_placement.rst``
P5     615299a  tdec_cluster   placement   -62.0      -515.7     +17.6       n/a       n/a  2,004 um2, 10,948 cells   ``cluster_reset_synchronizer.rst``
P6     b03a9d9  tdec_cluster   placement   0          0          +18.1       n/a       n/a  1,947 um2, 10,565 cells   ``cluster_reset_synchronizer.rst``
R1     7cb8b48  tdec_engine    tree        0          0          -78.6       72,000    n/a  274 hold buffers          ``engine_macro_ring.rst``
R2     e784d8a  tdec_engine    placement   0          0          +13.1       30,121    n/a  5,098 um2, 33,470 cells   ``engine_macro_ring.rst``
R3     e784d8a  tdec_engine    placement   0          0          +11.6       27,899    n/a  5,088 um2, 33,399 cells   ``engine_macro_ring.rst``
R4     78dba3f  tdec_engine    tree        0          0          -57.1       n/a       n/a  4,076 hold buffers        ``engine_clock_groups.rst``
R5     f6c3177  tdec_cluster   tree        -1,039.3   -4,262.5   -113.9      n/a       n/a  hold repair at its cap    ``first_route.rst``
R6     149c402  tdec_engine    global      n/a        n/a        n/a         8,863     n/a  after five iterations     ``first_route.rst``
R7     830d475  tdec_cluster   global      n/a        n/a        n/a         n/a       n/a  stopped after 50 minutes  ``first_route.rst``
R8     (b)      tdec_engine    placement   0          0          n/a         28,394    n/a  all register files MY     ``first_route.rst``
R9     (c)      tdec_cluster   placement   n/a        n/a        n/a         1,319     n/a  engine M5 pin strip open  ``first_route.rst``
R10    b6ba2de  tdec_engine    detailed    n/a        n/a        n/a         8,863     n/a  26,360 after iteration 0  ``first_route.rst``
R11    (c)      tdec_cluster   global      n/a        n/a        n/a         n/a       n/a  stopped, trunk rule kept  ``first_route.rst``
R12    28e5a3c  tdec_engine    placement   0          0          n/a         18,040    n/a  52.3%, 33,578 cells       ``second_pass.rst``
R13    28e5a3c  tdec_engine    tree        0          0          +9.7        n/a       n/a  3,101 hold buffers        ``second_pass.rst``
R14    4c6308d  tdec_cluster   global      -13.9      -13.9      -200.5      508       n/a  hold left to the ECO      ``second_pass.rst``
R15    4c6308d  tdec_engine    detailed    n/a        n/a        n/a         2,397     758  9 iterations              ``second_pass.rst``
R16    4c6308d  tdec_cluster   detailed    n/a        n/a        n/a         508       0    9 iterations              ``second_pass.rst``
R17    b0f3e7f  tdec_engine    sign-off    +63.4      0          -8.6        n/a       65   54.3%, 39,089 cells       ``second_pass.rst``
R17    b0f3e7f  tdec_cluster   sign-off    -18.4      -18.4      -302.2      n/a       n/a  14,176 cells              ``second_pass.rst``
R18    1eb9ba4  tdec_engine    global      +19.9      0          n/a         1,204     n/a  R17 netlist, new rows     ``third_pass.rst``
R19    3f78fa9  tdec_cluster   tree        +24.2      0          +9.9        n/a       n/a  R17 placement, new trunk  ``third_pass.rst``
R20    81309a9  tdec_cluster   IR only     n/a        n/a        n/a         n/a       n/a  R17 routing, new grid     ``third_pass.rst``
R21    2b2c515  tdec_engine    sign-off    +35.5      0          -6.8        1,714     47   54.2%, 39,084 cells       ``third_pass.rst``
R21    2b2c515  tdec_cluster   sign-off    -8.7       -8.7       -67.8       247       534  13,953 cells              ``third_pass.rst``
R22a   e37d67a  tdec_cluster   IR only     n/a        n/a        n/a         n/a       n/a  R21 routing, M8 links     ``fourth_pass.rst``
R22    345b300  tdec_engine    sign-off    +55.5      0          -4.6        2,495     42   53.8%, 37,981 cells       ``fourth_pass.rst``
R22    96bef13  tdec_cluster   sign-off    -14.3      -14.3      -40.1       284       635  14,500 cells              ``fourth_pass.rst``
R23    a76902d  tdec_engine    sign-off    +72.9      0          -3.6        1,661     7    port band trial           ``fourth_pass.rst``
R24    56d55fb  tdec_engine    sign-off    +63.6      0          -7.0        128       0    53.6%, 37,110 cells       ``fifth_pass.rst``
R25    (d)      tdec_cluster   detailed    +2.8       n/a        -12.8       289       n/a  R23 engine views          ``fifth_pass.rst``
R26    aca28cd  tdec_cluster   sign-off    +17.1      0          -10.4       484       6    15,502 cells              ``fifth_pass.rst``
R27    57b3c93  tdec_engine    sign-off    +63.6      0          -7.0        128       0    53.6%, 37,110 cells       ``sixth_pass.rst``
R27    57b3c93  tdec_cluster   sign-off    +17.1      0          -10.4       484       n/a  DRC not ended             ``sixth_pass.rst``
R28    (e)      tdec_engine    detailed    n/a        n/a        n/a         125       n/a  8 router violations       ``sixth_pass.rst``
R29    3ad8acc  tdec_engine    sign-off    +130.0     0          +9.2        n/a       0    54.0%, 38,760 cells       ``sixth_pass.rst``
R30    (f)      tdec_cluster   ECO         n/a        n/a        n/a         n/a       n/a  stopped in its routing    ``sixth_pass.rst``
R31    1c9891e  tdec_engine    sign-off    +133.6     0          +11.5       124       0    53.6%, 37,152 cells       ``seventh_pass.rst``
R32    (g)      tdec_cluster   global      n/a        n/a        n/a         553       n/a  leaf clusters of 30       ``seventh_pass.rst``
R33    (g)      tdec_cluster   ECO         n/a        n/a        n/a         n/a       n/a  stopped, DRT-1231         ``seventh_pass.rst``
R34    (g)      tdec_cluster   detailed    n/a        n/a        n/a         n/a       n/a  36 after 3 more passes    ``seventh_pass.rst``
R36    (g)      tdec_cluster   global      n/a        n/a        n/a         537       n/a  scan strips along spine   ``seventh_pass.rst``
R37    (g)      tdec_cluster   global      n/a        n/a        n/a         250       n/a  chains cut at collector   ``seventh_pass.rst``
R35    2865c92  tdec_cluster   detailed    n/a        n/a        n/a         521       n/a  stopped in iteration 2    ``seventh_pass.rst``
R38    7f56e47  tdec_engine    ECO         n/a        n/a        n/a         n/a       n/a  R31's database again      ``eighth_pass.rst``
R39    (h)      tdec_cluster   ECO         n/a        n/a        n/a         n/a       n/a  360 router violations     ``eighth_pass.rst``
R40    (h)      tdec_cluster   tree        n/a        n/a        n/a         n/a       n/a  1,716 hold buffers        ``eighth_pass.rst``
R41    7f56e47  tdec_cluster   sign-off    +55.6      0          -0.5        194       0    14,621 cells              ``eighth_pass.rst``
R42    9c67734  tdec_cluster   ECO         +75.0      0          -0.5        n/a       n/a  port skew 47.9 ps         ``eighth_pass.rst``
R43    (h)      tdec_cluster   ECO         n/a        n/a        n/a         n/a       n/a  stopped, 176 drivers      ``eighth_pass.rst``
R44    d895203  tdec_engine    ECO         +133.6     0          +12.2       n/a       n/a  R31's database again      ``ninth_pass.rst``
R44    98bf010  tdec_cluster   sign-off    -20.8      -196.0     -2.4        298       n/a  16,007 cells              ``ninth_pass.rst``
R45    (i)      tdec_cluster   ECO         n/a        n/a        n/a         n/a       n/a  stopped, 105 cells        ``ninth_pass.rst``
R46    (j)      tdec_cluster   routed      +3.7       n/a        -3.9        n/a       n/a  machine shut down in ECO  ``tenth_pass.rst``
R47    3c089bb  tdec_engine    release     +133.6     0          +11.5       n/a       0    SIGNOFF PASS, --release   ``tenth_pass.rst``
R48    d3e5fb6  tdec_engine    sign-off    +133.6     0          +11.5       n/a       0    SIGNOFF PASS, clean       ``tenth_pass.rst``
R48    d3e5fb6  tdec_cluster   sign-off    -6.5       -29.8      +8.6        n/a       0    LVS clean, 2 M5 shorts    ``tenth_pass.rst``
R49    (k)      tdec_cluster   detailed    n/a        n/a        n/a         n/a       n/a  far column 411.4 ps       ``tenth_pass.rst``
R50    5b9c675  tdec_engine    sign-off    +133.6     0          +11.5       n/a       0    SIGNOFF PASS, 29 passed   ``eleventh_pass.rst``
R50    e1ed0ad  tdec_cluster   sign-off    +3.3       0          +3.9        n/a       0    23 slew pins              ``eleventh_pass.rst``
R51    bd95480  tdec_cluster   sign-off    -7.2       -44.7      +8.7        n/a       0    no slew pin               ``eleventh_pass.rst``
R52    (l)      tdec_cluster   ECO         +4.0       n/a        +3.9        n/a       n/a  no slew pin, 0 routing    ``eleventh_pass.rst``
R53    52426b9  tdec_cluster   partial     +4.0       0          +3.9        n/a       n/a  slack, slew, routing met  ``eleventh_pass.rst``
R54    d8cb88a  tdec_engine    sign-off    +133.6     0          +11.5       n/a       0    SIGNOFF PASS, 29 passed   ``twelfth_pass.rst``
R54    d8cb88a  tdec_cluster   sign-off    +4.0       0          +3.9        n/a       0    OPEN: mutants, record     ``twelfth_pass.rst``
R55    (m)      tdec_cluster   sign-off    +16.1      0          +3.2        375       n/a  FAIL: ir, drc, clocks     ``thirteenth_pass.rst``
R56    (m)      tdec_cluster   detailed    n/a        n/a        n/a         1,026     0    854 trunk shapes          ``thirteenth_pass.rst``
R57    (m)      tdec_cluster   detailed    n/a        n/a        n/a         228       0    2,013 trunk shapes        ``thirteenth_pass.rst``
R58    (n)      tdec_engine    tree        +131.3     0          +9.9        n/a       n/a  310.0 ps mean insertion   ``thirteenth_pass.rst``
R59    (n)      tdec_engine    ECO         +126.1     0          +9.8        n/a       6    308.7 ps mean insertion   ``thirteenth_pass.rst``
R60    (n)      tdec_engine    ECO         +127.3     0          +13.6       n/a       8    282.5 ps mean insertion   ``thirteenth_pass.rst``
R61    (n)      tdec_engine    global      +109.3     0          +10.0       129       2    266 trunk shapes          ``thirteenth_pass.rst``
R62    1183eca  tdec_engine    sign-off    +133.6     0          +11.5       n/a       0    SIGNOFF PASS, 28 passed   ``fourteenth_pass.rst``
R62    1183eca  tdec_cluster   sign-off    +4.0       0          +3.9        n/a       0    OPEN: mutants             ``fourteenth_pass.rst``
R63    (o)      tdec_engine    detailed    n/a        n/a        n/a         n/a       22   243 trunk shapes          ``fourteenth_pass.rst``
=====  =======  =============  ==========  =========  =========  ==========  ========  ===  ========================  ====================================

(a) These runs used flow scripts that were not yet committed; their RTL is that of commit 3354fe5 or earlier.

(b) R8 is a probe with ``macros.tcl`` and ``pdn.tcl`` changed outside the repository, as ``first_route.rst``
describes; its WNS is 0 with a worst slack of +182.2 ps.

(c) R9 placed the top with the flow of commit f4be96b and an engine abstract edited as ``first_route.rst``
describes, which the abstract stage now does itself; R11 continued it with the flow of commit b6ba2de.

(d) R25 laid out the top with the flow of commit aca28cd without its engine-column leads, on the views of trial
R23's engine, in a clone of its own; its figures come from the flow's own extraction (ECO stage), and its
detailed router left 30 violations after eight iterations.

(e) R28 laid out the engine from its macros with the wall gap of commit 4de3029 and a change to ``pdn.tcl``
(strap vias taken off macro pin edges) that was withdrawn; it stopped after detailed routing, whose violations
the table gives.

(f) R30 ran the ECO stage of commit c9babd2, with the incremental global route's ``-allow_congestion`` of the
commit after it, on R27's routed top in a scratch folder.

(g) R32 to R34, R36 and R37 are probes on R27's top databases in a scratch folder: R32 ran R27's tree stage
again with leaf clusters of 30 sinks and global routing, R33 the ECO stage of commit 1c9891e with its repair
round on, R34 sixteen more detailed-routing iterations on R27's routed top, R36 the placement stage on with the
scan strips cut along the spine, and R37 the same with only the chains east of x 620 um cut along the spine;
R33 and R34 were stopped.

(h) R39 ran the ECO stage of commit 7f56e47 on R27's routed top, R40 the tree stage of commit e91097d without its
new engine-column leads on R35's placement, and R43 the ECO stage of commit d4862a4 with a sizing step that was
withdrawn on R41's routed top, each in a scratch folder; R43 was stopped in its routing.

(i) R45 ran a last-ECO stage of its own (sizing with a 10% margin and hold repair in mode ``shift``) on R41's ECO
database in a scratch folder; it was stopped in its fourth routing iteration and withdrawn.

(j) R46 is ``make views`` in R31's build folder with the flow of commits 3c089bb and 2da67b1, its ECO round
started again at d3e5fb6; its figures are the ECO round's extraction before its repairs, and the machine was shut
down during the round, taking R31's build folder with it.

(k) R49 ran the tree stage of commit d3e5fb6 with the trunk rule ``{M6 *2 M7 *2}``, global and detailed routing,
on R48's placement in a scratch clone; its detailed routing ended with 8 violations.

(l) R52 ran the ECO post pass of commit bd95480 a second time, on R51's ECO database in a scratch copy; its figures
are the pass's own extraction.

(m) R55 to R57 laid the top out in clean clones of 81d1379 from its grid stage, on R54's engine (its build folder,
views and sign-off copied), with rail stacks taken out of the spine's rows by ``flow/tdec_cluster/pdn.tcl``
changes that were not committed: R55 kept every other group's first pair (24 um) and was signed off, R56 ran
global and detailed routing on R55's tree with half of M6 kept from the signals in the spine, and R57 kept every
group's first pair (12 um); R55's DRC check failed on 3,045 markers (M8.A.1), R56 and R57 were stopped in the ECO
round's first step, and their DRC column holds the detailed router's count.

(n) R58 to R61 are engine trials of ``flow/tdec_engine/cts.tcl`` changes that were not committed, from R54's
placement in clones of 81d1379: R58 stopped at the tree stage, R59 and R60 ran through the ECO stage and the
views (their DRC column is the ECO's routing violations), and R61 through detailed routing (its figures are
global routing's, and its DRC column the detailed router's violations).

(o) R63 ran the detailed routing of R62's engine again from its global-routing database, in a clone of 1183eca
with M3 obstructions beside the M5 straps on the trunks' M4 guides (a ``flow/common/droute.tcl`` step that was not
committed), on four threads; its DRC column holds the detailed router's violations, and it was not carried further.

Overflow in R1 to R3, R8 and R9 is that of a global-routing probe with layer reductions of 0.3, 0.2 and 0.1 and no extra
iterations; R3 fell to 8,054 after eight iterations.

``runs/signoff.csv`` holds the main figures of run R21, written by ``signoff run --record``; the check
``record`` of later runs compares them.
R18 ran with ``macros.tcl`` and ``pdn.tcl`` as committed in 1eb9ba4, on R17's netlist in a scratch folder; its WNS
is the worst slack at global routing.
R21's hold buffers were 3,108 at the tree stage and 564 at global routing in the engine, and 1,427 at the tree
stage and 217 in the ECO round at the top; its overflow is that of global routing after five iterations.
R21's top ran its function checks with commit 085f98f, which changed only a simulation check.
R22a added the M8 links of commit e37d67a to R21's routed top by script and ran only the IR check on it.
R22 is ``make signoff`` from a clean clone, started three times in one build folder (``fourth_pass.rst``); the
engine's stages ran at 345b300 and the top's from its tree stage on at 96bef13, and its hold figure at the top
is the output hold at FF (-22.1 ps inside the top).
R23's setup figure is the ECO stage's extracted estimate; its sign-off read hold -3.6 ps at FF.
R24 is the engine of ``fifth_pass.rst``, started again from the stage that changed after each fault it
exposed; its sign-off ran inside R26's ``make signoff``, whose engine files are those of 56d55fb.
R24's hold buffers were 9 at the tree stage and 502 at global routing.
R26 is ``make signoff`` in R24's build folder at commit aca28cd: the engine's stages were kept by their digests,
and the top was built from synthesis on R24's views; its hold buffers were 2,376 at the tree stage and 37 at
global routing.
R27 is ``make signoff`` from a clean clone of 57b3c93 with an empty ``build/``, in one start; its engine
reproduces R24's figures and its top R26's tree. R29 is the engine laid out again from its macros at
3ad8acc in a folder of its own, with the ECO round on; its hold buffers were 2,290 at the tree stage, 507 at
global routing and 1,695 in the ECO round, and its sign-off's routing rule check was killed for memory.
R31 is ``make signoff-engine`` in R29's build folder at commit 1c9891e, from the tree stage on (the earlier
stages kept by their digests); its hold buffers were 1,319 at the tree stage, 162 at global routing and 1,401 in
the ECO round, and its sign-off passed every check but ``record``, which a second run with ``--record`` renewed; a third, plain
run ended in SIGNOFF PASS.

R35 is ``make signoff-cluster`` in R31's build folder at commit 2865c92; it was stopped in its detailed routing
at the end of a session (3,491 violations after iteration 2).
R38 is ``make cluster-groute`` in R31's build folder at commit 7f56e47, stopped at the top's placement: its
engine ECO stage ran again and gave R31's ``eco.odb`` byte for byte.
R41 laid the top out in a scratch folder with the flow of commit 7f56e47 (every stage script equal to that
commit's), from R35's floorplan and grid databases, on R31's engine views, and was signed off in R31's build
folder; its overflow is that of global routing, its hold figure the worst over both modes (mode ``func``: +11.3
ps at FF), and its hold buffers were 1,399 at the tree stage, 108 at global routing and 466 in the ECO round.
R42 ran the ECO stage of commit 9c67734 on R41's routed top in a scratch folder and ``signoff run --only
slack,clocks,electrical`` on it.
The engine of P5 is the one whose abstract the top runs P5 and P6 place.
Its worst setup slack is +139.7 ps, and the top's in P6 is +167.3 ps.
R44 is ``make views`` in R31's build folder, started at commit d895203 and ending with the flow of commit
98bf010, and ``signoff run`` without ``drc``, ``mutants``, ``bench`` and ``coverage``: its engine line is the ECO
stage, which gave R31's database byte for byte; its top's DRC column is empty since DRC was not run, its
overflow is that of global routing, its hold figure the worst over both modes (mode ``func``: +3.8 ps at SS),
and its hold buffers were 1,645 at the tree stage, 33 at global routing and 487 in the ECO round
(``ninth_pass.rst``).
R47 is ``signoff run signoff/tdec_engine.toml --release`` on R31's engine with the configuration and LEF of
commit 3c089bb; its figures are the command's figures line, and its logs went with R31's build folder.
R48 is ``make signoff`` from a clean clone of d3e5fb6 with an empty ``build/``, in one start; its engine
reproduced R31's stages and figures; its top's hold figure is the worst over both modes and corners from the
sign-off's reports (``tenth_pass.rst``).
R50 is a clean clone on a new machine with an empty ``build/``, made in three starts: the engine to its views and
the top's synthesis at commit 5b9c675, ``make signoff`` at 8aee6dd (stopped in the top's first ECO post pass),
and ``make signoff`` at e1ed0ad, which kept every earlier stage by its digest; no input of a kept stage changed
between those commits. Its engine reproduced R31's and R48's stages and figures; its top's hold figure is the
worst over both modes and corners; its top's hold buffers were 1,645 at the tree stage, 114 at global routing and
385 in the ECO round (``eleventh_pass.rst``).
R51 is a clean clone of bd95480 with R50's build folder less its sign-off folders; its ECO stage, finish, views,
both sign-offs and the project checks ran again (``eleventh_pass.rst``).
R53 is a clean clone of 52426b9 with R51's build folder less its sign-off folders: the top's ECO stage (round and
two post passes), views, and ``signoff run --only slack,electrical,routing`` (``eleventh_pass.rst``).
R54 is ``make signoff`` from a clean clone of d8cb88a with an empty ``build/``, in one start (195 minutes), the
release run of 1.0; its engine reproduced R50's stages and figures, its top R53's ECO stage; its hold figure is
the worst over both modes and corners; its hold buffers were those of R50 at both levels; after it, the top's
record was renewed from its layout and both levels ran ``signoff run --release`` (``twelfth_pass.rst``).
R62 is ``make signoff`` from a clean clone of 1183eca with an empty ``build/``, in one start (181 minutes), in a
folder with no ``../shared/lock`` beside it, so its ``lock`` check was not applicable; both levels reproduced R54's
stages and figures, its hold figure is the worst over both modes and corners, and its hold buffers were those of
R54 at both levels (``fourteenth_pass.rst``).
The four-state reset check of release 1.0's RTL, which neither R54 nor R62 ran, is recorded in
``fifteenth_pass.rst``.
The four-state decode check, written after both, ran on the same RTL (``sixteenth_pass.rst``), and both
four-state checks ran again at eight, seven and six engines (``seventeenth_pass.rst``).
