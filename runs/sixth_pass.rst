.. ============================================================
.. sixth_pass.rst  Clean-clone run, engine pin edges, ECO on the routed levels (R27 to R30)
.. ============================================================

=====================================================================
Sixth Pass, a Clean-Clone Run and ECOs on the Routed Levels (R27-R30)
=====================================================================

The build folders of earlier passes were gone at the start of this pass, so it opens with ``make signoff``
from a clean clone of commit 57b3c93 with an empty ``build/`` (run R27).
Beside it, trials R28 and R29 lay the engine out again from its macros with fixes at its last routing
violations and clock slew, and an ECO stage that routes only what it changed; trial R30 runs that ECO stage,
with a clock round that balances the engine pins on extracted parasitics, on R27's routed top.

Run R27: ``make signoff`` from a clean clone
============================================

A clone of 57b3c93 in ``/work/r27`` with ``build`` linked to an empty folder ran ``make signoff`` from 08:25.
The engine's stages are deterministic: R27's engine reproduces R24's figure for figure (37,110 placed cells,
128 global-routing overflow edges, 7 router violations, setup +63.6 / +340.5 / +427.7 ps, hold +7.1 / -1.5 /
-7.0 ps, clock slew 70.0 ps at TT on u_chanbuf.ram_ce[1], IR 0.902% on VSS), and the top's tree stage R26's
(engine pins on the estimate 439.7 to 525.3 ps, extracted 443.0 to 500.9 ps).
The engine's detailed routing took 43.5 minutes on eight threads and peaked at 20.3 GB.

The top's stages then ran in one go (global-routing overflow 484, 443 of it on M6 and M7 at the spine's east
end; detailed routing left 38 violations after eight iterations, in 76 minutes beside the engine trials), and
both sign-off runs started.
The engine's sign-off ended in SIGNOFF OPEN with R24's figures (24 checks passed; open routing, LVS, slack,
clocks and record, all on the pending list).
The top's sign-off had not ended when this record was written: its DRC had read 225 of its 548 windows at
13:07, over an hour after the run started, with the engine trials and R30 beside it.
Every other check of the top had ended, each PASS or OPEN; the figures read from their reports equal R26's:
setup +17.1 / +205.2 / +297.8 ps and hold +22.2 / +8.8 / -10.4 ps at SS / TT / FF, output hold -7.6 ps at FF,
and 36 violations in the routing check.
So R27 shows that ``make signoff`` rebuilds both levels from an empty folder with the figures of R24 and R26;
its DRC, the project's checks after it, and the run's total time were not read in this pass.

At the spine's east end (x 640 to 720 um), 159 clock nets that drive buffers, held to M6-M7 by the layer
rule, have 4,494 um of bounding boxes, most of them the output FIFO's entry-clock trees, beside 114 leaf nets;
the top's local trees are built with clusters of 12 sinks.
Larger leaf clusters there (the engine uses 30) would cut the number of nets held to M6-M7 where the overflow
is; not tried.

Engine: pin edges and a branch-net register (R28, R29)
======================================================

Causes
------

R24's seven routing violations (R27's too) lie at macro pin edges.

- Three are the first pin of an upper wall macro (``rdata[0]``, ``store_data[0]``) at y 85.128 and 127.128 um.
  The wall macros were stacked with no gap, the first pin is 0.048 um above a macro's lower edge, and the
  lower macro's M4 obstruction reaches its upper edge.
- Four are M4 shorts of bank 11's ``wdata[58]`` and bank 5's ``rdata[57]`` at x 110.6 to 110.9 um, and the
  sign-off's one LVS short: the router reached the pins from M5 over the macro, dropped a V4 at x 110.65 um
  and ran M4 to the pin through the macro's obstruction and its supply bar (sign-off reads the shorts on V4
  at x 110.652 um).
  Banks 5 and 11 stand at the same x, and a VSS strap of the grid runs 0.34 um in front of their pin edge
  (x 111.248 um); R24's notes had read the supply shape as a via of the core grid.

R27's one clock-slew miss, u_chanbuf.ram_ce[1] at 70.0 ps at TT, is a flop that the tree builder left on a
branch net (``clknet_1_1__leaf_core_clk_root_regs``), 68 um from its BUFx16f driver, beside the eight leaf
buffers that net drives.

Changes and trials
------------------

- Trial R28 (flow of commit 4de3029's macros with a pdn change since withdrawn): the wall macros stand 0.48 um
  apart, and the grid's M4-to-M5 vias within 0.5 um of a macro pin were taken out (54 vias).
  R28 routed with none of the wall violations, but with the four shorts at banks 5 and 11 unchanged (the vias
  were not their cause) and one new short of ``core_rst_n`` at bank 9's pin edge: 8 violations.
  A first gap of 0.96 um left no row above the east wall, and the grid's straps over the wall lost their
  supply (PSM-0069); 0.48 um leaves two rows, and the macro script now stops if fewer remain.
- Trial R29 (commit 3ad8acc): the via change is withdrawn; instead every M5 strap less than 1 um in front of
  a macro's pin edge is cut along the macro and its keep-out, where no rail crosses it (nine cuts, among them
  the VSS strap before banks 5 and 11 and a VDD strap 0.06 um before banks 3 and 9); and a flop left on a
  branch net more than 25 um from the driver gets a leaf buffer of its own (two: ram_ce[0] and ram_ce[1]).
  R29 routed with 4 violations: one short of bank 5's ``rdata[61]`` at x 110.58 to 110.86 um (the same
  pattern, so the strap was not the whole cause) and one of ``ctl_iter_max[10]`` under bank 10 at the south
  edge, where the port nets' global-routing overflow lies.

The ECO stage on a routed level
-------------------------------

The ECO stage's repair round had rerouted the whole level (42 minutes for the engine), because its first
version (commit 4c6308d) had counted 695,470 violations when only the changed nets were rerouted.
The cause was in the same session: ``extract_parasitics`` strips the router's patches from the wires in
memory, and that round had extracted before it edited.
The stage now extracts in a session of its own (``flow/common/extract.tcl``), reads the parasitics, and
routes again only the nets whose pins changed, whose cells were added, resized or moved, or which the router
left in violation.

- On R28's routed engine (a trial in a scratch folder) the round added 6 hold buffers, rerouted 16 nets and
  took 25 minutes, 11 of them in the router's first pass over the whole die; the router kept every other
  wire (50 violations after the first pass, 8 after the second), and hold at FF went from -0.2 to 0.0 ps in
  the stage's own extraction with a 5 ps margin.
  Sign-off had read R27's hold 5 ps worse than the flow's ECO stage (-7.0 against -1.9 ps), so the margin is
  now 15 ps.
- In R29 the round (commit 212e20d's stage) added 1,695 hold buffers for 1,501 endpoints under 15 ps,
  rerouted 3,131 nets and left 2 violations, both the short at bank 5's ``rdata[61]``.
  Its extraction reads setup +130.0 ps at SS and hold +9.2 ps at FF in the functional mode.

R29 results
-----------

R29's engine was laid out in the build folder of ``/work/main`` from its macros (commit 3ad8acc's engine files;
the flow's ``make`` rebuilt from the macro stage by digests), and its sign-off ran beside R27's top with its
own ``--out`` folder (commit 3ad8acc, pending rows of 57b3c93).

=================================  =============================  ===========================================
Figure                             R27 (R24)                      R29
=================================  =============================  ===========================================
router violations after 8 passes   7                              4, then 2 after the ECO round (one short)
routing check, shorts              2 (V4, banks 5 and 11)         1 (M4, bank 5's rdata[61])
LVS                                1 short                        1 short
setup WNS SS / TT / FF             +63.6 / +340.5 / +427.7 ps     +130.0 / +409.2 / +450.2 ps
hold WNS SS / TT / FF              +7.1 / -1.5 / -7.0 ps          +31.8 / +16.8 / +9.2 ps
clock slew at TT                   70.0 ps (ram_ce[1])            34.6 ps
port skew SS / TT / FF             39.2 / 33.5 / 31.0 ps          15.9 / 13.3 / 12.4 ps
register skew (clock_skew)         61.0 ps                        32.5 ps
mean register insertion at SS      324.7 ps (sign-off figure)     323.6 ps
IR drop VDD / VSS                  0.644% / 0.902%                0.656% / 0.692%
DRC beyond a stock block           0                              0
hold buffers, tree + route + ECO   9 + 502 + 0                    2,290 + 507 + 1,695
placed cells, utilization          37,110, 53.6%                  38,760, 54.0%
power at TT                        149.3 mW                       149.4 mW
=================================  =============================  ===========================================

The sign-off ends in SIGNOFF FAIL: ``slack`` and ``clocks`` now pass and fail only because their pending rows
have nothing left under them (the rows are removed since); open are routing and LVS (the one short at bank 5's
pin edge) and ``record`` (setup slack moved from R21's +35.5 ps).
The sign-off's routing rule check was killed (exit -9) while R27's top sign-off and trial R30 ran beside it:
this run had been started with a raised out-of-memory score, so that the kernel would take it rather than
R27.
Its rule counts were therefore not read; the short check ran and found the one short.
Utilization rose to 54.0% with the hold buffers, against 52% within two points.
The hold buffers went from 511 to 4,492: the tree stage's SRAM clock lead came to 8.7 ps on the estimate
(R27: 27.9 ps, against 40 ps sought), and the tree stage alone inserted 2,290; the ECO round's 15 ps margin
added 1,695 for 1,501 endpoints. The lead's cause was not analysed; it is listed below.

Top: engine pins balanced on the routed database (R30)
======================================================

Trial R30 ran the ECO stage of commit c9babd2 (with ``-allow_congestion`` on the incremental global route,
added after its first start) on R27's routed top, in a scratch folder with R27's engine views, with
``ECO_REPAIR=1``.

The clock round's plan, from R27's extraction:

================================  ============================================================
Item                              R27 extracted, and the plan
================================  ============================================================
one BUFx2 delay buffer            19.3 ps at SS, 9.8 ps at FF (mean of the tree's 285)
engine columns, west to east      500.8, 470.9, 448.2, 443.1 ps at SS, with 21, 12, 4, 0 delay
                                  buffers behind their taps
plan                              -3, -1, 0, 0 buffers: pins predicted 443.0 to 451.8 ps
register groups                   39 groups to 676.4 ps (engine pins 446.5 ps, engine insertion
                                  229.9 ps)
port registers                    505, predicted within 72.3 ps of 676.4 ps (SS) and of their
                                  mean 384.4 ps (FF)
delay buffers added or removed    67
================================  ============================================================

With both port means free, as in the tree stage, a first start planned the port registers to 727.1 ps at SS,
50.7 ps after the register target, within 56.2 ps of their own means; they are now held to the target at SS.
The round then changed 417 cells (the delay buffers, and the repair's buffers and sizes) and marked 816 nets
and 25 violating nets for routing.
Its incremental global routing ran on one thread: the first start, without ``-allow_congestion``, had not
ended after 20 minutes and was stopped; the second took about 30 minutes before the detailed router started.
The detailed router's first pass then counted 435 violations at 10% of the die, 1,044 at 20%, 1,476 at 30% and
2,512 at 40% after 9.7 minutes (the engine's round on R28: 11 at 40%), and the trial was stopped there, so that
R27's sign-off could finish in this pass; it gave no routed database.
Whether the violations come from the new delay buffers among the routed wires, the trunk's spacing rule or
the crowded east end of the spine was not found.
The top's repair round therefore stays off by default (``ECO_REPAIR_CLUSTER=0``), and the engine pins' balance
on the routed database remains open: the plan above is a prediction, not a result.

What this pass leaves open
==========================

- The engine's last short at bank 5's pin edge (rdata[61]), in routing and LVS: the router reaches the pin from
  M5 over the macro and runs M4 through the macro's supply bar; neither the strap cut nor the ECO's reroute of
  the net removed it.
- Trial R29's hold buffers (4,492, against 511 in R27) and its utilization (54.0%): the tree stage's SRAM clock
  lead came to 8.7 ps on the estimate against 40 ps sought; not analysed.
- R29's sign-off routing rule check, killed for memory: to be run again with nothing beside it.
- The top's ECO round: incremental global routing of 30 minutes and 2,512 violations at 40% of the detailed
  router's first pass (R30); until it routes, the engine pins stay as the tree stage sets them (443.0 to
  500.9 ps) and the flat clock and flat timing stay as in R26.
- The top's east end of the spine (36 routing violations, 7 shorts, 6 DRC markers in R26; overflow on M6 and
  M7 in R27): larger leaf clusters in the top's local trees, not tried.
- R27's top DRC, the project's layout and scan checks after it, and ``record`` at both levels.
