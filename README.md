# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed cluster, M2 to M7, run R54](doc/images/cluster_routed.png)

## Status

Release 1.0 (`doc/release.rst`) is the layout of run R54, a `make signoff` from a clean clone of commit d8cb88a
with an empty `build/` (`runs/twelfth_pass.rst`).
**The design is not signed off.**
The engine passes its sign-off (SIGNOFF PASS, 29 passed) and the command's release bars.
The top's sign-off ends in SIGNOFF OPEN: every check passes but `mutants` (24 of 30 caught against 26) and
`record` (R21's figures; renewed from R54's layout after the run).
With the record renewed, its release run (`signoff run --release`) fails on `mutants` alone (29 passed).
Among the project's own checks, the flat clock and the rule report's trunk-layer count fail, and the four-state
reset and decode checks pass on the release RTL in builds of eight, seven and six engines
(`runs/seventeenth_pass.rst`); CI runs the decode check and the faults planted for it.
Every miss stands in `signoff/pending` with its figure, and `doc/release.rst` section 5 gives each with its best
figure and cause.
After the release, the thirteenth pass (`runs/thirteenth_pass.rst`, runs R55 to R61) made aimed attempts on the
trunk layers, the engine's insertion delay and the mutant score; none of its layouts passed where R54 does, so
none replaced R54's.
Since R54, the bench's `reset_core` runs end with a reset of idle engines (commit 35f019e) and the top's ECO post
pass ends a pass with nothing to mend without an error (commit c5074d2).
Run R62, `make signoff` from a clean clone of commit 1183eca, which has both changes, rebuilt both levels in 181
minutes with R54's figures and verdicts (engine SIGNOFF PASS; top SIGNOFF OPEN on `mutants` alone, its record
renewed) and ran the new bench step on the routed netlists (`runs/fourteenth_pass.rst`).
The fourteenth pass also traced the engine's trunk shapes to M3 jogs beside the M5 straps and made a third
attempt on them (trial R63, not taken), so every listed miss now has at least three aimed attempts on record.

The table gives the specification's targets against run R54 (commit d8cb88a) unless another run is named; run R62
(commit 1183eca) gave the same figures.

| Target | Specification | Engine (R54) | Top (R54) | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles with the coefficients of TS 36.212 Table 5.1.3-3 (other coefficients and block sizes can stall more) | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles (772 of load, 96 words of read-out); 907 cycles outside the iteration of a one-iteration block | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | **24** / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +133.6 / +406.1 / +439.8 ps | +4.0 / +172.6 / +225.9 ps | slack |
| Hold WNS, SS / TT / FF, both modes | not negative | +27.0 / +16.6 / +11.5 ps | +19.8 / +12.1 / +3.9 ps | slack |
| Slew over 320 ps | none | none | none | electrical |
| Routing violations | none | 0 | 0 | routing |
| DRC beyond a stock block | none | 0 on the 65 of 324 windows that the command's deck ran | 0 on 548 of 2,738 windows | drc |
| LVS | clean | clean | clean | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.644%, VSS 0.697% | VDD 0.735%, VSS 0.936%; summed VDD 1.379%, VSS 1.633% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | **335.1 ps** mean register (its sign-off: 329.3 ps) | engine pins **403 to 416 ps** at SS (predicted by the ECO round); flat **740.2 ps** at SS, 551.4 ps at FF | abstract stage; ECO stage; `make clock-flat` |
| Skew | at most 100 ps flat | 32.8 ps inside the engine | flops 60.6 ps, flops and SRAMs 93.7 ps at SS; **122.0 ps** at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 16.4 ps | 49.7 ps | clocks |
| Clock slew at TT | at most 60 ps | 31.8 ps | 34.3 ps | clocks |
| SLVT share | at most 32% of cells | 10.5% | 13.1%, flat 10.6% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.6% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Placed cells | | 37,152 | 15,772 (top logic) | `make slvt-share` |
| Hold cells (named hold*) | hundreds a level | **2,882** (1,319 tree, 162 global routing, 1,401 ECO), 1,731 on scan-in pins | **2,144** (1,645 tree, 114 global routing, 385 ECO), 1,229 on flop data pins | `make hold-cells` |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | **308 shapes** (135.8 um), 0, 0 | **3,322 shapes** (544.1 um), 0, 0 | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup +4.1 ps (func SS), +251.9 ps (func FF); hold +19.8 / +3.9 ps (func and shift, SS / FF) | | `make flat-timing` |
| Power at TT, workload | | 149.4 mW | 1,207 mW | power |
| CI time | about 20 minutes | **1,578 s** for `.ci/run` from a clean clone of commit 0c9b493 with an empty HOME, alone on the machine (the cluster's mutants 1,128 s of it, the four-state decode check at three engine counts about 23 s, the planted faults 104 s); 1,613 s for commit 570e9e7 the same way; 2,024 s for commit cf9b109 the same way; 1,178 s for commit 58dbbdd the same way; 1,326 s in CI for the landing of commit d8cb88a | | `.ci/run` |

Figures in bold miss their target.
Timing and power rest on the SRAM macros' views, which exist at the typical corner only, so they are estimates.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size, the engine's sign-off and release bars, every sign-off check of the top but
`mutants` (setup, hold, slew, routing, DRC on the drawn windows, LVS, IR, crossings, equivalence, gate-level
bench and the rest, R54), flat timing of the whole hierarchy, the summed IR drop, the scan trace and flush on
the routed netlists, the register map and port tables (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the hand-off views (`make views`), the top's scripted clock trunk, SLVT share,
utilization and outline, and the top's LEF with its reserved M7 tracks open.

Open, with the largest first:

- Flat clock (`make clock-flat`, R54): insertion 740.2 ps over the flops and 695.8 ps over the SRAMs at SS
  against 600 ps; skew 122.0 ps at FF against 100 ps, the near engine columns behind their delay buffers
  arriving early at FF (at SS 60.6 ps over the flops and 93.7 ps over flops and SRAMs pass).
- The engine pins' insertion from the corner pin, 403 to 416 ps at SS (the ECO round's prediction from its
  extraction) against 320 ps: eight BUFx12f stages of about 100 um, whose spine segments on M6 drop to M4 and M5
  under the rail stacks. With fewer stacks in the spine, run R55 predicted 384 to 394 ps, on a grid that failed
  the IR check.
- The engine's mean register insertion, 335.1 ps at SS against the architecture's 280 ps. A third of it is the
  tree builder's and the flow's balancing delay; trial R60 reached 282.5 ps routed, with a wider register spread,
  more hold cells and 8 routing shorts, and was not signed off.
- Trunk wire off its layers: engine 308 shapes on 46 nets, top 3,322 shapes on 187 nets. At the top, 79% lie
  within 0.3 um of a rail stack's M6 pad in the spine, where the detailed router dips under the M9 straps.
  Fewer stacks in the spine brought the count to 1,267 (run R55) but failed IR, DRC and port skew, and probe R56
  reached 854; in the engine, where 280 of the 308 are M3 jogs of M4 trunk wires, most beside the M5 straps, trial
  R61 reached 266 and trial R63 243, with 22 routing violations (`runs/thirteenth_pass.rst`,
  `runs/fourteenth_pass.rst`).
- The cluster's mutant score, 24 of 30 against 26: the six survivors showed no port difference from the
  unmutated design in about 170 lockstep runs, one is proved unreachable and one needs 2^29 frames
  (`signoff/pending`); the command did not try them for differences that no output uses (the design is too
  large).
- Hold cells in the thousands at each level: three fifths of the engine's feed scan-in pins.
- Six- and seven-engine builds are simulated only by the four-state checks, on the case `short` with register
  reads: the bench's runs, coverage and mutants build eight engines (`runs/seventeenth_pass.rst`).
- DRC is judged by the command on a sample of windows (65 of 324 for the engine, 548 of 2,738 for the top); the
  windows not drawn were not checked.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`spec.rst`), interfaces and register map (`interface.rst`), physical design (`physical.rst`), integration notes (`integration.rst`), release notes (`release.rst`), review findings (`design_review.rst`), reference model (`model.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds behavioural models of the kit's SRAM macros |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | generated bench vectors |
| `tb/` | self-checking top-level testbench; `tb/unit/` holds unit benches, `tb/scan/` the scan flush bench |
| `murphi/` | Murphi models of the extrinsic store protocol |
| `flow/` | synthesis settings, constraints by mode and the OpenROAD stages of both levels, from floorplan to GDS |
| `scripts/` | the project's own checks: floorplan, scan chains and flush, flat timing and clock arrival, layout figures, IR sum, rule report; the bump feed points |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs the tools of this machine: the `signoff` command (the project's sign-off), Verilator 5,
Yosys with `read_slang`, OpenROAD with `sta` and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Icarus Verilog and
Python 3 with NumPy. `make model` also needs Debian's `rumur` package.

## Test command

    bash .ci/run

It runs the function checks of both levels with coverage and mutants, the four-state decode check, the engine
flow through placement with its floorplan check, the early sign-off checks of both levels, and last the top's
planted faults.
The bench and the mutant check run in Verilator, which gives an undriven net the value 0, and build eight engines
only.
The four-state decode check (`make fourstate-decode`) decodes the case `short` in Icarus Verilog in builds of
eight, seven and six engines, and reads every register after reset and after the case; every bit of every output
word and register read must be known and as expected.
A value that no driver sets therefore fails it where it reaches an output word of that case or a register read
(`runs/seventeenth_pass.rst`).
The planted faults (`signoff/tdec_cluster.toml`, `tests/cases/faults/`) remove four such drivers, three of them
in logic that only a six- or seven-engine build generates, and the sign-off command requires the decode check to
fail on each.
The two levels' function checks run one after the other, beside the layout group (`make -j2`), and the `signoff`
command runs on the first eight processors (`taskset`): each of the cluster's mutant proofs grows past 3 GB,
and with all fifteen processors, or with both levels' mutants at once, the proofs outgrew the machine's 47 GB
and the kernel killed the command (CI on commit 210e0b3).
CI passed it in 1,326 s for the landing of commit d8cb88a, and a clean clone of commit d862dc5 with an empty
HOME in 1,328 s on this machine, alone on it; a clean clone of commit 1183eca with an empty HOME passed it in
1,272 s, beside the engine layout of run R62, and one of commit 58dbbdd in 1,178 s, alone on the machine.
A clean clone of commit cf9b109 passed it in 2,024 s, alone on the machine, its cluster mutant check taking 1,620 s
against 954 s in the run of 1183eca, with the same six survivors; the cause of the longer run was not traced.
A clean clone of commit 570e9e7, the first with the four-state decode check, passed it in 1,613 s, alone on the
machine, with the same six survivors (cluster mutants 1,282 s).
A clean clone of commit 0c9b493, the first with the decode check at three engine counts and the planted faults,
passed it in 1,578 s, alone on the machine, with the same six survivors (cluster mutants 1,128 s, faults 104 s).
A clean clone of commit aca28cd passed it in 1,569 s
on this machine, with an empty HOME, peaking at 34 GB in use (five-second samples), while a top routing ran
beside it.

## Build

| Target | Result |
|---|---|
| `make` | bench, four-state reset and decode checks, both levels from synthesis to GDS, and the hand-off views |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `make signoff` | both levels to GDS and the hand-off views, then `signoff run` on both levels (bench included), the four-state reset and decode checks and the scan and layout checks |
| `make fourstate`, `make fourstate-decode` | the four-state reset check, and the four-state decode of the case `short` with register reads, each at 8, 7 and 6 engines (`scripts/fourstate.sh`) |
| `make ci-faults` | the top's planted faults (`signoff run --only faults`), each of which the four-state decode check must catch |
| `make hold-cells` | the hold cells of both routed levels, by the pins they serve |
| `make engine-place`, `make cluster-place` | one level through placement; `-cts`, `-groute`, `-route`, `-eco`, `-final` for later stages |

The release bars are applied after `make signoff` by `signoff run signoff/tdec_engine.toml --release --out
build/signoff/release_engine`, and the same for `tdec_cluster`; the folder of its own keeps the sign-off's
reports, which the top's `levels` check reads.
`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
`make ENGINE_VIEW_SOURCE=cts cluster-route` lays the top out on views of the engine's tree database, so it can
run beside the engine's routing. Those views are written into `build/tdec_engine/views/` over the routed
engine's, and are not replaced when the routed engine's views are older than them: after such a run, remove
`build/digests/engine_views_tdec_engine_lef.sha256` before the top's sign-off (the placed views, which had the
same fault, have a folder of their own since run R35).
The ECO stage repairs on extracted parasitics and routes again only the nets it changed and those the router left
in violation, the latter with new guides; its round is on for both levels (`ECO_REPAIR_ENGINE=1`, runs R29 and
R31; `ECO_REPAIR_CLUSTER=1` since run R41, whose top round routed to 0 violations, where trials R30 and R33 on
R27's top had not finished, `runs/eighth_pass.rst`).
At the top the round also sources `flow/tdec_cluster/eco_extra.tcl` after its repairs: it sizes the drivers of
pins within 10 ps of the slew limit (scan flops included, which `repair_design` may not resize), puts two
delay buffers before each reset synchronizer's first stage, for the hold that mode `shift` times, and delays
clock gates whose enables miss setup within the hold of their registers' inputs.
Two passes of `flow/tdec_cluster/eco_post.tcl` follow the round in the same stage: each reads the result before
it extracted, sizes slew drivers, puts repeaters halfway along one-load nets still over the limit, repairs setup
by sizing, delays clock gates, repairs hold, and routes the changed nets again; a pass with nothing to mend
writes its input through (`runs/eleventh_pass.rst`).
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` from a clean clone with an empty `build/` took 195 minutes in run R54 (`runs/twelfth_pass.rst`) and
181 in run R62 (`runs/fourteenth_pass.rst`); in R54:
the engine to its views in 44 minutes, the top from its floorplan to its views in 91 (its ECO stage 53 of them),
the engine's sign-off beside the top's layout, the top's sign-off in 46 minutes (DRC 45 of them) and the scan and
layout checks in 14.
