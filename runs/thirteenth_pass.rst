.. ============================================================
.. thirteenth_pass.rst  Trunk layers, engine insertion and mutants
.. ============================================================

==================================================
Thirteenth Pass, Trunk Layers and Engine Insertion
==================================================

This pass made aimed attempts on three misses of release 1.0 (run R54) that had fewer than three on record:
the trunk wire off its layers, the engine's mean insertion delay and the cluster's mutant score.
None of them reached its target, and none of the layouts below replaces R54's.
Runs R55 to R57 laid the top out again from its grid stage on R54's engine, whose build folder, views and
sign-off were copied into a clean clone of commit 81d1379 with the change under trial; R58 to R61 are engine
trials of ``flow/tdec_engine/cts.tcl`` from R54's placement, in clones of their own.
None of these changes is committed.

Trunk layers at the top
=======================

Cause
-----

A session script (not committed) read the 3,322 shapes of R54's top that the rule report counts, on R50's
database, which has the same shapes.
98% of them lie in the spine between the engine rows, and most sit next to a supply pad:

=====================================  ======
Distance to the nearest M6 supply pad  Shapes
=====================================  ======
at most 0.1 um                         917
0.1 to 0.3 um                          1,703
0.3 to 1 um                            542
over 1 um                              160
=====================================  ======

Every rail meets every M9 strap of its net in a stack, so under each strap the stacks of the two nets stand
0.27 um apart, each with an M6 pad 0.054 um tall.
A horizontal M6 wire at the default spacing clears them on fewer than half of the tracks, and on about one in
five at the trunk's double spacing, and the detailed router dips the wire to M5 and M4 under the column instead
of moving it to a free track.
By kind of net, 2,289 of the spine's shapes are on the tree builder's local nets below the taps and clock gates,
572 on the trunk itself and 260 on region feeds.

R55, sparse stacks in the spine
-------------------------------

The grid stage kept the rail stacks of the spine's full-length rows only at the first pair of every other M9
group, 24 um apart, and removed the others with their pads (28,665 via and patch shapes).
``check_power_grid`` passed on both nets.
The later stages ran as in R54; the detailed router started from 9,229 violations (R54: 14,421) and ended with
none.

.. code-block:: text

    routed (R54):  FAIL  trunk off layers  3232 shapes, 522.96 um, outside M6-M7, on 189 of 583 trunks
    routed (R55):  FAIL  trunk off layers  1169 shapes, 317.04 um, outside M6-M7, on 163 of 583 trunks
    final (R55):   FAIL  trunk off layers  1267 shapes, 372.14 um, outside M6-M7, on 163 of 537 trunks
                   info  off layers by layer  M2 41 M3 125 M4 275 M5 826

The trunk came out faster: the ECO round's clock step predicted the engine pins at 383.7 to 393.6 ps from the
corner pin at SS, against 403.1 to 415.8 ps in R54.
The top's sign-off, however, failed on three checks that R54 passes, ``clocks`` and ``ir`` below and ``drc``:

.. code-block:: text

    FAIL  clocks  fail port_skew/func/SS/core_clk: 0.05955 ns (at most 0.05555),
                  u_dispatch.u_beat_fifo.g_entry[0].word[12]$_DFF_P_/CLK at 0.7448, mean 0.6853;
                  109 of 503 port registers over
    FAIL  ir      fail drop/VDD: 1.9411 % (at most 1.5), 13.6 mV at clock_pad_65 (46.386, 184.41)
                  fail drop/VSS: 2.1997 % (at most 1.5), 15.4 mV at clock_pad_65 (46.386, 184.14)

It also failed ``drc`` on M8.A.1 (3,045 markers, minimum area of M8): the stack shapes were removed up to M8,
but the V8 cuts onto the M9 straps stayed, each with an M8 pad below the minimum area.
Every other check passed, ``record`` included, and ``mutants`` stayed open at 24 of 30:

.. code-block:: text

    SIGNOFF FAIL tdec_cluster (not signed off): 26 passed; failed: ir, drc, clocks; open: mutants;
                 not applicable: frozen, antenna, rebuilt, faults

The drop sits at the delay buffers of the spine's clock regions, which draw far more than the 6 mW average of
the top's logic that the change was sized on, so 24 um of rail between stacks is too long there.
The port registers' mean came 38 ps before the ECO round's plan (685.3 against 723.8 ps), as R54's had come 46 ps
before it (697.3 against 743.6 ps), but the beat FIFO's entry 0 stayed near the plan at 744.8 ps, where R54's
groups kept within 31.3 ps of their mean; why that group moved apart was not found.
``make clock-flat`` at SS on R55 read 761.4 ps over the flops (R54: 740.2 ps), 95.9 ps of skew over the flops
(60.6 ps) and 135.6 ps over flops and SRAMs (93.7 ps), so the faster trunk did not shorten the flat insertion,
and the top's own registers spread wider; at FF it read 529.8 ps and 111.2 ps of skew (R54: 551.4 and 122.0 ps).
``make ir-sum`` read 2.585% (VDD) and 2.897% (VSS) against 2.5%.
The second ECO post pass, which had nothing to mend, stopped on a ``return`` outside a procedure after writing
its database; ``flow/tdec_cluster/eco_post.tcl`` now ends such a pass with ``exit``.

R56, M6 kept for the clock in the spine
---------------------------------------

On R55's routed top every M6 track beside the spine trunk at x = 280 to 293 um was taken by a signal wire, and the
trunk ran there on M2 and M4 for 15 um; global routing reported no overflow in those cells.
Probe R56 ran global routing again on R55's tree with half of M6 in the spine's rows kept from the signals
(``set_global_routing_region_adjustment ... -layer M6 -adjustment 0.5``), and detailed routing.
Global routing then reported 924 M6 overflow edges (R55: 202), and the detailed router ended with none.

.. code-block:: text

    routed (R56):  FAIL  trunk off layers  854 shapes, 246.91 um, outside M6-M7, on 137 of 583 trunks
                   info  off layers by layer  M2 14 M3 69 M4 157 M5 614

The ECO round's clock step then predicted the engine pins at 412.7 to 421.2 ps, 29 ps later than R55's far
column, and the probe was stopped there.
The change lowers the count by a further 27% but gives back the trunk's gain, so it was not taken.

R57, sparse stacks at 12 um
---------------------------

Run R57 kept the stacks of the first pair of every group, 12 um apart, which divides R55's extra rail drop
(9.0 mV over R54's 4.6 mV at the spine's worst cell) by about four on an estimate; the drop was not measured.
The grid stage removed 19,215 shapes, with the same V8 cuts left as in R55.
Its detailed router ended with none of its 11,649 first violations left:

.. code-block:: text

    routed (R57):  FAIL  trunk off layers  2013 shapes, 384.99 um, outside M6-M7, on 184 of 583 trunks

The ECO round's clock step predicted the engine pins at 391.6 to 402.9 ps, and R57 was stopped there at the end
of the pass, since its M8 pads would fail DRC as R55's did and no sign-off of it could finish in the pass.

Summary
-------

The table compares the top's trunk count and engine-pin arrival over the runs of this pass.

=========  ====================================  ===================  ====================  ===========
Run        Change                                Trunk shapes         Engine pins, SS (ps)  Sign-off
=========  ====================================  ===================  ====================  ===========
R54        release 1.0                           3,322 (final)        403.1 to 415.8        OPEN
R55        stacks 24 um apart in the spine       1,267 (final)        383.7 to 393.6        FAIL (ir,
                                                                                            drc, clocks)
R56        R55 and half of M6 kept in the spine  854 (routed)         412.7 to 421.2        not run
R57        stacks 12 um apart in the spine       2,013 (routed)       391.6 to 402.9        not run
=========  ====================================  ===================  ====================  ===========

The engine-pin figures are the ECO round's predictions from its extraction.
The routed count of R54 was 3,232.
With the attempt of commit eb8c06c (dummy loads removed, double spacing on M7), the top's part of the miss now
has four aimed attempts, and the count falls with the stacks that the spine keeps; a grid with fewer stacks
needs a measured drop at the spine's clock buffers and the M8 pads removed with the cuts.
What remains is the pads of the stacks that stay, the signal wires that fill M6 beside the trunk, and short hops
between pins that lie more than 1 um apart; the rule allows no count above 0.

Trunk layers in the engine
==========================

Of the engine's 308 shapes (R50's database, the same as R54's), 167 lie within 0.3 um of an M4 pad of the rail
stacks under the M5 straps, which stand 2.56 um apart, and 123 more within 1 um.
Four leaf nets that the SRAM lead had given a delay buffer besides their SRAM clock pins
(``clknet_leaf_17_core_clk_root`` and three others) carried guides on M2 and M3 only: the global router gives a
clock net the clock layers only when no register or macro clock pin hangs on it, while the rule counts any net
that drives a buffer.
Trial R61 (R54's placement, ``flow/tdec_engine/cts.tcl`` with one step added) moved the sinks of every such net
to a copy of its driver placed beside it (``cts: 4 clock nets with sinks and buffers split``), and ran global
and detailed routing; the router left 2 violations, and the ECO stage was not run.

.. code-block:: text

    routed (R54):  FAIL  trunk off layers  308 shapes, 135.82 um, outside M4-M5, on 46 of 431 trunks
    routed (R61):  FAIL  trunk off layers  266 shapes, 26.28 um, outside M4-M5, on 44 of 431 trunks

The long runs on M2 and M3 are gone, and what remains are pads and short hops near the stacks and pins.
A sparser grid, as at the top, was not tried in the engine, whose cells draw about 25 times the top logic's power
for each unit of area.
The finals of the insertion trials R59 and R60 below read 416 and 340 shapes (143.09 and 97.96 um).

Engine insertion
================

Where the 335 ps goes
---------------------

A session script (not committed) traced every register clock pin of R54's engine back to its clock port, on the
abstract stage's own extraction at SS with the abstract's SDC.
The 6,135 registers arrive at 318.1 to 352.6 ps, behind 10 to 13 cells each.
The table gives the mean contribution per register.

==============================================  =====  ==========  =================
Step                                            Cells  Cell delay  Wire after it
==============================================  =====  ==========  =================
root buffer at the clock pin (BUFx16f)          1      16.7 ps     39.1 ps
tree buffers of the trunk and gated subtrees    4.04   101.2 ps    17.1 ps
leaf buffers                                    1.42   35.5 ps     3.1 ps
clock gate (ICGx2 SLVT)                         0.93   13.9 ps     0.1 ps
tree builder's delay buffers (``delaybuf_*``)   1.92   42.2 ps     11.2 ps
flow's pads (``clock_pad_*``)                   2.43   52.5 ps     1.7 ps
==============================================  =====  ==========  =================

A third of the mean (107 ps) is balancing.
The tree builder's latency balancer gave gates of eight registers four delay buffers (97 ps) for a gap of 41 ps
and the ungated registers seven (125 ps) for 90 ps; those groups then came latest, and the flow padded every
other group up to them.
``-delay_buffer_derate 0``, on the command and through ``set_cts_config``, left the 58 delay buffers as they were.
The trunk's top over the SRAMs and the 66 gates is one level deep, and its delay buffers split those nets as much
as they delay them.
The root net runs 121 um on M5 and 36 um on M4 and reaches the first tree buffer at 121 ps of slew.
Every gated subtree starts with a root buffer of the tree builder behind its gate.

Trials
------

Each trial changes only ``flow/tdec_engine/cts.tcl``; the unchanged script reproduced R54's tree stage exactly.

- R58 removes the balancer's overshoot: the latest group loses its nearest delay buffer, and a removal that makes
  it later is put back (four removed). Taking every delay buffer out instead put their loads on the high tree
  nets and spread the registers over 84 ps.
- R59 keeps the delay buffers that split a net, cuts plain chains to their first buffer, feeds each late gate by
  a BUFx8 of its own from an earlier tap (44 gates), and drives the SRAM lead from the trunk's taps with BUFx12f
  carriers.
- R60 is R59 with each gate that drives only the tree builder's root buffer made ICGx5 SLVT and driving that
  buffer's loads itself (66 gates), and a group more than three quarters of a pad step late losing one pad.

The table gives the figures at the tree stage (estimated wire) and, where the trial was routed, through the ECO
stage to the abstract's figure.

=====================================  ==============  ===========  ==============  ==============
Figure                                 R54             R58          R59             R60
=====================================  ==============  ===========  ==============  ==============
tree stage, mean register              320.0 ps        310.0 ps     279.3 ps        265.6 ps
tree stage, SRAM lead SS / FF          45.5 / 33.5 ps  37.0 / 28.5  42.8 / 24.0 ps  40.1 / 19.4 ps
tree stage, register spread SS / FF    33.7 / 27.3 ps  38.4 / 30.1  33.6 / 26.6 ps  34.3 / 36.5 ps
clock buffers                          829             787          780             692
hold cells (``make hold-cells``)       2,882           not routed   3,610           4,210
hold at FF after the ECO stage         +12.2 ps        not routed   +9.8 ps         +13.6 ps
routing violations after the ECO       0               not routed   6               8
routed mean register (spread)          335.1 (34.6)    not routed   308.7 (42.2)    282.5 (46.9)
=====================================  ==============  ===========  ==============  ==============

R60 comes within 2.5 ps of 280 ps, but with the register spread 12 ps wider, 1,328 more hold cells and 8
M4 shorts at SRAM pins that the ECO's routing left; R59 left 6.
The SRAM lead falls at FF, because the SRAMs now hang on long carrier wires that scale less from SS to FF than
the registers' cells, and hold repair pays for it at the SRAM inputs.
The routed gain is smaller than the tree stage's because the root net routed with more M4 (42 to 51 ps of wire).
Neither was signed off or tried at the top.
Two steps stand to be tried: the SRAM lead set on FF arrivals as well as SS, and a repeater on the root net.
The trials also met a latent fault of the SRAM singles step, which names a second buffer like the first when a
pin was already split, and stops; it does not occur on R54's tree.

Mutants
=======

The six survivors were read again from the RTL, and each was run in a bench built from the command's own
mutant build lines beside the unmutated design, with every port compared in every cycle (about 170 runs: the
twelve bench runs, a core reset swept over 360 phases of a decode on engine 1, resets of engine 7 idle and busy,
48 runs of random valid and malformed blocks with random CONTROL writes and core resets, and runs from zero and
random starts).
No port differed in any run.
A model check (``abc pdr`` on the top logic with each engine's reset pipe, pin registers and controller, all
inputs free) proved that no engine among 0 to 6 receives a descriptor beat in LOAD, the condition that mutant 7
needs; engine 7's proof was stopped undecided after 41 minutes.

=========  =============================================================================================
Mutant     Reading
=========  =============================================================================================
12         the backward ACS reads only elements 0 and 1 of the difference; the bit reaches no output
13         every access of all three banks (load, steps, hard decisions, read-out) uses address a ^ 8
24         an extra write repeats the next step's write or writes a seed that iteration 1 rewrites
1          differs only in a reset of an idle engine; every block start clears the store first
7          needs a descriptor at an engine in LOAD, which the proof above rules out for engines 0 to 6
17         bit 29 of FRAMES needs 2^29 frames, and FRAMES has no load path from the ports
=========  =============================================================================================

The ``reset_core`` runs gained one step at their end: every engine decodes a block, a core reset falls with all
of them idle, and every engine decodes again.
Engines 4 to 7 had not been reset idle after a block before; the step reaches mutant 1's difference, which no
port shows.
``signoff run signoff/tdec_cluster.toml --only lock,design,bench,coverage,mutants`` in the clone gave 24 of 30
(16 of 20 in control logic) with the same survivors, in 1,210 s, and the engine's own run 26 of 30 as before.
Three of the survivors (12, 13, 24) are of the kinds that the command proves or sets aside, an analysis that
reports the design too large.

Not run or not checked
======================

- R55 to R57 were laid out on R54's engine in clones, not by ``make signoff`` from a clean checkout.
- R56, R57 and the engine trials R58 to R61 were not signed off; R58 was not routed, and R61 stopped after
  detailed routing.
- R55's drop was measured and R57's only estimated; R55's flat timing (``make flat-timing``) was not run on its
  sign-off's parasitics.
- The port-skew miss of R55 was not traced to its cause.
- In the engine, the trunk layers have had two aimed attempts (eb8c06c and R61).
- The new bench step was not run on the netlists (``gatesim``) in this pass.
