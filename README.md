# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5](doc/images/engine_routed.png)

![Routed cluster, M2 to M7](doc/images/cluster_routed.png)

## Status

The design is not signed off.
Both levels were rebuilt and signed off in run R21 (`runs/third_pass.rst`): the engine from commit 2b2c515, the
top's layout from the same commit and its function checks with commit 085f98f, which changed only a
simulation check.
The engine ends in SIGNOFF FAIL only on three pending rows whose checks now pass (rtl, structure, IR), and its
open items are routing, DRC and LVS at its pin edge, hold at FF by 6.8 ps, port-register clock skew, and slew.
The top ends in SIGNOFF OPEN: 21 checks pass, and every failed check (mutants, IR, DRC, LVS, slack, clocks, electrical, levels) stands on the pending list.
Every failed check stands in `signoff/pending` with its figure, and the engine's three stale rows are removed.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine (its idle condition folded into the unit
enables, with assertions), both levels placed, clock-tree built, routed and streamed at full size, full sign-off
runs of both levels, the scan trace and flush on the routed netlists, the project's layout checks, the
integration notes (`doc/integration.rst`), the top's scripted clock trunk, the new power grids of both levels,
the engine's IR drop, the rtl, structure, crossings, macros, equivalence and gate-level checks of both levels,
and the engine's mutant bar.

Open, with the largest first:

- Hold at the top's inputs from the engines, -67.8 ps at SS and -48.2 ps at FF with 250 endpoints missing at FF (R17: -302.2 ps, 1,214 endpoints). The top was laid out on the engine's tree-stage views
  (insertion 364 ps), while the routed engine's registers arrive at 267 ps, so the engines launch about 100 ps
  earlier than the top's tree allowed for. The top must be laid out on the final views.
- The engine's routing violations (554), DRC (47 M4.AUX.3) and LVS (17 shorts) at its south edge, where the pin
  column crosses the south row's channels and some pins lie under M5 supply straps.
- Flat insertion and skew (`make clock-flat`), 895.7 ps insertion and 285.7 ps skew at SS against 600 and 100 ps (R17: 1,220 and 424.9 ps).
- The engine's port-register clock skew (143.7 ps against 55.55 ps) from one leaf buffer clocking port
  registers across the south row's macros; slew on the top's scan-enable tree (410 ps against 320 ps on 78 pins).
- The top's static IR drop, VSS 1.72% against 1.5% at the first trunk repeater on the west strip (VDD 1.19% passes; summed VSS 2.52% against 2.5%).
- The top's DRC and LVS, 534 markers in five M4, M5 and V4 rules, nearly all inside the engines at their pin edge, and 70 shorts, the engine's own in its eight copies.
- Trunk wire off its layers at both levels (engine 2,530 shapes, top 5,875), not yet analysed shape by shape.
- The cluster's mutant score, 24 of 30 against 26: the six survivors are, by a reading of the RTL with probe
  simulations, out of reach of any input within the interface specification.
- `make signoff` has not yet run from a clean checkout in one go; R21 ran its stages with `make` one by one.

The table gives the specification's targets against the measured figures of run R21.
Bench, coverage and mutant figures come from the sign-off runs of R21, the layout checks from `make
layout-checks` and `make scan-checks` on those databases.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.13% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +35.5 / +252.4 / +313.7 ps | -0.7 (gate enable), output -8.7 / +115.5 / +184.6 ps | slack |
| Hold WNS, func SS / TT / FF | not negative | +23.7 / +5.9 / -6.8 ps | -67.8 / -54.4 / -48.2 ps | slack |
| Routing violations | none | 554 (router), 484 M4 shorts (sign-off) | 0 | routing |
| DRC beyond a stock block | none | 47 markers in 1 rule | 534 markers in 5 rules (548 of 2,738 windows) | drc |
| LVS | clean | 17 shorts | 70 shorts | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.64%, VSS 0.80% | VDD 1.19%, VSS 1.72%; summed VDD 1.84%, VSS 2.52% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 267.4 ps, port registers 366.7 ps | flat 895.7 ps (flops), 763.1 ps (SRAMs) at SS | clocks, abstract stage; `make clock-flat` |
| Skew | at most 100 ps flat | 165.9 ps (sign-off register skew) | flat 285.7 ps at SS over flops and SRAMs | clocks, `make clock-flat` |
| Port skew at port registers | 55.55 ps | 143.7 ps at SS | 52.3 / 66.9 / 78.1 ps at SS / TT / FF | clocks |
| SLVT share | at most 32% of cells | 10.5% | 15.1%, flat 10.7% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 54.2% (sign-off), 54.2% (`make utilization`) | | sign-off, `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Placed cells | | 39,084 | 13,953 (top logic) | sign-off |
| Hold buffers | hundreds a level | 3,108 (tree) + 564 (global routing) | 1,427 (tree) + 217 (ECO) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 379 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 2,530 shapes, 0, 0 | 5,875 shapes, 0, 0 | `make rule-report-*` |
| Flat timing, setup / hold | not negative | -87.8 ps (func SS) / -6.8 ps (FF, both modes), whole hierarchy | | `make flat-timing` |
| Power at TT, workload | | 150.1 mW | 1,207 mW (engines at 150.1 mW each) | power |
| CI time, clean clone | about 20 minutes | 849 s and 1,217 s for `.ci/run` from clean clones of commits 2b2c515 and 9472473 | | `.ci/run` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`spec.rst`), interfaces and register map (`interface.rst`), physical design (`physical.rst`), integration notes (`integration.rst`), review findings (`design_review.rst`), reference model (`model.rst`) |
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

It runs the function checks of both levels with coverage and mutants, the engine flow through placement with its
floorplan check, and the early sign-off checks of both levels, in three groups side by side (`make -j3`).
Clean clones of commits 2b2c515 and 9472473 passed it in 849 s and 1,217 s on this machine; the cluster's
mutants take most of it.

## Build

| Target | Result |
|---|---|
| `make` | bench, four-state check, both levels from synthesis to GDS, and the hand-off views |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `make signoff` | everything above, then `signoff run` on both levels and the scan and layout checks |
| `make engine-place`, `make cluster-place` | one level through placement; `-cts`, `-groute`, `-route`, `-eco`, `-final` for later stages |

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
`make ENGINE_VIEW_SOURCE=cts cluster-route` lays the top out on views of the engine's tree database, so it can
run beside the engine's routing; `make ECO_REPAIR_ENGINE=1 engine-eco` (or `ECO_REPAIR_CLUSTER=1 cluster-eco`) runs the ECO's repair round,
which routes the whole level again.
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` has not run to the end in one go: the stages, the sign-off runs and the checks of R21 were run one
by one with `make` in one build folder, as `runs/third_pass.rst` records, with the top laid out on the engine's
tree views (`ENGINE_VIEW_SOURCE=cts`) and its ECO repair round on (`ECO_REPAIR=1`).
