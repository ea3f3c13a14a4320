# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Placed engine](doc/images/engine_placed.png)

## Status

The design is not signed off, and no level has a routed GDS yet.
The RTL is frozen at commit bf40638 (`doc/spec.rst` section 11).

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, both levels placed at full size within the period, the clock-tree, global and
detailed routing, ECO, GDS and view stages as scripts, the project's own scan and layout checks, the
integration notes (`doc/integration.rst`) and `make signoff`.

Open: the first full pass of both levels through detailed routing, GDS and a full `signoff run`.
The engine's clock tree is built, but global routing of the engine still overflows in the pin channels of its
register-file rows, where the store's buses reach every bank.
The top's tree is far over its insertion budget, and its global routing stalled until the engine's abstract left
the pin strip open on M5 (probe R9: 1,319 overflow edges without iterations); see `runs/first_route.rst`.
The mutant scores are below the bar at both levels.

The table gives the specification's targets against the measured figures and the run that made each.
Bench, coverage and mutant figures come from `signoff run ... --only` at commit bf40638; layout figures from
the runs in `runs/runs.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks, 6 iterations | at least 1,000 Mb/s | 1,116 Mb/s | bench `test=workload`, bf40638 |
| Full iteration of a 6,144-bit block, stalls included | at most 6,800 cycles | 6,452 cycles | bench `test=workload`, bf40638 |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | bench `test=workload`, bf40638 |
| Line and branch coverage | at least 90% | engine 99.1% / 98.3%, cluster 99.3% / 98.4% | coverage check, bf40638 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | engine 24 / 16, cluster 25 / 17 | mutants check; engine at 1555f82, cluster at bf40638 (same RTL and bench) |
| Core clock at SS, engine, placed | 900 MHz | worst setup slack +202.1 ps, hold +11.6 ps | run R3, e784d8a |
| Engine after the clock tree, SS and FF | setup and hold not negative | setup +25.4 ps, hold -57.1 ps | run R4, 78dba3f |
| Engine insertion delay | at most 280 ps | about 580 ps (mean register arrival at SS) | run R4, 78dba3f |
| Engine SRAM clock lead | about 40 ps | 27.5 ps | run R4, 78dba3f |
| Engine utilization | 52% | 52.2% (172.80 um square) | run R3, e784d8a |
| Engine global routing | no overflow | 8,863 edges after five iterations | run R6, 149c402 |
| Engine detailed routing | no violation | 26,360 after the first of 30 iterations, not finished | run R10, b6ba2de |
| Top outline | 2:1, channels at most 12 um | 737.28 x 368.64 um, channels 7.68 um | run P6, b03a9d9 |
| Top insertion to each engine pin | at most 320 ps | 448 ps; top registers at 1,067 ps | run R5, f6c3177 |
| SLVT share | at most 32% of cells | placed: engine 7.6%, top 8.8%; after the tree: engine 6.9%, top 14.9%, flat 7.2% | runs R3 to R5, `make slvt-share` |
| Scan chains | at most 400 flops | 384 (engine), 379 (top) | `check_floorplan`, runs R3, R5 |
| Top global routing | no overflow | 1,319 edges without iterations with the engine's pin strip open; with the trunk rule kept, iterations relaxed it net by net and did not end | probes R9, R11 |
| Routing violations, DRC, LVS, IR drop, flat timing, flat skew, rule report | see `doc/physical.rst` | not measured: no routed level | |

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
`make signoff` and `make views` have not yet run to the end, because no level has been routed (runs R6 and R7).
