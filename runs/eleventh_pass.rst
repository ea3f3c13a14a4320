.. ============================================================
.. eleventh_pass.rst  The top's ECO post pass (R50, R51)
.. ============================================================

======================================================
Eleventh Pass, the Top's ECO Post Pass (R50, R51)
======================================================

This pass starts from run R48 (``tenth_pass.rst``): the engine signed off, and the top's sign-off open on setup
(-6.5 ps at SS), slew (22 pins) and routing (two M5 shorts from the ECO round's incremental routing), with the
trunk double-spaced on M6 as well as M7 since commit 72ec124 (probe R49).
The build folder of R48 was gone with the machine that held it, so both levels were built again from synthesis on
a new machine of the same kind, which ran the flow's stages about twice as fast as R48's (the engine from
synthesis to its views in 45 minutes against 85).

What R48 left, and the cause of each
====================================

R48's three layout misses at the top had one cause: the ECO round judges its edits before its own incremental
routing, when the nets it makes or changes have no parasitics.

- Setup: the clock-gate step (``eco_extra.tcl`` step 3) read the output FIFO gates' enables with 10 ps or more,
  and the extraction after the round read them 16.5 ps worse.
- Slew: the round's check of its new nets on placement estimates found none near the limit; sign-off read 22 pins
  over it.
- Routing: the round's incremental detailed routing left two M5 shorts where the full routing had none.

The ECO post pass (commits 8aee6dd, e1ed0ad, bd95480)
=====================================================

The top's ECO stage is now the round and a pass after it, ``flow/tdec_cluster/eco_post.tcl``, in the same make
rule: the round's database is moved to ``eco_round.odb``, and the pass writes ``eco.odb``.
The pass extracts the round's result in a session of its own, reads it at SS and FF, and writes it through
unchanged when setup, hold, slew and routing all pass. Otherwise it:

1. sizes the driver of every pin within 10 ps of the slew limit to the next cell of its family, four rounds;
2. puts a repeater halfway along each one-load net that is still over the limit (commit bd95480);
3. repairs setup by sizing and threshold swaps only, with no new buffer, in the functional mode;
4. delays the clock gates whose enables are still under 10 ps (``eco_delay_gates`` in ``eco_procs.tcl``);
5. repairs hold without margin, with the scan pins free;
6. legalizes the new and resized cells only, routes again the nets whose pins changed or moved and the nets that
   the round's routing left in violation (these with new guides), and extracts the result.

The procedures that the round's ``eco_extra.tcl`` and the pass share are in ``eco_procs.tcl``.

Run R50
=======

R50 is a clean clone with an empty ``build/`` on the new machine, made in three starts, each recorded here:

- at commit 5b9c675, ``make -j2 build/tdec_engine/views/tdec_engine.lef build/tdec_cluster/synth.v`` from 18:29
  to 19:14 UTC: the engine from synthesis to its views, and the top's synthesis;
- at commit 8aee6dd, ``make signoff`` from 19:15: the engine's sign-off, and the top from its floorplan to its
  ECO stage, stopped in the ECO post pass at 20:25 (below, "first ECO round");
- at commit e1ed0ad, ``make signoff`` from 20:59: every stage before the top's ECO stage kept by its digest, the
  top's ECO stage, finish and views, and both sign-offs.

No file that a kept stage reads changed between 5b9c675 and e1ed0ad (the digests compare their content), so its
layout is that of one ``make signoff`` at e1ed0ad.

The engine
----------

Its stages gave R31's and R48's figures again: 1,319 hold buffers at the tree stage, 162 at global routing,
0 detailed-routing violations, and its ECO round read before its repairs setup +134.7 ps and hold +23.7 ps at
SS, setup +435.5 ps and hold -3.9 ps at FF, and after it +133.6 / +35.1 ps at SS and +435.1 / +12.2 ps at FF.
Its sign-off, with the locked limits beside the clone:

.. code-block:: text

    figures: bench_iteration_cycles=6452 bench_io_cycles=868 bench_throughput_mbps=1116 ... synth_cells=33052
             die_area_um2=29860 core_area_um2=29118 cell_area_um2=5524.9 wire_length_um=4.3427e+05
             power_mw=149.38 period_ns=1.111 setup_slack_ns=0.1336 hold_slack_ns=0.011538
             timed_endpoints=29884 exceptions=4 excepted_endpoints=0 aspect_ratio=1
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``drc`` passed with the note that the deck ran on 65 of the die's 324 windows (``--seed`` draws others), as in
every sign-off of this version of the command; the windows not drawn were not checked in this run.

The top to its routing
----------------------

- Tree stage: the trunk of eight BUFx12f stages of 102.1 um, engine pins 444.7 to 490.2 ps on the estimate,
  1,645 hold buffers (as R48).
- Global routing: 298 buffers on 176 nets, 114 hold buffers (cells named hold* in its database; its log reports
  31 insertions).
- Detailed routing: 0 violations (8 in its last iterations but one; probe R49 on R48's placement had ended at 8).
- Extracted before the ECO round: setup -33.1 ps and hold +13.8 ps at SS, setup +224.4 ps and hold +5.3 ps at
  FF (R48: +3.7 ps at SS), the worst path again the core reset synchronizer to the output FIFO's clock-gate
  enables; engine pins 411.4 to 456.9 ps (R48: 448.3 to 468.5 ps), the far column at 411.4 ps as in probe R49.

First ECO round (stopped)
-------------------------

At commit 8aee6dd the round's clock-gate step had a margin of 30 ps and no bound on the hold of the gated
registers' inputs. It delayed all 16 output FIFO gates by one or two buffers, and the hold repair that followed
them put 202 buffers on the FIFO's data nets, which each run to all 16 entries, judged with no wire.
After its routing the round read setup -65.1 ps at SS, and the post pass read 202 pins over the slew limit,
worst 1,968.6 ps at ``g_entry[8].word[52]/SI``, behind a BUFx2 driving 102 fF.
The run was stopped in the post pass.
The step now bounds each gate's delay by the hold slack of its registers' data inputs (read with the scan pins
free) less 15 ps in the round and less 2 ps in the post pass, so that no delay calls for hold buffers
(commit e1ed0ad). A session script on R50's routed top before the round (not committed), with the post pass's
2 ps, allowed one buffer on 10 of the 17 gates and none on the other 7.

Second ECO round and post pass
------------------------------

- Round: engine columns set to 411.6 ps (predicted pins 403.1 to 415.8 ps), register groups to 743.6 ps, 37
  delay buffers changed; 141 slew buffers, 16 setup endpoints, 385 hold buffers; ``eco_extra.tcl`` sized
  ``output492`` to BUFx4 and one spine flop to SDFHx2, put the reset synchronizers' delays in, and delayed no
  clock gate (every register input bound at about 15 ps); incremental routing 7,004 violations after its first
  iteration, 0 after its seventh; after the round setup +0.1 ps and hold +19.9 ps at SS, setup +225.3 ps and
  hold +8.7 ps at FF.
- Post pass (commit e1ed0ad, without step 2 above): before it 53 pins over the slew limit; 147 sizing steps in four rounds, 24
  pins left; setup repair (9 endpoints) by 3 resizes and a pin swap, +0.1 -> +5.1 ps; one delay buffer on 7 of
  the 16 FIFO gates; no hold violation; 123 nets routed again, 2,007 violations after the first iteration and 0
  at the end; after it setup +3.3 ps and hold +15.4 ps at SS, setup +211.3 ps and hold +3.9 ps at FF, and 23
  pins over the slew limit.

The 23 pins are each the one load of a repeater that the round's ``repair_design`` had put in (``wire11895`` to
``wire12021``), 86 to 116 um from it, read at 330 to 553 ps after the pass had sized the repeaters to BUFx6f:
the routed wire is slower than the estimate by which ``repair_design`` spaced them (a session script on R50's
``eco.odb`` and the pass's extraction, not committed).
Step 2 above (commit bd95480) puts a repeater halfway along each such net.

R50's top sign-off
------------------

.. code-block:: text

    OPEN  electrical   fail slew/func/SS: 23 pins over; worst wire8876/A 0.5533 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed: fail pending/*: nothing fails under the pending row
                       tdec_cluster:slack: remove the row
    FAIL  routing      5 of 6 items passed: fail pending/*: nothing fails under the pending row
                       tdec_cluster:routing: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed

The rest of its lines:

.. code-block:: text

    PASS  size, placement, structure, design, equiv, parasitics, corners, crossings, grid, macros, bench,
          exceptions, constrained, clocks, sdc, rtl, coverage, gatesim, power, ir, lvs, levels
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
                       note: survivors were not tried for differences that no output uses: the design is too large
    PASS  drc          3 of 3 items passed, 3676 s
                       note: the deck ran on 548 of the die's 2738 windows; --seed draws others
    OPEN  record       fail cell_area_um2: 2575.2, recorded as 2357.8; hold_slack_ns: 0.003947, recorded as
                       -0.067767; wire_length_um: 4.7772e+05, recorded as 4.3834e+05
    SIGNOFF FAIL tdec_cluster (not signed off): 25 passed; failed: routing, slack; open: mutants, electrical,
                 record; not applicable: frozen, antenna, rebuilt, faults

Setup and hold pass in both modes at every corner (setup +3.3 / +171.6 / +226.2 ps, hold +19.9 / +12.1 / +3.9
ps at SS / TT / FF), and routing is clean; both rows are removed from ``signoff/pending`` (commits bd95480,
a93170d).
DRC is clean on the windows the command's deck ran, 548 of the die's 2,738; the other windows were not checked
in this run (the command draws them by ``--seed``).
Port skew 49.8 ps, clock slew 34.3 ps at TT, IR 0.735% (VDD) and 0.936% (VSS), 15,749 cells, 2,575.2 um2 of
cells, 477,724 um of wire, 1,207 mW at TT.

R50's project checks
--------------------

``make scan-checks layout-checks``, which ``make signoff`` ran after both sign-offs:

.. code-block:: text

    PASS scan_chains tdec_cluster: 138 chains, 3457 scan flops
    PASS scan_chains tdec_engine: 16 chains, 6135 scan flops
    PASS scan_shift tdec_engine: 16 chains flushed in 544 cycles, longest 384 flops
    PASS scan_shift tdec_cluster: 138 chains flushed in 544 cycles, longest 384 flops
    PASS  SLVT tdec_engine             10.5% of cells (3903 of 37152)
    PASS  SLVT tdec_cluster            13.0% of cells (2040 of 15749)
    PASS  SLVT flat (8 engines + top)  10.6% of cells (33264 of 312965)
    PASS  engine utilization           53.6%, target 52% within 2 points
    PASS  top aspect                   737.28 x 368.64 um, width:height 2.0000
    PASS  top channels                 widest 11.52 um, limit 12 um
    PASS  sum VDD                1.379% = engine 0.644% + top 0.735%, limit 2.5%
    PASS  sum VSS                1.633% = engine 0.697% + top 0.936%, limit 2.5%
    PASS  reserved tracks free     2880 of 2880
    FAIL  trunk off layers (engine) 308 shapes, 135.82 um, outside M4-M5; padding 0; M7 shapes 0
    FAIL  trunk off layers (top)   3322 shapes, 544.14 um, outside M6-M7; padding 0; reserved M7 0
    FAIL  core_clk flop insertion SS         740.0 ps at 52486 pins, limit 600.0 ps
    PASS  core_clk flop skew SS              60.6 ps, limit 100.0 ps
    FAIL  core_clk sram insertion SS         695.5 ps at 168 pins, limit 600.0 ps
    PASS  core_clk sram skew SS              49.1 ps, limit 100.0 ps
    PASS  core_clk all registers skew SS     93.5 ps over flops and SRAMs, limit 100.0 ps
    PASS  core_clk flop insertion FF         551.2 ps at 52486 pins, limit 600.0 ps
    FAIL  core_clk flop skew FF              121.8 ps, limit 100.0 ps
    PASS  core_clk sram insertion FF         518.2 ps at 168 pins, limit 600.0 ps
    PASS  core_clk sram skew FF              81.4 ps, limit 100.0 ps
    FAIL  core_clk all registers skew FF     121.8 ps over flops and SRAMs, limit 100.0 ps
    PASS  setup func SS                      WNS 3.3 ps, TNS 0.0 ps
    PASS  hold func SS                       WNS 19.9 ps, TNS 0.0 ps
    PASS  setup func FF                      WNS 252.0 ps, TNS 0.0 ps
    PASS  hold func FF                       WNS 3.9 ps, TNS 0.0 ps
    PASS  setup shift SS / FF                WNS 4759.1 / 4825.4 ps
    PASS  hold shift SS / FF                 WNS 19.9 / 3.9 ps

Flat timing of the whole hierarchy passes in both modes; the flat clock misses insertion at SS (740.0 ps against
600 ps; R44: 818.1 ps) and skew at FF (121.8 ps against 100 ps), where the engines' flops arrive 468.2 to 551.2
ps, the near columns (u_engine_0 and 1) first; the trunk shapes off their layers rose from R48's 2,922 to 3,322
with the M6 spacing rule.

Run R51
=======

R51 is a clean clone of commit bd95480 whose ``build/`` was copied from R50's without its sign-off folders;
``make cluster-final views`` redid the top's ECO stage (the only stage whose inputs changed), finish and views,
and ``make signoff`` ran both sign-offs and the project checks, from 22:24 UTC, beside probe R52 and, from 22:50,
the ECO stage of R53.

- ECO round: the same figures as R50's second round, to the tenth of a picosecond.
- Post pass: before it 53 pins over the slew limit; 147 sizing steps in four rounds, 24 pins left, and a repeater
  (BUFx6f, the driver's master) halfway along each of those 24 one-load nets; setup repair +0.1 -> +12.7 ps, on
  nets that had no parasitics yet, so no clock gate was delayed; 76 cells new, resized or moved, 132 nets
  routed again, 0 violations at the end; after it setup -7.2 ps and hold +15.6 ps at SS, setup +211.2 ps and
  hold +5.6 ps at FF, no pin over the slew limit.

Its sign-offs:

.. code-block:: text

    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   13 of 14 items passed: fail pending/*: nothing fails under the pending row
                       tdec_cluster:electrical: remove the row
    OPEN  slack        fail setup/func/SS: -0.007218 ns, u_core_reset_sync.stage_n[1]$_DFF_P_/QN to
                       u_collect.u_output_fifo.g_entry[6].u_clock_gate.u_icg/ENA; 12 of 7961 endpoints miss,
                       by 0.04474 ns in all
    PASS  routing, lvs, ir, drc (548 of 2738 windows, 3394 s), and every other check of R50
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                       note: survivors were not tried for equivalence: yosys exited with -9
    FAIL  levels       fail tdec_engine: no run of its own has judged this GDS
    OPEN  record       fail cell_area_um2: 2578.1; hold_slack_ns: 0.008679; wire_length_um
    SIGNOFF FAIL tdec_cluster (not signed off): 25 passed; failed: electrical, levels; open: mutants, slack,
                 record; not applicable: frozen, antenna, rebuilt, faults

- Setup -7.2 / +170.6 / +224.3 ps and hold +19.8 / +16.4 / +8.7 ps at SS / TT / FF (both modes for hold);
  no slew, load or fanout miss, so the electrical row is removed (commit 4b2718f).
- ``levels`` failed because the two sign-offs started together: the top's check reads the engine's own run of the
  same GDS, which had not ended. In R50 the engine's sign-off had ended long before. ``make signoff`` now starts
  the top's sign-off after the engine's (commit 8580fbc); the engine's still runs beside the top's layout.
- The mutant proofs' equivalence step was killed (exit -9, the kernel's out-of-memory stop) while R53's ECO
  stage and R51's project checks ran beside it; the score, 24 of 30, is that of the simulations.
- Project checks: as R50's within a few tenths (flat insertion 740.3 ps at SS, skew 60.7 ps over the flops and
  93.8 ps over flops and SRAMs at SS, 122.0 ps at FF; trunk shapes off their layers 308 and 3,324; IR sum 1.379%
  and 1.633%; SLVT 13.0% and 10.6% flat); 15,766 cells at the top.

Probe R52: the post pass a second time
======================================

R52 ran ``eco_post.tcl`` of commit bd95480 once more on R51's ``eco.odb`` (as its input, with R51's post-pass
routing violations report, which was empty) in a scratch copy on processors 8 to 14, beside R51's sign-off:

- before it, on its own extraction: setup -7.2 ps and hold +15.6 ps at SS, setup +211.2 ps and hold +5.6 ps at
  FF, no pin over the slew limit (3 within 10 ps of it);
- 2 drivers sized, no repeater; setup repair -7.2 -> +6.0 ps by sizing; one delay buffer on six output FIFO
  gates (g_entry 3, 5, 6, 7, 11, 12), each within its registers' input hold; no hold repair needed;
- 10 cells new, resized or moved, 24 nets routed again, 0 violations at the end;
- after it: setup +4.0 ps and hold +15.6 ps at SS, setup +211.2 ps and hold +3.9 ps at FF, no pin over the slew
  limit.

The top's ECO stage therefore runs the pass twice, the second on the first's result
(``ECO_POST_PASS``; a pass with nothing to mend writes its input through). No sign-off has run the two-pass
stage yet; R52's figures are the pass's own extraction, not the sign-off's.

Run R53: the two-pass ECO stage, partial sign-off
=================================================

R53 is a clean clone of commit 52426b9 (the ECO stage runs the post pass twice) with R51's build folder less its
sign-off folders; ``make cluster-eco`` on processors 8 to 14 redid the top's ECO stage from 22:50, then (at
commit 6632030, whose changes since 52426b9 are records, pending rows and the sign-off order in the Makefile)
``make views`` and ``signoff run signoff/tdec_cluster.toml --only slack,electrical,routing --out
build/signoff/r53_partial``.

- Round and first pass: R51's figures to the tenth (setup -7.2 ps at SS after the first pass).
- Second pass: R52's figures to the tenth: two drivers sized, setup repair to +6.0 ps, one delay buffer on six
  output FIFO gates, 24 nets routed again, 0 violations; after it setup +4.0 ps and hold +15.6 ps at SS, setup
  +211.2 ps and hold +3.9 ps at FF, no pin over the slew limit.

The partial sign-off:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 61 s
    FAIL  slack        30 of 31 items passed, 61 s
            fail pending/*: nothing fails under the pending row tdec_cluster:slack: remove the row
    PASS  routing      5 of 5 items passed, 204 s
    figures: wire_length_um=4.7049e+05 period_ns=1.111 setup_slack_ns=0.003997 hold_slack_ns=0.003948
    SIGNOFF FAIL tdec_cluster (not signed off): 2 passed; failed: slack; not run: lock, design, bench, ...

Setup +4.0 / +172.6 / +225.9 ps and hold +19.8 / +12.1 / +3.9 ps at SS / TT / FF in both modes; no slew, load
or fanout miss; routing clean. The slack row is removed from ``signoff/pending``.
R53 ran no other check: its DRC, LVS, IR, mutants and the project checks were not run on this database, and a
full ``make signoff`` of the two-pass stage is still to be made.
