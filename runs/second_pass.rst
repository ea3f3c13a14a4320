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
about ten an iteration after that, at six minutes each, so it was stopped and the limit set to eight.
The rerun repeated the same counts.

==========================================  ===============  ===============
Figure                                      Engine (R15)     Top (R16)
==========================================  ===============  ===============
global-routing overflow, five iterations    2,397            508
violations after iteration 0                13,233           11,203
violations at the end                       758 (8 of 8)     0 (after 9)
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
