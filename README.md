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

The design is not signed off.
Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench, and both levels placed at full size within the period.
Open: clock trees, routing, GDS, hand-off views and a full sign-off run of either level, which have not been
started, and the mutant scores.
The table below gives the specification's targets against the measured figures.
Bench figures come from `signoff run ... --only lock,design,bench,mutants` at commit 2a5cd74 (the RTL is
unchanged since), and placement figures from runs P5 (engine, commit ccda167) and P6 (top, commit b03a9d9) in
`runs/runs.rst`, at SS with parasitics estimated from placement and ideal clocks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks, 6 iterations | at least 1,000 Mb/s | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block, stalls included | at most 6,800 cycles | 6,452 cycles | bench `test=workload` |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | bench `test=workload` |
| Core clock at SS, engine, placed | 900 MHz | WNS 0 ps (worst slack +139.7 ps), hold +7.6 ps | run P5 |
| Core clock at SS, top, placed | 900 MHz | WNS 0 ps (worst slack +167.3 ps), hold +18.1 ps | run P6 |
| Engine utilization | 52% | 52.1% (172.80 um square) | run P5 |
| Top outline | 2:1, channels at most 12 um | 737.28 x 368.64 um, channels 7.68 um | run P6 |
| SLVT share | at most 32% of cells | engine 7.7%, top 8.4% | runs P5, P6 |
| Scan chains | at most 400 flops | 384 (engine), 378 (top) | runs P5, P6 |
| Engine count and size | 6 to 8 engines, about 190,000 cells | 8 engines, 8 x 33,332 + 10,565 = 277,221 placed cells | runs P5, P6 |
| Insertion delay, skew, hold at FF, IR drop, rule report, DRC, LVS | see `doc/physical.rst` | not measured: no clock tree or routing yet | |

Open items stand in `signoff/pending` with their figures.
Mutant scores are below the bar at both levels (22 and 23 of 30).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`spec.rst`), interfaces and register map (`interface.rst`), physical design (`physical.rst`), review findings (`design_review.rst`), reference model (`model.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds behavioural models of the kit's SRAM macros |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | generated bench vectors |
| `tb/` | self-checking top-level testbench; `tb/unit/` holds unit benches |
| `murphi/` | Murphi models of the extrinsic store protocol |
| `flow/` | synthesis settings, constraints by mode and the OpenROAD stages of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs the tools of this machine: the `signoff` command (the project's sign-off), Verilator 5,
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Icarus Verilog and
Python 3 with NumPy. `make model` also needs Debian's `rumur` package.

## Test command

    bash .ci/run

It runs the function checks of both levels, the engine flow through placement with its floorplan check,
and the early sign-off checks of both levels.
