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

2. Views
========

``make views`` builds the hand-off views of both levels from a clean checkout into ``build/views/``.
The engine's views are needed only to read the cluster flat.

===================  =================================================  ======================================
View                 File                                               Source
===================  =================================================  ======================================
layout               ``tdec_cluster.gds``, ``tdec_engine.gds``          routed databases, streamed by KLayout
abstract             ``tdec_cluster.lef``, ``tdec_engine.lef``          ``write_abstract_lef``
timing               ``tdec_cluster_{slow,typical,fast}.lib``,          ``write_timing_model``, one session
                     ``tdec_engine_{slow,typical,fast}.lib``            per corner
netlist              ``tdec_cluster.v``, ``tdec_engine.v``              routed databases, without fill
parasitics           ``tdec_cluster.spef``, ``tdec_engine.spef``        OpenRCX on the routed databases
constraints          ``tdec_cluster_func.sdc``, ``tdec_cluster_shift``  the committed SDC of each mode
                     ``.sdc``
===================  =================================================  ======================================

The kit has one set of extraction rules, so one SPEF of each level serves every corner.
The timing views are written from an SDC without ``set_driving_cell``, so no arc contains a port driver's delay.
Each corner's view is written in a session of its own, because a session with several corners gives every view
the slow corner's clock-to-output delay.

3. Power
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

4. Clocks and Resets
====================

``core_clk`` (1,111 ps) enters at the southwest corner and ``reg_clk`` (5,000 ps) on the west edge.
The block's own tree balances every register of the cluster, the engines' registers included, so the chip's
tree needs only to reach the two pins.
The insertion delay from each pin to the registers is stated in the timing views.

The table gives the clock arrival as delivered by run R21 (``make clock-flat`` on the routed levels), measured
flat from the corner pin over every register and SRAM clock pin.
These figures miss the block's own targets of 600 ps and 100 ps, as ``signoff/pending`` lists.

==========================================  =================  =================
Figure                                      SS                 FF
==========================================  =================  =================
``core_clk`` insertion, registers           665 to 896 ps      up to 707 ps
``core_clk`` insertion, SRAM clock pins     610 to 763 ps      up to 576 ps
``core_clk`` skew, registers and SRAMs      285.7 ps           296.7 ps
``reg_clk`` insertion, top registers        78 to 117 ps       50 to 72 ps
==========================================  =================  =================

Both resets are asserted and released through synchronizers in their own clock domain, so every output changes
only after a clock edge.
A reset must stay low for at least the number of cycles given in ``doc/interface.rst``, with its clock running.

5. Test
=======

Scan uses 138 chains, 16 in each engine and 10 in the top logic, with ``scan_en`` and ``test_mode`` at 1 in
shift and both clocks at 10 ns.
Chain ``scan_in[137]`` holds the ``reg_clk`` registers and every other chain the ``core_clk`` registers.
In functional mode ``scan_en`` and ``test_mode`` must be tied to 0.

6. Routing Rules at the Chip
============================

Every fourth M7 track of the block, counted from the first track at the west edge, is left free over the whole
block for the chip's own wiring.
The abstract blocks M1 to M7 elsewhere, and M8 and M9 where the power mesh runs.
