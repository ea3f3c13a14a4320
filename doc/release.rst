.. ============================================================
.. release.rst  Release notes of the TDEC cluster
.. ============================================================

=============================
TDEC Cluster Release Notes
=============================

1. Release 1.0
==============

Release 1.0 of the TDEC cluster is the layout of run R54, a ``make signoff`` from a clean clone of commit d8cb88a
with an empty ``build/`` on this machine (``runs/twelfth_pass.rst``).
The design is not signed off.
The engine (``tdec_engine``) passes its sign-off and the release bars of the ``signoff`` command.
The top (``tdec_cluster``) passes every check of its sign-off but the mutant bar (24 of 30 caught against 26),
and the project's own checks miss the flat clock and the trunk-layer rule.
The release goes on from these routed databases, and every miss is listed in section 5 with its best figure and
its cause.
Run R62, ``make signoff`` from a clean clone of commit 1183eca, rebuilt both levels with the same figures and
verdicts (``runs/fourteenth_pass.rst``); its top's ``record`` check passes, the record having been renewed from
R54's layout.

2. Verdicts
===========

The table gives the verdict of each run on the release layout.

==========================================  ==================================================================
Run                                         Verdict
==========================================  ==================================================================
``make signoff``, tdec_engine               SIGNOFF PASS: 29 passed
``make signoff``, tdec_cluster              SIGNOFF OPEN: 28 passed; open: mutants, record
``--record --only`` the five checks of the  record renewed: cell area, wire length, slack, power
record figures, tdec_cluster
``signoff run --release``, tdec_engine      SIGNOFF PASS: 29 passed
``signoff run --release``, tdec_cluster     SIGNOFF FAIL: 29 passed; failed: mutants (24 of 30 caught, bar 26)
project scan and layout checks              pass but for the flat clock (740.2 ps at SS, 122.0 ps skew at FF)
                                            and the trunk-layer count of the rule report (308 and 3,322 shapes)
``make fourstate``, RTL of d8cb88a          PASS at 8, 7 and 6 engines: control outputs known in 130 core and
                                            28 register samples
``make fourstate-decode``, RTL of d8cb88a   PASS at 8, 7 and 6 engines: case short, 18 frames of 22 words and
                                            two reads of every register, every bit known and as expected
==========================================  ==================================================================

3. Figures
==========

The table gives the specification's targets against the figures of run R54.
Timing and power rest on the SRAM macros' views, which exist at the typical corner only, so they are estimates.

=========================================  ==========================  ===============================  =====================================
Figure                                     Specification               tdec_engine                      tdec_cluster
=========================================  ==========================  ===============================  =====================================
setup WNS, func SS / TT / FF               not negative                +133.6 / +406.1 / +439.8 ps      +4.0 / +172.6 / +225.9 ps
hold WNS, SS / TT / FF, both modes         not negative                +27.0 / +16.6 / +11.5 ps         +19.8 / +12.1 / +3.9 ps
flat timing, setup / hold at SS            not negative                                                 whole hierarchy: +4.1 / +19.8 ps
routing violations, DRC, LVS               none, none, clean           0, 0, clean                      0, 0, clean
IR drop, VDD / VSS                         1.0% / 1.5% a level         0.644% / 0.697%                  0.735% / 0.936%
IR drop summed, VDD / VSS                  2.5%                                                         both levels: 1.379% / 1.633%
flat insertion at SS, skew at SS / FF      600 ps, 100 ps                                               740.2 ps, 93.7 / 122.0 ps
mutants caught, all / control              26 of 30 / 14 of 20         26 / 17                          24 / 16
coverage, lines / branches                 90%                         99.14% / 98.45%                  99.37% / 98.47%
rule report: trunk, padding, M7            0, 0, 0                     308, 0, 0                        3,322, 0, 0
SLVT share of cells                        32%                         10.5%                            13.1% (flat 10.6%)
outline                                    30,000 / 275,000 um2        172.80 um square                 737.28 x 368.64 um
throughput, 8 engines                      1,000 Mb/s                                                   1,116 Mb/s
=========================================  ==========================  ===============================  =====================================

DRC was judged by the command on the windows that its deck drew, 65 of the engine's 324 and 548 of the top's
2,738; the other windows were not checked.

4. Views Delivered
==================

``make views`` writes the hand-off views of both levels into ``build/views/``, and ``doc/integration.rst``
section 3 says how each is built and which check judges it.
The views of this release were built by run R54.

===================  ===================================================================================
View                 Files
===================  ===================================================================================
layout               ``tdec_cluster.gds`` (the eight engines merged), ``tdec_engine.gds``
abstract             ``tdec_cluster.lef`` (reserved M7 tracks open), ``tdec_engine.lef``
timing               ``tdec_cluster_{slow,typical,fast}.lib``, ``tdec_engine_{slow,typical,fast}.lib``
netlist              ``tdec_cluster.v``, ``tdec_engine.v``
parasitics           ``tdec_cluster_{SS,TT,FF}.spef``, ``tdec_engine_{SS,TT,FF}.spef``
constraints          ``tdec_cluster_{func,shift}.sdc``, ``tdec_engine_{func,shift}.sdc``
===================  ===================================================================================

No view is committed; each is rebuilt by ``make views`` from a clean checkout.

5. Listed Misses
================

Each miss below stands in ``signoff/pending`` with its figure.

The table counts the attempts that the run records give for each miss, aimed at its cause and with a stated
reason.
The attempts of the thirteenth and fourteenth passes (runs R55 to R61 and R63) were made on this release's layout
and are not part of it; their figures are marked as trials.

==========================  ===============================  =======================================================  ========
Miss                        Best figure (run)                Cause                                                    Attempts
==========================  ===============================  =======================================================  ========
flat clock insertion        740.2 ps at SS against 600 ps    the trunk's 403 to 416 ps to the engine pins plus the    5
                            (R54); 122.0 ps skew at FF       engine's own 335 ps; the near columns' delay buffers
                                                             scale apart from wire between SS and FF
top insertion               403.1 to 415.8 ps against 320    eight BUFx12f stages of about 100 um, whose M6 spine     4
                            ps (R50 and R54, predicted);     segments drop to M4 and M5 under the rail stacks
                            383.7 to 393.6 ps in trial R55
engine insertion            335.1 ps against 280 ps (R54);   a third of the mean is balancing (the tree builder's     3 since
                            282.5 ps in trial R60, with      delay buffers and the flow's pads); the root net's       the wire
                            46.9 ps spread and 8 shorts      wire and slew; a root buffer behind every gate           fix
trunk layers                engine 308, top 3,322 shapes     stack pads under the M9 straps in the spine, which the   4 top,
                            (R54); top 854 in probe R56,     router passes on M4 and M5; signal wires filling M6      3 engine
                            engine 266 in trial R61, 243     beside the trunk; in the engine M3 jogs of M4 trunk
                            in trial R63 (22 routing         wires past the M4 pads of the rail stacks, where the
                            violations)                      straps' wide-metal spacing keeps M5 jogs out, and leaf
                                                             nets that also drive a delay buffer
mutants                     24 of 30 against 26 (R54)        six survivors equivalent at the ports under every        3
                                                             input tried (lockstep runs), one proved unreachable,
                                                             one needing 2^29 frames
hold cells                  engine 2,882, top 2,144 (R54)    three fifths of the engine's on scan-in pins, and        3 engine,
                                                             margins of 10 to 15 ps                                   4 top
==========================  ===============================  =======================================================  ========

The records of each attempt are in ``runs/`` (``third_pass.rst`` to ``seventeenth_pass.rst``), and the figures of
this release in ``runs/twelfth_pass.rst``.

6. Reproducing the Release
==========================

From a clean checkout with an empty ``build/``, ``make signoff`` rebuilds both levels to GDS and the views, runs
``signoff run`` on both levels, the four-state reset and decode checks and the project's scan and layout checks, and
ends with a failure status while a miss remains.
The top's sign-off includes its planted faults (check ``faults``), which runs R54 and R62 predate.
The release bars are then applied by ``signoff run signoff/tdec_engine.toml --release`` and
``signoff run signoff/tdec_cluster.toml --release``, each with a ``--out`` folder of its own so that the sign-off
reports stay in place.
