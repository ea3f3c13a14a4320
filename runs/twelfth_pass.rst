.. ============================================================
.. twelfth_pass.rst  Release run R54 and the misses it leaves
.. ============================================================

==============================================
Twelfth Pass, the Release Run (R54)
==============================================

Run R54 is ``make signoff`` from a clean clone of commit d8cb88a with an empty ``build/``, in one start, on the
machine of runs R50 to R53.
It is the first full ``make signoff`` with the top's two-pass ECO stage (commit 52426b9) and with the top's
sign-off ordered after the engine's (commit 8580fbc).
It ran from 00:21 to 03:36 UTC (195 minutes): the engine to its views in 44 minutes, the engine's sign-off beside
the top's layout (15 minutes), the top from its floorplan to its views in 91 minutes (its ECO stage 53 of them), the top's sign-off
in 46 minutes (DRC 45 of them, beside the other checks), and the scan and layout checks in 14 minutes.

Sign-off
========

The engine gave R31's, R48's and R50's stages and figures again.

.. code-block:: text

    figures: bench_iteration_cycles=6452 bench_io_cycles=868 bench_throughput_mbps=1116 ... synth_cells=33052
             die_area_um2=29860 core_area_um2=29118 cell_area_um2=5524.9 wire_length_um=4.3427e+05
             power_mw=149.38 period_ns=1.111 setup_slack_ns=0.1336 hold_slack_ns=0.011538
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top passed every check but two, both on rows of ``signoff/pending``:

.. code-block:: text

    PASS  size, placement, structure, design, equiv, electrical, parasitics, corners, slack, crossings, rtl,
          grid, bench, constrained, clocks, exceptions, sdc, coverage, macros, gatesim, power, routing, lvs, ir,
          drc, levels, goals
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2723 s
                       note: the deck ran on 548 of the die's 2738 windows; --seed draws others
    OPEN  record       fail cell_area_um2: 2578.8, recorded as 2357.8 (within 47.2)
                       fail hold_slack_ns: 0.003948, recorded as -0.067767 (within 0.0222)
                       fail wire_length_um: 4.7049e+05, recorded as 4.3834e+05 (within 8.77e+03)
    figures: ... synth_cells=8740 die_area_um2=2.7179e+05 core_area_um2=2.6933e+05 cell_area_um2=2578.8
             wire_length_um=4.7049e+05 power_mw=1206.9 period_ns=1.111 setup_slack_ns=0.003997
             hold_slack_ns=0.003948 timed_endpoints=16446 exceptions=18 excepted_endpoints=474
    SIGNOFF OPEN tdec_cluster (not signed off): 28 passed; open: mutants, record; not applicable: frozen,
                 antenna, rebuilt, faults

Setup +4.0 / +172.6 / +225.9 ps and hold +19.8 / +12.1 / +3.9 ps at SS / TT / FF, equal in both modes; no slew,
load or fanout miss; routing 0 violations; LVS clean; IR 0.735% (VDD) and 0.936% (VSS); port skew 49.7 ps; clock
slew 34.3 ps at TT; 15,772 cells.
The top's ECO stage gave R53's figures: the round's clock step again predicted the engine pins at 403.1 to
415.8 ps, and the second post pass ended at setup +4.0 ps and hold +15.6 ps at SS, +211.2 and +3.9 ps at FF.
DRC is clean on the windows that the command's deck ran, 65 of the engine's 324 and 548 of the top's 2,738; the
other windows were not checked.

The record held run R21's figures.
``signoff run signoff/tdec_cluster.toml --record --only placement,slack,routing,power,record`` on R54's layout
wrote eight of them again (cell area, wire length, slack, power, area), and the ``tdec_cluster:record`` row
left ``signoff/pending``.

The release bars
================

``signoff run signoff/tdec_engine.toml --release`` on R54's engine, with its own ``--out``, ended in SIGNOFF PASS
(29 passed).
``signoff run signoff/tdec_cluster.toml --release``, after the record was renewed, failed on the mutant bar alone:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1849 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL tdec_cluster (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna,
                 rebuilt, faults

Project checks
==============

``make scan-checks layout-checks`` ran inside ``make signoff``:

.. code-block:: text

    PASS scan_shift tdec_engine: 16 chains flushed in 544 cycles, longest 384 flops
    PASS scan_shift tdec_cluster: 138 chains flushed in 544 cycles, longest 384 flops
    PASS  SLVT tdec_engine             10.5% of cells (3903 of 37152), limit 32% of cells
    PASS  SLVT tdec_cluster            13.1% of cells (2063 of 15772), limit 32% of cells
    PASS  SLVT flat (8 engines + top)  10.6% of cells (33287 of 312988), limit 32% of cells
    PASS  engine utilization           53.6%, target 52% within 2 points
    PASS  top aspect                   737.28 x 368.64 um, width:height 2.0000, 2:1 within 1%
    PASS  top channels                 widest 11.52 um, limit 12 um
    PASS  sum VDD                1.379% = engine 0.644% + top 0.735%, limit 2.5%
    PASS  sum VSS                1.633% = engine 0.697% + top 0.936%, limit 2.5%
    PASS  reserved tracks free     2880 of 2880
    FAIL  trunk off layers         308 shapes, 135.82 um, outside M4-M5 (engine)
    FAIL  trunk off layers         3322 shapes, 544.14 um, outside M6-M7 (top)
    PASS  padding, reserved M7 tracks (both levels)
    FAIL  core_clk flop insertion SS         740.2 ps at 52486 pins, limit 600.0 ps
    PASS  core_clk flop skew SS              60.6 ps, limit 100.0 ps
    FAIL  core_clk sram insertion SS         695.8 ps at 168 pins, limit 600.0 ps
    PASS  core_clk all registers skew SS     93.7 ps over flops and SRAMs, limit 100.0 ps
    PASS  core_clk flop insertion FF         551.4 ps at 52486 pins, limit 600.0 ps
    FAIL  core_clk all registers skew FF     122.0 ps over flops and SRAMs, limit 100.0 ps
    PASS  setup func SS / FF                 WNS 4.1 / 251.9 ps
    PASS  hold func SS / FF                  WNS 19.8 / 3.9 ps
    PASS  setup shift SS / FF                WNS 4759.1 / 4825.4 ps
    PASS  hold shift SS / FF                 WNS 19.8 / 3.9 ps

Flat timing of the whole hierarchy passes in both modes, and its row left ``signoff/pending``.
The flat clock and the rule report's trunk count fail as in R50.

What the hold cells serve
=========================

``make hold-cells`` (commit e7c8505) follows each cell named hold* to the pins that its chain feeds.
On R54's databases, which hold the same hold cells as R50's:

.. code-block:: text

    info  hold cells tdec_engine   2882: flop SI 1731, logic 778, flop D 323, macro fakeram_256x64 44,
                                   macro fakeram_256x128 3, macro fakeregfile_64x64 3
    info  hold cells tdec_cluster  2144: flop D 1229, flop SI 698, logic 209, macro tdec_engine 6, flop SE 2

Three fifths of the engine's hold cells are on scan-in pins, that is on the shift paths from one scan flop's
output to the next flop's input, which have no logic between them.
The SRAM inputs take 50.
The engine repairs hold with margins of 10 ps at the tree stage and at global routing and 15 ps in its ECO round,
and its sign-off reads +27.0 / +16.6 / +11.5 ps at SS / TT / FF, so part of those cells buys margin that no
check asks for.
The chains are stitched by location, across the clock-gate groups, whose arrivals differ.
Two causes stand to be tried, neither in this pass: lower engine hold margins, and chains ordered by clock-gate
group.
At the top, flop D inputs take most.
The top repairs with margins of 10 ps at the tree stage and at global routing, 15 ps in its ECO round and none
in the post passes.

Where the trunk leaves its layers
=================================

The rule report of commit e7c8505 breaks the shapes down (R54's databases, the same counts as R50's):

.. code-block:: text

    engine: off layers by layer  M2 28 M3 280
            off layers by reach  1-2 um 81 2-5 um 115 5-20 um 103 over 20 um 9 from the nearest pin of the net
            off layers by net    46 nets, most: delaynet_47_core_clk 33 clknet_leaf_17_core_clk_root 23 ...
    top:    off layers by layer  M2 37 M3 120 M4 796 M5 2369
            off layers by reach  1-2 um 373 2-5 um 809 5-20 um 1885 over 20 um 255 from the nearest pin of the net
            off layers by net    187 nets, most: core_clk_trunk_7_net 174 core_clk_trunk_4_net 159
                                 core_clk_trunk_6_net 104 ...entry_clk 96 ...entry_clk 94

At the top, 2,136 shapes lie on 84 local nets that the tree builder made below the trunk taps and the output
FIFO's clock gates, 572 on the seven spine and strip nets, 483 on 35 region feeds and 131 on 61 other nets.
Most are via pads (2,587 shapes under 0.1 um).
The global router's guides for the trunk nets hold M1 to M5 only in the pin's own cell of the grid (0.57 um),
so the detailed router leaves the guides' layers on its own.
A session script on R50's database (not committed) read one such place: ``core_clk_trunk_7_net`` runs on M6 at
y = 184.576 to 184.608 um, and the VSS rail stacks under each VSS M9 strap put an M6 pad at 184.653 um, 0.045 um
away, under the double spacing (0.064 um) that the trunk rule asks for on M6, so the router drops to M4 for
0.36 um under each such strap.
The track 0.064 um lower would have cleared both rails' pads (0.075 and 0.109 um).
In the engine the 308 shapes are on M2 and M3 on 46 leaf and delay nets that also drive a buffer or a gate, and
so count as trunks under the rule.
An attempt for the next pass: the spine and strip trunk pre-routed on tracks midway between the rail stacks.

Before and after
================

The table compares R54 with the last full sign-off of each level before it.

=====================================  ===========================  ===========================
Figure (top)                           R50 (e1ed0ad)                R54 (d8cb88a)
=====================================  ===========================  ===========================
Verdict                                FAIL                         OPEN (mutants, record)
Setup WNS SS / TT / FF                 +3.3 / +171.6 / +226.2 ps    +4.0 / +172.6 / +225.9 ps
Hold WNS SS / TT / FF                  +19.9 / +12.1 / +3.9 ps      +19.8 / +12.1 / +3.9 ps
Slew over 320 ps                       23 pins                      none
Routing violations                     0                            0
Flat timing setup, func SS             +3.3 ps                      +4.1 ps
Flat insertion SS / skew FF            740.0 / 121.8 ps             740.2 / 122.0 ps
Cells                                  15,749                       15,772
=====================================  ===========================  ===========================

Not run or not checked
======================

- DRC at both levels covers only the windows that the command's deck drew.
- The top's mutant score stays at 24 of 30; no new test was written in this pass.
- No attempt on the flat clock, the trunk layers or the hold cells was run in this pass; their causes above
  come from readings of the routed databases.
