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
