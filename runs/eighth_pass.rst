.. ============================================================
.. eighth_pass.rst  Top region feeds, ECO routing retry, top laid out with the scan rule (R38 to R43)
.. ============================================================

===============================================================================
Eighth Pass, the Top's Region Feeds and its Layout with the Scan Rule (R38-R43)
===============================================================================

This pass starts from run R31's signed-off engine and from the top of run R27 (figures of R26), with the top's
scan rule of commit 3d27018 committed but not yet routed (``seventh_pass.rst``).

Top: delay buffers driving the region feeds
===========================================

Cause
-----

The tree stage delays each register region behind its tap on the trunk with a chain of delay buffers
(BUFx2), inserted one by one between the tap and the region's feed net, so the first buffer of the chain
ended up driving the whole feed: the region's clock gates, its root buffer and the feed's own repeaters, up
to 90 um apart.
A trace of the clock paths on R27's routed top with its extracted parasitics (both corners loaded, the ECO
stage's SPEF) showed:

==========================  ==========  ===========================  ==========  ==========
Buffer                      Region      Load                         SS (ps)     FF (ps)
==========================  ==========  ===========================  ==========  ==========
``clock_pad_175``           6           19 pins over 80 um           77.0        25.6
``clock_pad_38``            0           14 pins                      86.4        36.4
a BUFx2 in a chain          any         one BUFx2                    16 to 19    8.6 to 9.8
a trunk stage               trunk       BUFx12f and 102 um of wire   56 to 64    36 to 45
==========================  ==========  ===========================  ==========  ==========

The groups behind region 6's feed (the output FIFO's entries and the output gate at the collector) came late,
up to 815 ps at SS against a register target of 676 ps, with no delay buffer left to take out; the dispatcher's
groups came through 20 delay buffers.
A loaded BUFx2 slows by 2.4 to 3.0 times from FF to SS, a chain of BUFx2 by 1.9 times and the trunk by 1.4
times, so the groups behind long chains came early at FF: the ECO stage's clock round planned a worst port
register 72.3 ps from the port registers' mean on R27 (limit 55.55 ps).

Fix (commit e91097d)
--------------------

The first delay buffer behind a region tap has the tap's own master (BUFx12f), and later ones go between the
tap and it, so no BUFx2 drives a region's feed.
The engine taps are unchanged: each drives two engine clock pins a few microns apart.

In the same commit the engine column leads of the tree stage, which set the nearer engine columns later than
the far one on the placement estimate, go from 84, 36 and 11 ps to 45, 18 and 7 ps: with the old leads, runs
R26 and R27 read the columns 57.7, 27.9 and 5.1 ps late where R25, without leads, had read them 67.3, 28.7 and
9.4 ps early, and the new leads interpolate between the two to zero.

Trial R40 (the tree stage of e91097d without the new leads, on R35's placement, in a scratch folder) against
R35's tree stage on the same placement:

=====================================  ====================  ====================
Tree stage                             R35                   R40
=====================================  ====================  ====================
register groups after four passes      684.5 to 765.0 ps     685.0 to 700.2 ps
target                                 692.5 ps              692.5 ps
port registers, worst from the mean    40.0 ps               39.5 ps
hold endpoints found                   1,910                 1,020
hold buffers inserted                  2,149                 1,716
=====================================  ====================  ====================

ECO round: retry on a pin without an access point (commit 7f56e47)
===================================================================

Trial R33 had stopped in the third iteration of the ECO round's incremental detailed routing with DRT-1231
(``u_spine_pipe.return_iter_max[51]/SE`` without an access point), on a net that no edit had touched, and the
round's fallback then removed the wires of all 16,313 signal nets for a full reroute.
The round now copies the router's output to a file, reads the pin that the error names (its Tcl message is
only ``DRT-1231``), removes the wires of every net on that pin's cell and runs the incremental route again, up
to four times, before the full reroute.

Run R38 ran the engine's ECO stage again with this file in R31's build folder (``make cluster-groute``, whose
engine digests had changed): it gave R31's ``eco.odb`` byte for byte, so the engine's final stage was kept by
its digest.
The make was stopped when it reached the top's placement, which run R41 was making in a scratch folder.

Run R41: the top laid out with the scan rule and the new tree
=============================================================

R41 lays the top out from placement on with the flow of commit 7f56e47 (the scan rule of 3d27018, the tree of
e91097d and the ECO round of 7f56e47, its repair round on), on run R31's engine views, in a scratch folder.
Its stages were started by a script with the Makefile's command lines, from the floorplan, pin, macro and grid
databases of run R35, whose inputs are HEAD's.
Its finished database was then streamed, its views written, and ``signoff run signoff/tdec_cluster.toml`` run
in R31's build folder, beside R31's engine and its sign-off.

=====================================  ==========================================================================
Stage                                  Result
=====================================  ==========================================================================
placement                              ten ``core_clk`` chains (378 or 379 flops, one of 51); the four chains east
                                       of x 620 um cut along the spine
tree                                   engine pins 440.3 to 478.6 ps and register groups 665.7 to 684.9 ps on the
                                       estimate (target 675.8 ps); port registers within 39.9 ps; 1,399 hold
                                       buffers (R35 on the same flow but the new tree: 2,149; R27: 2,376)
global routing                         194 overflow edges (R27: 484), 62 of the 70 reported cells at x 700 to
                                       737 um by the east edge's pins; setup +44.9 ps, hold +10.0 ps; 256
                                       buffers for slew and 108 hold buffers
detailed routing                       13,303, 2,396, 1,814, 176, 4, 1 and 0 violations in seven iterations,
                                       48.5 minutes on eight threads
ECO round                              extracted engine pins 448.8 to 463.9 ps before the round (planned 445.9
                                       to 457.4 ps); 30 delay buffers changed; 86 buffers and 15 resized cells
                                       for slew; 466 hold buffers (margin 15 ps); incremental routing 6,137, 288,
                                       227, 7, 3, 3 and 0 violations, 37 minutes; no DRT-1231
=====================================  ==========================================================================

Sign-off of R41 (``signoff run signoff/tdec_cluster.toml`` in R31's build folder, configuration of commit
d4862a4; 6,570 s, most of it DRC on 548 windows):

.. code-block:: text

    PASS  placement, size, structure, design, equiv, parasitics, corners, crossings, grid, macros, rtl, bench,
          constrained, exceptions, power, sdc, gatesim, coverage, ir
    OPEN  electrical   slew/func/SS: 7 pins over; worst wire9240/A 0.4185 ns (at most 0.32)
                       slew/func/TT and FF: 1 pin over; worst place4418/A 0.3363 / 0.3216 ns
    OPEN  slack        hold/shift/FF: -0.000543 ns, reg_rst_n to u_reg_reset_sync.stage_n[0]$_DFF_P_/D;
                       1 of 8084 endpoints
    FAIL  clocks       pending/*: nothing fails under the pending row tdec_cluster:clocks: remove the row
    FAIL  routing      pending/*: nothing fails under the pending row tdec_cluster:routing: remove the row
    FAIL  lvs          pending/*: nothing fails under the pending row tdec_cluster:lvs: remove the row
    OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught
    FAIL  drc          pending/*: nothing fails under the pending row tdec_cluster:drc: remove the row
    FAIL  levels       pending/*: nothing fails under the pending row tdec_cluster:levels: remove the row
    PASS  goals        4 of 4 items passed
    OPEN  record       17 of 21 items passed
    SIGNOFF FAIL tdec_cluster (not signed off): 21 passed; failed: routing, drc, lvs, clocks, levels;
          open: mutants, slack, electrical, record

The five rows were removed from ``signoff/pending``, so the run's open checks are mutants, slack, electrical and
record.
Figures: setup +55.6 / +232.7 / +288.3 ps and hold +19.6 / +20.8 / +11.3 ps at SS / TT / FF in mode ``func``,
port skew 45.6 ps, clock slew 36.1 ps, IR 0.665% on VDD and 0.879% on VSS, 1,206.5 mW, 2,445.4 um2 of cells,
456,856 um of wire; ``make ir-sum`` afterwards: 1.308% (VDD) and 1.576% (VSS) summed with the engine's.

``make -k layout-checks scan-checks`` on the same databases:

=====================================  ==========================================================================
Check                                  R41 (R26)
=====================================  ==========================================================================
clock-flat, flops, SS                  insertion 788.2 ps (841.5), skew 187.9 ps (207.0); the top's flops at
                                       600.3 to 660.3 ps, the engines' at 735.7 to 788.2 ps
clock-flat, flops, FF                  insertion 579.9 ps, passes; skew 186.5 ps (202.9)
clock-flat, SRAMs                      743.8 ps at SS, 546.9 ps at FF; skew 58.5 / 75.7 ps, passes
flat timing                            setup -140.7 ps at SS; hold -49.9 ps at SS, -63.6 ps at FF (-157.3,
                                       +10.6, -66.7)
SLVT share                             top 13.2% of 14,621 cells, flat 10.6%; passes
rule report, top                       3,120 trunk shapes (497.6 um) off M6-M7, 2,279 of them on M5; padding
                                       and reserved M7 pass
scan chains and flush                  138 chains, longest 384, flushed in 544 cycles; passes
IR sum                                 1.308% (VDD) and 1.576% (VSS) against 2.5%, run after the sign-off
=====================================  ==========================================================================

The engine pins, read on R41's final database with its extracted parasitics, arrive at 447.4 to 456.9 ps at SS
(within 9.5 ps) and at 260.7 to 307.1 ps at FF, the near columns, behind delay buffers, first at FF.
In the flat reading the engines' flops arrive 288 to 332 ps after their clock pins at SS, where the engine's
abstract stage measured a mean register insertion of 220.6 ps on its own database, and the top's groups are set
to the engine pins plus that figure; the gap is most of the flat skew.

Cause: the abstract stages timed without wire
=============================================

The engine's own sign-off of R31 reads a mean register clock arrival of 329.3 ps at SS (231.6 ps at FF), not
220.6 ps.
Probes of the engine's abstract stage on R31's database, in a scratch folder, at SS:

=====================================================  ====================
Session                                                 mean register arrival
=====================================================  ====================
as committed (extract_parasitics, no SPEF read)         220.6 ps
the same with the input driving cells of the SDC        232.5 ps
the same, then ``read_spef`` of the engine's SPEF       353.2 ps
commit 71c80df (its own extraction written and read)    335.1 ps
=====================================================  ====================

``extract_parasitics`` does not annotate the timer by itself, so both levels' abstract stages wrote every Liberty
view, and the engine its insertion figure, with no wire: in the engine's slow view the clock pin's capacitance
goes from 2.34 to 4.10 fF and ``hd_data[12]``'s arcs from 119.9 to 245.6 ps once the SPEF is read.
The top's sign-off times the engines by those views, so R41's slack and port figures at the engines' pins are
optimistic; flat timing, which reads the engines' SPEF, shows setup -140.7 ps and hold -63.6 ps.
The engine's own sign-off extracts afresh and is not affected.
Commit 71c80df writes the extraction and reads it back in both abstract stages; the next layout of the top uses
the corrected views and the corrected insertion figure.


Trial R39 ran the ECO stage of commit 7f56e47 (repair round on) on R27's routed top in a scratch folder, as R33 had.
Its first incremental route stopped again with DRT-1231 at ``u_spine_pipe.return_iter_max[51]/SE`` in its
third iteration; the round removed the wires of the cell's five nets (its clock leaf net among them) and routed
again, and the second attempt passed that point and ended its eight iterations (65 minutes) with 360
violations, the shorts and spacing errors of R27's crowded east end.
Its timing after the round, with R27's tree, is not a figure of the flow: the collector's clock gates still hung
from the BUFx2 of region 6 (633 ps of slew at SS), the cause that commit e91097d removes.

Trials R42 and R43: the ECO round again on R41's routed top
===========================================================

Trial R42 ran the ECO stage of commit 9c67734 (the refined port plan) on R41's routed database in a scratch
folder, and ``signoff run --only slack,clocks,electrical`` on its finished database.
The round planned the port registers at 686.3 ps (SS) and 390.3 ps (FF) with the worst 48.7 ps from the means,
changed 806 cells and routed again to 0 violations.
Sign-off: port skew 47.9 ps, clock slew 35.8 ps, setup +75.0 ps at SS, hold +6.8 ps at FF in mode ``func`` and
-0.5 ps at FF in mode ``shift`` (the reset path below), and slew over 320 ps on 11 pins at SS (R41: 7).
Its port plan is kept, since the per-group plan's prediction (60.0 ps) would fail the limit, though R41's
sign-off measured the per-group plan at 45.6 ps, within the limit as well.

Trial R43 ran the ECO stage with a sizing step before ``repair_design``: every driver of a pin whose extracted
slew was over 288 ps (10% under the limit) went to the weakest master of its family with four times the drive.
It sized 176 drivers (27 input buffers from BUFx5 to BUFx24, 13 output FIFO flops from SDFHx1 to SDFHx4) and
changed 1,275 cells, and its incremental route stood at 8,392 violations at 70% of its first iteration when it
was stopped.
The step was withdrawn: the few pins that remain over the limit after the round (R41: place4418/A, behind a
BUFx2 repeater that drives 162 um, and two output FIFO flops whose outputs run 47 um) are for a last ECO on
the routed database that sizes only their drivers.

Mode ``shift``: the reset path
==============================

R41's sign-off read hold 0.5 ps short at FF in mode ``shift`` only, from ``reg_rst_n`` to the reset
synchronizer's first stage.
``func.sdc`` constrains both resets as asynchronous inputs (an input delay on the clock, a bound of one period
from the pin, no hold relation), while ``shift.sdc`` times them as data inputs at the port registers' mean
arrival.
A trial ``shift.sdc`` that constrained them as ``func.sdc`` does (``signoff run --only
slack,sdc,exceptions,constrained,crossings`` on R41's database) cleared that hold path but failed output setup
by 347.1 ps at SS from ``core_rst_n`` to ``m_axis_hd_tvalid``: in test mode the reset reaches the logic
without its synchronizer, so the bound of one period from the pin does not hold for it there.
The trial was withdrawn; the 0.5 ps path is for the last ECO on the routed database (a delay cell on that
synchronizer input), which the ECO round, timing the functional mode only, does not see.
