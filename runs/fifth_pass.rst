.. ============================================================
.. fifth_pass.rst  Row channels, engine pins, trunk estimate (R24, R25)
.. ============================================================

=======================================================
Fifth Pass, Row Channels and the Trunk Estimate (R24, R25)
=======================================================

This pass reads run R22's routed layouts for the causes of its three largest misses (the engine's routing at
the south row, the engines' arrival along the spine, the top's port skew), changes the flow at each cause, and
judges the changes in trial runs: R24 (the engine, from its floorplan) and R25 (the top, on the engine views of
trial R23).
It also mends CI, which the cluster's mutant proofs had run out of memory.

CI and memory
=============

CI on commit 210e0b3 stopped after 883 s: the kernel killed the sign-off command in the cluster's function
checks.
A clean-clone run of commit b259055, with the two levels' function checks one after the other, was killed the
same way after 14 minutes.
A memory sampler (five-second samples of the largest processes) showed the cause: the mutant check's
equivalence proofs run one ``yosys-abc`` process to each processor the command may use, each of the cluster's
grows past 3 GB, and with fifteen processors they and the command itself (3.6 GB) took the machine's 47 GB
(46.8 GB in use at the last sample).

The sign-off command now runs on the first eight processors (``taskset``, ``SIGNOFF`` in the Makefile).
Alone, the cluster's mutant check then ran eight proofs at a time, peaked at 28 GB in use on the machine, and
ended in 1,183 s; its proofs finished (in R22 its proof step had been killed, so no survivor was tried for
equivalence).
The levels' function checks still run one after the other, beside the layout group.
A clean clone of commit aca28cd passed ``.ci/run`` (empty HOME) in 1,569 s, peaking at 34 GB in use, with a top
routing running beside it; an earlier clone of c0bd353 with the engine flow of this pass half done passed in
1,754 s.

Engine: the row channels (R24)
==============================

Cause
-----

In trial R23 the engine's global routing ended with 1,438 overflow items, 1,250 of them on edges of capacity 0:
wires across the rows' macros on M2 and M4, which the macros block.
The detailed router then left 271 shorts there, most against the macros' obstructions and supply pins.
The nets that cross join cells in neighbouring channels of one row, for example a driver of bank 8's write
data at x 57.5 um and its load at 74.6 um: the placer sees them 17 um apart, but the only route between the
two channels goes round the row's inner end, 60 to 70 um long, since the engine routes on M2 to M5 and M5 runs
north and south only.
The channels held 787 um2 of cells (441 um2 in the south row, 346 um2 in the north row) of the engine's
5,046 um2.

Changes
-------

- Every channel of both rows, the end channels included, is a hard placement blockage from the core's edge to
  the taller of its two macros (``macros.tcl``, 16 blockages).
  Global placement and the first legalization keep all logic in front of the rows; ``detail.tcl`` then
  removes the blockages, so that the clock tree's buffers for the SRAMs' clock pins and repair buffers may
  still stand beside the pins.
  With the channels closed to the tree as well, the tree's buffers for the SRAM clock pins stood up to 35 um
  away and the registers' tree was delayed to 472 ps to match (333 ps in R22).
- Trial R23's fence of port cells is gone: global placement counts every blockage as fixed area inside a
  region wherever it lies (4,541 um2 in the 755 um2 band, a utilization of -2.5%) and diverged (GPL-0305,
  GPL-0307), and the blockages keep the port cells out of the channels anyway.
- Legalization in the engine reaches 60 um up and down (``dpl_reach`` in ``setup.tcl``): port buffers that
  placement leaves at the pins under the south row lie up to 130 rows from the nearest row in front of it,
  and the default reach of 100 rows stopped legalization with DPL-0036.
- Port nets are left untouched by repair after placement (``detail.tcl``): the tree stage's hold repair had
  put buffers on the engine's input nets at the pins' end, in the channels, and those nets crossed the banks
  from the pins to the channels.
- The engine's pins keep 2.0 um from a macro's pin edge (0.5 um from its other edges): in R23 the nets of the
  pins 0.5 to 1.3 um west of bank 10's pin edge met the bank's own pin access below the bank and left 40 of
  the 351 router violations and most of the LVS shorts there.

Results
-------

Trial R24 ran the engine from its floorplan with the flow of commit 56d55fb, in a clone of its own, and
``make signoff`` then ran the engine's sign-off in the same folder (commit aca28cd, whose engine files are
those of 56d55fb).
It was started again, from the stage that changed, after each fault that the list above names: global
placement diverging with the fence (GPL-0305, GPL-0307), legalization without the reach (DPL-0036), taps under
the blockages (DPL-0033), the tree's SRAM buffers kept out of the channels, and 131 overflow edges from buffers
on port nets; each of these starts stopped at or before global routing.

================================  =============================  ==========================
Figure                            R22 (trial R23)                R24
================================  =============================  ==========================
global-routing overflow           2,495 (1,661)                  128
router violations after 8 passes  665 (351)                      7
routing check                     475 M4 shorts and others       3 M4 spacings, 4 M4 shorts
DRC beyond a stock block          42 M4.AUX.3 (7)                0
LVS                               25 shorts (22)                 1 short
IR drop VDD / VSS                 0.642% / 1.049%                0.644% / 0.902%
setup WNS SS / TT / FF            +55.5 / +332.1 / +438.8 ps     +63.6 / +340.5 / +427.7 ps
hold WNS SS / TT / FF             +28.4 / +12.3 / -4.6 ps        +7.1 / -1.5 / -7.0 ps
port skew SS / TT / FF            78.6 / 69.8 / 65.5 ps          39.2 / 33.5 / 31.0 ps
clock slew at TT                  50.6 ps                        70.0 ps (one pin)
mean register insertion           231.7 ps                       229.9 ps
hold buffers, tree + routing      389 + 624 (2,364 at the tree)  9 + 502
utilisation                       53.8%                          53.6%
placed cells                      37,981                         37,110
================================  =============================  ==========================

The sign-off ends in SIGNOFF FAIL: the IR, DRC and electrical checks now pass, and fail only because their
pending rows have nothing left under them (the rows are gone); ``record`` fails on cell area and setup slack,
which moved from R21's recorded figures.
Open: routing (7), LVS (1 short), slack (hold -7.0 ps at FF on 22 endpoints, the port ld_desc to ld_desc_q),
clocks (slew 70.0 ps at one register, u_chanbuf.ram_ce[1]).

The seven routing violations lie at macro pin edges.
Three are the first pin of an upper wall macro (rdata[0], store_data[0]) at y 85.128 and 127.128 um, where the
wall macros abut with no gap, 24 nm from the macro below; four are bank 11's wdata[58] and bank 5's rdata[57]
against a VDD via beside their pin edge at x 110.7 um.
Neither was changed in this pass.

Top: the trunk estimate (R25)
=============================

Cause
-----

Run R22's tree stage balanced the engine pins within 1.7 ps on placement estimates, at 334 ps from the corner
pin at SS.
With R22's sign-off parasitics and the engine's slow view, the top alone reads the engine pins at 341 ps
(engines 0 and 1), 388 ps (2, 3), 407 ps (4, 5) and 446 ps (6, 7).
The near pins' path is mostly delay buffers, whose delay the estimate has right; the far pins' path is mostly
trunk wire.
The trunk's nets in R22's extraction read 17 to 21 ohm and about 0.20 fF per um of their length (for
example ``core_clk_trunk_2_net``: 2,425 ohm and 35.0 fF, 7.0 fF of it pin load, over about 140 um), against
the 12.5 ohm and 0.147 fF of M7 with which ``rules.tcl`` estimates clock wire.
In the routed top the spine's M6 carries 6,000 to 8,000 um of wire in each micron of its height (over the
engines, 100 to 400 um), and the trunk changes track over M5 and M7 every few microns (for example between
y 188.496 and 188.624 um), so its resistance and capacitance per micron are both above the estimate.
The slow wire also explains the top's port skew in R22: groups fed through the trunk came late against groups
fed through delay buffers, more so at FF, where the buffers speed up more than the wire (scan_out[128], output
hold -40.1 ps at FF, had its launching register 90 ps before the reference register).

Changes
-------

- The top's tree stage estimates clock wire with the figures measured on R22's trunk, 17.5 ohm and 0.200 fF per
  um (``cts.tcl``).
  On R22's placement the far engine pins then read 445.0 ps, within 1 ps of R22's extracted 446 ps.
- The trunk has eight stages of about 100 um, not six of 136 um: on the new estimate the far pins arrive 5 ps
  sooner (440.3 ps) with less slew at each repeater.
- The port-register groups are balanced until no group changes (up to twelve passes, not three): three passes
  left the collector's output registers 58 ps after the mean at FF on the estimate; the passes converged at
  42.1 to 43.6 ps.
- The M8 links of the top's grid keep the spacing rule to their own net's shapes that they do not overlap
  (``pdn.tcl``), the cause of R22's six M8.S.1 markers: 832 links, 8 places without room, against 840.
- Repair at global routing keeps 20% in hand under the slew and capacitance limits at both levels, as at
  placement (``groute.tcl``): R22's top read 149 pins over 320 ps at SS after a repair that met the limits on
  global-routing parasitics.

Results
-------

RESULTS_TOP

What this pass leaves open
==========================

OPEN_ITEMS
