.. ============================================================
.. ninth_pass.rst  Views with wire, the top laid out on them, the ECO round's own repairs (R44, R45)
.. ============================================================

==================================================================================
Ninth Pass, Engine Views Timed with Wire and the Top Laid Out on Them (R44, R45)
==================================================================================

This pass starts from run R31's signed-off engine and run R41's top (``eighth_pass.rst``), with commit
71c80df committed but not yet laid out: the abstract stages of both levels now read their extraction back
before they write the Liberty views and the engine's insertion figure.

Run R44 is ``make views`` and then the sign-off and checks in R31's build folder, started at commit d895203
and continued with the flow of commit 98bf010 (the top's stages from placement on read that commit's files; see
below).

Engine: ECO stage again, views rewritten
========================================

The engine's ECO stage ran again, since ``eco.tcl`` had changed since R31 (commits 7f56e47 and d4862a4: the
retry after DRT-1231 and the log lines).
It gave R31's ``eco.odb`` byte for byte (SHA-256 ``cfd0e6c6...``, the digest that R31's final stage had
recorded), so the engine's final database, GDS and sign-off are R31's.
Its log read setup +133.6 / +435.1 ps and hold +35.1 / +12.2 ps at SS / FF after the round, as in R31.

The engine's three views were then written with the extraction read back (commit 71c80df):

=====================================  ====================  ====================
Engine view figure                     R31 (no wire)         R44 (with wire)
=====================================  ====================  ====================
mean register insertion at SS          220.6 ps              335.1 ps
``core_clk`` pin capacitance, SS       2.34 fF               4.10 fF
``core_clk`` pin capacitance, FF       2.83 fF               4.59 fF
``hd_data[12]`` clock-to-output, SS    320.1 to 551.9 ps     462.8 to 694.6 ps
``hd_data[12]`` clock-to-output, FF    197.6 to 302.9 ps     307.2 to 412.4 ps
=====================================  ====================  ====================

The engine's insertion target of the architecture (280 ps from its clock pin at SS) is therefore missed: the
engine's own sign-off reads a mean register arrival of 329.3 ps and its abstract stage 335.1 ps.
The README's earlier claim of 220.6 ps against 280 ps rested on the view timed without wire.

The engines' input pins had no slew limit
=========================================

A trial of the ECO round's sizing on R41's routed top (below) listed the engines' scan inputs among the pins
within 10 ps of the slew limit once a design limit was set in the session: on R41's routed top, with its own
extraction, 93 engine input pins read 2.3 to 4.35 ns at SS (``g_engine_7.u_engine_7/scan_in[15]`` 4.35 ns),
long wires from the top's input buffers to the engines' pins.
No repair had seen them, and no check had judged them: the engines' Liberty views carry no
``max_transition`` on their pins, and the top's SDC set none.
Commit 98bf010 sets ``set_max_transition 320`` on the design in both of the top's SDCs, the kit's own limit,
so that it binds the engines' pins as well, in every repair of the flow and in sign-off.
R44's placement then found 557 slew violations where R41's had found 272, and inserted 2,127 and 1,300
buffers in its two repair passes (R41: 1,436 and 1,009).

The ECO round's own repairs at the top (commit 98bf010)
=======================================================

R41's sign-off left two kinds of miss that the ECO round could not see or could not repair:

- slew over 320 ps on 7 pins at SS: output FIFO flops (SDFHx1) whose QN runs 47 um, which ``repair_design``
  may not resize, since the flow's dont-use list holds every scan flop for synthesis, and one BUFx2 repeater
  (``wire9267``) driving 162 um;
- hold -0.5 ps at FF in mode ``shift`` from ``reg_rst_n`` to its synchronizer's first stage, a mode the
  round does not time.

``flow/tdec_cluster/eco_extra.tcl``, sourced by the round after its repairs and before legalization, gives the
driver of every pin within 10 ps of the limit the next larger cell of its family (scan flops included), up to
four steps, and puts one BUFx2 in front of the D pin of each reset synchronizer's first stage.
The round's incremental routing routes these edits with its own.

Trial R45 had first run the same sizing (with a margin of 10%, 288 ps) and a shift-mode hold repair as a stage of
its own after the ECO round, on R41's ECO database in a scratch folder: it sized 105 cells (most of them the
engines' scan-input buffers, from BUFx4 or BUFx5 to BUFx4f or BUFx6f, which cannot cure a wire's RC) and
routed 216 nets again, and its incremental detailed routing stood at 8,103, 243, 130 and 25 violations after
four iterations when it was stopped at 61 minutes.
A stage of its own costs a whole incremental route of the top, so the repairs went into the round.
A session on R41's ECO database that sourced ``eco_extra.tcl`` (no routing) sized the two output FIFO flops
from SDFHx1 to SDFHx2 and ``wire9267`` in four steps from BUFx2 to BUFx6f (its pin 370.6 -> 315.8 ps, the
rest being wire), and added the three reset delays.

The trunk's stages on R41
=========================

The engine pins arrive 447 to 457 ps from the corner pin at SS against the 320 ps of the specification.
A trace of R41's trunk on its final database with the ECO stage's extraction, at SS in mode ``func``:

===========================  ================  ==========  =========  ==========  ==========  ==========
Segment                      Layers (um)       Cap (fF)    R (ohm)    Vias        Wire (ps)   Slew (ps)
===========================  ================  ==========  =========  ==========  ==========  ==========
root to repeater 1 (strip)   M7 101.5          9.8         1,468      12          9.1         31.8
repeater 1 to 2 (strip)      M7 80.1, M6 20.3  16.2        1,444      14          14.7        49.8
repeater 2 to 3 (spine)      M6 100.8          27.6        2,272      61          34.7        109.0
repeater 3 to 4 (spine)      M6 96.3           24.0        2,352      80          29.2        92.3
repeater 4 to 5 (spine)      M6 96.2           27.2        2,941      104         43.3        133.4
repeater 5 to 6 (spine)      M6 100.3          22.0        1,546      21          25.0        82.5
repeater 6 to 7 (spine)      M6 97.0           21.7        2,181      57          27.8        88.7
repeater 7 to the last tap   M6 101.5          20.9        1,547      19          25.4        83.4
===========================  ================  ==========  =========  ==========  ==========  ==========

(Cap is the net's total from the SPEF, taps included; R the sum of its resistors; the wire figure is the
arrival at the next buffer's input less the driver's output.)
Each BUFx12f stage takes 19 to 29 ps.
The spine's M6 segments carry 2.2 to 2.8 times the capacitance of the strip's M7 segment per micron and up to
twice its resistance: M6 runs at default spacing in the channel that also carries the engines' horizontal
buses, between the grid's via pads, and the segments with the most vias hop down to M4 and M5 (up to 13.6 um
a segment) around them.
With the strip's wire figures the six spine segments would take about 100 ps less, which would bring the engine
pins near 350 ps.
A double-spaced M6 spine had hopped down at each stack (run R21), and the 0.160 um width stopped global
routing (runs R7 and R11, and on the tree nets before R14, ``first_route.rst`` and ``second_pass.rst``); a spine with the strip's coupling needs its neighbouring M6 tracks kept free of
signals along its length, which the flow does not do yet.

Run R44: the top laid out on the views with wire
================================================

``make views`` ran the top from its floorplan on the new engine views (the floorplan's digest names the
engine's fast view and insertion figure); the pins, macro and grid databases came out unchanged and were kept.
The top's synthesis netlist was kept by a digest renewed by hand after the SDC change of 98bf010, since
synthesis only copies the SDC; every stage from placement on ran with the files of commit 98bf010.
The make was started five times.
The first two were stopped in the engine's stages (a digest renewed by hand without its target touched, so the
ECO stage ran anyway and was let run in the second; then a change to ``finish.tcl`` that was withdrawn).
The third ran to the end of the top's ECO round and stopped at a rule of the withdrawn stage of trial R45
that its Makefile still had.
The fourth started the top's ECO stage again, since the committed Makefile lists ``eco_extra.tcl`` among that
stage's inputs, and was stopped; the fifth ran the ECO round once more, with the third's figures to the tenth of
a picosecond, and the finish, GDS and view stages.

=====================================  ==========================================================================
Stage                                  Result
=====================================  ==========================================================================
placement                              557 slew violations before repair (R41: 272), 2,127 and 1,300 buffers
                                       in the two repair passes (R41: 1,436 and 1,009)
tree                                   engine pins 444.7 to 490.2 ps on the estimate; 40 register groups 789.3
                                       to 806.2 ps (target 796.3 ps: engine pins plus 335.1 ps); 505 port
                                       registers within 32.9 ps of their means; 1,645 hold buffers (R41: 1,399)
global routing                         298 overflow edges (R41: 194; M6 122, M7 145); setup +11.9 ps, hold
                                       +10.0 ps; 288 buffers for slew and 33 hold buffers
detailed routing                       14,498 violations after the first iteration, 0 at the end, 63.6 minutes on
                                       eight threads
ECO round                              before it: setup -10.5 ps at SS, hold +0.1 ps at FF; extracted engine
                                       pins 459.6 to 477.3 ps, planned 476.5 to 483.1 ps, 40 register groups to
                                       813.6 ps, port registers planned within 45.8 ps; 60 delay buffers
                                       changed; 151 buffers for slew, 3 resized cells for setup, 487 hold buffers;
                                       ``eco_extra.tcl``: 3 pins within 10 ps of the slew limit, one driver
                                       sized (INVx1 to INVx2), one pin driven by a port (319.5 ps), three reset
                                       delays; incremental routing 7,526, 402, 296, 13, 2, 2 and 0 violations;
                                       after it: setup -20.8 ps and hold -1.7 ps at SS, +216.8 and +9.3 ps at FF
=====================================  ==========================================================================

Sign-off of R44 (``signoff run signoff/tdec_cluster.toml --only`` every check but ``drc``, ``mutants``, ``bench``
and ``coverage``, in R31's build folder, configuration of commit 98bf010; the RTL is that of R41, whose run
checked mutants, bench and coverage, and the top's DRC, about 110 minutes, did not fit the session):

.. code-block:: text

    PASS  lock, size, placement, structure, design, equiv, crossings, rtl, parasitics, corners, gatesim, grid,
          macros, power, clocks, constrained, exceptions, sdc, routing, ir, levels
    OPEN  electrical   slew/func/SS: 16 pins over; worst _08535_/A 0.4416 ns (at most 0.32)
                       slew/func/TT and FF: 6 pins over; worst _08535_/A 0.4056 / 0.3895 ns
    OPEN  slack        setup/func/SS: -0.020769 ns, u_core_reset_sync.stage_n[1]$_DFF_P_/QN to
                       u_collect.u_output_fifo.g_entry[1].u_clock_gate.u_icg/ENA; 16 of 7961 endpoints miss
                       hold/shift/SS: -0.002438 ns, core_rst_n to u_core_reset_sync.stage_n[0]$_DFF_P_/D;
                       1 of 8084 endpoints
    FAIL  lvs          shorts: 1 shorts: net12051 to net6509
    ERROR goals        bench_throughput_mbps: this run measured no figure bench_throughput_mbps
    OPEN  record       12 of 15 items passed
    SIGNOFF FAIL tdec_cluster (not signed off): 21 passed; failed: lvs, goals; open: slack, electrical, record

``goals`` failed only because the throughput figure comes from the bench, which this run left out.

=====================================  ==========================================================================
Figure                                 R44 (R41)
=====================================  ==========================================================================
setup, mode func, SS / TT / FF         -20.8 / +207.5 / +296.4 ps (+55.6 / +232.7 / +288.3)
hold, mode func, SS / TT / FF          +3.8 / +16.9 / +9.3 ps (+19.6 / +20.8 / +11.3)
hold, mode shift                       -2.4 ps at SS, ``core_rst_n`` (R41: -0.5 ps at FF, ``reg_rst_n``)
port skew, core_clk, SS / TT / FF      52.9 / 31.9 / 49.6 ps against 55.55 ps (45.6 ps worst)
clock slew at TT                       34.5 ps (36.1)
IR drop, VDD / VSS                     0.749% / 1.101% (0.665% / 0.879%); with the engine's (``make ir-sum``)
                                       1.392% / 1.798% (1.308% / 1.576%)
power at TT, workload                  1,207 mW (1,206.5)
cell area, wire length                 2,591.3 um2, 472,640 um (2,445.4 um2, 456,856 um)
cells of the top's own logic           16,007 (14,621); SLVT 13.2%, flat 10.6%
=====================================  ==========================================================================

The setup miss is a reset path, not a clock fault: the core reset synchronizer in the west end of the spine
drives the reset terms of the output FIFO's clock-gate enables at the east end through a chain of BUFx2 and
BUFx3 repeaters of about 845 ps, and a clock gate's clock leads the registers of the synchronizer's group by
216 ps; the round's ``repair_timing`` did not clear it (its extracted figure after the round was the same
-20.8 ps).
R41's worst setup path (+55.6 ps) was elsewhere; why this path lost its margin between the two runs was not
traced in this pass.
The shift-mode hold miss moved from ``reg_rst_n`` at FF to ``core_rst_n`` at SS: the delay buffer of
``eco_extra.tcl`` gave ``reg_rst_n``'s path +7.7 ps at FF, while ``core_rst_n``'s first stage is 2.4 ps short
with its buffer in place; its clock arrives at 805.2 ps at SS, 55 ps after the port registers' mean (750.1 ps),
at which ``shift.sdc`` places the input with no minimum delay.
The slew pins are nets that the round rerouted after its sizing step had judged them on routing estimates.

The LVS short lies at u_engine_4's south edge.
Probes of both final databases: the engine's router ran its ``ld_data[71]`` on M5 at x 67.632 to 67.656 um and
y 0.048 to 0.264 um, 0.384 um east of the pin, inside the 0.2 um strip where the engine's LEF opens M5 for pin
access (its M5 obstruction starts at y = 0.2 um), and the top's ``net12051`` came down from M6 to M5 on the
same track (x 440.112 to 440.136 um, to y 190.172 um), which the top's router, seeing the LEF, took as free.
The engine's LEF is therefore not true of its M5 in that strip; the abstract needs the engine's own M5 shapes
there (or the engine's router kept out of the strip but for the pins).

``make -k layout-checks scan-checks`` on R44's databases:

=====================================  ==========================================================================
Check                                  R44 (R41)
=====================================  ==========================================================================
clock-flat, flops, SS                  insertion 818.1 ps (788.2), skew 87.3 ps, passes (187.9); the top's flops
                                       at 730.8 to 818.1 ps, the engines' at 751.2 to 802.0 ps
clock-flat, flops, FF                  insertion 596.1 ps, passes (579.9); skew 126.6 ps (186.5)
clock-flat, SRAMs                      757.6 ps at SS, 563.1 ps at FF; skew 56.8 / 84.4 ps, passes
clock-flat, flops and SRAMs            skew 117.3 ps at SS, 126.6 ps at FF (limit 100 ps)
flat timing                            setup -20.8 ps at SS (the top's reset path), +248.6 ps at FF; hold +12.9 /
                                       +4.2 ps (func SS / FF), +6.7 / +4.2 ps (shift SS / FF) (-140.7; -49.9 and
                                       -63.6); three of the four sessions were run by hand beside the first,
                                       with the Makefile's settings, to fit the session
SLVT share                             top 13.2% of 16,007 cells, flat 10.6%; passes
rule report, top                       3,291 trunk shapes (550.2 um) off M6-M7 (3,120); padding and reserved M7
                                       pass
scan chains                            138 chains, longest 379 of the top's own; passes
scan flush                             138 chains flushed in 544 cycles, longest 384 flops; passes
reserved M7 tracks in the LEF          2,880 of 2,880 open; passes
IR sum                                 1.392% (VDD) and 1.798% (VSS) against 2.5%
=====================================  ==========================================================================
