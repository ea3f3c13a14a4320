.. ============================================================
.. engine_clock_groups.rst  Engine clock groups padded to one arrival
.. ============================================================

======================================
Engine Clock Groups at One Arrival
======================================

The engine's registers hang behind 57 clock gates: the idle gate, and 56 gates that synthesis inferred behind
it.
The tree builder balances each gate's tree on its own and the gated against the free branches only coarsely.
On the placement of run R3, the mean arrival of the gates' groups spread from 455 to 585 ps at SS.
The free registers sat behind 22 balancing buffers at 582 ps, while the 120 registers of one gate sat at 455 ps,
so the scan paths from those to the free ones missed hold by 138 ps at SS.
Hold repair then inserted its full allowance of 4,054 buffers and still left -138 ps.

SLVT tree buffers made this worse at FF, because the balancing chains scaled less from SS to FF than the LVT
clock gates, and registers of the two kinds were 130 ps apart at FF.

Change
======

The tree uses LVT buffers like the gates.
After the tree, every group is padded to the mean of the latest group: by a chain of buffers right behind its
gate where the gate's tree holds only its own registers, and otherwise by buffers in front of the subtrees that
hold only its registers.
The tree builder's dummy loads (inverters whose output drives nothing) are not counted as sinks.

=============================================  ===============  ===============
Figure, placed engine of R3                    before padding   after padding
=============================================  ===============  ===============
group means at SS                              455 to 582 ps    565 to 601 ps
all registers at SS                            453 to 586 ps    508 to 607 ps
all registers at FF                            not measured     299 to 361 ps
pad buffers                                    0                219
mean register insertion delay at SS            462 ps           582 ps
SRAM lead on the registers' mean               22 ps            28 ps
=============================================  ===============  ===============

Run R4 (commit 78dba3f) built the tree with this script.
Hold repair after the tree again stopped at its cap of a tenth of the cells (4,076 buffers) and left
-57.1 ps at FF, now on input ports (``ld_data`` to ``ld_data_q``) and scan inputs, whose capture registers lie
later than the registers' mean that the port budget counts from.
Setup slack after the tree was +25.4 ps at SS.

The insertion delay stays far above the 280 ps of the clock plan, which this structure of two gates in series
with balancing cannot reach.
