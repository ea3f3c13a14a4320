.. ============================================================
.. physical.rst  Floorplan, pins, power grid and clock plan
.. ============================================================

==========================
TDEC Physical Design Plan
==========================

1. Design
=========

The cluster is built in two levels.
The engine (``tdec_engine``) is synthesized and placed on its own, and its abstract LEF and timing models stand
for it in the top level (``tdec_cluster``), which places eight copies in two rows about a west-east spine.
Both levels use the ASAP7 kit with LVT cells first and SLVT cells where synthesis or repair picks them.
Timing is reported at SS (0.63 V, 100 C) with the constraints of section 7.

Synthesis runs in OpenROAD-flow-scripts up to its netlist.
Every later stage is an OpenROAD script of the project that reads the previous stage's database and writes
its own under ``build/LEVEL/``.

=========  ====================================================================  ===================
Stage      Work                                                                  Database
=========  ====================================================================  ===================
synthesis  Yosys with inferred clock gates, SRAMs and the engine as black boxes  ``synth.v``
floorplan  netlist, scan flops and clock-gate test enables, die, rows, tracks    ``floorplan.odb``
pins       pin placement                                                         ``pins.odb``
macros     macro or engine placement, keep-outs, taps                            ``macros.odb``
pdn        power grid and its checks                                             ``pdn.odb``
place      rules, port buffers, tie cells, timing-driven global placement,       ``global.odb``
           scan stitching
detail     electrical repair, detailed placement, checks and reports             ``placed.odb``
abstract   engine LEF, and Liberty at SS, TT and FF, in ``views/``                ``tdec_engine.lef``
=========  ====================================================================  ===================

The top's synthesis takes the engine's views written from its placed database, in ``views/placed/``; the
top's layout stages and its sign-off take the routed engine's views in ``views/`` (or, with
``ENGINE_VIEW_SOURCE=cts``, views of the engine's tree database written there).

The detail stage runs in a session of its own, because the resizer does not see the scan nets that the
stitching joins in the placement session.
In the engine the pins stage runs after the grid (macros, pdn, pins), because its pins follow the macros and the
supply straps (section 2.3).

2. Engine Floorplan
===================

2.1 Size
--------

The engine is square.
Its utilization is the area of the standard cells and taps and of the 21 macros over the core, and the target is
52%.
The core side is derived from the netlist after the scan swap, with 1% of the cell area added for taps:

    core side = sqrt((1.01 A_cells + A_macros) / 0.52)

The die adds a margin of 1.08 um (four rows) on each side for the ends of the supply straps, and is rounded up to
a multiple of 3.84 um, so that the engine's tracks from M4 to M9 and its supply straps stay on the top's grid in
either orientation.
The first full synthesis gave the figures below, so the side is 172.80 um rather than the 165 um first estimated.
The difference comes from the cell area (5,060 um2 against 4,200 um2 estimated).

========================================  ==============
Quantity                                  Value
========================================  ==============
cell area after the scan swap             5,059 um2
macro area                                9,925 um2
core side from the formula                170.0 um
die side                                  172.80 um
core                                      170.64 um
========================================  ==============

2.2 Macro Placement
-------------------

The macros are found by their master name and instance path and placed by ``flow/tdec_engine/macros.tcl``.
Every macro has its pins on its west edge on M4 in orientation R0, and on its east edge in MY.
Each pin edge faces a channel of logic at least 4 um wide, where its hold buffers and pin registers go.

M1 to M4 are blocked over every macro and M5 runs north-south only, so no horizontal wire can cross a macro.
The macros therefore stand against the core edges with their pins facing inwards, and the logic keeps the
middle of the engine in one piece.
A first placement with the banks and channel buffers in the middle of the engine left only a 13 um gap for every
horizontal wire between the two SISOs, and global routing overflowed on 72,000 gcell edges (run R1 in
``runs/runs.rst``).

The three channel buffers and the two seed stores, each 16.72 um wide, form the west and east walls.
Two channel buffers stand on the west edge (MY), and the third with the two seed stores on the east edge (R0),
so their pins face the middle.
Stacked wall macros stand 0.48 um apart: abutting, the M4 wire to an upper macro's first pin, 0.048 um above
its lower edge, kept no spacing to the lower macro's obstruction, which left three of run R24's seven routing
violations (trial R28 routed none there).
The gaps must leave rows above the east wall, whose straps reach the grid only through those rows' rails; with
0.96 um gaps none were left and the straps over the wall lost their supply (PSM-0069), so the script stops if
fewer than two rows remain.
The register files stand along the north and south edges, eight in each row, and every pin edge faces a channel
of its own, where its pin registers and hold buffers go.
The west half of each row is R0 and the east half MY, so the two middle macros stand back to back and each end
macro faces the wall beside it.
Eight banks stand along the north edge.
The other four banks stand in the middle of the south edge, with SISO1's two stacks west of them and SISO2's
east of them.
The engine's pins on the south edge reach the logic over the south row on M5.

A channel's width follows from the pins that leave through it.
M3 and M5 give about 48 vertical tracks per um, and the 70.2 um that each row leaves between the walls carry
1,900 macro pins: eight pin edges of about 210 pins, and in each end channel also about 110 pins of the wall
macros beside it.
Each channel therefore gets about 27 pins per um, so pins take about 56% of its vertical tracks, a little over
the half that the plan aims at; a wider share does not fit inside the locked outline.
In runs R15 and R17 two pin edges faced one 7.40 um channel in the middle of each row, and 466 of the detailed
router's 758 violations stood there.

The channels carry the macros' pin wires, not logic.
M1 to M4 are blocked over the macros and the engine routes on M2 to M5, so a cell in one channel reaches a
cell in the next channel of its row only round the row's inner end, 60 to 70 um away, while the placer sees
the two 8 to 17 um apart.
In trial R23 the placer put connected cells in neighbouring channels, and global routing ended with 1,250 of its
1,438 overflow items on M2 and M4 across the macros, where the detailed router left 271 shorts.
Every channel of both rows, the end channels included, is therefore a hard placement blockage from the core's
edge to the taller of its two macros during global placement and the first legalization (``macros.tcl``;
``detail.tcl`` removes them).
The clock tree's buffers for the SRAMs' clock pins and repair buffers may then still stand beside the pins;
with the channels closed to them as well, the tree's SRAM buffers stood up to 35 um from their pins and the
registers' tree was delayed to 472 ps to match (trial R24).
From placement on, a port's net keeps only its port buffer (the nets carry the do-not-touch flag): the tree
stage's hold repair had put buffers on input nets at the pins' end, in the channels, and those nets crossed the
banks.
Legalization in the engine reaches 60 um up and down, since cells that placement leaves at the pins lie up to
130 rows from the nearest row in front of the south row.

The sizes below follow from the macro sizes and the 172.80 um die.

========================================  ==============
Item                                      Value
========================================  ==============
west and east walls, width                16.74 um
north row, eight banks                    y 138.10 to 171.70 um
south row, eight register files           y 1.10 to 34.70 um
inner channel (one pin edge)              7.76 um
end channel (pin edge and wall pins)      11.82 um
logic area between the rows               about 136 x 103 um
keep-out around every macro (rows cut)    1.08 um
========================================  ==============

The macro script stops with an error if a row does not fit between the walls or the east wall runs past the
core.

2.3 Pins
--------

Every engine pin is on the south edge, which faces the spine.
The pins are on M5 tracks, 0.024 um wide and 0.192 um deep, at least three tracks (0.144 um) apart.
They stand only over the south row's macros, at least 2.0 um from a macro edge that holds the macro's pins,
0.5 um from its other outer edges, and at least 0.144 um from the centre of every M5 supply strap, so each
pin's net runs straight north on its own track over a macro.
In trial R23, with 0.5 um from every edge, the nets of the pins 0.5 to 1.3 um west of bank 10's pin edge met the
bank's own pin access below the bank and left 40 of the 351 router violations and most of the LVS shorts there.
In run R21 the pins stood in one column at 0.192 um pitch, which crossed three channels and put some pins under
straps, and 484 M4 shorts remained at sign-off where their nets jogged below the macros.
The pins are therefore placed after the grid, from the macros and straps that the stage finds.
``core_clk`` takes the track nearest the middle of the edge, over the back-to-back pair of banks.
The load stream arrives from the west along the spine and the frame stream leaves to the east, so the pins are
grouped as in the table below, in order from west to east.

==================  ====================================================================
Group               Pins
==================  ====================================================================
west of the clock   ``ld_data``, ``ld_valid``, ``ld_desc``, ``ld_last``, ``ld_err``,
                    ``core_rst_n``, ``test_mode``, ``scan_en``
clock               ``core_clk``
east of the clock   ``ctl_busy``, ``ctl_stat_clear``, ``ctl_iter_max``, ``hd_req``,
                    ``hd_grant``, ``hd_credit``, ``hd_valid``, ``hd_last``, ``hd_keep``,
                    ``hd_user``, ``hd_data``
scan                ``scan_in[i]`` and ``scan_out[i]`` in the free slots nearest the
                    middle of the i-th of sixteen strips, west to east
==================  ====================================================================

The port buffers and the registers next to the functional ports are fenced, for global placement only, into a
band 8.1 um tall just north of the south row over the pins' span, so that their nets cross the row straight on
M5 (``flow/tdec_engine/place.tcl``, trial R23).
The fence is removed before detailed placement, which crashes on it.

2.4 Power Grid
--------------

The grid has M1 and M2 rails on every row and M5 straps, and the M5 straps are the engine's supply pins.
The top reaches them from M8 through via stacks whose M7 pads must miss the top's reserved M7 tracks (section 5).
Those tracks repeat every 0.256 um from x = 0.016 um, and every engine origin at the top is a multiple of
0.256 um, so each strap is centred midway between two reserved tracks.

==========================  ============================================================
Item                        Value
==========================  ============================================================
rails                       M1 and M2, 0.018 um, on every row boundary
M5 straps                   0.12 um wide, VDD and VSS 2.56 um apart, pitch 5.12 um
strap centres               x = 0.144 um + n x 0.256 um
macro supply                the M5 straps cross every macro and drop onto its M4 bars
==========================  ============================================================

The narrowest macro is 8.36 um wide, so at least one strap of each supply crosses every macro.
The core has no M4 straps.
An M4 strap of either net blocks the M2 to M5 via stacks of the rails beside it, and pdngen then leaves rails
in the channels between macros unconnected (PDN-0179).
M4 is therefore kept for signals and for access to the macro pins.
The via stacks from M2 to M5 have three V2, two V3 and two V4 cuts each.

A rail inside a channel is cut at both keep-outs, and the strap pitch can leave one of its nets fed from one
end only.
In run R17 the worst drop of both nets (1.30% on VDD, 0.92% on VSS) stood at clock leaf buffers about 4 um from
the only strap of their net in such a channel, while fewer than 60 of the grid's nodes dropped more than 0.7%.
The stage therefore adds an M5 strap, with the grid's own via stack, near the far end of every rail that runs
more than half a pitch (2.56 um) past its last strap of the same net, 26 such straps in all.
These straps are not supply pins.

An M5 strap that runs less than 1 um in front of a macro's pin edge takes the tracks by which the pins' wires
leave on M5.
In runs R24, R27 and R28 the VSS strap at x 111.248 um, 0.34 um in front of the pin edges of banks 5 and 11,
went with four M4 shorts at those pins, where the router reached them from M5 over the macro and ran M4
through the macro's supply bars.
Such a strap is cut along the macro and its keep-out, where no rail crosses it and no via stands on it (nine
cuts, ``pdn.tcl``).
Trial R29 routed with one of those shorts left (bank 5, rdata[61]), so the strap was not the whole cause.

The stage checks that every supply pin is connected and runs ``check_power_grid`` on both nets.

3. Top Floorplan
================

3.1 Outline
-----------

The outline holds eight engine slots of side E in two rows of four, north and south of the spine.
With channels c between the engines of a row, the spine s, edge strips w on the west and east and margins m on
the north and south,

    width  = 2w + 4E + 3c
    height = 2m + 2E + s

and the outline is 2:1 when 2w + 3c = 2s + 4m.
Every value is a multiple of 0.96 um and every engine origin in x a multiple of 3.84 um, so tracks and straps
of the engines line up with the top.
The channels stay within the 12 um limit.

=======================  ==================
Item                     Value
=======================  ==================
engine side E            172.80 um
channel c                7.68 um
spine s                  11.52 um
edge strip w             11.52 um
margin m                 5.76 um
outline                  737.28 x 368.64 um
=======================  ==================

Engines 2k and 2k + 1 share column k, north and south of the spine, so one spine pipeline stage serves a pair.
North engines are R0 and south engines MX, so all engine pins face the spine.
A slot without an engine stays empty.
The spine holds the spine pipeline, the channels hold repeaters, and the edge strips hold the dispatch front
end, the register block and the collector.
The flops of the output reset synchronizer, whose output gates ``m_axis_hd_tvalid``, are fixed on the rows at
the east end of the spine, because the placer would otherwise pull them to ``core_rst_n`` on the west edge.
Synthesis keeps every synchronizer flop apart, since two synchronizers of one signal are equal registers that
would otherwise be merged.

3.2 Pins
--------

The top's pins are on M4 tracks, eight tracks (0.384 um) apart, 0.192 um deep.
The table lists the groups from south to north.

============================  ====  =============================================================
Group                         Edge  Position
============================  ====  =============================================================
``core_clk``, ``core_rst_n``  west  lowest slots, ``core_clk`` 1.45 um above the southwest corner
``scan_en``, ``test_mode``,   west  below the input streams
scan ports
input streams                 west  centred on the spine
register port, ``reg_clk``,   west  above the input streams
``reg_rst_n``
hard-decision output          east  centred on the spine
============================  ====  =============================================================

3.3 Power Mesh
--------------

The top has M1 and M2 rails, M9 straps over the whole die and M8 straps over every engine.
The M8 straps drop onto the engines' M5 pins, and the M9 straps reach the top's rails, both by via stacks whose
M6 and M7 pads miss the reserved tracks.
Every rail meets every M9 strap of its net in a stack two cuts wide (one at V5), with the cuts 0.100 um apart,
so the M6 and M7 pads (0.154 and 0.132 um) keep the M7 spacing to both reserved tracks beside the strap's centre
line.
The engine grid has no halo, because in run R17 the halo took the stacks off the spine's outer rails.
M8 stays off the top's own rows, since an M8 strap along the rails would stop every stack of the other net's
rails under it.

The rail pieces in a channel between two engines have no way up but a strap inside the channel.
The M9 straps therefore run in groups of VDD, VSS, VDD and VSS 2.56 um apart, and the group pitch divides the
engine pitch (E + c), so the first pair of a group stands in the middle of every channel and of both edge strips.

A strap over a strip or a channel meets no M8, and unless a bump covers it, it reaches the mesh only through the
spine's rails (run R21: VSS 1.72% on the west strip, whose VSS strap lies 2 um west of the nearest bump).
Short M8 links, 0.2 um tall and one every 5 um along the engine rows, therefore join each such strap to the
nearest strap of its net over an engine.
Over the top's rows a link lies on a rail of its own net, between the other net's stacks, and joins the strap
through that rail's stack; over the engine it lies in a gap between the engine's M8 straps and lands on the
strap with two of the rail stacks' V8 vias.
Run R22 placed 840 links and dropped 0.697% (VDD) and 0.798% (VSS).

==========================  ============================================================
Item                        Value
==========================  ============================================================
M9 straps                   1.6 um wide, 2.56 um apart, VDD, VSS, VDD, VSS
M9 group pitch              180.48 / 15 = 12.032 um
M8 straps, over engines     0.8 um wide, VDD and VSS alternating 1.28 um apart
M5 to M8 stacks             at most 8 rows of cuts 0.078 um apart (M6 pad within 0.64 um)
rail stacks                 two cuts 0.100 um apart, on every rail and M9 strap of its net
supply pins                 M9
==========================  ============================================================

The stage stops if any supply shape on M6 or M7, via pads included, comes within the M7 spacing rule of a
reserved track, or if any M6 supply shape is taller than 0.64 um.
The M6.W.2 markers of run R17 were the 1.536 um tall M6 pads of 14-row M5 to M8 stacks.

The top's IR analysis is fed at the bump array of the integration notes (``doc/integration.rst`` section 4), not
at every strap, and each engine is loaded at its M5 supply pins with the full power of the engine's own sign-off
run, macros and cells (``[power] macro_mw`` in ``signoff/tdec_cluster.toml``), since the engines' Liberty views
state no power; run R17's top analysis had loaded them at 0 W.
The engine's abstract writes each M5 supply strap as 2.56 um pieces of one pin, because the analysis draws a
block's current at the middle of each pin shape.
A top run in which an engine carries no load is not a valid IR result, and the summed drop of both levels is
held to 2.5% by ``make ir-sum``.

4. Clock Plan
=============

``core_clk`` enters at the southwest corner of the top and at the middle of each engine's spine edge.
The insertion delay budget is 320 ps in the top and 280 ps in the engine.
Clock nets are routed on M4 and M5 in the engine and on M6 and M7 at the top, and delays are estimated with the
trunk layer's own resistance (M5 in the engine, M7 at the top) instead of the platform's average clock wire.

Registers with a common enable are clock gated by an ICG, which synthesis infers as ``ICGx1_ASAP7_75t_L`` for
groups of four or more and the engine's tree stage resizes.
The floorplan stage joins the SE pin of every inferred gate to ``scan_en``.
The engine has one level of clock gating.
Its idle condition is part of the enables of the units that never load while the engine is idle (the two SISOs
with their stacks and seed stores, the QPP generator and the extrinsic store), and the RTL asserts in every
bench run that none of them is enabled while idle.
The pin, descriptor, control, channel-buffer and read-out registers keep their own enables, because they load
while the engine is idle.

4.1 Engine Tree
---------------

``flow/tdec_engine/cts.tcl`` builds the engine's tree in seven steps.

1. Every clock gate becomes ICGx2 SLVT.
2. A gate of more than 500 registers is split into clones of at most 400, each over one vertical strip of its
   registers and placed in the strip's middle. The largest group, 2,606 registers on the SISO step enable, is
   spread over seven gates.
3. A BUFx16f root buffer is placed at the clock pin, so the port drives one short net.
4. The tree builder builds the tree from SLVT buffers (BUFx16f, BUFx12f, BUFx8, BUFx4), with leaf clusters of
   at most 30 flops within 25 um, and estimates clock wires with M5's resistance (19 ohm/um), not the
   platform's average of 51 ohm/um. Gates and buffers share one threshold voltage, so that gated and free
   branches scale alike between SS and FF. The builder adds no dummy loads, because a leaf net with a dummy
   buffer counts as a trunk under the layer rule while global routing gives it signal layers.
5. The registers behind each clock gate, and the free ones, form groups whose mean arrivals the tree builder
   leaves up to 100 ps apart. Every group is padded to the latest group's mean by a buffer chain behind its
   gate, or in front of the subtrees that hold only its registers.
6. A flop that the tree builder left on a branch net, more than 25 um from the net's driver, gets a leaf buffer
   of its own beside it: u_chanbuf.ram_ce[1] hung 68 um from its driver in runs R24 and R27 and read 70.0 ps of
   clock slew at TT against 60 ps.
7. Each SRAM subtree is moved, through a carrier buffer of its own, to the tap of the tree that clocks the
   SRAMs about 40 ps ahead of the registers' mean arrival, so that hold at the macros' inputs is met without
   chains of hold buffers. The first choice assumes 20 ps for the carrier; up to three passes on measured
   arrivals then move a subtree that comes more than 10 ps late one tap up, and pad one that comes early by a
   pad's delay. A pin still over 20 ps late inside a shared subtree gets a buffer of its own from its carrier's
   tap. With the assumed delay alone, trial R29's SRAM pins came 320 to 415 ps against registers at 374 ps
   (mean lead 8.7 ps) and the level used 4,492 hold buffers; on the same placement the measured passes gave a
   mean lead of 45.5 ps (pins 248 to 303 ps) and the tree stage's hold buffers fell from 2,290 to 1,319.

Scan chains are stitched group by group (section 6), so that shift paths seldom join two groups, whose clock
paths part above the gates where common-path pessimism removal gives no credit.

In run R21 the routed engine's mean register insertion is 267.4 ps at SS, within the 280 ps budget (R17:
404 ps with the idle gate).
The register skew is 165.9 ps, and the port registers' mean arrival 366.7 ps: one leaf buffer at the south edge
clocks 30 port registers spread across the south row's macros, with 318 ps of slew at TT.

4.2 Top Tree
------------

``flow/tdec_cluster/cts.tcl`` builds the top's core clock as a trunk placed by script, and the tree builder
adds only local trees.

1. A BUFx12f SLVT root buffer stands at the ``core_clk`` pin in the southwest corner.
2. SLVT repeaters stand at equal steps of about 100 um north along the west strip and east along the spine, to
   the farthest engine column. Their positions are computed from the pins and the engines found in the
   database.
3. Each engine column gets a BUFx12f tap on the spine. The nearer columns get SLVT delay buffers behind their
   tap, and the last one is sized to trim, so that the eight engine pins arrive together at SS. Each nearer
   column is set later than the far one on the estimate by a lead measured on a routed trial (below).
4. The top's registers are grouped into regions of 90 um. Each region has a root buffer fed from the nearest
   trunk point, and ``clock_tree_synthesis -clk_nets`` builds the local trees below the region roots and the
   clock gates only. ``reg_clk`` gets a root buffer and a tree of its own.
5. Leaf buffers are moved to the middle of their registers, and delay buffers bring every group to the
   engines' pin arrival plus the engine's mean insertion delay (``tdec_engine_clock.txt`` beside the views).

In run R21 the engines' registers arrive 665 to 896 ps after the corner pin at SS, and engines 6 and 7 62 ps
after engines 0 and 1: the routed trunk is slower, and its delay cells scale differently, than the placement
estimate by which the taps were balanced (331 to 339 ps at the engine pins).
The top's own registers arrive at 667 to 777 ps.

The tree stage estimates clock wire with figures measured on run R22's routed trunk, 17.5 ohm and 0.200 fF per
um, not with M7's 12.5 ohm and 0.147 fF.
The spine's M6 is shared with the grid's via stacks and carries 6,000 to 8,000 um of wire in each micron of the
spine's height, so the routed trunk changes track over M5 and M7 every few microns.
In R22 the tree stage had the engine pins within 1.7 ps at 334 ps on the old estimate; extracted, they came at
341, 388, 407 and 446 ps from west to east at SS.
On the measured figures trial R25 (on R23's engine) had them within 8 ps at 440 ps on the estimate and at 410.6,
449.2, 468.5 and 477.9 ps extracted (the flow's own extraction, which gave R22's figures to 0.1 ps): the delay
buffers are faster than that estimate and the trunk still slower.
The nearer columns are therefore led on the estimate by 84, 36 and 11 ps, R25's shortfalls scaled by the
estimated over the extracted delay of one buffer.
In run R26 (on R24's engine) the leads overshot: the columns came at 500.8, 470.9, 448.2 and 443.0 ps from the
west, the near ones 91 ps later than in R25 and the far one, which the leads do not touch, 35 ps sooner, since
its trunk routed differently.
A trunk whose wire delay moves by 35 ps between two routings of one placement cannot be balanced within 20 ps
on an estimate; the pins need balancing on the routed database (an ECO of the delay buffers behind the taps
on extracted parasitics), or a trunk track that routes the same each time.
The leads are now 45, 18 and 7 ps, interpolated between R25 (no leads, columns early) and R26 and R27 (leads of
84, 36 and 11 ps, columns 57.7, 27.9 and 5.1 ps late); with them, run R41's extracted engine pins came at 448.8
to 463.9 ps before its ECO round (``runs/eighth_pass.rst``).

A region's delay buffers go behind its tap, and the first of them drives the region's feed net, with its clock
gates, its root buffer and the feed's repeaters.
That first buffer has the tap's master (BUFx12f): a BUFx2 there drove up to 19 loads over 80 um in run R27 and
took 77 to 87 ps at SS and 26 to 36 ps at FF, so the groups behind it came late and, at FF, out of step with
the groups fed through the trunk's wire.

The ECO stage now does the first (``flow/tdec_cluster/eco_clock.tcl``, inside the repair round of
``flow/common/eco.tcl``).
On the routed top's extracted parasitics it measures the delay of one delay buffer (the mean over the
tree's own, 19.3 ps at SS and 9.8 ps at FF on R27), reads each column's engine pins and the number of delay
buffers behind its tap, and plans every column down to the latest arrival that the column with the fewest
buffers to spare can reach.
Each register group (a region root, or a clock gate on a region feed) is then planned to the engines' mean
register arrival, the planned engine pins plus the engine's own mean insertion, and the groups that hold port
registers to the same target at SS and to their common mean at FF.
The port registers' groups are then refined one at a time on the worst error over all port registers, each
corner against its own mean as the sign-off check measures it, with the SS mean held within 15 ps of the
register target: on R41's routed top a group with no buffer to take out (region 8) otherwise set the worst
error, 60.0 ps at FF against 55.55 ps, and the refined plan predicts 48.7 ps.
The delay buffers (cells) scale by about 1.9 from FF to SS and the trunk (mostly wire) by 1.4, so the groups
near the corner pin, behind long chains, come early at FF; only a feed for the western regions made of the
trunk's own stages would keep both corners together.
The plan is computed rather than re-timed, since a net whose pins change loses its extracted parasitics, and
is applied once; only the nets of the changed buffers are routed again, so the trunk keeps the wires it was
measured on.

The trunk and feed nets carry a rule of double spacing at the default width on M6 and M7.
The kit's width table for these layers allows 0.032 um and then 0.160 um, so a double-width wire of 0.064 um is
not legal, and global routing with a 0.160 um rule on the trunks stopped with an internal error (GRT-0228,
``runs/second_pass.rst``).

5. Manufacturability Rules
==========================

``flow/common/rules.tcl`` applies the three rules at the start of placement, without changing the kit.

=================================  ===================================================================
Rule                               Implementation
=================================  ===================================================================
clock trunks on M4-M5 (engine)     ``set_routing_layers -clock`` on every clock net, trunks included;
and M6-M7 (top)                    signals on M2-M5 in the engine and M2-M7 at the top
one site of padding on each side   every core master with five or more signal pins, counted in the
of large cells                     libraries (182 masters, scan flops included)
every fourth M7 track of the top   a routing obstruction one wire wide on every fourth M7 track from
blocked                            the first one at x = 0.016 um, over the whole height of the die
=================================  ===================================================================

6. Scan
=======

The floorplan stage rebuilds every ``DFFHQN`` flop as the ``SDFH`` flop of the same drive under the same name,
since ``scan_replace`` crashes on this kit.
``SDFH`` has only QN, so a chain inverts at every stage.
The reset synchronizers' flops have no scan twin and stay off the chains.
After global placement, ``flow/common/scan_stitch.tcl`` orders each clock domain's flops into chains by location.
The flops are cut into strips of equal count along the edge that holds the scan ports, one strip for each chain
in the order of the ports.
Within a strip the flops are taken group by group, a group being the flops on one clock net at that point (one
gate's output, or the ungated clock), the groups in order of their mean distance from that edge and each group's
flops in order of their own.
A chain visits every other flop of that order on the way out and the rest on the way back, so both its ends lie
near its ports.
The engine's ports are on its south edge, so its strips run from west to east.
The top's ports are on its west edge, so its strips run from south to north and each chain crosses the die and
comes back.
This keeps the path from a chain's last flop to ``scan_out`` short, which is timed in ``func`` as well.
A chain never ends on a synchronizer's first stage.
Ports without a buffer get one, so every switching port has a buffer.

=================  ================  ==================================================
Level              Chains            Domain
=================  ================  ==================================================
engine             0 to 15           ``core_clk``
top                16e to 16e + 15   engine e
top                last 10 but one   ``core_clk`` of the top logic
top                last              ``reg_clk`` (register bridge)
=================  ================  ==================================================

The engine has 6,131 flops, so its sixteen chains hold at most 384 flops each, within the limit of 400.
Twelve chains, the first plan, would have held 511.

Two checks of the project cover the chains.
``scripts/scan_chains.tcl`` traces every chain in OpenROAD from a netlist or a database, through buffers,
inverters and the engines' scan pins, and prints each chain's length, polarity, clock domain and partition.
It fails if a chain is broken or holds more than 400 flops, if a scan flop is on no chain, if a chain mixes clock
domains or partitions, or if a chain ends on a synchronizer's first stage; ``check_floorplan.tcl`` runs the same
trace.
``scripts/scan_shift.sh`` simulates the netlist in shift in Verilator, with ``test_mode`` and ``scan_en`` at 1,
both clocks at 10 ns and the resets inactive, and at the top the top netlist with eight copies of the engine
netlist.
A pseudo-random sequence is shifted into every ``scan_in``, and each ``scan_out`` must repeat it after exactly
the traced number of flops, inverted when that number is odd.
The targets are in ``scripts/checks.mk``: ``scan-chains-engine``, ``scan-chains-cluster``,
``scan-shift-engine``, ``scan-shift-cluster`` and ``scan-selftest``, which runs both checks on a damaged engine
netlist (one scan input opened, one flop bypassed) and passes only if both fail for that damage.
On the placed netlists all 16 engine chains and all 138 cluster chains flushed in 544 cycles.

7. Constraints
==============

Each level has one SDC file for each mode, ``func.sdc`` and ``shift.sdc`` in ``flow/LEVEL/``, in ps and fF.
They are arranged by clock and then by interface, and every exception carries its reason.
Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), which before the tree is
the clock itself.

=========================  =======================================  ==================================
Item                       func                                     shift
=========================  =======================================  ==================================
``core_clk``               1,111 ps, uncertainty 30 ps setup,       10,000 ps, same uncertainty
                           8 ps hold
``reg_clk`` (top)          5,000 ps, 100 ps setup, 8 ps hold        10,000 ps, same uncertainty
case analysis              ``scan_en`` = 0, ``test_mode`` = 0       ``scan_en`` = 1, ``test_mode`` = 1
engine ports               45% of the period outside, so 500 ps     4,500 ps each way
                           each way inside, 0 ps minimum
top ports on ``core_clk``  input 445 ps, output 555 ps              same
register port (top)        2,500 ps each way on ``reg_clk``         same
drivers and loads          ``BUFx2_ASAP7_75t_L``, 5 fF              same
derates                    5% early and late on cells and nets,     same
                           10% on the SRAM macros (typical view
                           only)
crossings (top)            ``set_max_delay -ignore_clock_latency``  10,000 ps each way
                           of one receiving period (1,111 ps to
                           ``core_clk``, 5,000 ps to ``reg_clk``)
                           and ``set_false_path -hold``
=========================  =======================================  ==================================

The top's last scan chain belongs to ``reg_clk`` and the other scan ports to ``core_clk``.
In the flow, placement loads ``func.sdc`` and then frees ``scan_en`` and ``test_mode``, so the scan enable gets a
buffer tree and shift paths are repaired with the functional ones.
The engine's abstract is written from ``func.sdc`` with ``abstract_views`` set, which leaves out the port drivers
that ``write_timing_model`` would otherwise count into every arc.

8. Flow, Checks and Results
===========================

8.1 Targets
-----------

``flow/Makefile.inc`` provides the targets below.
Every OpenROAD run uses four threads and ORFS runs with ``NUM_CORES=4``.

===================  =============================================================================
Target               Result
===================  =============================================================================
``engine-synth``     ``build/tdec_engine/synth.v``
``engine-global``    ``build/tdec_engine/global.odb``, placed globally with scan chains
``engine-place``     ``build/tdec_engine/placed.odb``, ``reports/placed.rpt`` and ``placed.png``
``engine-sdc``       both SDC files read on the placed engine, every name matched, ``func`` clean
``engine-check``     ``scripts/check_floorplan.tcl`` on the placed engine
``engine-abstract``  ``views/tdec_engine.lef`` and ``views/tdec_engine_slow.lib``, ``_typical``, ``_fast``
``engine-flow``      place, SDC and floorplan checks
``cluster-*``        the same for the top
===================  =============================================================================

Each stage stops with an error on a constraint that matches nothing, an unconstrained endpoint or other
``check_setup`` finding in ``func``, an illegal macro (unfixed, outside the die, off the grid or overlapping) or an
unconnected supply pin.

8.2 Floorplan Check
-------------------

``scripts/check_floorplan.tcl`` reads a placed database (``LEVEL``, and ``ODB`` to name another file) and the
rule settings of the flow, prints one line for each item and exits with 1 on any miss.

======================  ==================================================================
Item                    Requirement
======================  ==================================================================
utilization             engine: cells, taps and macros over the core, 52% within 2 points
outline                 engine square, top 2:1 within 1%
keep-outs               no row within 1.08 um of a macro
pin edges               engine: every macro pin edge faces 4 um of free core
orientation             engine: macros on the west core edge MY, on the east edge R0;
                        top: north row R0, south row MX
channels                top: no gap between engines wider than 12 um
pin sides               engine: all on the south edge; top: ``m_axis_hd_*`` east, the rest
                        west, ``core_clk`` within 5 um of the southwest corner
clock pin               engine: within 0.2 um of the middle of the south edge
layers                  pins and supply wires up to M5 (engine), signal pins up to M7 (top)
layer settings          signal and clock layer ranges of the rule step
chains                  at most 400 flops, every scan flop on a chain, one clock domain
                        for each chain
======================  ==================================================================

The check was seen to fail on a bad input: a copy of the placed engine in which the west seed store was turned
to R0 and moved back against the core edge gave two misses (``pin-edges`` and ``orientation``) and exit code 1.

8.3 Placed Results
------------------

The table gives both levels after detailed placement at SS, with parasitics estimated from placement and ideal
clocks: the engine with its macros at the core edges (run R3) and the top placed with the engine's pin strip
open (probe R9).
The runs that followed, through the clock trees and into routing, are in ``runs/runs.rst``.

=====================  ==================  ==================
Figure                 Engine (R3)         Top (R9)
=====================  ==================  ==================
die                    172.80 x 172.80 um  737.28 x 368.64 um
cells                  33,399              10,370
flops                  6,131               3,457
SLVT share of cells    7.6%                8.5%
utilization            52.2%               not a target
setup worst slack      +202.1 ps           see runs R5, R11
hold worst slack       +11.6 ps            see runs R5, R11
=====================  ==================  ==================

These are placement figures with ideal clocks, and the SRAM timing rests on their typical-only models, so they
are estimates.

8.4 Layout Checks
-----------------

The routed levels are held to the targets that sign-off does not judge by the project's own scripts in
``scripts/``, which print one PASS or FAIL line for each item with its figure and limit, and exit with 1 on any
failure or on an input that cannot be read.
``scripts/layout_checks.mk`` provides the targets, and ``make -k layout-checks`` runs them all.

=======================  ===================  ===========================================================
Target                   Script               Requirement
=======================  ===================  ===========================================================
``flat-timing``          ``flat_timing.tcl``  setup and hold slack not negative, flat, in ``func`` and
                                              ``shift`` at SS and FF
``clock-flat``           ``flat_timing.tcl``  ``core_clk`` insertion delay at most 600 ps from the corner
                                              pin and skew at most 100 ps over every register
``slvt-share``           ``layout_figures``   SLVT at most 32% of the standard cells, engine, top and flat
``utilization``          ``layout_figures``   engine 52% within 2 points
``outline``              ``layout_figures``   top 2:1 within 1%, every channel at most 12 um
``ir-sum``               ``ir_sum.py``        engine and top drop summed at most 2.5% on each supply net
``rule-report-engine``   ``rule_report.tcl``  no trunk shape off M4-M5, no padding violation, no M7 shape
``rule-report-cluster``  ``rule_report.tcl``  no trunk shape off M6-M7, no padding violation, no shape on
                                              a reserved M7 track
=======================  ===================  ===========================================================

Flat timing links both netlists in OpenSTA and reads the top's parasitics once and the engine's once for each of
the eight instances, with the top's SDC of the mode and the tree marked as built.
The SRAMs get the engine's 10% derate, which the top's SDC cannot name, and a loaded driver without parasitics
fails the run.
OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the sequential libraries are read from
a run-time copy without that condition, and registers behind gates are timed in ``shift`` too.
The clock check takes the late arrival of the rising edge at every register clock pin from the clock port,
without the SDC's derates, and lists the range of each engine and of the top logic.
The SLVT share counts core cells with a signal pin, and the limit applies to the count.
A channel is the gap from each side of an engine to the nearest engine facing it, or else to the core edge.
The IR sum adds the drop of each supply net from the ``ir`` check of both levels' ``report.json``.
The rule report traces the clock nets from the clock ports through buffers, inverters and the clock pin of clock
gates; a trunk shape outside the trunk layers counts unless it lies below them and within 1 um of a pin of its
own net, which covers the via stacks to the pins.
A padded cell counts when its neighbour in the row is closer than one site, fillers counting as empty sites.
Each check was seen to fail on a bad input: a lowered limit, a netlist without a clock tree, a copy of the top
with an engine moved 5 um east, a report with a summed drop of 2.52%, and database copies with a trunk segment off
its layers, a cell against a padded flop and a wire on a reserved M7 track.

8.5 Routed Results
------------------

The table gives both levels after detailed routing and the first full sign-off run (run R17), timed with
extracted parasitics and 5% derates; the top was laid out on the engine's tree views and timed with its final
views.
The SRAM timing rests on typical-only models, so paths through the SRAMs are estimates.

==============================  ====================  =========================
Figure                          Engine                Top
==============================  ====================  =========================
cells, placed                   39,089                14,176
utilization                     54.3%                 not a target
routing violations              847                   0
setup worst slack, func SS      +63.4 ps              -18.4 ps
hold worst slack, func FF       -8.6 ps               -294.3 ps
static IR drop                  VDD 1.30%             VDD 3.61%, VSS 12.61%
power, workload at TT           143.2 mW              see ``runs/second_pass.rst``
==============================  ====================  =========================

Every failed check is listed with its figure in ``signoff/pending`` and discussed in ``runs/second_pass.rst``.
