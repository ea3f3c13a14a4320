# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5, run R31](doc/images/engine_routed.png)

![Routed cluster, M2 to M7, run R26](doc/images/cluster_routed.png)

## Status

The engine is signed off; the cluster is not.

Run R31 (`runs/seventh_pass.rst`) laid the engine out again at commit 1c9891e, from its tree stage on, in the
build folder of trial R29 (its earlier stages kept by their digests): the tree stage now sets the SRAMs' clock
lead on measured arrivals (45.5 ps; trial R29: 8.7 ps), and the ECO round gives the router's violating nets new
guides.
Its detailed routing ended with 0 violations, and its sign-off passed every check but `record`, whose figures
had moved from run R21's; `signoff run signoff/tdec_engine.toml --record` then renewed `runs/signoff.csv` and
ended in SIGNOFF PASS for `tdec_engine` (28 checks passed; `record` not applicable in a run that writes its
18 figures); a third, plain run on the same database ended in SIGNOFF PASS with all 29 checks passed,
`record` among them (20 of 20 items).
R31: setup +133.6 / +406.1 / +439.8 ps and hold +27.0 / +16.6 / +11.5 ps at SS / TT / FF, port skew 16.4 ps,
clock slew 31.8 ps, routing, DRC and LVS clean, IR 0.644% / 0.697%, 37,152 cells at 53.6% utilization.
It was not rebuilt from a clean clone in this pass; run R27 showed the engine's stages repeat exactly from an
empty folder.

The top's figures below are still run R26's (R27 repeats them), on R24's engine.
Run R35, `make signoff-cluster` on R31's engine views with the flow of commit 2865c92, was in its detailed
routing when these notes were written (tree stage: engine pins 440.6 to 524.9 ps on the estimate, as in R27;
global routing 521 overflow edges; 4,054 router violations after iteration 1, R27: 4,389).
Its first start had exposed a flow fault: the placed engine's views, written for the top's synthesis, had
replaced the routed engine's views in this build folder; they now have a folder of their own
(`runs/seventh_pass.rst`).
Four probes at the top's east end (R32 to R34, R36) did not close it: leaf clusters of 30 raised global
routing's overflow (553 against 484), sixteen more router iterations left the 36 violations, the ECO round's
incremental routing stopped on a pin without an access point after three iterations (372 violations left), and
scan strips cut along the spine cleared the east end's overflow (359 edges to 0) but added as much at x 80 to
360 um through the chains' port wires.
In R27's routed top, 407 of the 1,533 cells at the collector are hold buffers, mostly on scan inputs of the
output FIFO's entries; on one such shift path timed at FF, the entry's clock comes 152 ps after that of the
flop that shifts into it.
A fifth probe (R37) cut only the chains east of x 620 um along the spine: 67 hold buffers at the collector
after the tree stage (R27: 337) and 250 overflow edges at global routing (R27: 484; 66 against 359 at the east
end). Commit 3d27018 puts that rule into the top's scan stitching with chains of equal length (378 and 379
flops); it has not been routed, and R35 was made without it.
HEAD's engine flow differs from R31's only in that rule's branch of the shared `scan_stitch.tcl`, which the
engine does not take: the engine's stages through placement, run from an empty folder with HEAD's files, gave
R31's `global.odb` and `placed.odb` byte for byte. The engine's digests still see the file changed, so the
next `make` in R31's folder lays the engine out again.

Every failed check stands in `signoff/pending` with its figure: the top's from R26, which R27 repeats.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size, the engine's sign-off (R31, with its routing, DRC, LVS, slack, clocks and
IR), the scan trace and flush on the routed netlists, the register map and port tables (`doc/interface.rst`),
the integration notes (`doc/integration.rst`), the top's scripted clock trunk, the power grids of both levels
with each level's IR drop and the summed drop within their limits, the engine's insertion delay (220.6 ps
against 280 ps), the top's setup at every corner, SLVT share, utilization and outline, the rtl, structure,
crossings, macros, equivalence and gate-level checks of both levels, the engine's mutant bar, the top's LEF with
its reserved M7 tracks open, and flat insertion at FF (586.6 ps).

Open, with the largest first:

- Flat clock arrival (`make clock-flat`, R26): 841.5 ps insertion and 207.0 ps skew at SS, 202.9 ps skew at FF,
  against 600 and 100 ps. The engine pins arrive 443.0 to 500.9 ps from the corner pin: the tree stage
  balances them on estimates, and the trunk's routed wire delay moved by 35 ps between two routings of the same
  placement, so the leads taken from trial R25 overshot. The ECO clock round that balances them on extracted
  parasitics is written (planned 443.0 to 451.8 ps in trials R30 and R33) but the top's incremental routing
  has not finished in either trial. Flat timing misses setup by 157.3 ps at SS and hold by 66.7 ps at FF.
- The top's routing at the spine's east end by the collector: 36 violations and 7 LVS shorts (R26), and 6 DRC
  markers there. In R27, 443 of global routing's 484 overflow edges are on M6 and M7 there, and 407 of the 1,533
  cells in the collector's box are hold buffers on shift paths between clock groups.
- Port skew at the top's port registers: 62.0 / 76.5 / 88.5 ps at SS / TT / FF against 55.55 ps.
- The top's slew on 53 pins at SS (409.4 ps), one load of 94.7 fF, and hold misses of 8 to 10 ps at FF: with
  the ECO round off, nothing repairs on extracted parasitics.
- Trunk wire off its layers: engine 308 shapes (135.8 um, R31; most on the root net from the clock pin), top
  1,940 shapes (434.3 um, R26).
- Hold buffers: the engine still used 2,882 (R31: 1,319 at the tree stage, 162 at global routing, 1,401 in the
  ECO round with its 15 ps margin); at the tree stage the largest share (535) is on scan inputs, 44 at the
  macros.
- The cluster's mutant score, 24 of 30 against 26: the six survivors are, by a reading of the RTL and probe
  runs, out of reach of any input within the interface specification (`signoff/pending`).
- Issue of release 1.0 (`signoff run --release`) waits for a run that signs off both levels.

The table gives the specification's targets against the measured figures of run R31 (engine, commit 1c9891e,
its sign-off, `make scan-checks` and the engine's layout figures on its database) and R26 (top, commit aca28cd,
on R24's engine); run R27, `make signoff` from a clean clone of 57b3c93, gave R26's top figures where its
checks had ended.
The top's bench, coverage and mutant figures come from R26's sign-off, its layout checks from `make
layout-checks` and `make scan-checks` inside R26's `make signoff`.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +133.6 / +406.1 / +439.8 ps | +17.1 / +205.2 / +297.8 ps | slack |
| Hold WNS, func SS / TT / FF | not negative | +27.0 / +16.6 / +11.5 ps | +22.2 / +8.8 / -10.4 ps; output hold -7.6 ps at FF | slack |
| Routing violations | none | 0 | 36 | routing |
| DRC beyond a stock block | none | 0 | 6 markers in 2 rules | drc |
| LVS | clean | clean | 7 shorts | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.644%, VSS 0.697% | VDD 0.823%, VSS 0.759%; summed VDD 1.467%, VSS 1.661% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 220.6 ps | engine pins 443.0 to 500.9 ps; flat 841.5 ps at SS, 586.6 ps at FF | abstract stage; `make clock-flat` |
| Skew | at most 100 ps flat | | flat 207.0 ps at SS, 202.9 ps at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 16.4 / 14.4 / 13.7 ps | 62.0 / 76.5 / 88.5 ps at SS / TT / FF | clocks |
| Clock slew at TT | at most 60 ps | 31.8 ps | 34.5 ps | clocks |
| SLVT share | at most 32% of cells | 10.5% | 12.0%, flat 10.6% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.6% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Cells | | 37,152 | 15,502 (top logic) | `make slvt-share` |
| Hold buffers | hundreds a level | 1,319 (tree) + 162 (global routing) + 1,401 (ECO) | 2,376 (tree) + 37 (global routing) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 308 shapes (135.8 um), 0, 0 | 1,940 shapes (434.3 um), 0, 0 | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup -157.3 ps (func SS); hold +10.6 ps (SS) and -66.7 ps (FF), both modes | | `make flat-timing` |
| Power at TT, workload | | 149.4 mW | 1,207 mW (engines at 149.3 mW each) | power |
| CI time, clean clone | about 20 minutes | 2,178 s in CI at commit 515ee0a; 1,569 s for `.ci/run` from a clean clone of commit aca28cd (4c95cb3: 1,300 s, with both levels' mutants at once, which later ran out of memory) | | `.ci/run` |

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
run beside the engine's routing. Those views are written into `build/tdec_engine/views/` over the routed
engine's, and are not replaced when the routed engine's views are older than them: after such a run, remove
`build/digests/engine_views_tdec_engine_lef.sha256` before the top's sign-off (the placed views, which had the
same fault, have a folder of their own since run R35).
The ECO stage repairs on extracted parasitics and routes again only the nets it changed and those the router left
in violation, the latter with new guides; its round is on for the engine (`ECO_REPAIR_ENGINE=1`, runs R29 and
R31) and off for the top (`ECO_REPAIR_CLUSTER=0`), where its routing did not finish in trials R30 and R33
(`runs/sixth_pass.rst`, `runs/seventh_pass.rst`).
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` ran from a clean clone in run R22, started three times in one build folder as
`runs/fourth_pass.rst` records; its stages took about 60 minutes for the engine and 75 minutes for the top,
and the top's sign-off run (47 minutes) and the checks (20 minutes) about an hour more.
In run R26 (`runs/fifth_pass.rst`), with the engine's stages kept, the top took 76 minutes from synthesis to its
views, its sign-off run 63 minutes (DRC 48 of them), and the checks 16 minutes after it; the whole `make signoff`
took 155 minutes.
