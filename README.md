# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5, run R22](doc/images/engine_routed.png)

![Routed cluster, M2 to M7, run R22](doc/images/cluster_routed.png)

## Status

The design is not signed off.
Both levels were rebuilt from a clean clone by `make signoff` in run R22 (`runs/fourth_pass.rst`), which
started at commit 345b300 and was started again twice in the same build folder after two faults of the top's
flow that it exposed (fixed in 7528f7c and 96bef13); the engine's inputs did not change between the starts.
The engine ends in SIGNOFF FAIL (failed: IR, VSS 1.049% against 1.0%; open: routing, DRC, LVS, slack, clocks,
electrical), the top in SIGNOFF FAIL (failed: routing, 6 violations, and record; open: mutants, DRC, LVS, slack,
clocks, electrical, levels).
Every other failed check stands in `signoff/pending` with its figure.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size from one `make signoff`, the scan trace and flush on the routed netlists, the
register map and port tables (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the top's
scripted clock trunk, the power grids of both levels with the top's IR drop and the summed drop within their
limits, the engine's insertion delay (231.7 ps against 280 ps), clock slew at both levels, SLVT share,
utilization and outline, the rtl, structure, crossings, macros, equivalence and gate-level checks of both
levels, the engine's mutant bar, and the top's LEF with its reserved M7 tracks open.

Open, with the largest first:

- The engine's routing at the south row (665 router violations, 475 M4 shorts, 42 M4.AUX.3 markers, 25 LVS
  shorts), which the top's DRC and LVS repeat in eight copies. Port cells in the bank channels cross the
  back-to-back banks on M4. Trial R23 fences them north of the row (commit a76902d): 351 violations, 7 markers,
  22 shorts, port skew passes.
- Flat clock arrival (`make clock-flat`): 841.6 ps insertion and 286.3 ps skew at SS against 600 and 100 ps.
  Engines 6 and 7 arrive 97 ps after engines 0 and 1, because the tree stage estimates the spine's M6 trunk
  with M7's wire figures. Flat timing therefore misses setup by 217.1 ps at SS and hold by 89.0 ps at FF.
- Port skew at port registers: engine 78.6 ps, top 99.3 ps at FF, against 55.55 ps.
- The top's slew on 149 pins at SS (420.6 ps) and its hold and setup misses of 10 to 40 ps on a few dozen
  endpoints: with the ECO round off, nothing repairs on extracted parasitics.
- The engine's hold at FF (-4.6 ps, 10 endpoints) and VSS drop (1.049%).
- Trunk wire off its layers: engine 236 shapes (95.6 um), top 2,179 shapes (424 um), down from 2,530 and 5,875.
- The cluster's mutant score, 24 of 30 against 26: the six survivors are, by a reading of the RTL and probe
  runs, out of reach of any input within the interface specification (`signoff/pending`).
- Issue of release 1.0 (`signoff run --release`) waits for a run that signs off.

The table gives the specification's targets against the measured figures of run R22 (engine stages from commit
345b300, top from 96bef13; the engine's files are the same in both).
Bench, coverage and mutant figures come from the sign-off runs of R22, the layout checks from `make
layout-checks` and `make scan-checks` inside its `make signoff`.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +55.5 / +332.1 / +438.8 ps | -14.3 (1 endpoint) / +168.8 / +262.0 ps | slack |
| Hold WNS, func SS / TT / FF | not negative | +28.4 / +12.3 / -4.6 ps | -10.6 / -11.4 / -22.1 ps; output hold -40.1 ps at FF | slack |
| Routing violations | none | 665 (router), 475 M4 shorts (sign-off) | 6 | routing |
| DRC beyond a stock block | none | 42 markers in 1 rule | 635 markers in 6 rules (548 of 2,738 windows) | drc |
| LVS | clean | 25 shorts | 29 shorts | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.642%, VSS 1.049% | VDD 0.697%, VSS 0.798%; summed VDD 1.339%, VSS 1.846% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 231.7 ps | flat 841.6 ps (flops), 781.2 ps (SRAMs) at SS | abstract stage; `make clock-flat` |
| Skew | at most 100 ps flat | | flat 286.3 ps at SS, 309.0 ps at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 78.6 / 69.8 / 65.5 ps | 81.6 / 89.4 / 99.3 ps at SS / TT / FF | clocks |
| Clock slew at TT | at most 60 ps | 50.6 ps | 46.1 ps | clocks |
| SLVT share | at most 32% of cells | 10.3% | 12.3%, flat 10.4% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.8% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,790 um2, 2:1 | goals, `make outline` |
| Cells | | 37,981 | 14,500 (top logic) | `make slvt-share` |
| Hold buffers | hundreds a level | 389 (tree) + 624 (global routing) | 1,484 (tree) + 0 (global routing) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 236 shapes (95.6 um), 0, 0 | 2,179 shapes (424 um), 0, 0 | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup -217.1 ps (func SS); hold -10.6 ps (SS) and -89.0 ps (FF), both modes | | `make flat-timing` |
| Power at TT, workload | | 149.7 mW | 1,207 mW (engines at 150.1 mW each) | power |
| CI time, clean clone | about 20 minutes | 1,569 s for `.ci/run` from a clean clone of commit aca28cd (4c95cb3: 1,300 s, with both levels' mutants at once, which later ran out of memory) | | `.ci/run` |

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
floorplan check, and the early sign-off checks of both levels.
The two levels' function checks run one after the other, beside the layout group (`make -j2`), and the `signoff`
command runs on the first eight processors (`taskset`): each of the cluster's mutant proofs grows past 3 GB,
and with all fifteen processors, or with both levels' mutants at once, the proofs outgrew the machine's 47 GB
and the kernel killed the command (CI on commit 210e0b3).
A clean clone of commit aca28cd passed it in 1,569 s on this machine, with an empty HOME, peaking at 34 GB in
use (five-second samples), while a top routing ran beside it.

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
`make signoff` ran from a clean clone in run R22, started three times in one build folder as
`runs/fourth_pass.rst` records; its stages took about 60 minutes for the engine and 75 minutes for the top,
and the top's sign-off run (47 minutes) and the checks (20 minutes) about an hour more.
