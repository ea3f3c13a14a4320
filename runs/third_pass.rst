.. ============================================================
.. third_pass.rst  Closure pass of both levels (R18 to R21)
.. ============================================================

==================================
Third Pass, Closure of Both Levels
==================================

Engine floorplan trial (R18)
============================

Run R17 left 847 routing violations in the engine, and 466 of the detailed router's 758 (run R15) stood in the
channel that the four middle register files shared: two pin edges, about 420 pins, facing each other across
7.40 um.
The rows were rebuilt so that every pin edge faces a channel of its own (``doc/physical.rst`` section 2.2).
The west half of each row is R0 and the east half MY, the middle pair stands back to back, and the end channels,
which also take the wall macros' pins, are wider.
The trial placed R17's netlist with the new rows and the channel straps of section 2.4 and ran the tree and
global-routing stages in a scratch folder.

============================================  ====================  ================
Figure                                        R17 (commit b0f3e7f)  R18 (scratch)
============================================  ====================  ================
inner channel / end channel                   7.40 / 9.25 um        7.76 / 11.82 um
shared middle channel                         7.40 um, 2 edges      none
global routing after five iterations          2,397 (R15)           1,204
overflow in zero-capacity pin-edge cells      2,448                 1,047
mean register arrival after the tree, SS      436 ps                398 ps
============================================  ====================  ================

The remaining overflow sits in the south row's middle, under the engine's pins, which cross the row on M5.

Top trunk trial (R19)
=====================

R17's top hold missed by 302 ps at SS, and 1,214 endpoints failed at FF.
The tree builder had hung top registers on leaf buffers hundreds of microns away (``u_spine_pipe``'s
``frame_stage_word[265]`` at x = 555 um on a leaf at x = 128 um), and the engine pins arrived 444 ps after the
corner pin.
``flow/tdec_cluster/cts.tcl`` now builds the trunk by script (``doc/physical.rst`` section 4.2).
The trial ran the new stage by hand on R17's placed top with the engine views of that run, and measured the tree
database with placement parasitics, one corner a session.

======================================  ======================  ======================
Figure (SS unless noted)                old stage               new stage
======================================  ======================  ======================
engine pins from the corner pin         429.3 to 465.3 ps       333.7 to 336.4 ps
spread of the eight engine pins         35.9 ps                 2.7 ps (FF 39.9 ps)
top registers (3,406)                   821.4 to 1,158.4 ps     631.6 to 659.8 ps
worst clock-pin slew at TT              174.9 ps                37.4 ps
setup WNS, SS / FF                      -40.3 / +230.8 ps       +24.2 / +309.1 ps
hold WNS, SS / FF                       -225.3 / -236.7 ps      +18.9 / +9.9 ps
======================================  ======================  ======================

The far engine pins stay 16 ps over the 320 ps budget, 16 ps of which is the 5% late derate.
The delay buffers behind the near taps are cells and the trunk is mostly wire, so the engine pins spread to
40 ps at FF.
Hold repair still added 1,635 buffers, most of them at top flop inputs.

Top grid evaluation (R20)
=========================

R17's top IR analysis loaded the engines at 0 W, since their Liberty views state no power, so its 3.61% and
12.61% held only the top's own 8.3 mW.
With 143.2 mW in each engine the same grid dropped 8.52% on VDD and 22.47% on VSS.
The spine's outer rails lay in the engine grid's 1.08 um halo, which had removed their stacks: the top VSS rail
of the spine (y = 189.00 um) and the bottom VDD rail (y = 179.55 um) had 5 stacks each where every other spine
rail had 61.
R17's worst VSS point, ``delaybuf_45_core_clk`` at (438.6, 189.0), stood 68 um of rail from the nearest stack.
The M6.W.2 markers of R17's DRC (776 of them) were all 0.054 x 1.536 um M6 pads of the 14-cut M5 to M8 stacks.

The grid was rebuilt (``doc/physical.rst`` section 3.3): M9 in groups of VDD, VSS, VDD and VSS over the whole die,
M8 over the engines with stacks of at most 8 rows, two-cut stacks on every rail, no halo.
The evaluation stripped R17's routed top of its supply wires, built the new grid on it and ran
``signoff run --only ir`` with each engine loaded with 143.2 mW (``[power] macro_mw``).

===============================================  =========  =========
Grid                                             VDD        VSS
===============================================  =========  =========
R17 grid, engines at 0 W (as signed off)         3.61%      12.61%
R17 grid, engines loaded                         8.52%      22.47%
new grid, engines loaded                         5.34%      5.22%
new grid, engine supply pins in 2.56 um pieces   1.24%      1.51%
===============================================  =========  =========

The analysis puts a block's current at the middle of each of its supply pin shapes, and the engine's LEF gave
each full-height M5 strap as one shape, so each strap's share of the engine's power entered at one point.
The engine's abstract now writes the straps as 2.56 um pieces of the same pin.
No DRC or LVS ran on the new grid in this evaluation.

Both levels to sign-off (R21)
=============================

R21 carries every change above, the engine's one-level gating (commit 1e3d5c0) and the top's request
synchronizer fix, and was run stage by stage with ``make`` in one build folder.
The engine ran from synthesis to its final views; the top was laid out on the engine's tree views
(``ENGINE_VIEW_SOURCE=cts``), whose LEF is byte for byte the final one now that the abstract writes fixed
obstructions, and was signed off with the final views.
The top's ECO stage ran its repair round (``ECO_REPAIR=1``, commits 06844e8 and 5f6fd11), which rerouted the top.
The finish stage of commit 2b2c515 then renamed five trunk nets that shared their names with buffers (see
below), and the top's sign-off ran on that database.

Engine
------

The engine's detailed routing ended with 554 violations after nine iterations (R15: 758), and sign-off counts
484 M4 shorts and 176 shorts in all.
They no longer sit in a shared channel: 90 lie below y = 1.1 um and most of the rest within 20 um of the south
edge between x = 60 and 100 um, where the engine's 272 pins cross the south row on M5.
The pin column (0.192 um slots from x = 57 to 115 um) runs over three of the row's channels, and some pins lie
under the 0.12 um M5 supply straps (``ctl_iter_max[1]`` at x = 93.5 um against the VDD strap at 93.27 to
93.39 um), so their nets jog on M4 in the 1.1 um between the die edge and the macros.
The next floorplan keeps the pins over macros and away from the straps.

The clock report's worst figures come from one leaf buffer (``clkbuf_leaf_10_core_clk_root_regs`` at
(75.7, 1.1) um) that clocks 30 port registers spread over 27 x 31 um across the south row's macros:
318 ps of slew at TT and port skew of 143.7 ps against 55.55 ps at 25 port registers.

============================================  =========================  =========================
Engine figure                                 R17 (commit b0f3e7f)       R21
============================================  =========================  =========================
setup WNS func, SS / TT / FF                  +63.4 / +289.0 / +350.8    +35.5 / +252.4 / +313.7
hold WNS func and shift, SS / TT / FF         +26.8 / +10.8 / -8.6       +23.7 / +5.9 / -6.8
hold endpoints missing at FF                  17                         11
detailed-routing violations                   758 (R15)                  554
sign-off shorts / LVS shorts                  n/a / 22                   176 / 17
DRC beyond a stock block                      65 in 3 rules              47 in 1 rule (M4.AUX.3)
IR drop VDD / VSS                             1.30% / 0.92%              0.64% / 0.80%
rtl check (registers, macro inputs)           524 / 1,496 differ         all proved
mutants, all / control                        25 / 16 of 30 / 20         26 / 17 of 30 / 20
mean register insertion, SS (abstract stage)  436 ps (tree stage)        267.4 ps
port-register mean arrival, SS (sign-off)     404 ps                     366.7 ps
register skew (sign-off)                      79.9 ps                    165.9 ps
hold buffers (tree stage + global routing)    3,101 + n/a                3,108 + 564
placed cells, utilization                     39,089, 54.3%              39,084, 54.2%
power at TT, workload                         143.2 mW                   150.1 mW
============================================  =========================  =========================

The sign-off run reported FAIL for rtl, structure and IR only because their rows were still on the pending list;
each of the three passed, and the rows were removed.

Top
---

The top's detailed routing ended with 0 violations, and its ECO round found setup -17.6 ps at SS and hold
-31.9 ps at FF on the routed database, 156 slew misses and 136 hold endpoints.
It added 139 buffers for slew and 217 for hold and rerouted the top to 0 violations.
Sign-off then stopped on the netlist: the trunk script had named five nets like their buffers
(``core_clk_engine_tap_0`` was both), so Yosys could not read the netlist and those nets had no parasitics.
The finish stage now renames such nets, and the trunk script no longer makes them.

The sign-off run ends in SIGNOFF OPEN: 21 checks pass, and every check that fails stands on the pending list.
Structure, crossings, macros, rtl, equivalence, gate-level simulation, parasitics and routing now pass.

The largest miss is hold at the top's inputs from the engines: -67.8 ps at SS, 243 endpoints.
The top was laid out on the engine's tree-stage views, whose mean register insertion was 364 ps; the routed
engine's is 267 ps, so the engines launch earlier than the top's tree allowed for.
Flat timing on the engine netlists reads hold +18.3 ps at SS on the same paths, so the engine's Liberty view
is also more pessimistic at its outputs than the netlist.
The remedy is to lay the top out on the final views, which the Makefile does by default.

==============================================  =========================  ===============================
Top figure                                      R17 (commit b0f3e7f)       R21
==============================================  =========================  ===============================
setup WNS func, SS / TT / FF                    -18.4 / +162.7 / +259.7    -8.7 / +115.5 / +184.6
hold WNS func, SS / TT / FF                     -302.2 / -290.8 / -294.3   -67.8 / -54.4 / -48.2
hold endpoints missing at FF                    1,214                      250
clock slew at TT                                258 ps                     45.3 ps
port skew SS / TT / FF                          n/a                        52.3 / 66.9 / 78.1 ps
IR drop VDD / VSS (engines loaded)              3.61% / 12.61% (0 W)       1.19% / 1.72%
summed IR drop VDD / VSS                        4.90% / 13.52%             1.84% / 2.52%
DRC beyond a stock block (548 windows)          1,383 in 5 rules           534 in 5 rules
LVS shorts                                      8                          70
routing violations                              0                          0
mutants, all / control                          25 / 17 of 30 / 20         24 / 16 of 30 / 20
flat insertion, flops, SS                       1,220 ps                   895.7 ps
flat skew, flops and SRAMs, SS                  424.9 ps                   285.7 ps
flat setup func SS / hold FF                    -64.0 / -229.2 ps          -87.8 / -6.8 ps
hold buffers (tree + ECO)                       n/a                        1,427 + 217
placed cells (top logic)                        14,176                     13,953
==============================================  =========================  ===============================

The top's DRC markers lie almost all inside the engines at their pin edge (y = 170 to 192 um of the top), from
the same pin jogs as the engine's own; the M6.W.2 markers of R17 are gone with the new grid's stacks.
The LVS shorts are the engine's own shorts in its eight copies.
The VSS drop's worst point is the first trunk repeater on the west strip, an SLVT BUFx12f.

Not run in R21: ``make signoff`` from a clean checkout, the views of ``make views``, and an ECO repair round on
the engine.
