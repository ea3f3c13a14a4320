# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5, run R31](doc/images/engine_routed.png)

![Routed cluster, M2 to M7, run R41](doc/images/cluster_routed.png)

## Status

The engine is signed off; the cluster is not.

Engine: run R31 (`runs/seventh_pass.rst`, commit 1c9891e) ended in SIGNOFF PASS with all 29 checks passed,
`record` among them: setup +133.6 / +406.1 / +439.8 ps and hold +27.0 / +16.6 / +11.5 ps at SS / TT / FF, port
skew 16.4 ps, clock slew 31.8 ps, routing, DRC and LVS clean, IR 0.644% / 0.697%, 37,152 cells at 53.6%
utilization.
The engine's ECO stage, run again with the `eco.tcl` of commit 7f56e47 in R31's build folder (run R38), gave R31's
database byte for byte.

Top: run R41 (`runs/eighth_pass.rst`) laid the top out from placement with the flow of commit 7f56e47 on R31's
engine views, in a scratch folder, by a script with the Makefile's command lines; its database was then signed
off in R31's build folder.
It is the first top run with the scan rule of commit 3d27018 (the chains east of x 620 um cut along the spine),
with a tree in which no BUFx2 delay buffer drives a region's feed (commit e91097d: such a buffer drove 19 loads
over 80 um in R27, 77 ps at SS), and with the ECO round on, whose clock plan sets the engine pins and register
groups on extracted parasitics and whose incremental routing now retries after a pin without an access point
(commit 7f56e47).
Against R26, the top's last sign-off run before this pass:

- routing: 0 violations after detailed routing (seven iterations) and after the ECO round (R26: 36), DRC
  clean beyond a stock block (R26: 6 markers) and LVS clean (R26: 7 shorts); global routing's overflow 194
  edges (R26: 484);
- clocks: port skew 45.6 ps against 55.55 ps (R26: 62.0 / 76.5 / 88.5 ps at SS / TT / FF), clock slew 36.1 ps;
  the engine pins arrive within 9.5 ps of each other at SS (447.4 to 456.9 ps; R26: 443.0 to 500.9 ps);
- slack: mode `func` passes at every corner (setup +55.6 / +232.7 / +288.3 ps, hold +19.6 / +20.8 / +11.3 ps);
  one path in mode `shift` misses hold by 0.5 ps at FF (`reg_rst_n` to its synchronizer);
- slew over 320 ps on 7 pins at SS and one at TT and FF (R26: 53 pins at SS);
- IR 0.665% (VDD) and 0.879% (VSS) at the top, within 1.5%, and summed with the engine's 1.308% and 1.576%
  (`make ir-sum`), within 2.5%;
- hold buffers 1,399 at the tree stage, 108 at global routing and 466 in the ECO round (R26: 2,376 and 37,
  with no ECO round); 14,621 cells.

R41's sign-off ended in SIGNOFF FAIL only because five rows of `signoff/pending` (routing, drc, lvs, clocks and
levels) had nothing left failing under them; they are removed, and the run's open checks are mutants, slack,
electrical and record.

Still open at the top: the mutant score (24 of 30 against 26; the six survivors are, by a reading of the RTL and
probe runs, out of reach of any input within the interface, and the command notes that it did not try them for
differences that no output uses, the design being too large), the 0.5 ps shift-mode hold path and the eight slew
pins (a last ECO on the routed database for these is not written yet), the flat clock (insertion 788.2 ps at SS against 600 ps, skew 187.9 / 186.5 ps at SS
/ FF against 100 ps) and flat timing (setup -140.7 ps at SS, hold -63.6 ps at FF), the engine pins' insertion
(447 to 457 ps against 320 ps), trunk wire off its layers (top 3,120 shapes) and `record`.
In the flat reading the engines' flops arrive 288 to 332 ps after their clock pins at SS, against the 220.6 ps
mean insertion that the engine's abstract stage measured and the top's register groups are set to.
The cause, found at the end of this pass: the abstract stages of both levels extracted parasitics but never
read them into the timer, so the engine's insertion figure and every Liberty view of both levels were timed
with no wire (a probe on R31's engine reads 335.1 ps with the SPEF read back; the engine's sign-off reads 329.3
ps).
Commit 71c80df reads the SPEF back; the top's sign-off of R41, which times the engines by those views, is
therefore optimistic at the engines' pins, and its interface figures stand only as far as flat timing confirms
them (it does not: setup -140.7 ps, hold -63.6 ps).
The engine's own sign-off, which extracts afresh, is unaffected; the next `make` rewrites both levels' views and
lays the top out again.

Trials R42 (the refined port plan of commit 9c67734: port skew 47.9 ps against R41's 45.6 ps, its plan's
prediction 48.7 ps against the old plan's 60.0 ps), R43 (sizing every slew driver within
10% of the limit: withdrawn) and a `shift.sdc` with asynchronous resets (withdrawn: output setup -347 ps in test
mode) are recorded in `runs/eighth_pass.rst`.
HEAD's flow differs from R41's in the port plan of 9c67734, the ECO's log lines (d4862a4) and the abstracts'
parasitics (71c80df), so the next `make` redoes the engine's ECO stage (which gave R31's database again in R38)
and views, and the top from its floorplan.

Every failed check stands in `signoff/pending` with its figure.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size, the engine's sign-off (R31), the top's routing, DRC, LVS, clock slew, IR and summed
IR (R41; its port skew and functional slack passed too, but on engine views timed without wire, see above), the scan trace and flush on the routed netlists, the register map and port
tables (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the top's scripted clock trunk,
the power grids of both levels with each level's IR drop within its limit, the engine's insertion delay (220.6
ps against 280 ps), SLVT share, utilization and outline, the rtl, structure, crossings, macros, equivalence and
gate-level checks of both levels, the engine's mutant bar, the top's LEF with its reserved M7 tracks open, and
flat insertion at FF (579.9 ps).

Open, with the largest first:

- Flat clock arrival (`make clock-flat`, R41): 788.2 ps insertion and 187.9 ps skew at SS, 186.5 ps skew at FF,
  against 600 and 100 ps; flat timing misses setup by 140.7 ps at SS and hold by 63.6 ps at FF. Most of the skew
  is the engine insertion figure of views timed without wire (fixed in 71c80df, not yet laid out).
- The engine pins' insertion from the corner pin, 447.4 to 456.9 ps at SS against 320 ps: eight BUFx12f trunk
  stages of about 100 um take 56 to 64 ps each on a spine whose M6 the grid's via stacks share.
- The cluster's mutant score, 24 of 30 against 26.
- The top's eight slew pins and its 0.5 ps shift-mode hold path.
- Trunk wire off its layers: engine 308 shapes (135.8 um, R31), top 3,120 shapes (497.6 um, R41).
- Hold buffers: the engine used 2,882 (R31) and the top 1,973 (R41), against hundreds a level.
- Issue of release 1.0 (`signoff run --release`) waits for a run that signs off both levels.

The table gives the specification's targets against the measured figures of run R31 (engine, commit 1c9891e,
its sign-off, `make scan-checks` and the engine's layout figures on its database) and R41 (top, flow of commit
7f56e47 on R31's engine; its sign-off, and `make -k layout-checks scan-checks` on its database in R31's build
folder).
The top's throughput and coverage figures are R26's (the RTL has not changed since, and R41's bench and coverage
checks passed); its mutant figure is R41's.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +133.6 / +406.1 / +439.8 ps | +55.6 / +232.7 / +288.3 ps | slack |
| Hold WNS, func SS / TT / FF | not negative | +27.0 / +16.6 / +11.5 ps | +19.6 / +20.8 / +11.3 ps; shift -0.5 ps at FF (one path) | slack |
| Routing violations | none | 0 | 0 | routing |
| DRC beyond a stock block | none | 0 | 0 | drc |
| LVS | clean | clean | clean | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.644%, VSS 0.697% | VDD 0.665%, VSS 0.879%; summed VDD 1.308%, VSS 1.576% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 220.6 ps | engine pins 447.4 to 456.9 ps at SS; flat 788.2 ps at SS, 579.9 ps at FF | abstract stage; extracted top; `make clock-flat` |
| Skew | at most 100 ps flat | | flat 187.9 ps at SS, 186.5 ps at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 16.4 / 14.4 / 13.7 ps | 45.6 ps (worst of SS, TT, FF) | clocks |
| Clock slew at TT | at most 60 ps | 31.8 ps | 36.1 ps | clocks |
| SLVT share | at most 32% of cells | 10.5% | 13.2%, flat 10.6% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.6% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Cells | | 37,152 | 14,621 (top logic) | `make slvt-share` |
| Hold buffers | hundreds a level | 1,319 (tree) + 162 (global routing) + 1,401 (ECO) | 1,399 (tree) + 108 (global routing) + 466 (ECO) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains (10 of the top's own, 379 longest), 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 308 shapes (135.8 um), 0, 0 | 3,120 shapes (497.6 um), 0, 0 | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup -140.7 ps (func SS); hold -49.9 ps (SS) and -63.6 ps (FF), both modes | | `make flat-timing` |
| Power at TT, workload | | 149.4 mW | 1,206.5 mW (engines at 150.1 mW each) | power |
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
in violation, the latter with new guides; its round is on for both levels (`ECO_REPAIR_ENGINE=1`, runs R29 and
R31; `ECO_REPAIR_CLUSTER=1` since run R41, whose top round routed to 0 violations, where trials R30 and R33 on
R27's top had not finished, `runs/eighth_pass.rst`).
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` ran from a clean clone in run R22, started three times in one build folder as
`runs/fourth_pass.rst` records; its stages took about 60 minutes for the engine and 75 minutes for the top,
and the top's sign-off run (47 minutes) and the checks (20 minutes) about an hour more.
In run R26 (`runs/fifth_pass.rst`), with the engine's stages kept, the top took 76 minutes from synthesis to its
views, its sign-off run 63 minutes (DRC 48 of them), and the checks 16 minutes after it; the whole `make signoff`
took 155 minutes.
