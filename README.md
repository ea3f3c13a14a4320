# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5, run R24](doc/images/engine_routed.png)

![Routed cluster, M2 to M7, run R26](doc/images/cluster_routed.png)

## Status

The design is not signed off.
Run R27 (`runs/sixth_pass.rst`) is `make signoff` from a clean clone of commit 57b3c93 with an empty `build/`,
in one start: its engine reproduces run R24's figures exactly (SIGNOFF OPEN: routing 7 violations, LVS 1 short,
slack hold -7.0 ps at FF, clocks one register at 70.0 ps of clock slew, record), and its top's tree reproduces
run R26's (engine pins 443.0 to 500.9 ps at SS).
Its top's sign-off had not ended when these notes were written (its DRC had read 225 of 548 windows after
the other checks); every check that had ended was PASS or OPEN, with everything that fails on the pending list,
and the figures read from them equal run R26's (setup +17.1 / +205.2 / +297.8 ps, hold +22.2 / +8.8 / -10.4 ps,
output hold -7.6 ps at FF, 36 routing violations), so the table below keeps R26's top figures.
Since R27 the flow has changed at both levels, each change judged in a trial:

- Engine (trial R29, commit 3ad8acc): the stacked wall macros stand 0.48 um apart, M5 straps less than 1 um in
  front of a macro pin edge are cut along the macro, a flop that the tree builder left on a branch net gets a
  leaf buffer, and the ECO stage repairs on extracted parasitics and routes only what it changed.
  R29's sign-off: setup +130.0 / +409.2 / +450.2 ps and hold +31.8 / +16.8 / +9.2 ps at SS / TT / FF, clock slew
  34.6 ps, port skew 15.9 / 13.3 / 12.4 ps, IR 0.656% / 0.692%, DRC clean; slack and clocks now pass (their
  pending rows are removed), and one short at bank 5's pin edge is left in routing and LVS. Its routing rule
  check was killed for memory beside the other runs, and the level used 4,492 hold buffers (R27: 511).
- Top (trial R30, commit c9babd2): the ECO stage's clock round plans the engine columns and register groups on
  the extracted arrivals (R27's columns, 443.1 to 500.9 ps, planned to 443.0 to 451.8 ps), but its incremental
  routing took 30 minutes of global routing and counted 2,512 violations at 40% of the detailed router's first
  pass, and the trial was stopped; the round stays off at the top.

Every failed check stands in `signoff/pending` with its figure: the engine's rows from trial R29, made with the
committed flow, and the top's from R26, which R27 repeats.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size, the scan trace and flush on the routed netlists, the register map and port
tables (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the top's scripted clock trunk,
the power grids of both levels with each level's IR drop and the summed drop within their limits, the engine's
DRC, its port skew and its insertion delay (229.9 ps against 280 ps), the top's setup at every corner, SLVT
share, utilization and outline, the rtl, structure, crossings, macros, equivalence and gate-level checks of
both levels, the engine's mutant bar, the top's LEF with its reserved M7 tracks open, and flat insertion at FF
(586.6 ps).

Open, with the largest first:

- Flat clock arrival (`make clock-flat`, R26): 841.5 ps insertion and 207.0 ps skew at SS, 202.9 ps skew at FF,
  against 600 and 100 ps. The engine pins arrive 443.0 to 500.9 ps from the corner pin: the tree stage
  balances them on estimates, and the trunk's routed wire delay moved by 35 ps between two routings of the same
  placement, so the leads taken from trial R25 overshot. The ECO clock round that balances them on extracted
  parasitics is written (trial R30: planned 443.0 to 451.8 ps) but its routing at the top did not finish.
  Flat timing misses setup by 157.3 ps at SS and hold by 66.7 ps at FF.
- The top's routing at the spine's east end by the collector: 36 violations and 7 LVS shorts (R26; R22: 6 and
  the engine's 29), and 6 DRC markers there (R22: 635, most of them the engine's). In R27, 443 of global
  routing's 484 overflow edges are on M6 and M7 there, where 159 clock nets that drive buffers (4,494 um of
  bounding boxes, most of them the output FIFO's entry clocks) are held to M6-M7; larger leaf clusters in the
  top's local trees are the likely fix, not tried.
- Port skew at the top's port registers: 62.0 / 76.5 / 88.5 ps at SS / TT / FF against 55.55 ps.
- The top's slew on 53 pins at SS (409.4 ps), one load of 94.7 fF, and hold misses of 8 to 10 ps at FF: with
  the ECO round off, nothing repairs on extracted parasitics.
- The engine's last short at a macro pin edge (bank 5's rdata[61], trial R29; R27: 7 violations), which also
  leaves LVS with one short; trial R29's hold buffers (4,492, with an SRAM clock lead of 8.7 ps at the tree
  stage against 40 ps sought) and utilization (54.0% against 52% within two points).
- Trunk wire off its layers: engine 367 shapes (199.4 um, most on the root net from the clock pin), top
  1,940 shapes (434.3 um).
- The cluster's mutant score, 24 of 30 against 26: the six survivors are, by a reading of the RTL and probe
  runs, out of reach of any input within the interface specification (`signoff/pending`).
- Issue of release 1.0 (`signoff run --release`) waits for a run that signs off.

The table gives the specification's targets against the measured figures of run R24 (engine, commit 56d55fb's
engine files, its sign-off run inside R26) and R26 (top, commit aca28cd); run R27, `make signoff` from a clean
clone of 57b3c93, gave the same engine figures and, where its top's checks had ended, the same top figures.
Trial R29's engine figures (commit 3ad8acc) are in the status above and in `runs/sixth_pass.rst`.
Bench, coverage and mutant figures come from the sign-off runs of R26, the layout checks from `make
layout-checks` and `make scan-checks` inside its `make signoff`.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +63.6 / +340.5 / +427.7 ps | +17.1 / +205.2 / +297.8 ps | slack |
| Hold WNS, func SS / TT / FF | not negative | +7.1 / -1.5 / -7.0 ps (22 endpoints at FF) | +22.2 / +8.8 / -10.4 ps; output hold -7.6 ps at FF | slack |
| Routing violations | none | 7 | 36 | routing |
| DRC beyond a stock block | none | 0 | 6 markers in 2 rules | drc |
| LVS | clean | 1 short | 7 shorts | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.644%, VSS 0.902% | VDD 0.823%, VSS 0.759%; summed VDD 1.467%, VSS 1.661% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 229.9 ps | engine pins 443.0 to 500.9 ps; flat 841.5 ps at SS, 586.6 ps at FF | abstract stage; `make clock-flat` |
| Skew | at most 100 ps flat | | flat 207.0 ps at SS, 202.9 ps at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 39.2 / 33.5 / 31.0 ps | 62.0 / 76.5 / 88.5 ps at SS / TT / FF | clocks |
| Clock slew at TT | at most 60 ps | 70.0 ps (one pin) | 34.5 ps | clocks |
| SLVT share | at most 32% of cells | 10.5% | 12.0%, flat 10.6% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.6% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Cells | | 37,110 | 15,502 (top logic) | `make slvt-share` |
| Hold buffers | hundreds a level | 9 (tree) + 502 (global routing) | 2,376 (tree) + 37 (global routing) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 367 shapes (199.4 um), 0, 0 | 1,940 shapes (434.3 um), 0, 0 | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup -157.3 ps (func SS); hold +10.6 ps (SS) and -66.7 ps (FF), both modes | | `make flat-timing` |
| Power at TT, workload | | 149.3 mW | 1,207 mW (engines at 149.3 mW each) | power |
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
run beside the engine's routing.
The ECO stage repairs on extracted parasitics and routes again only the nets it changed and those the router left
in violation; its round is on for the engine (`ECO_REPAIR_ENGINE=1`, trial R29) and off for the top
(`ECO_REPAIR_CLUSTER=0`), where its clock round and routing did not finish in trial R30 (`runs/sixth_pass.rst`).
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` ran from a clean clone in run R22, started three times in one build folder as
`runs/fourth_pass.rst` records; its stages took about 60 minutes for the engine and 75 minutes for the top,
and the top's sign-off run (47 minutes) and the checks (20 minutes) about an hour more.
In run R26 (`runs/fifth_pass.rst`), with the engine's stages kept, the top took 76 minutes from synthesis to its
views, its sign-off run 63 minutes (DRC 48 of them), and the checks 16 minutes after it; the whole `make signoff`
took 155 minutes.
