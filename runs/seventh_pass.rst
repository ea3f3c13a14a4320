.. ============================================================
.. seventh_pass.rst  Engine SRAM lead on measured arrivals; top routing trials (R31 to R37)
.. ============================================================

===========================================================================
Seventh Pass, the Engine's SRAM Lead and the Top's Routing Trials (R31-R37)
===========================================================================

This pass starts from trial R29's engine (``sixth_pass.rst``), whose sign-off left one short at bank 5's pin
edge and whose level used 4,492 hold buffers, and from R27's routed top.
Run R31 lays the engine out again from its tree stage with the SRAM lead set on measured arrivals and new
guides for the router's violating nets in the ECO round.
Trials R32 to R34, R36 and R37 probe the top's east-end congestion and its ECO routing on R27's databases, and run
R35 lays the top out again on R31's engine views.

Engine: the SRAM clock lead (R31)
=================================

Cause
-----

R29's tree stage reported an SRAM lead of 8.7 ps against the 40 ps it sought (R27: 27.9 ps), and its level used
2,290 hold buffers at the tree stage, 507 at global routing and 1,695 in the ECO round.
Read on R29's tree database with the stage's own wire figures, the SRAM clock pins arrived from 320 to 415 ps
at SS against a register mean of 374 ps: banks 5, 7 and 8, the south stacks and the channel buffer's bank 1
came after the registers that feed them.
The tree stage moved each SRAM subtree to the tap whose arrival, plus an assumed 20 ps for the carrier buffer
and the subtree's own depth, came nearest the target.
The carrier stands beside the tap's driver and drives the wire to the subtree, often tens of microns, so its
delay was larger than assumed, and a nearest choice on the late side left the pins late.

Fix (commit 1c9891e)
--------------------

- The first choice is the first tap, from the subtree upward, that is expected not to be late.
- Up to three passes then measure each subtree's mean arrival: one more than 10 ps late moves its carrier one
  tap up, and one early by a pad's delay (18 ps) or more gets pads in front of its carrier.
- A pin still more than 20 ps late inside a shared subtree gets a buffer of its own from its carrier's tap, with
  pads to the target.

On R29's placement the stage then reported a mean lead of 45.5 ps (pins 248.4 to 302.5 ps against registers at
320.0 ps; 11 moves, 3 pads, bank 5's wclk on its own buffer), and its hold repair added 1,319 buffers (R29: 2,290).
Of these, by the pin that each buffer drives, 535 are on scan inputs, 341 and 161 on logic and data inputs, 260
in chains of hold buffers and 44 at the macros: what hold work remains lies on register paths, the largest
share on scan inputs, not at the SRAMs.

In the same commit, the ECO round disconnects and connects again one pin of each net that the detailed router
left in violation, so that the incremental global route gives it new guides: in R29 the round had rerouted bank
5's ``rdata[61]`` within its old guides onto the same path and the same short.

Run R31
-------

``make signoff-engine`` in R29's build folder at commit 1c9891e: the stages from the tree on ran again, the
earlier ones were kept by their digests (their inputs are those of R29).

=====================================  ===============================================================
Stage                                  Result
=====================================  ===============================================================
tree                                   SRAM lead 45.5 ps, 1,319 hold buffers
global routing                         124 overflow edges (R29: 125), 162 hold buffers (R29: 507)
detailed routing                       9,858, 1,007, 494, 10, 2, 2, 0 violations after iterations 0 to 6
ECO round                              1,401 cells new or resized (hold, 15 ps margin at FF), 2,718 nets
                                       routed again, 0 violations after four iterations
placed cells                           37,152; utilization 53.6%; SLVT 10.5% of cells
=====================================  ===============================================================

Its sign-off (``build/signoff/tdec_engine`` of that run) passed every check but ``record`` (setup slack and
cell area moved from run R21's recorded figures) and two pending rows under which nothing failed any more
(routing and LVS), which were removed:

=====================================  ===============================================================
Item                                   R31
=====================================  ===============================================================
setup, func SS / TT / FF               +133.6 / +406.1 / +439.8 ps
hold, func SS / TT / FF                +27.0 / +16.6 / +11.5 ps
output hold at FF                      +54.6 ps
port skew SS / TT / FF                 16.4 / 14.4 / 13.7 ps (limit 55.55 ps)
clock slew at TT                       31.8 ps (limit 60 ps)
mean register insertion                220.6 ps (abstract stage; budget 280 ps)
routing                                0 rule violations, 0 shorts, 0 opens
DRC beyond a stock block               0
LVS                                    clean
IR drop VDD / VSS                      0.644% / 0.697%
power at TT, workload                  149.4 mW
mutants                                pass (bar met); sign-off lists 7 survivors
=====================================  ===============================================================

A second sign-off run on the same database with ``--record`` wrote its 18 main figures to ``runs/signoff.csv``
(setup slack +133.6 ps, hold +11.5 ps, cell area 5,524.9 um2, wire length 434,270 um, power 149.4 mW in place of
run R21's) and ended in SIGNOFF PASS: 28 checks passed, and ``record`` is not applicable in a run that writes
its figures.
A third, plain sign-off run on the same database, with the renewed file, ended in SIGNOFF PASS with 29 checks
passed, ``record`` among them (20 of 20 items); five checks have nothing to judge here (frozen, antenna,
rebuilt, levels, faults).
The project's scan checks on R31's netlist pass: 16 chains, 6,135 scan flops, flushed in 544 cycles, the longest
384 flops.

The project's rule report (``make rule-report-engine``) on R31's database, commit 7357f4d's script:

.. code-block:: text

   rule_report: tdec_engine, build/tdec_engine/final.odb
   info  clock nets                 431 trunks, 465 leaf nets (leaf layers not judged)
   info  pin access                 8981 trunk shapes below M4-M5 within 1.0 um of a pin of their net, allowed
   PASS  trunks routed              0 of 431 trunks without wires
   FAIL  trunk off layers           308 shapes (segments, via pads and patches), 135.82 um, outside M4-M5 and
                                    not pin access, limit 0, on 431 of 431 trunks core_clk_root:M3 ... (shortened)
   info  padded cells               9003 instances of 182 masters with five or more signal pins
   PASS  padding                    0 instances with a neighbour closer than one site (0.054 um), limit 0
   PASS  signal wires               1225155 routed shapes in the database
   PASS  M7 shapes                  0 M7 shapes in the partition, limit 0
   rule_report: tdec_engine, 1 failed

The three counts for the engine: trunk wire off its layers 308 shapes (135.8 um; R24: 367 shapes, 199.4 um),
most of them on the root net from the clock pin over the south row; padding violations 0; no M7 in the
partition.
The top's counts stay those of run R26 (``fifth_pass.rst``).

Top: probes at the east end (R32 to R34, R36, R37)
==================================================

R32: leaf clusters of 30
------------------------

R27's tree stage was run again on R27's placement with leaf clusters of up to 30 sinks (12 in the flow), then
global routing.
The leaf buffers that the stage moves to their registers fell only from 346 to 325, and global routing overflowed 553 edges (R27: 484), 509 of them on M6
and M7.
The clock nets that drive buffers at the east end are mostly those below the output FIFO's entry gates, whose
number the cluster size hardly changes; the change was not kept.

R33: the ECO round at the top
-----------------------------

The ECO stage of commit 1c9891e with its repair round on (``ECO_REPAIR=1``) ran on R27's routed top in a
scratch folder.
Its clock round planned the same moves as R30 (67 delay buffers), repair added 105 buffers and resized 19 cells
for slew and capacitance and 291 hold buffers, and 816 nets were routed again.
The stage reached detailed routing about 25 minutes after it started (extraction, repair and incremental global
routing).
The detailed router's incremental iterations left 5,930 and 372 violations; in the third it stopped with
DRT-1231, a pin without an access point (``u_spine_pipe.return_iter_max[51]``, SE), and the stage's fallback
began to route every net again, which the trial stopped.
The top's ECO round therefore stays off; its clock round, slew and hold repair wait for incremental routing
that keeps the pins of moved cells reachable.

R34: more router iterations
---------------------------

R27's routed top was given to the detailed router again with 16 iterations.
Its violations stayed at 36 after each of the first three iterations, and the trial was stopped: further
iterations do not clear the east end.

What fills the east end
-----------------------

In R27's routed top, the 50 x 17 um box at the collector (x 660 to 710 um, y 175 to 192 um) holds 1,533 cells
(fillers aside): 392 flops, 336 logic cells, 245 buffers, 153 clock buffers and 407 hold buffers.
The hold buffers sit mostly on the scan inputs of the output FIFO's entries.
Timed at FF on R27's extracted parasitics, the shift path from ``u_spine_pipe.frame_data[43]`` (region 7's
free registers, clock at 437.5 ps) to ``u_collect.u_output_fifo.g_entry[6].word[72]`` (behind its entry gate,
clock at 589.6 ps) needs eight hold buffers: the entry's clock passes three pads behind region 6's tap, one of
which drives 41.7 fF of wire with 115 ps of slew, then the gate and three buffer levels.
The groups are padded to one arrival at SS, and the pad chains and wires scale apart at FF.
Scan chains that stay within a clock group at the collector, or groups balanced at FF as well, would take most
of these buffers out of the east end.

R36: scan strips along the spine
--------------------------------

The scan stitcher cuts a domain's flops into one strip per chain across the edge that holds the scan ports; at
the top (ports on the west edge) each of the nine core-clock chains is a thin band along the whole spine and
passes every clock group on its way.
A probe ran R27's placement stage again with the strips cut along the spine instead (the stitcher's south-edge
ordering, ``scan_side south`` in a scratch copy of ``place.tcl``), then the detail, tree and global-routing
stages on R27's engine views:

=====================================  =====================  =====================
Figure                                 R27                    R36
=====================================  =====================  =====================
tree stage: hold endpoints, buffers    2,029, 2,376           1,133, 2,656
collector box: hold buffers (tree)     337                    89
collector box: clock cells (tree)      153                    102
global routing overflow                484                    537
of it east of x 640 um                 359                    0
global routing wire length             502,401 um             578,634 um
=====================================  =====================  =====================

The east end's overflow is gone, but the chains' ends, all at the west edge, now reach each chain's stretch of
the spine over long port wires, and new overflow stands on M6 at x 80 to 360 um, among the engines' load-data
nets.
The change is not kept.

R37: chains cut along the spine at the collector only
-----------------------------------------------------

A second probe, on the same databases, cut the core-clock flops east of x 620 um (1,627 of 3,407) into four
chains along the spine and the rest, as before, into five strips across the west edge:

=====================================  =====================  =====================
Figure                                 R27                    R37
=====================================  =====================  =====================
tree stage: hold buffers               2,376                  2,147
global routing: hold buffers           37                     357
collector box: hold buffers (tree)     337                    67
collector box: clock cells (tree)      153                    104
global routing overflow                484                    250
of it east of x 640 um                 359                    66
overflow on M2 / M4 / M6 / M7          25 / 16 / 304 / 139    0 / 0 / 177 / 65
global routing wire length             502,401 um             483,093 um
=====================================  =====================  =====================

The probe's four collector chains held 406 and 407 flops, over the 400 allowed, since the split followed x
alone.
Commit 3d27018 puts this rule into ``scan_stitch.tcl`` (``scan_end_from``, set only by the top's
``place.tcl``) with the split chosen so that every chain keeps the same length: the last chains take the flops
farthest east, as many as the other chains hold. Its placement stage on R27's databases gave chains of 378
and 379 flops (the last four with the 1,514 flops farthest east); its tree, routing and sign-off have not run,
and run R35 was made without it.
The engine does not set ``scan_end_from``: its stages through placement, run from an empty folder with the files
of commit 0aa468e, wrote ``global.odb`` and ``placed.odb`` byte for byte equal to R31's.

R35: the top on R31's engine
============================

A flow fault in the engine's views
----------------------------------

The first start of ``make signoff-cluster`` in R31's build folder, at 16:38, reported the engine pins 1,690 to
1,890 ps from the corner pin at the top's tree stage (R27: 439.7 to 525.3 ps), and was stopped.
The top's synthesis takes views written from the placed engine, and their rule wrote them into
``build/tdec_engine/views/``, over the routed engine's views of the same names.
In a build from an empty folder the placed views come first and the routed ones replace them, so run R27 was not touched, nor
R26, whose top's figures R27 repeats; in R31's folder, where the placed views had never been made, they were written after the
routed ones and the top's layout stages took them, with the engine's clock pin loaded by its whole unbuilt tree.
The placed views now go to ``views/placed/``, read only by the top's synthesis (``config.mk``) and by CI's
early check (``-D engine_views=build/tdec_engine/views/placed``, a [vars] entry of ``tdec_cluster.toml``).
The top's placement and detail stages time the engines by their views, which their digests had left out, so
after the fix the first start's placement was kept by its digest; the views are now inputs of both stages.

Second start
------------

``make signoff-cluster`` was started again at 17:28 with both fixes, from the top's placement on.

Its tree stage put the engine pins at 440.6 to 524.9 ps on the estimate (R27: 439.7 to 525.3 ps) and added
2,149 hold buffers (R27: 2,376); global routing overflowed 521 edges (R27: 484) and added 262 hold buffers.
Its detailed router counted 15,905 and 4,054 violations after iterations 0 and 1 (R27: 16,311 and 4,389); the
run was in its third iteration when this record was written, and its routing, ECO and sign-off results are
not in this pass.
