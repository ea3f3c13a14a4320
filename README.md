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
Both levels are routed to GDS, and `signoff run` has run in full on both (run R17, `runs/second_pass.rst`):
the engine ends in SIGNOFF FAIL with 18 checks passed and nine failed, the top in SIGNOFF FAIL with 18 passed
and ten failed.
Every failed check stands in `signoff/pending` with its figure.
The RTL is frozen at commit bf40638 (`doc/spec.rst` section 11); the bench has since gained one case.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, both levels placed, clock-tree built, routed and streamed at full size, a full
sign-off run of both levels, the scan trace and flush on the routed netlists, the project's layout checks on the
routed databases, the integration notes (`doc/integration.rst`), and the `make signoff` and `make views` targets,
which have not yet run end to end in one go.

Open, with the largest first:

- Hold at the top, -302 ps with 1,214 endpoints missing at FF. The tree builder hung some flops on leaf buffers
  hundreds of microns away, and the ECO's repair round has not been run.
- The engine's 758 routing violations, most at the pin channel shared by its four middle register files.
- Static IR drop at the top (VSS 12.6%, VDD 3.6%) and in the engine (VDD 1.30% against 1.0%).
- Clock insertion, engine about 404 ps against 280 ps and top 444 ps to the engine pins against 320 ps, and the
  double-width trunk rule, which global routing could not take.
- The engine's `rtl` check, where 524 registers read as different from the RTL while `equiv` and gate-level
  simulation pass.
- 16 and 10 scan-port buffers with undriven inputs, removed by the flow after R17 but not yet rebuilt.
- Slew at the top's input buffers, and the mutant scores, one below the bar at each level.

The table gives the specification's targets against the measured figures and the run that made each.
Bench, coverage and mutant figures come from the sign-off runs of R17 (commit b0f3e7f, with the top laid out on
the engine's tree views, `ENGINE_VIEW_SOURCE=cts`), the layout checks from `make layout-checks` and
`make scan-checks` on those databases at commit 335ce44.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload`, R17 |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench, R17 |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench, R17 |
| Line and branch coverage | at least 90% | 99.1% / 98.3% | 99.35% / 98.35% | coverage, R17 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 / 16 | 25 / 17 | mutants, R17 |
| Setup WNS, func SS / TT / FF | not negative | +63.4 / +289.0 / +350.8 ps | -18.4 / +162.7 / +259.7 ps | slack, R17 |
| Hold WNS, func SS / TT / FF | not negative | +26.8 / +10.8 / -8.6 ps | -302.2 / -290.8 / -294.3 ps | slack, R17 |
| Setup / hold WNS, shift, worst corner | not negative | +4,773 ps / -8.6 ps | +4,743 ps / -302.2 ps | slack, R17 |
| Routing violations | none | 758 (router), 847 (sign-off) | 0 | R15, R16, routing R17 |
| DRC beyond a stock block | none | 65 markers in 3 rules | 1,383 markers in 5 rules (548 of 2,738 windows) | drc, R17 |
| LVS | clean | 22 shorts | 8 shorts | lvs, R17 |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 1.30%, VSS 0.92% | VDD 3.61%, VSS 12.61%; summed 4.90% and 13.52% | ir, R17; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | 404 ps mean at SS | engine pins 444 ps; flat 1,220 ps at SS | clocks R17; tree R14; `make clock-flat` |
| Skew | at most 100 ps flat | 79.9 ps | top registers 313.5 ps; flat 424.9 ps at SS | clocks R17, `make clock-flat` |
| SLVT share | at most 32% of cells | 9.1% | 11.0%, flat 9.2% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 54.3% | | `make utilization` |
| Top outline and channels | 2:1, at most 12 um | | 737.28 x 368.64 um, widest 11.52 um | `make outline` |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 379 longest, flushed | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 2,400 shapes, 0, 0 | 6,593 shapes, 0, 0 | `make rule-report-*` |
| Flat timing, setup / hold, worst of both modes and corners | not negative | -64.0 ps (func SS) / -235.4 ps (SS), whole hierarchy | | `make flat-timing` |

Open items stand in `signoff/pending` with their figures.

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

## Build

| Target | Result |
|---|---|
| `make` | bench, four-state check, both levels from synthesis to GDS, and the hand-off views |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `make signoff` | everything above, then `signoff run` on both levels and the scan and layout checks |
| `make engine-place`, `make cluster-place` | one level through placement; `-cts`, `-groute`, `-route`, `-eco`, `-final` for later stages |

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
`make ENGINE_VIEW_SOURCE=cts cluster-route` lays the top out on views of the engine's tree database, so it can
run beside the engine's routing; `make ECO_REPAIR=1 engine-eco` (or `cluster-eco`) runs the ECO's repair round,
which routes the whole level again.
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` has not run to the end in one go: the stages, the sign-off runs and the checks of R17 were run one
by one, as `runs/second_pass.rst` records, and the hand-off views of R17 were collected by the recipe of
`make views` run by hand, since `make` would first have rebuilt both levels after commit 0df053a.
