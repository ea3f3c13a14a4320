.. ============================================================
.. second_pass.rst  Second pass of both levels to routing
.. ============================================================

==================================
Second Pass, Both Levels
==================================

Engine placement (R12)
======================

The engine's global-routing overflow of run R6 (8,863 edges after five iterations) was read again by location.
In a probe without iterations on the new placement, 16,496 of the 18,040 overflowing edges lay in global-routing
cells with no horizontal or vertical capacity at all: the cells that straddle a macro's pin edge, which every
net to an SRAM pin must enter.
That part of the figure is the global router's model of pin access, which the detailed router does not share.
The rest sat where the placer had packed the logic: in the middle and east of the core and in the pin channels,
while a fifth of the core stayed empty (``doc/images/engine_placed.png`` of run R3).

The cells fill about 30% of the core that the macros and their halos leave free, so the placement density went
from 0.55 to 0.40, with routability-driven placement on.

================================================  ==========  ==========
Figure                                            R3          R12
================================================  ==========  ==========
placement density                                 0.55        0.40
worst setup slack at placement, SS                +202.1 ps   +115.1 ps
global-routing probe, no iterations               27,899      18,040
global routing after five iterations (stage)      8,863 (R6)  2,397
================================================  ==========  ==========

Engine clock tree (R13)
=======================

On the spread placement the tree of commit 78dba3f put the registers' mean insertion at 643 ps.
One clock path showed why: the idle gate, an ICGx1 driving the whole engine, took 94 ps with a 204 ps output
slew, and the tree builder's latency balancing then added a chain of thirteen delay buffers (250 ps) in front
of the free registers to match the gated groups.
Trials on the same placement, each a full run of the tree stage with its repairs:

=====  ===================================================  ============  ==========  ============
Trial  Change                                               Mean at SS    Hold, SS/FF  Hold buffers
=====  ===================================================  ============  ==========  ============
base   LVT tree and gates, ICGx1 (commit 78dba3f)           643 ps        -64 / -47   4,090 (cap)
E1     SLVT tree and gates, idle gate ICGx5, others ICGx2   436 ps        -23 / -27   4,083 (cap)
E2     E1 with ``-no_insertion_delay``                      above 486 ps  not run     not run
E3     E1 with ``-delay_buffer_derate 0``                   436 ps        as E1       as E1
E4     E1 with the balancing buffers removed                424 ps        not run     not run
E1+S   E1 with scan chains ordered by clock group           436 ps        +29 / +10   3,101
=====  ===================================================  ============  ==========  ============

E2 left the gated groups between 110 and 486 ps and needed 661 pad buffers, and E3 changed nothing.
E4 showed that the balancing chains are not what sets the insertion: without them the largest gated group
(2,525 registers behind one gate) still sat at 424 ps, 224 ps of which is the path to its gate through the idle
gate and three tree levels.

Of the 4,083 hold buffers of E1, 1,913 drove a scan input directly and 558 more were chained in front of those.
Scan chains were ordered by location alone, so consecutive flops often hung on different gates, whose paths part
above the gates, where common-path pessimism removal gives no credit.
The stitching now takes the flops of a strip group by group (E1+S); hold endpoints after the tree fell from
3,634 to 1,842, and repair finished within its cap.
E1+S is the stage of commit 28e5a3c (run R13): setup +20.5 ps at SS, hold +28.5 / +9.7 ps at SS / FF.

The insertion delay stays above the 280 ps of the clock plan.
Reaching it needs the idle gate beside the clock pin and the largest gated group split over cloned gates, so
that no register lies more than about six cells below the pin; that is left open.

Top placement and tree (R14)
============================

The top was placed on views written from the engine's tree database (``ENGINE_VIEW_SOURCE=cts``).
At the old density of 0.60 the placer packed the output FIFO's 16 entries into the east end of the channel.
A global-routing probe without iterations and without any clock-layer limit (probe C1) overflowed 7,259 edges,
2,695 of them in one 40 by 20 um window at the east end, and each FIFO entry's gated clock had a tree of its
own, all interleaved in that window.
The density went to 0.40 with routability-driven placement, as in the engine.

Global routing with the 0.160 um trunk rule on the 80 tree nets that span 40 um or more stopped at once:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (15, 302) usage=65445 limit=3300

The usage figure is an underflow.
The top's trunks now route at the default width, and the tree builder adds no rule of its own
(``-apply_ndr none``), so the double-width trunks of the clock plan are not met.

The tree (commit 4c6308d) put the engines' clock pins at 444.1 ps on average and the top's registers at 925.7 ps,
against the engines' registers at 867.7 ps, so no group needed padding.
Hold repair stopped at its cap of a tenth of the cells (2,567 buffers) with -204.9 ps left at FF, and the
worst endpoints show why: the flop ``u_spine_pipe.frame_stage_word[265]``, placed at x = 555 um, hangs on a
leaf buffer at x = 128 um whose other sinks lie in the west edge strip, through three repair buffers and
427 um of wire, so its clock comes 150 ps after its neighbours'.
The tree builder's clustering in the long, thin spine left such outliers; reattaching every sink to the
nearest leaf of its group after the tree is the fix for the next pass.
Global routing (R14) leaves hold repair to the ECO, because its hold repair had not ended its first round
after 17 minutes.

Detailed routing of both levels (R15, R16)
==========================================

Both levels were routed from the global routes of commit 4c6308d, the engine on eight threads beside the top.
A first engine run with a limit of 30 iterations fell from 13,233 violations to 760 in eight iterations and by
about ten an iteration after that, at six minutes each, so it was stopped and the limit set to eight (iterations 0 to 8).
The rerun repeated the same counts.

==========================================  ===============  ===============
Figure                                      Engine (R15)     Top (R16)
==========================================  ===============  ===============
global-routing overflow, five iterations    2,397            508
violations after iteration 0                13,233           11,203
violations at the end                       758 (after 9)    0 (after 9)
wire length                                 423,809 um       433,169 um
vias                                        424,114          237,041
wall time, eight threads                    42 min           56 min
==========================================  ===============  ===============

The engine's violations are mostly shorts on M4 (461) and M3 (62), and 466 of the 758 lie between x = 70 and
100 um, at the pin edges of the four middle register files (banks 3, 4, 9 and 10) and in the strips below and
above them.
Those two pairs face each other across one shared pin channel of 7.4 um, so 424 pins enter it.
The register file's pins are 24 nm squares on M4 at a pitch of 0.144 um along its edge, and its M4 supply bars
begin 24 nm inside the pin column.
The next floorplan gives the middle pair a channel each, as the other register files have.

First sign-off runs (R17)
=========================

The ECO stage extracts the routed database at both corners and, where timing misses, repairs it.
A first repair round on both levels removed only the changed nets' wires before detailed routing, and the router
then routed every net again from its guide over the old wires; it counted 695,470 violations in the engine and
720,051 in the top a few minutes in, and both runs were stopped.
A repair round now removes every signal wire first and routes the whole level again, which costs a full detailed
routing, so it runs only with ``ECO_REPAIR=1`` and has not been run yet.
Without it the ECO stage passes the routed database on.

A first sign-off attempt on those databases failed the top's routing check on 13,787 M2 minimum-area
violations, and the engine's DRC on 12,123 V1 enclosure markers, with this note:

::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage wrote its database after extracting.
It now writes it before, and with the patches kept the top's routing check passes and the engine's DRC markers
beyond a stock block fell from 12,910 to 65.
Run R17 is ``signoff run --record`` on both levels at commit b0f3e7f, the top laid out on the engine's tree views.

==========================  =====================================  =====================================
Check                       Engine                                 Top
==========================  =====================================  =====================================
lock, design, bench         pass                                   pass
coverage                    99.1% / 98.3%                          99.35% / 98.35%
mutants                     open: 25 of 30, 16 of 20               open: 25 of 30, 17 of 20
gatesim, equiv              pass                                   pass
rtl                         fail: 524 registers, 1,496 macro pins  pass
structure                   fail: 16 undriven buffer inputs        fail: 10 undriven, 8 unread inputs
crossings                   pass                                   fail: request synchroniser gating
placement, grid, macros     pass                                   macros fail: engine LEF obstructions
routing                     fail: 847 violations                   pass
drc                         fail: 65 markers in 3 rules            fail: 1,383 markers in 5 rules
lvs                         fail: 22 shorts                        fail: 8 shorts
slack                       fail: hold -8.6 ps at FF               fail: hold -302.2 ps, setup -18.4 ps
clocks                      fail: port skew 55.56 ps (55.55)       fail: clock slew 258 ps at TT
electrical                  fail: slew 337 ps on 38 pins           fail: slew 615 ps, 16 capacitance
power                       pass, 143.2 mW                         pass
ir                          fail: VDD 1.30%                        fail: VDD 3.61%, VSS 12.61%
sdc, constrained            pass                                   pass
exceptions, corners         pass                                   pass
levels                      n/a                                    fail: the engine's run is not PASS
verdict                     SIGNOFF FAIL (18 passed, 9 failed)     SIGNOFF FAIL (18 passed, 10 failed)
==========================  =====================================  =====================================

The engine's ``rtl`` check is the one failure whose cause is not settled: ``equiv`` proves the final netlist
equal to the synthesized one, and the bench passes on both netlists, yet 524 registers of the extrinsic store
and 1,496 write-port pins of its banks read as different from the RTL.
Its ``points.txt`` lists 202 differing and 322 unmatched bits of the store's packed entry arrays, with bits from
100 up found only in the netlist, and 82 undecided bits of the SISOs' alpha registers, which reads as a
difference in how the packed arrays' bits are named rather than in logic; that is not proved.
Keeping the flops' names in synthesis (``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``) is the next
step.
The top's hold misses come from the flops that the tree builder hung on far leaf buffers (section R14); the
flat clock check shows the top's flops from 905 to 1,220 ps at SS while the engines' flops lie from 830 to
966 ps.

The project's checks on the same databases:

=====================================  =====================================================================
Check                                  Result
=====================================  =====================================================================
scan chains and flush                  pass: 16 and 138 chains, both flushed in 544 cycles
flat timing, setup                     func SS -64.0 ps; func FF +270.8 ps; shift +4,743 and +4,816 ps
flat timing, hold                      -235.4 ps at SS and -229.2 ps at FF, both modes
flat insertion and skew, SS            1,220.2 ps and 424.9 ps (limits 600 and 100 ps)
flat insertion and skew, FF            910.4 ps and 327.6 ps
SLVT share                             engine 9.1%, top 11.0%, flat 9.2% of cells
engine utilization                     54.3% (target 52% within 2 points)
top outline and channels               2:1, widest channel 11.52 um
rule report, trunk layers              engine 2,400 shapes off M4-M5, top 6,593 off M6-M7
rule report, padding and reserved M7   0 and 0
IR sum                                 VDD 4.90%, VSS 13.52% (limit 2.5%)
=====================================  =====================================================================

The scan trace first read six of the top's chains as mixed domains, because the flow's clock tracer stops after
32 cells and 1,512 of the top's flops lie deeper; the trace now walks up to 512 cells (commit 335ce44).
Both levels' structure checks found the scan-port buffers that stitching had left with undriven inputs; the
flow removes them from commit 0df053a on, and the databases of R17 still hold them.

Mutants (M1)
============

The mutation check left six survivors in the engine and five in the cluster at the bench of commit 666bcd7.
One of the engine's survivors, the SISO1 seed store's write enable stuck at 1, shows only when the engine stalls
in the cycle before a seed read, which no case produced.
A new case, ``conflict`` (``tests/cases/README.rst``), uses coefficients outside the 3GPP table that crowd the
SISO2 writes into one bank, so a SISO1 write finds that bank's queue full; it runs appended to ``test=maxiter``,
since the bench already has the twelve runs that sign-off allows.
On an RTL copy with that write enable stuck at 1 the run failed (4 bits of one frame differed); on the RTL it
passes.

=======  ===============  ================  =====================  ======================================
Level    Mutants, all     Control logic     Coverage, lines/br.    Run
=======  ===============  ================  =====================  ======================================
engine   25 of 30         16 of 20          99.10% / 98.30%        ``--only bench,coverage,mutants``
cluster  25 of 30         17 of 20          99.35% / 98.35%        ``--only bench,coverage,mutants``
=======  ===============  ================  =====================  ======================================

Both stay below the bar of 26.
The remaining survivors, and why no input within the interface specification reaches them, as read from the
RTL (a simulation probe for the two store entries, a reading alone for the rest; nothing here is proved):

=======  ==========================================  ====================================================
Level    Mutation                                    Reason
=======  ==========================================  ====================================================
engine   channel buffer word capture, step stuck 1   re-captures the same RAM output during stalls
engine   idle gate SE stuck at 1                     changes hard-decision data only while not valid
engine   store entry read from the wrong bank        needs both writes of a bundle in one bank while its
                                                     read waits; a probe never saw it
engine   packed hard-decision bit 30 inverted        every word holds an even number of 4-bit groups
engine   store room term stuck at 1 (SISO2 write)    low only when both queue entries are the bundle's own;
                                                     a probe never saw it
cluster  descriptor beat ignored in the tail beat    the top sends descriptors to idle engines only
cluster  backward difference bit stuck at 1          the backward ACS never reads that difference
cluster  channel buffer address bit inverted         the same on every access to that RAM
cluster  FRAMES bit 29 stuck at 0                    needs 2^29 frames
cluster  seed store write enable stuck at 1          rewrites the same seed, or addresses rewritten first
=======  ==========================================  ====================================================
