.. ============================================================
.. integration.rst  Hand-off views and chip integration notes
.. ============================================================

=================================
TDEC Cluster Integration Notes
=================================

1. Design
=========

``tdec_cluster`` is delivered as a hard block for the chip's top level.
It contains eight hardened ``tdec_engine`` partitions and the shared top logic, and is laid out on ASAP7 with
signals on M1 to M7 and its power mesh on M8 and M9.
Its ports, formats and registers are specified in ``doc/interface.rst``, and its floorplan, power grid and clock
plan in ``doc/physical.rst``.

2. Outline and Pins
===================

The block is 737.28 um wide and 368.64 um tall (aspect ratio 2:1, 271,790 um2), placed in orientation R0 with
its origin at the southwest corner.
Its signal pins are on M4 on the west and east edges, eight M4 tracks (0.384 um) apart and 0.192 um deep, as
``doc/physical.rst`` section 3.2 lists them.
``core_clk`` is the lowest pin of the west edge, 1.45 um above the southwest corner, and ``reg_clk`` sits above
the input streams on the same edge.
The supply pins are the M9 straps of section 4.
Every port, with its clock, direction, width and budget in each mode, is given in ``doc/interface.rst``
section 1.
The budgets count from the mean clock arrival at the block's own registers, so the chip's tree must deliver
``core_clk`` and ``reg_clk`` to the pins with no other relation to the block's internal insertion delay.

3. Views
========

``make views`` builds the hand-off views of both levels from a clean checkout into ``build/views/``.
The engine's views are needed only to read the cluster flat.

===================  ===================================================  ===================================
View                 File                                                 Source
===================  ===================================================  ===================================
layout               ``tdec_cluster.gds`` (engines merged),               routed databases, streamed by
                     ``tdec_engine.gds``                                  KLayout
abstract             ``tdec_cluster.lef``, ``tdec_engine.lef``            ``write_abstract_lef``, obstructions
                                                                          rewritten (below)
timing               ``tdec_cluster_{slow,typical,fast}.lib``,            ``write_timing_model``, one session
                     ``tdec_engine_{slow,typical,fast}.lib``              per corner
netlist              ``tdec_cluster.v``, ``tdec_engine.v``                routed databases, without fill
parasitics           ``tdec_cluster_{SS,TT,FF}.spef``,                    OpenRCX on the routed databases
                     ``tdec_engine_{SS,TT,FF}.spef``
constraints          ``tdec_cluster_{func,shift}.sdc``,                   the committed SDC of each mode
                     ``tdec_engine_{func,shift}.sdc``
===================  ===================================================  ===================================

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction.
The timing views are written from an SDC without ``set_driving_cell``, so no arc contains a port driver's delay.
Each corner's view is written in a session of its own, because a session with several corners gives every view
the slow corner's clock-to-output delay.
The timing views cover the functional mode (``func.sdc``) only; shift timing is signed off inside the block.
Timing and power figures rest on the SRAM macros' views, which exist at the typical corner only and are used at
every corner, so they are estimates.

The top's abstract obstructs M1 to M6 over the whole die and M7 everywhere except an opening 0.096 um wide on
every reserved track (section 7), and M8 and M9 over the whole die, where the mesh and its pins run.
The engine's abstract obstructs M1 to M5 over the whole die, with M5 starting 0.2 um above the south edge so that
its pins are reached from outside.

The table states which check judges each view.

===================  ==============================================================================
View                 Judged by
===================  ==============================================================================
top GDS              ``signoff`` drc, lvs and the GDS checks of the top
engine GDS           ``signoff`` at the engine's level, and inside the top's GDS
engine LEF           ``signoff`` macros at the top (LEF against the engine's layout)
top LEF              ``make lef-reserved-tracks`` (openings against the track grid and the routed
                     M7 shapes); pins and the M1 to M6 obstructions are not judged by any check
engine Liberty       ``signoff`` at the top, which times the engines through them; the ``rebuilt``
                     comparison is not configured
top Liberty          no check judges it
netlists, SPEF       ``signoff`` equiv, rtl and parasitics at each level (on its own rebuild)
SDC                  ``signoff`` sdc, constrained and exceptions at each level
===================  ==============================================================================

4. Power
========

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide and 2.56 um apart, in groups of VDD, VSS, VDD and VSS
that repeat every 12.032 um.
The chip must feed them from a bump array no coarser than the one assumed in the block's IR analysis:

=========================================  ===================================================
Item                                       Assumed value
=========================================  ===================================================
bump grid                                  40 um square, first bump at (20, 20) um
supply assignment                          VDD and VSS alternating in a checkerboard
pad                                        16 um square, over the M9 straps of its net
feed points in the analysis                every 4 um along each M9 strap of the net under a pad
=========================================  ===================================================

``scripts/bumps.tcl`` writes the feed points into ``signoff/tdec_cluster.bumps.toml`` from the top's database.
The analysis loads each engine with the total power of its own sign-off run.
The static drop budget of 2.5% of the supply is shared as 1.0% inside each engine and 1.5% in the top.
In run R54 the top dropped 0.735% (VDD) and 0.936% (VSS) and the engine 0.644% and 0.697%, so the block uses
1.379% and 1.633% of the chip's 2.5% (``make ir-sum`` on R54, as on R50; run R44: 1.392% and 1.798%).
The top's M8 runs only over the engines, and short M8 links join the M9 straps of the strips and channels to
the mesh over the nearest engine.

5. Clocks and Resets
====================

``core_clk`` (1,111 ps) enters at the southwest corner and ``reg_clk`` (5,000 ps) on the west edge.
The block's own tree balances every register of the cluster, the engines' registers included, so the chip's
tree needs only to reach the two pins.
The insertion delay from each pin to the registers is stated in the timing views.

The table gives the clock arrival as delivered by run R54 (``make clock-flat`` on the routed levels), measured
flat from the corner pin over every register and SRAM clock pin.
Insertion at SS misses the block's own target of 600 ps, and skew at FF its 100 ps, as ``signoff/pending``
lists; at FF the near engine columns, behind their delay buffers, arrive before the far ones.

==========================================  =================  =================
Figure                                      SS                 FF
==========================================  =================  =================
``core_clk`` insertion, engine registers    697 to 740 ps      468 to 551 ps
``core_clk`` insertion, top registers       680 to 737 ps      429 to 527 ps
``core_clk`` insertion, SRAM clock pins     646 to 696 ps      437 to 518 ps
``core_clk`` skew, registers                60.6 ps            122.0 ps
``core_clk`` skew, registers and SRAMs      93.7 ps            122.0 ps
``reg_clk`` insertion, top registers        77 to 116 ps       48 to 71 ps
==========================================  =================  =================

Both resets are asserted and released through synchronizers in their own clock domain, so every output changes
only after a clock edge.
A reset must stay low for at least the number of cycles given in ``doc/interface.rst``, with its clock running.

6. Test
=======

Scan uses 138 chains, 16 in each engine and 10 in the top logic, with ``scan_en`` and ``test_mode`` at 1 in
shift and both clocks at 10 ns.
Chain ``scan_in[137]`` holds the ``reg_clk`` registers and every other chain the ``core_clk`` registers.
In functional mode ``scan_en`` and ``test_mode`` must be tied to 0.

7. Routing Rules at the Chip
============================

Every fourth M7 track of the block, counted from the first track at the west edge, is left free over the whole
block for the chip's own wiring.
The abstract blocks M1 to M7 elsewhere, and M8 and M9 where the power mesh runs.
