.. ============================================================
.. fifth_pass.rst  Row channels, engine pins, trunk estimate (R24, R25, R26)
.. ============================================================

=================================================================
Fifth Pass, Row Channels and the Trunk Estimate (R24, R25, R26)
=================================================================

This pass reads run R22's routed layouts for the causes of its three largest misses (the engine's routing at
the south row, the engines' arrival along the spine, the top's port skew), changes the flow at each cause, and
judges the changes in trial runs: R24 (the engine, from its floorplan) and R25 (the top, on the engine views of
trial R23).
It also mends CI, which the cluster's mutant proofs had run out of memory.

CI and memory
=============

CI on commit 210e0b3 stopped after 883 s: the kernel killed the sign-off command in the cluster's function
checks.
A clean-clone run of commit b259055, with the two levels' function checks one after the other, was killed the
same way after 14 minutes.
A memory sampler (five-second samples of the largest processes) showed the cause: the mutant check's
equivalence proofs run one ``yosys-abc`` process to each processor the command may use, each of the cluster's
grows past 3 GB, and with fifteen processors they and the command itself (3.6 GB) took the machine's 47 GB
(46.8 GB in use at the last sample).

The sign-off command now runs on the first eight processors (``taskset``, ``SIGNOFF`` in the Makefile).
Alone, the cluster's mutant check then ran eight proofs at a time, peaked at 28 GB in use on the machine, and
ended in 1,183 s; its proofs finished (in R22 its proof step had been killed, so no survivor was tried for
equivalence).
The levels' function checks still run one after the other, beside the layout group.
A clean clone of commit aca28cd passed ``.ci/run`` (empty HOME) in 1,569 s, peaking at 34 GB in use, with a top
routing running beside it; an earlier clone of c0bd353 with the engine flow of this pass half done passed in
1,754 s.

Engine: the row channels (R24)
==============================

Cause
-----

In trial R23 the engine's global routing ended with 1,438 overflow items, 1,250 of them on edges of capacity 0:
wires across the rows' macros on M2 and M4, which the macros block.
The detailed router then left 271 shorts there, most against the macros' obstructions and supply pins.
The nets that cross join cells in neighbouring channels of one row, for example a driver of bank 8's write
data at x 57.5 um and its load at 74.6 um: the placer sees them 17 um apart, but the only route between the
two channels goes round the row's inner end, 60 to 70 um long, since the engine routes on M2 to M5 and M5 runs
north and south only.
The channels held 787 um2 of cells (441 um2 in the south row, 346 um2 in the north row) of the engine's
5,046 um2.

Changes
-------

- Every channel of both rows, the end channels included, is a hard placement blockage from the core's edge to
  the taller of its two macros (``macros.tcl``, 16 blockages).
  Global placement and the first legalization keep all logic in front of the rows; ``detail.tcl`` then
  removes the blockages, so that the clock tree's buffers for the SRAMs' clock pins and repair buffers may
  still stand beside the pins.
  With the channels closed to the tree as well, the tree's buffers for the SRAM clock pins stood up to 35 um
  away and the registers' tree was delayed to 472 ps to match (333 ps in R22).
- Trial R23's fence of port cells is gone: global placement counts every blockage as fixed area inside a
  region wherever it lies (4,541 um2 in the 755 um2 band, a utilization of -2.5%) and diverged (GPL-0305,
  GPL-0307), and the blockages keep the port cells out of the channels anyway.
- Legalization in the engine reaches 60 um up and down (``dpl_reach`` in ``setup.tcl``): port buffers that
  placement leaves at the pins under the south row lie up to 130 rows from the nearest row in front of it,
  and the default reach of 100 rows stopped legalization with DPL-0036.
- Port nets are left untouched by repair after placement (``detail.tcl``): the tree stage's hold repair had
  put buffers on the engine's input nets at the pins' end, in the channels, and those nets crossed the banks
  from the pins to the channels.
- The engine's pins keep 2.0 um from a macro's pin edge (0.5 um from its other edges): in R23 the nets of the
  pins 0.5 to 1.3 um west of bank 10's pin edge met the bank's own pin access below the bank and left 40 of
  the 351 router violations and most of the LVS shorts there.

Results
-------

Trial R24 ran the engine from its floorplan with the flow of commit 56d55fb, in a clone of its own, and
``make signoff`` then ran the engine's sign-off in the same folder (commit aca28cd, whose engine files are
those of 56d55fb).
It was started again, from the stage that changed, after each fault that the list above names: global
placement diverging with the fence (GPL-0305, GPL-0307), legalization without the reach (DPL-0036), taps under
the blockages (DPL-0033), the tree's SRAM buffers kept out of the channels, and 131 overflow edges from buffers
on port nets; each of these starts stopped at or before global routing.

================================  =============================  ==========================
Figure                            R22 (trial R23)                R24
================================  =============================  ==========================
global-routing overflow           2,495 (1,661)                  128
router violations after 8 passes  665 (351)                      7
routing check                     475 M4 shorts and others       3 M4 spacings, 4 M4 shorts
DRC beyond a stock block          42 M4.AUX.3 (7)                0
LVS                               25 shorts (22)                 1 short
IR drop VDD / VSS                 0.642% / 1.049%                0.644% / 0.902%
setup WNS SS / TT / FF            +55.5 / +332.1 / +438.8 ps     +63.6 / +340.5 / +427.7 ps
hold WNS SS / TT / FF             +28.4 / +12.3 / -4.6 ps        +7.1 / -1.5 / -7.0 ps
port skew SS / TT / FF            78.6 / 69.8 / 65.5 ps          39.2 / 33.5 / 31.0 ps
clock slew at TT                  50.6 ps                        70.0 ps (one pin)
mean register insertion           231.7 ps                       229.9 ps
hold buffers, tree + routing      389 + 624 (2,364 at the tree)  9 + 502
utilisation                       53.8%                          53.6%
placed cells                      37,981                         37,110
================================  =============================  ==========================

The sign-off ends in SIGNOFF FAIL: the IR, DRC and electrical checks now pass, and fail only because their
pending rows have nothing left under them (the rows are gone); ``record`` fails on cell area and setup slack,
which moved from R21's recorded figures.
Open: routing (7), LVS (1 short), slack (hold -7.0 ps at FF on 22 endpoints, the port ld_desc to ld_desc_q),
clocks (slew 70.0 ps at one register, u_chanbuf.ram_ce[1]).

The seven routing violations lie at macro pin edges.
Three are the first pin of an upper wall macro (rdata[0], store_data[0]) at y 85.128 and 127.128 um, where the
wall macros abut with no gap, 24 nm from the macro below; four are bank 11's wdata[58] and bank 5's rdata[57]
against a VDD via beside their pin edge at x 110.7 um.
Neither was changed in this pass.

Top: the trunk estimate (R25)
=============================

Cause
-----

Run R22's tree stage balanced the engine pins within 1.7 ps on placement estimates, at 334 ps from the corner
pin at SS.
With R22's sign-off parasitics and the engine's slow view, the top alone reads the engine pins at 341 ps
(engines 0 and 1), 388 ps (2, 3), 407 ps (4, 5) and 446 ps (6, 7).
The near pins' path is mostly delay buffers, whose delay the estimate has right; the far pins' path is mostly
trunk wire.
The trunk's nets in R22's extraction read 17 to 21 ohm and about 0.20 fF per um of their length (for
example ``core_clk_trunk_2_net``: 2,425 ohm and 35.0 fF, 7.0 fF of it pin load, over about 140 um), against
the 12.5 ohm and 0.147 fF of M7 with which ``rules.tcl`` estimates clock wire.
In the routed top the spine's M6 carries 6,000 to 8,000 um of wire in each micron of its height (over the
engines, 100 to 400 um), and the trunk changes track over M5 and M7 every few microns (for example between
y 188.496 and 188.624 um), so its resistance and capacitance per micron are both above the estimate.
The slow wire also explains the top's port skew in R22: groups fed through the trunk came late against groups
fed through delay buffers, more so at FF, where the buffers speed up more than the wire (scan_out[128], output
hold -40.1 ps at FF, had its launching register 90 ps before the reference register).

Changes
-------

- The top's tree stage estimates clock wire with the figures measured on R22's trunk, 17.5 ohm and 0.200 fF per
  um (``cts.tcl``).
  On R22's placement the far engine pins then read 445.0 ps, within 1 ps of R22's extracted 446 ps.
- The trunk has eight stages of about 100 um, not six of 136 um: on the new estimate the far pins arrive 5 ps
  sooner (440.3 ps) with less slew at each repeater.
- The port-register groups are balanced until no group changes (up to twelve passes, not three): three passes
  left the collector's output registers 58 ps after the mean at FF on the estimate; the passes converged at
  42.1 to 43.6 ps.
- The M8 links of the top's grid keep the spacing rule to their own net's shapes that they do not overlap
  (``pdn.tcl``), the cause of R22's six M8.S.1 markers: 832 links, 8 places without room, against 840.
- Repair at global routing keeps 20% in hand under the slew and capacitance limits at both levels, as at
  placement (``groute.tcl``): R22's top read 149 pins over 320 ps at SS after a repair that met the limits on
  global-routing parasitics.

Results
-------

Trial R25 laid the top out on trial R23's engine views with the measured wire figures, 100 um stages and the
port passes until none changes, but without the column leads; its figures come from the flow's own extraction,
which read R22's layout exactly as the sign-off's did (engine pins 341.0 to 445.8 ps).
Run R26 is ``make signoff`` at commit aca28cd in R24's folder: the top from synthesis on R24's engine views, with
the column leads of 84, 36 and 11 ps that R25's extraction gave, then both sign-off runs and the checks.

Arrival at the engine pins from the corner pin at SS, with the engine's slow view (columns from west to east):

=======  ===================  ===================  ====================
Run      engines 0, 1         engines 2, 3         engines 4, 5 / 6, 7
=======  ===================  ===================  ====================
R22      341.0 ps             388.4 ps             407.0 / 445.7 ps
R25      410.6 ps             449.1 ps             468.4 / 477.9 ps
R26      500.8 ps             470.9 ps             448.2 / 443.0 ps
=======  ===================  ===================  ====================

R25's spread of 67 ps and R26's of 58 ps are smaller than R22's 105 ps, but R26's leads overshot: the near
columns, led by about 67 ps of extracted delay, came 91 ps later than in R25, while the far column, which the
leads do not touch, came 35 ps sooner, since its trunk routed differently.
A trunk whose wire delay moves by 35 ps between two routings of the same placement cannot be balanced within
20 ps on any estimate: the engine pins have to be balanced on the routed database, by delay buffers behind
the taps placed and routed in an ECO on extracted parasitics, or the trunk needs a track of its own that
routes the same each time.
Neither was done in this pass.

Flat clock arrival (``make clock-flat`` on R26): insertion 841.5 ps at SS (R22: 841.6 ps) and 586.6 ps at FF,
which passes 600 ps for the first time; skew over every register and SRAM 207.0 ps at SS and 202.9 ps at FF
(R22: 286.3 and 309.0 ps).
The latest registers at SS are now engines 0 and 1 (780 to 841 ps), the earliest engine registers those of
engines 6 and 7 (721 to 782 ps), and the top's own registers arrive at 634.5 to 794.8 ps.
Flat timing: setup -157.3 ps at SS (R22: -217.1 ps), hold +10.6 ps at SS (R22: -10.6 ps).

The top's sign-off ends in SIGNOFF OPEN (exit 0): every check that fails stands on the pending list, which is
not a sign-off.

==========================  ==========================  =============================================
Figure                      R22                         R26
==========================  ==========================  =============================================
setup WNS SS / TT / FF      -14.3 / +168.8 / +262.0 ps  +17.1 / +205.2 / +297.8 ps
hold WNS SS / TT / FF       -10.6 / -11.4 / -22.1 ps    +22.2 / +8.8 / -10.4 ps
output hold at FF           -40.1 ps (scan_out[128])    -7.6 ps (scan_out[136])
router violations           6                           36, at the spine's east end
DRC beyond a stock block    635 markers in 6 rules      6 markers in 2 rules (M4.S.1, M4.S.2)
LVS                         29 shorts (the engine's)    7 shorts (the top's, at the spine's east end)
IR drop VDD / VSS           0.697% / 0.798%             0.823% / 0.759%
summed IR VDD / VSS         1.339% / 1.846%             1.467% / 1.661%
port skew SS / TT / FF      81.6 / 89.4 / 99.3 ps       62.0 / 76.5 / 88.5 ps
slew over 320 ps at SS      149 pins (420.6 ps)         53 pins (409.4 ps)
clock slew at TT            46.1 ps                     34.5 ps
hold buffers, tree + route  1,484 + 0                   2,376 + 37
placed cells                14,500                      15,502
trunk wire off M6-M7        2,179 shapes (424 um)       1,940 shapes (434.3 um)
mutants, all / control      24 / 16 of 30 / 20          24 / 16 of 30 / 20 (proofs now finish)
==========================  ==========================  =============================================

The top's DRC and LVS no longer show the engine's markers and shorts, which R22 repeated in eight copies.
The top's 36 routing violations, 7 shorts and 6 DRC markers lie at the spine's east end by the collector
(x 673 to 705 um), where the collector's output FIFO and the far engines' frame data meet; R22 had 6 there.
The engine's checks in the same run: scan chains and flush pass at both levels, SLVT 10.5% (engine), 12.0%
(top), 10.6% (flat), engine utilization 53.6%, outline and channels pass, and the rule report counts 367
shapes (199.4 um) of engine trunk wire off M4-M5, most on the root net from the clock pin over the south row.

Rule report excerpt (R26)
=========================

``make rule-report-engine`` and ``make rule-report-cluster`` inside R26's ``make signoff``, on the engine's
``final.odb`` of R24 and the top's of R26 (lines shortened where marked):

.. code-block:: text

   rule_report: tdec_engine, build/tdec_engine/final.odb
   info  clock nets                 439 trunks, 464 leaf nets (leaf layers not judged)
   info  pin access                 9047 trunk shapes below M4-M5 within 1.0 um of a pin of their net, allowed
   PASS  trunks routed              0 of 439 trunks without wires
   FAIL  trunk off layers           367 shapes (segments, via pads and patches), 199.37 um, outside M4-M5 and
                                    not pin access, limit 0, on 439 of 439 trunks core_clk:M3 ... (shortened)
   PASS  padding                    0 instances with a neighbour closer than one site (0.054 um), limit 0
   PASS  M7 shapes                  0 M7 shapes in the partition, limit 0
   rule_report: tdec_engine, 1 failed

   rule_report: tdec_cluster, build/tdec_cluster/final.odb
   info  clock nets                 508 trunks, 341 leaf nets (leaf layers not judged)
   PASS  trunks routed              0 of 508 trunks without wires
   FAIL  trunk off layers           1940 shapes (segments, via pads and patches), 434.30 um, outside M6-M7 and
                                    not pin access, limit 0, on 508 of 508 trunks ... (shortened)
   PASS  padding                    0 instances with a neighbour closer than one site (0.054 um), limit 0
   info  reserved tracks            2880 tracks from x = 0.016 um, every 0.256 um, 2880 M7 obstructions
   PASS  reserved M7 tracks         0 of 124524 M7 shapes cover a reserved track, limit 0
   rule_report: tdec_cluster, 1 failed

The three counts: trunk wire off its layers 367 shapes (199.4 um) in the engine and 1,940 shapes (434.3 um) at
the top; padding violations 0 and 0; wire on the reserved M7 tracks 0 at the top (the engine has no M7).

What this pass leaves open
==========================

- The engine pins' balance: the next step is an ECO that sets the delay buffers behind the engine taps on
  extracted parasitics and routes only the changed clock nets, or a trunk track of its own that routes the
  same each time. Until then the flat clock (841.5 ps insertion and 207 ps skew at SS) and flat timing (setup
  -157.3 ps at SS, hold -66.7 ps at FF) stay open, and the top's earliest registers (634.5 ps at SS, 383.7 ps
  at FF) set the flat skew together with the engines' latest.
- The top's routing at the spine's east end (36 violations, 7 shorts, 6 DRC markers): the collector's cells
  there are dense; nothing was changed for it.
- The top's port skew (62.0 / 76.5 / 88.5 ps): the dispatcher's input registers come early, more so at FF.
- The top's slew (53 pins at SS) and hold (-10.4 ps at FF on 20 endpoints, -7.6 ps on 6 scan outputs): no
  repair runs on extracted parasitics while the ECO round is off.
- The engine: 7 routing violations and 1 short at macro pin edges (a gap between the stacked wall macros and
  the grid's via beside banks 11 and 5 are the likely fixes, not tried), hold -7.0 ps at FF at one input
  port's register, one register clock pin at 70.0 ps of slew, and trunk wire off M4-M5 on the clock root net.
- The ``record`` check of both levels compares with R21's figures in ``runs/signoff.csv``, which are not
  recorded again while neither level signs off.
