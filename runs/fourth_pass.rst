.. ============================================================
.. fourth_pass.rst  Clean make signoff of both levels (R22, R23)
.. ============================================================

===============================================
Fourth Pass, Clean ``make signoff`` (R22, R23)
===============================================

Run R22
=======

Run R22 is ``make signoff`` from a clean clone with an empty ``build/``.
It started at commit 345b300 and stopped twice in the top's layout, each time on a fault of the flow that the
run exposed, and each time ``make signoff`` was started again in the same build folder after the fix.
The stages whose inputs had not changed were kept by their digests, so the engine and the top's floorplan to
placement come from the first start, and the top from its tree stage (first stop) or its global routing
(second stop) from the third.

The table lists the three starts.

=====  ========  ==================================================================================
Start  Commit    End
=====  ========  ==================================================================================
1      345b300   the top's tree stage stopped with ODB-0440: taking the last delay buffer in front
                 of a clock gate removed a buffer behind a region tap whose net fed other groups
                 (fixed in 7528f7c)
2      7528f7c   the top was routed without any repair after its tree, because the top had left
                 repair to the ECO round, now off by default (global-routing report: slew up to
                 660 ps, hold -39.8 ps at FF); stopped in detailed routing (fixed in 96bef13)
3      96bef13   ran to the end
=====  ========  ==================================================================================

Commit f5770bf, which changed only the top's tree script, was pulled into the clone during the first start,
while the engine was in global routing and before any stage of the top had run.

Between the first start and the last, the files that changed are the top's tree script (7528f7c), the
top's recipe for global routing (96bef13), and documents; the engine's inputs did not change.
The starts took 70, 13 and 140 minutes.
The engine's sign-off ran at each start, with the same result.

What changed since R21
----------------------

Each change is in its commit with the reason.

- Engine pins stand over the south row's banks and off the M5 straps, placed after the grid (6c8ea6e).
- Engine leaves are at most 25 um across (6c8ea6e), and neither tree has dummy loads (eb8c06c).
- The top's trunk has double spacing on M7 only, so it no longer hops to M4 and M5 at each grid stack on M6
  (eb8c06c).
- M8 links join every strip and channel strap of the top's M9 to a strap of its net over an engine
  (e37d67a).
- The top's port-register groups are balanced over SS and FF together (f5770bf), its repair sessions keep a
  fanout of at most 20 (6c8ea6e), and it repairs at global routing (96bef13).
- The top's LEF leaves the reserved M7 tracks open (97c7807).

Engine
------

The engine met its insertion budget (231.7 ps against 280 ps), clock slew, utilization, outline, mutants and
every logic check.
It fails its IR share on VSS by 0.05 points at a leaf buffer in a north-row channel, and misses hold at FF by
4.6 ps on 10 endpoints with the ECO round off.
The routing faults stay at the south row: the pins now stand over the banks and their own nets no longer jog
under the straps, but the port buffers and registers still sit in the bank channels nearest them, and nets
between channels cross the banks on M4 (``_02146_`` from x = 77.0 to 95.0 um at y = 13.8 um).

=========================================  ===========================  ===========================
Figure                                     R21 (commit 2b2c515)         R22
=========================================  ===========================  ===========================
setup WNS func SS / TT / FF                +35.5 / +252.4 / +313.7 ps   +55.5 / +332.1 / +438.8 ps
hold WNS func SS / TT / FF                 +23.7 / +5.9 / -6.8 ps       +28.4 / +12.3 / -4.6 ps
router violations after the last pass      554                          665
M4 shorts at sign-off                      484                          475
DRC beyond a stock block                   47 (M4.AUX.3)                42 (M4.AUX.3)
LVS shorts                                 17                           25
IR VDD / VSS                               0.64% / 0.80%                0.642% / 1.049%
mean register insertion, SS                267.4 ps                     231.7 ps
port skew SS / TT / FF                     143.7 ps at SS               78.6 / 69.8 / 65.5 ps
clock slew at TT                           318 ps                       50.6 ps
hold buffers, tree + global routing        3,108 + 564                  389 + 624
utilization (make utilization)             54.2%                        53.8%
trunk wire off M4-M5                       2,530 shapes, 3,177 um       236 shapes, 95.6 um
SLVT share                                 10.5%                        10.3%
power at TT                                150.1 mW                     149.7 mW
=========================================  ===========================  ===========================

Sign-off's lines for the engine::

  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 1.0486 % (at most 1), 7.34 mV at clkbuf_leaf_6_core_clk_root (44.01, 169.56)
  OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.004612 ns (at least 0), u_siso1.g_input_siso1.extrinsic_hold[20]$_SDFFCE_PN0P_/QN
               to u_chanbuf.read_bank[1]$_DFFE_PP_/SI; 10 of 14818 endpoints miss
  OPEN  clocks       7 of 10 items passed
          fail port_skew/func/SS/core_clk: 0.078624 ns (at most 0.05555), ld_data_q[94]$_DFF_P_/CLK at 0.42,
               mean 0.3414; 163 of 262 port registers over
  SIGNOFF FAIL tdec_engine (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks,
  electrical

Top
---

The top was laid out on the engine's final views, so the hold misses at the engines' outputs (R21: -67.8 ps at
SS on 243 endpoints) are gone.
The M8 links bring the IR drop within the top's share on both rails and the summed drop within 2.5%.
Its slew misses on 149 pins and its remaining hold misses come from the repair at global routing alone: the
ECO round, which in R21 repaired on extracted parasitics, is off by default.
The port-group balancing over SS and FF held on placement estimates (45.7 ps) but not after routing, where the
collector's output registers came 82 ps after the mean at SS and the dispatcher's input registers 99 ps before
it at FF.
The engines' pins were estimated within 1.7 ps of each other after the tree, but engines 6 and 7 arrive 97 ps
after engines 0 and 1 in flat timing: the spine's trunk is on M6, and the tree stage estimated it with M7's
wire figures (rules.tcl).

=========================================  ===========================  ================================
Figure                                     R21 (commit 2b2c515)         R22
=========================================  ===========================  ================================
setup WNS func SS / TT / FF                -0.7 / +115.5 / +184.6 ps    -14.3 / +168.8 / +262.0 ps
hold WNS func SS / TT / FF                 -67.8 / -54.4 / -48.2 ps     -10.6 / -11.4 / -22.1 ps
output hold at FF                          -10.4 ps                     -40.1 ps (scan_out[128])
router violations after the last pass      0                            6
DRC beyond a stock block                   534 in 5 rules               635 in 6 rules
LVS shorts                                 70                           29
IR VDD / VSS                               1.19% / 1.72%                0.697% / 0.798%
summed IR VDD / VSS                        1.84% / 2.52%                1.339% / 1.846%
port skew SS / TT / FF                     52.3 / 66.9 / 78.1 ps       81.6 / 89.4 / 99.3 ps
slew over 320 ps at SS                     78 pins, 410 ps             149 pins, 420.6 ps
hold buffers, tree + later                 1,427 + 217 (ECO)            1,484 + 0 (global routing)
trunk wire off M6-M7                       5,875 shapes, 4,213 um       2,179 shapes, 424 um
flat insertion, flops, SS                  895.7 ps                     841.6 ps
flat skew SS / FF                          285.7 / 296.7 ps             286.3 / 309.0 ps
flat setup SS / hold FF                    -87.8 / -6.8 ps              -217.1 / -89.0 ps
SLVT share, top / flat                     15.1% / 10.7%                12.3% / 10.4%
=========================================  ===========================  ================================

Sign-off's lines for the top::

  FAIL  routing      3 of 7 items passed
          fail shorts: 1 shorts: net4687 to net7104 on M2 at 661.431 183.681 um
  PASS  ir           2 of 2 items passed
  OPEN  drc          3 of 9 items passed
          fail rule/M8.S.1: 6 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm'
               at (375.18, 297.20) in tdec_cluster, (721.95, 257.52) in tdec_cluster and 4 more
  FAIL  record       18 of 21 items passed
  SIGNOFF FAIL tdec_cluster (not signed off): 20 passed; failed: routing, record; open: mutants, drc, lvs,
  slack, clocks, electrical, levels

The six M8.S.1 markers are new: the link step checks the other net's shapes for spacing but lets a link pass a
pad of its own net within 40 nm without touching it.
``make ir-sum``, ``make slvt-share``, ``make utilization``, ``make outline``, the scan checks and ``make
lef-reserved-tracks`` pass; ``make flat-timing``, ``make clock-flat`` and both rule reports fail, with the figures
above.

Engine port band trial (R23)
============================

R22's engine kept 665 router violations, 475 M4 shorts at sign-off and 25 LVS shorts, and its port skew
missed by 23 ps.
The shorts sit at the south row, where the port buffers and port registers stood in the channels nearest the
pins: their nets crossed the back-to-back banks on M4 (``_02146_`` ran from x = 77.0 to 95.0 um at y = 13.8 um,
through banks 9 and 10, against their M4 supply pins), and the leaves that clock them reach into the
channels (``ld_data_q[94]`` 79 ps after the port registers' mean).
``flow/tdec_engine/place.tcl`` now fences the port cells into a band 8.1 um tall just north of the south row,
over the pins' span, for global placement only, since the detailed placer crashes on the fence (signal 11).
The trial ran the engine from placement to its views in ``build/`` with the working tree of commit 409f60c plus
that change, and ``signoff run`` on it.

The table compares the trial with R22's engine.

=========================================  ===========================  ===========================
Figure                                     R22                          R23 (trial)
=========================================  ===========================  ===========================
router violations after the last pass      665                          351
DRC beyond a stock block                   42 (M4.AUX.3)                7 (M4.AUX.3)
LVS shorts                                 25                           22
port skew SS                               78.6 ps                      passes
clock slew at TT                           50.6 ps                      62.2 ps on 9 pins
hold WNS FF                                -4.6 ps (10 endpoints)       -3.6 ps (13 endpoints)
slew over 320 ps at SS                     5 pins, 327.8 ps             18 pins, 344.6 ps
hold buffers in the tree stage             389                          2,364
mean register insertion, SS                231.7 ps                     212.8 ps
=========================================  ===========================  ===========================

The shorts that remain lie among the output pins' nets (``ctl_iter_max``, ``hd_user``, ``hd_keep``) below bank
10's pin edge at x = 93 to 95 um, where the banks' own pin access takes the M5 tracks next to the edge, so the
pins' margin from a bank's pin edge needs to be wider than the 0.5 um used.
The trial's IR and top-level effects were not measured; the tree stage's hold buffers grew sixfold and were not
analysed.

Rule report (R22)
=================

``make rule-report-engine`` and ``make rule-report-cluster`` on R22's routed databases (engine stages of commit
345b300, top from 96bef13) printed::

  rule_report: tdec_engine
  FAIL  trunk off layers           236 shapes (segments, via pads and patches), 95.61 um, outside M4-M5 and not
                                   pin access, limit 0, on 429 of 429 trunks core_clk_root:M3 ...
  PASS  padding                    0 instances with a neighbour closer than one site (0.054 um), limit 0
  PASS  M7 shapes                  0 M7 shapes in the partition, limit 0

  rule_report: tdec_cluster
  FAIL  trunk off layers           2179 shapes (segments, via pads and patches), 423.99 um, outside M6-M7 and not
                                   pin access, limit 0, on 448 of 448 trunks core_clk_trunk_2_net:M5 ...
  PASS  padding                    0 instances with a neighbour closer than one site (0.054 um), limit 0
  PASS  reserved M7 tracks         0 of 124636 M7 shapes cover a reserved track, limit 0

The engine's remaining shapes lie mostly on the root net at the clock pin, where the pins' nets crowd M4 and
M5; the top's are short hops of the trunk and region feeds to M4 and M5, not analysed shape by shape in this
pass.
