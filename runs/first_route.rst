.. ============================================================
.. first_route.rst  First routing attempt of both levels
.. ============================================================

==================================
First Routing Attempt, Both Levels
==================================

Engine global routing (R6)
==========================

Run R6 took the engine tree of run R4 into global routing with the stage of commit 149c402.
The first attempt, with 50 congestion iterations, spent its time relaxing the double-spacing rule that the tree
builder puts on its root nets: every five iterations a few more nets lost the rule, and after eleven such rounds,
over 30 minutes, the run was stopped.
The engine needs no wider clock wires, so the stage now takes the rule off every net of the engine before
global routing, and stops after five iterations.

=====  ============  ==========  ==========
Layer  Capacity      Demand      Overflow
=====  ============  ==========  ==========
M2     477,015       147,437     2,848
M3     695,499       295,432     1,743
M4     589,104       151,078     3,422
M5     566,138       117,103     850
=====  ============  ==========  ==========

The 8,863 overflow edges left lie in the pin channels in the middle of the north and south rows (the probe of run
R3 located them), where the two middle register files share one 7.4 um channel, and over the register files
next to it.
A probe (run R8, not committed as a flow change) turned every register file of a row the same way (all MY, 5.4 um
channels), so that no two pin edges share a channel, with the M5 strap pitch halved to 2.56 um so that the
narrower channels still get a strap of each supply.
It placed with +182.2 ps of setup slack at 52.2% utilization, but its global-routing probe without iterations
gave 28,394 overflow edges against 27,899, spread along both rows.
The shared channel is therefore not the main cause.
The store's write data, addresses and enables go to every bank of a row, so each such net leaves every pin
channel southwards and runs along under the row, and the pin channels and the strip under each row carry most
of the overflow.
The next pass sizes the strip under each row from these nets and gives each bank its own registered copy of
the write bus near its channel, and judges the result at global routing before detailed routing.

Top tree (R5)
=============

Run R5 placed the top with the top's flow of commit 1c2bbbe and built its tree at commit f6c3177, on engine
views written from the engine's tree database (``ABSTRACT_SOURCE=cts``), whose mean register insertion was
569.5 ps.

=================================================  ==========
Figure (SS, placement parasitics)                  R5
=================================================  ==========
engine clock pins, mean arrival                    448.2 ps
engine registers, pins plus insertion              1,017.7 ps
top registers, mean arrival                        1,067.3 ps
trunk nets on the 0.160 um rule                    373
worst setup slack, SS                              -1,039.3 ps
worst hold slack, SS / FF                          -105.2 / -113.9 ps
=================================================  ==========

The tree builder balanced the top's registers to the engines' registers by itself, from the clock-tree path
that the engine's timing view states, so no delay stage was added by the script.
It reached the engines' pins through chains of balancing buffers on the shared trunk, 448 ps against the
budget of 320 ps.
The worst setup paths were the asynchronous resets, whose bound then counted from the registers' mean arrival
(over 1 ns); the SDC now bounds them from the pin (commit 830d475).
Hold repair stopped at its cap of a tenth of the cells.

Global routing of the top (run R7, commit 830d475) spent its iterations relaxing the trunk rule net by net as
well: 98 nets lost the 0.160 um rule in eleven rounds of five iterations, about 50 minutes, and the run was
stopped without a congestion report.
The top keeps the rule, which the clock plan asks for, so the cause of the congestion has to be removed instead.
The likely one is the engine's abstract: ``write_abstract_lef -bloat_occupied_layers`` blocks M1 to M5 over the
whole engine, its pin strip on the south edge included, so every engine pin on M5 can be reached only through the
obstruction, and all of the top's wiring between two engines runs in 7.68 um channels or on M6 and M7.
A probe (run R9) cut the M5 obstruction of the engine's abstract back to the pins' depth (0.2 um), placed the top
again with it, and global routing without iterations then left only 1,319 overflow edges (M2 136, M4 33,
M6 1,150, against capacities of about one to five million), so the engine's pin strip was the cause.
The abstract stage now cuts the obstruction back that way (commit b6ba2de); the top has not been
routed with it yet.

Engine detailed routing (R10)
=============================

Run R10 routed the engine globally again with the stage of commit b6ba2de (the tree's rule taken off, five
congestion iterations, no repair, ``GROUTE_REPAIR=0``), which left the same 8,863 overflow edges, placed 79,686
filler and decap cells of both flavours, and started detailed routing with a limit of 30 iterations.
The first iteration ended after about 35 minutes with 26,360 violations, and the second had started when the
session stopped, so no routed database exists.
With this overflow the detailed router cannot be expected to converge; the floorplan change above comes first.
The placement picture (``doc/images/engine_placed.png``, run R3) also shows the logic packed into the middle and
east of the engine while about a fifth of the core, west of the middle, stays empty, so the cells near the pin
channels sit denser than the 52% average; a lower placement density in those areas is a second lead, not yet
tried.

Top global routing with the pin strip open (R11)
================================================

Run R11 took the top of probe R9 through the tree (scripts of commit b6ba2de; engine pins at 446.4 ps, top
registers at 1,070.0 ps) and into global routing without repair.
With the trunk rule of 0.160 um kept on 381 nets, global routing again spent its rounds relaxing the rule: 97
nets had lost it after the first round, one more in each later round.
It had not ended when the session stopped.
Keeping the rule needs room for it where the trunks meet the engines' pin rows, or a narrower rule; both are
for the next pass.
