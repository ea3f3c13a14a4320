.. ============================================================
.. tenth_pass.rst  The engine's pin strip in its LEF, the top's ECO round for clock gates (R46 to R48)
.. ============================================================

==============================================================================
Tenth Pass, the Engine's Pin Strip, Clock-Gate Enables and the Release Check
==============================================================================

This pass starts from run R44 (``ninth_pass.rst``): the engine of run R31, signed off, and the top laid out on
the engine views with wire, whose sign-off failed ``lvs`` (one short at u_engine_4's pin strip) and left
``slack`` (setup -20.8 ps at SS, hold -2.4 ps at SS in mode ``shift``) and ``electrical`` (16 slew pins) open.
Run R46 is ``make views`` in R31's build folder with the flow of commits 3c089bb and 2da67b1, and then of
d3e5fb6 from its ECO round on; run R47 is ``signoff run signoff/tdec_engine.toml --release`` on R31's engine.
The machine that held both build folders was shut down while R46's ECO round ran, and R31's build folder and
every log of R46 and R47 went with it; the figures below are those read from the logs while the runs went on.
Run R48 is ``make signoff`` from a clean clone of commit d3e5fb6 with an empty ``build/``, both levels from
synthesis.

What changed in the flow
========================

The engine's LEF and its pin strip (commit 3c089bb)
---------------------------------------------------

R44's short came from the engine's LEF: its M5 obstruction starts at y = 0.2 um so that the top reaches each
pin on the south edge from outside, and the engine's own router had run ``ld_data[71]`` on M5 inside that
strip, 0.384 um east of its pin, where the top's router then took the track as free.
A parse of the engine's final DEF found 297 M5 segments below y = 0.2 um: 271 on the tracks of their own net's
pins, and 26 on tracks that hold no pin, every one on the M5 grid, none of another net on a pin's track and no
supply wire.
``flow/tdec_engine/abstract.tcl`` now reads the engine's signal wires (``odb::dbWireDecoder``) and writes each M5
segment in the strip that is not on its own pin's track as an obstruction of its own width, from its lower end
less a via's enclosure to the obstruction above; a segment of another net on a pin's track, a segment across the
layer's direction, a supply wire or a patch in the strip stops the script.
On R31's engine it writes 31 rectangles (the 26 segments, some in pieces).
The rest of the strip stays open, so the top keeps the kit's spacing to the engine's real wires and still
reaches every pin on its own track.

The engine's views were written again from R31's final database; only the LEF changed.

The LEF was no input of the top's layout stages
-----------------------------------------------

The first start of R46 went from the engine's views straight to the top's tree stage: the floorplan, placement
and tree stages named the engine's fast Liberty view and its insertion figure among their inputs, but not its
LEF, so a change of the engine's obstructions alone left the top's floorplan and placement, whose database
holds the engine's abstract, as they were.
It was stopped in its tree stage, and ``flow/Makefile.inc`` now lists the LEF among the top's layout inputs;
the second start ran the top from its floorplan.

The top's tree stage and the ECO round (commits 3c089bb and 2da67b1)
--------------------------------------------------------------------

- The tree stage's setup repair keeps a margin of 50 ps (was 20 ps) at the top, for R44's reset path to the
  output FIFO's clock gates (+24.8 ps at the tree stage, +11.9 ps at global routing, -10.5 ps routed, -20.8 ps
  signed off). Global routing and the ECO round are shared with the engine, whose stages would run again
  if their scripts changed, so they keep their margins.
- ``flow/tdec_cluster/eco_extra.tcl``, sourced by the top's ECO round after its repairs:

  1. drivers within 10 ps of the slew limit sized, as in R44; an output port's driver is now found too;
  2. two BUFx2 in series before each reset synchronizer's first stage (R44: one, and hold -2.4 ps at SS in
     mode ``shift`` on ``core_rst_n``, whose synchronizer is clocked 55 ps after the port registers' mean);
  3. clock gates whose enable has less than 10 ps of setup slack get the tree's delay buffers in front of their
     clock pin, as many as close the enable to that margin and at most three, within the enable's hold (less
     15 ps) and the launch slack of the gated registers (less 10 ps); a gate with a port register below it is
     left alone; hold repair then runs again, since the gated registers' inputs lose the same delay of hold;
  4. the nets that the round made or changed are judged again for slew on placement estimates, and their
     drivers sized (R44's 16 slew pins sat on such nets: the round's new nets have no parasitics in its
     session, so ``repair_design`` had judged them with no wire).

Why step 3 and not the data path: the path from ``u_core_reset_sync.stage_n[1]`` to the gate enables is
about 780 ps of logic and repeaters whose gates are the largest of their families (OAI21x1 and AO21), across the
die from the west end of the spine to the east, and ``repair_timing`` left it as it was in the tree stage,
global routing and the ECO round (``makeBufferedNet failed`` on ``_11420_`` and ``_11438_`` in R44's round).
R44's sign-off read the output FIFO's entry registers with 644 ps of setup slack as launch points and the gates'
enables with 240 ps of hold at SS, so the gate and its registers can move later.

Session probes of ``eco_extra.tcl`` on R44's routed top (no routing; placement estimates, or R44's final SPEF,
with ``eco_clock.tcl`` sourced first as in the round): every step ran; step 3 with its margin raised to 400 ps
as a probe added three buffers to each of the 16 output FIFO gates and one other, left the port-register
groups (the output gate, the beat and descriptor FIFOs' gates) alone, and its hold repair added 476 buffers;
step 4 found no pin over 300 ps on the new nets.
With the first version of step 3, which bounded the delay by the gated registers' input hold too, no gate could
move: the round's hold repair leaves those inputs about 12 ps at FF.

Run R47: the engine under the release bars
==========================================

``signoff run signoff/tdec_engine.toml --release`` on R31's engine, with the configuration of commit 3c089bb
and the engine LEF above:

.. code-block:: text

    PASS  lock, placement, size, design, structure, grid, crossings, lvs, equiv, electrical, parasitics,
          corners, slack, power, routing, coverage, bench, rtl, macros, exceptions, constrained, clocks, sdc,
          ir, gatesim, drc, mutants, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line: setup +133.6 ps, hold +11.5 ps, 33,052 synthesised cells, 29,860 um2, cell area 5,524.9 um2,
wire 434,270 um, 149.38 mW, throughput 1,116 Mb/s, 6,452 cycles an iteration and 868 cycles of load and
read-out; mutants passed (its survivors listed by the command), DRC on 65 of 324 windows as the command draws
them, 59 minutes on four cores.
The engine therefore meets the release bars; the top does not (below), so release 1.0 is not made.

Run R46: the top on the new LEF
===============================

Its second start laid the top out from its floorplan on R31's engine views with the LEF above.

- Placement and the tree stage's register groups came out as R44's (groups set to 796.3 ps; 1,645 hold buffers
  at the tree stage).
- Tree stage: setup +50.5 ps at SS, hold +10.4 ps.
- Global routing: setup +10.1 ps, again on the reset path to the output FIFO's gate enables (about 780 ps of
  path), hold +9.1 ps.
- Routed, as the ECO round's extraction read it before its repairs: setup +3.7 ps and hold +26.9 ps at SS,
  setup +220.4 ps and hold -3.9 ps at FF.

The ECO round's first start (commit 2da67b1) read the engine pins 448.3 to 468.5 ps from the corner pin and set
the register groups to 788.2 ps (35 delay pads changed); ``repair_design`` found 144 slew violations, the setup
repair 16 endpoints, and hold repair added 500 buffers.
In ``eco_extra.tcl``, step 1 sized ``output492`` from BUFx2 to BUFx6f (``scan_out[21]`` at 402.5 ps) and found
``input228/A`` at 324.5 ps, driven by its port.
Step 3 then read the enable of every clock gate at about -556 ps and put three delay buffers before each of the
16 output FIFO gates, and its hold repair added 412 buffers: the round leaves ``scan_en`` and ``test_mode``
free after its own repairs, and with them free ``test_mode``'s paths reach every gate enable (R41's log reads
the same).
That start was stopped, and step 3 now holds both ports at 0 while it reads the enables and lets them go after
(commit d3e5fb6); the round was started again and the machine was shut down during it.
R46 has therefore no ECO result and no sign-off; its figures above are the last it gave.

Run R48: a clean-checkout ``make signoff``
==========================================

R48 is ``make signoff`` in a clean clone of commit d3e5fb6 with an empty ``build/``, started once at 12:08 UTC.
Both levels were built from synthesis: the engine from 12:08 to its views at 13:33, the top from its floorplan at
13:34 to its views at 15:36 (detailed routing 53 minutes, the ECO round about 30), and the top's sign-off from
15:36.

The engine
----------

Its stages reproduced R31: 1,319 hold buffers at the tree stage, 162 at global routing, 0 routing violations,
and its ECO round read setup +133.6 ps and hold +12.2 ps at FF, as R44 did.
Its sign-off:

.. code-block:: text

    figures: bench_iteration_cycles=6452 bench_io_cycles=868 bench_throughput_mbps=1116 synth_cells=33052
             die_area_um2=29860 cell_area_um2=5524.9 wire_length_um=4.3427e+05 power_mw=149.38
             setup_slack_ns=0.1336 hold_slack_ns=0.011538 timed_endpoints=29884 aspect_ratio=1
    SIGNOFF PASS tdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone only because the clone has no locked limits beside it to compare
with; the limits copied into the project are those the command compared in R47.

The top
-------

- Placement and tree stage as R46 (engine pins 444.7 to 490.2 ps on the estimate, groups set to 796.3 ps,
  1,645 hold buffers); global routing inserted 298 buffers on 178 nets and 114 hold buffers.
- Detailed routing: 0 violations.
- ECO round, before its repairs (extracted): setup +3.7 ps and hold +26.9 ps at SS, setup +220.4 ps and hold
  -3.9 ps at FF; engine pins 448.3 to 468.5 ps; 35 delay buffers changed; 144 slew repairs, 16 setup
  endpoints, 500 hold buffers; ``eco_extra.tcl``: ``output492`` sized in four steps to BUFx6f
  (``scan_out[21]`` 402.5 -> 313.8 ps), ``input228/A`` left at 324.5 ps (driven by its port), two delay
  buffers before each of the three reset synchronizers, no clock gate delayed (the only enable under 10 ps,
  the output gate's at 9.4 ps, holds port registers), no new net near the slew limit on estimates.
- After the round: setup -6.5 ps and hold +10.4 ps at SS, setup +217.9 ps and hold +10.6 ps at FF; its
  incremental detailed routing ended with 2 violations.

The top's sign-off:

.. code-block:: text

    PASS  size, placement, structure, design, equiv, parasitics, corners, crossings, grid, bench, clocks,
          exceptions, constrained, sdc, rtl, coverage, macros, gatesim, power, ir
    OPEN  electrical   fail slew/func/SS: 22 pins over; worst _08260_/A 0.4197 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.006529 ns, u_core_reset_sync.stage_n[1]$_DFF_P_/QN to
                       u_collect.u_output_fifo.g_entry[10].u_clock_gate.u_icg/ENA; 7 of 7961 endpoints miss
    FAIL  routing      fail rules/Short/M5: 2 ... _02766_ and inst:g_engine_7.u_engine_7 at 721.884 178.358 um,
                       clknet_2_1_0_u_collect.u_output_fifo.g_entry[14].entry_clk and inst:g_engine_7.u_engine_7
                       at 725.004 178.358 um
    FAIL  lvs          fail pending/*: nothing fails under the pending row tdec_cluster:lvs: remove the row
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    PASS  drc          3 of 3 items passed, 6654 s
    SIGNOFF FAIL tdec_cluster (not signed off): 23 passed; failed: routing, lvs; open: mutants, slack,
                 electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

So:

- LVS is clean: the engine LEF's strip obstructions (commit 3c089bb) removed R44's short; ``lvs`` failed only
  on its pending row, which is now removed.
- DRC is clean at the top (1 h 51 min).
- Hold passes in both modes at every corner; R44's shift-mode miss on ``core_rst_n`` is closed by the two
  delay buffers.
- Setup misses by 6.5 ps on the same reset path (R44: -20.8 ps).
  The clock-gate step read the enables with at least 10 ps of slack before the round's incremental routing,
  and the routed extraction reads them 16 ps worse; the step judges on the round's pre-routing view.
- Slew: 22 pins at SS (R44: 16), worst 419.7 ps; the step that judges the round's new nets on estimates found
  none, so these pins read high only after routing.
- Routing: the round's incremental routing left two M5 shorts against u_engine_7 at the lower edge of its pin
  strip; the full routing before it had none.
- IR: VDD 0.74% at the top.

``make -k scan-checks layout-checks``, which ``make signoff`` runs after both sign-offs, had given these lines
when the session stopped the run at about 17:45 (``clock-flat`` and ``flat-timing`` had not ended, so they have
no R48 figure):

.. code-block:: text

    PASS scan_chains tdec_engine: 16 chains, 6135 scan flops; scan_shift: flushed in 544 cycles
    PASS scan_chains tdec_cluster: 138 chains, 3457 scan flops; scan_shift: 138 chains flushed in 544 cycles
    PASS  SLVT tdec_engine             10.5% of cells (3903 of 37152)
    PASS  SLVT tdec_cluster            13.0% of cells (2069 of 15889)
    PASS  SLVT flat (8 engines + top)  10.6% of cells (33293 of 313105)
    PASS  engine utilization           53.6%, target 52% within 2 points
    PASS  top aspect                   737.28 x 368.64 um, width:height 2.0000
    PASS  sum VDD                1.384% = engine 0.644% + top 0.741%, limit 2.5%
    PASS  sum VSS                1.789% = engine 0.697% + top 1.092%, limit 2.5%
    PASS  reserved tracks free     2880 of 2880 (the top's LEF)
    FAIL  trunk off layers (engine) 308 shapes, 135.82 um, outside M4-M5; padding 0; M7 shapes 0
    FAIL  trunk off layers (top)   2922 shapes, 482.34 um, outside M6-M7; padding 0; reserved M7 0

Probe R49: the trunk double-spaced on M6
========================================

The tree stage's comment gave the grid's M6 via pads 0.116 um of room between neighbouring rails, the reason
why M6 had no spacing rule.
A read of R48's grid database found the pads of one M9 strap column 0.154 um long (along M6) and 0.054 um tall,
on every other rail (that column's net), 0.486 um apart; the other net's column is 2.56 um away.
The 0.116 um was the pad's length taken across the rails.
A double-spaced M6 wire therefore fits between the pads.

R49 ran the tree stage with the rule ``{M6 *2 M7 *2}``, global and detailed routing, on R48's placement in a
scratch clone, and traced the trunk on each routed database with its own extraction at SS (a session script,
not committed):

=============================  ===============  ===============
Trunk net, wire delay (ps)     R48              R49
=============================  ===============  ===============
core_clk_trunk_2 (spine)       34.5             27.0
core_clk_trunk_3               24.1             18.8
core_clk_trunk_4               37.9             28.9
core_clk_trunk_5               26.2             21.4
core_clk_trunk_6               30.2             24.2
core_clk_trunk_7               34.7             34.7
far column (u_engine_6, 7)     456.7 ps         411.4 ps
=============================  ===============  ===============

The far column arrives 45 ps earlier (each stage's buffer also drives less); the segments still hop to M4 and
M5 for 2 to 7 um (42 to 98 vias a segment, as before), and detailed routing ended with 8 violations (R48: 0).
The near columns were not balanced again (the ECO round does that).
The rule is now in ``cts.tcl``; 411 ps still misses the 320 ps of the specification, and the flat insertion
would fall by about the same 45 ps from R44's 818 ps.
