.. ============================================================
.. engine_macro_ring.rst  Engine macros moved to the core edges
.. ============================================================

=====================================
Engine Macros Moved to the Core Edges
=====================================

Run R1 took the placed engine of run P5 through the new clock-tree stage and into global routing, at commit
7cb8b48 with SS and FF loaded.
The tree was built, but global routing did not converge, and the run was stopped.

Clock tree
==========

The tree builder balanced the gated and free branches by chains of up to 14 delay buffers behind the idle
gate, because one clock gate drives 2,539 flops spread over the whole engine (average sink wire 162 um) and
sets the deepest path.
The SRAM subtrees were moved up to the tap that clocks them 28 ps ahead of the registers.

=================================================  ==========
Figure (SS, placement parasitics)                  R1
=================================================  ==========
mean register insertion delay from ``core_clk``    498.9 ps
register arrivals                                  450 to 575 ps
SRAM lead on the registers' mean                   28.2 ps
setup slack after repair                           +43.0 ps
hold slack after repair (SS / FF)                  -78.6 / -74.0 ps
hold buffers                                       274
=================================================  ==========

The worst hold path runs from ``core_rst_n`` to ``reset_pipe[0]``, whose clock arrives about 100 ps after the
register that the port budget refers to.
The insertion delay is far above the 280 ps of the clock plan.

Global routing
==============

The first pass, with layer adjustments of 0.5, 0.3 and 0.2 on M2, M3 and M4-M5, was still in its extra
iterations after 12 minutes.
A probe with 0.3, 0.2 and 0.1 and no extra iterations gave the table below.

=====  ============  ==========  ==========
Layer  Capacity      Demand      Overflow
=====  ============  ==========  ==========
M2     478,669       151,617     22,788
M3     697,231       200,424     3,440
M4     592,429       131,082     45,053
M5     567,981       56,133      719
=====  ============  ==========  ==========

Usage is only 23% over the engine, but 97% of the overflow lies in gcells with no capacity in the routed
direction, over the banks and channel buffers in the middle of the engine.
M1 to M4 are blocked over every macro and M5 runs north-south only, so no horizontal wire can cross a
macro, and every wire between the two SISOs had to pass the 13 um gap between the banks and the channel
buffers.

First change (run R2)
=====================

The macros were moved against the core edges with their pins facing inwards: channel buffers and seed stores
as the west and east walls, and the register files in pairs along the north and south edges, two pin edges
facing one 8 um (north) or 6 um (south) channel.
The logic then kept the middle of the engine in one piece, and placement met timing with more margin
(worst setup slack +181.0 ps against +139.7 ps, hold +13.1 ps).
The same global-routing probe gave 30,121 overflow edges instead of 72,000.
The overflow now lay in the pin channels of the north and south rows and along the west wall, where more than
290 nets leave each paired channel through 6 to 8 um of vertical tracks, and the write data shared by the two
stacked channel buffers runs north-south beside their pins.
The tree on this placement had a mean register insertion of 456.6 ps and an SRAM lead of 35.3 ps.

Second change
=============

Each register file now has a pin channel of its own, 6 um wide, with the west half of each row in MY and the
east half in R0 so that all pin edges face the middle (``doc/physical.rst`` section 2.2).
