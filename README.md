# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5, run R50](doc/images/engine_routed.png)

![Routed cluster, M2 to M7, run R50](doc/images/cluster_routed.png)

## Status

The engine is signed off; the cluster is not, and the design as a whole is not signed off.
Release 1.0 has not been made.

Runs R50, R51 and R53 (`runs/eleventh_pass.rst`) built both levels from synthesis in a clean clone with an
empty `build/` on this machine, the top's ECO stage at three commits:

- Engine (R50, the flow of commit 5b9c675, unchanged since): SIGNOFF PASS, 29 passed, `lock` and `record`
  among them; R31's and R48's figures again. Its `drc` ran the deck on 65 of the engine's 324 windows, which
  the command draws by `--seed`; the top's on 548 of 2,738.
- Top, R50 (commit e1ed0ad: the ECO round and one post pass): setup and hold pass in both modes at every corner
  (setup +3.3 / +171.6 / +226.2 ps, hold +19.9 / +12.1 / +3.9 ps at SS / TT / FF), routing 0 violations,
  DRC clean on the 548 of 2,738 windows that the command's deck ran, LVS clean, IR 0.735% (VDD) and 0.936%
  (VSS); open: slew over 320 ps on 23 pins (worst 553.3 ps),
  the mutant score (24 of 30) and the record. Its verdict: SIGNOFF FAIL (25 passed; failed `routing` and `slack`
  only on their pending rows, since removed; open mutants, electrical, record). `make scan-checks
  layout-checks` on R50: scan chains and flush, SLVT, utilization, aspect, channels, IR sum, reserved M7 tracks
  and flat timing pass; the flat clock and the rule report's trunk count fail (below).
- Top, R51 (commit bd95480: the post pass with repeaters on the nets that sizing left over the slew limit):
  no slew, load or fanout miss, routing 0, DRC clean on 548 of 2,738 windows, LVS clean; setup -7.2 / +170.6 /
  +224.3 ps and hold +19.8 / +16.4 / +8.7 ps at SS / TT / FF: 12 endpoints miss setup at SS, the core reset
  synchronizer to the output FIFO's clock-gate enables, since the pass judged its own repeaters before their
  routing. Its verdict: SIGNOFF FAIL (25 passed; failed `electrical` on its pending row, since removed, and
  `levels`, since both sign-offs started together and the top's read the engine's before it had ended, now
  ordered in `make signoff`; open mutants, slack, record).
- Probe R52 ran that pass a second time on R51's result in a scratch copy (setup +4.0 ps at SS on its own
  extraction), and the ECO stage now runs the pass twice (commit 52426b9).
- Top, R53 (commit 52426b9: the two-pass ECO stage in its make rule, on R51's build folder), a partial sign-off
  (`--only slack,electrical,routing`): setup +4.0 / +172.6 / +225.9 ps and hold +19.8 / +12.1 / +3.9 ps at
  SS / TT / FF in both modes, no slew, load or fanout miss, routing clean. Its other checks (DRC, LVS, IR,
  mutants) and the project checks were not run on this database; a full `make signoff` of the two-pass stage
  is still to be made.

Every check that fails stands in `signoff/pending` with its figure.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size, the engine's sign-off, the top's routing, DRC, LVS, port skew, clock slew,
IR and summed IR, the top's setup, hold, slew and routing together (R53, partial sign-off; R50 and R51
in full), flat timing of the whole hierarchy (R50),
the scan trace and flush on the routed netlists, the register map and port tables (`doc/interface.rst`), the
integration notes (`doc/integration.rst`), the top's scripted clock trunk, SLVT share, utilization and outline,
the rtl, structure, crossings, macros, equivalence and gate-level checks of both levels, the engine's mutant bar,
and the top's LEF with its reserved M7 tracks open.

Open, with the largest first:

- Flat clock (`make clock-flat`, R50): insertion 740.0 ps over the flops and 695.5 ps over the SRAMs at SS
  against 600 ps (R44: 818.1 ps); skew 60.6 ps over the flops and 93.5 ps over flops and SRAMs at SS (pass),
  121.8 ps at FF against 100 ps, the near engine columns behind their delay buffers arriving early at FF.
- The engine pins' insertion from the corner pin, 403 to 416 ps at SS (R50's ECO round, predicted from its
  extraction) against 320 ps: eight BUFx12f stages of 102 um, whose spine segments on M6 hop to M4 and M5.
- The engine's mean register insertion, 335.1 ps at SS against the architecture's 280 ps.
- A full sign-off of the top with the two-pass ECO stage: R53 met setup, hold, slew and routing in a partial
  sign-off; R50 (setup met, 23 slew pins) and R51 (slew met, setup -7.2 ps) are the last full ones.
- The cluster's mutant score, 24 of 30 against 26: the six survivors are listed in `signoff/pending` with the
  reading of each; the command did not try them for differences that no output uses (the design is too large).
- The top's record (`runs/signoff.csv` holds run R21's figures): not renewed while the level is not signed off.
- Trunk wire off its layers: engine 308 shapes (135.8 um), top 3,322 shapes (544.1 um) (R50).
- Hold buffers: the engine 1,319 + 162 + 1,401 and the top 1,645 + 114 + 385 (R50, cells named hold* in each
  stage's database; the stage logs report fewer insertions: 11 for the engine's ECO round, 31 for the top's
  global routing), against hundreds a level.
- Release 1.0 (`signoff run --release`) and `doc/release.rst`.

The table gives the specification's targets against the measured figures of run R50 (engine: flow of commit
5b9c675; top: commit e1ed0ad) and, where marked, R51 (top: commit bd95480) and R53 (top: commit 52426b9,
partial sign-off).

| Target | Specification | Engine (R50) | Top (R50; R51 where marked) | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +133.6 / +406.1 / +439.8 ps | +3.3 / +171.6 / +226.2 ps; R51 -7.2 ps at SS; R53 +4.0 / +172.6 / +225.9 ps | slack |
| Hold WNS, SS / TT / FF, both modes | not negative | +27.0 / +16.6 / +11.5 ps | +19.9 / +12.1 / +3.9 ps; R53 +19.8 / +12.1 / +3.9 ps | slack |
| Slew over 320 ps | none | none | 23 pins, worst 553.3 ps; R51 and R53 none | electrical |
| Routing violations | none | 0 | 0; R51 and R53 0 | routing |
| DRC beyond a stock block | none | 0 on the 65 of 324 windows that the command's deck ran | 0 on 548 of 2,738 windows (the command's sample) | drc |
| LVS | clean | clean | clean; R51 clean | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.644%, VSS 0.697% | VDD 0.735%, VSS 0.936%; summed VDD 1.379%, VSS 1.633% | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 335.1 ps (its sign-off: 329.3 ps) | engine pins 403 to 416 ps at SS (predicted by the ECO round); flat 740.0 ps at SS, 551.2 ps at FF | abstract stage; ECO stage; `make clock-flat` |
| Skew | at most 100 ps flat | | flops 60.6 ps, flops and SRAMs 93.5 ps at SS; 121.8 ps at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 16.4 ps | 49.8 ps | clocks |
| Clock slew at TT | at most 60 ps | 31.8 ps | 34.3 ps | clocks |
| SLVT share | at most 32% of cells | 10.5% | 13.0%, flat 10.6% | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.6% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Cells | | 37,152 | 15,749 (top logic) | `make slvt-share` |
| Hold buffers | hundreds a level | 1,319 (tree) + 162 (global routing) + 1,401 (ECO) | 1,645 (tree) + 114 (global routing) + 385 (ECO round) + 0 (post pass) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains, 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 308 shapes (135.8 um), 0, 0 | 3,322 shapes (544.1 um), 0, 0 | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup +3.3 ps (func SS), +252.0 ps (func FF); hold +19.9 / +3.9 ps (func and shift, SS / FF) | | `make flat-timing` |
| Power at TT, workload | | 149.4 mW | 1,207 mW | power |
| CI time, clean clone | about 20 minutes | 2,138 s in CI for the previous landing (commit 5b9c675); 1,569 s for `.ci/run` from a clean clone of commit aca28cd | | `.ci/run` |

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
At the top the round also sources `flow/tdec_cluster/eco_extra.tcl` after its repairs: it sizes the drivers of
pins within 10 ps of the slew limit (scan flops included, which `repair_design` may not resize), puts two
delay buffers before each reset synchronizer's first stage, for the hold that mode `shift` times, and delays
clock gates whose enables miss setup within the hold of their registers' inputs.
Two passes of `flow/tdec_cluster/eco_post.tcl` follow the round in the same stage: each reads the result before
it extracted, sizes slew drivers, puts repeaters halfway along one-load nets still over the limit, repairs setup
by sizing, delays clock gates, repairs hold, and routes the changed nets again; a pass with nothing to mend
writes its input through (`runs/eleventh_pass.rst`).
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` ran from a clean clone in run R22, started three times in one build folder as
`runs/fourth_pass.rst` records; its stages took about 60 minutes for the engine and 75 minutes for the top,
and the top's sign-off run (47 minutes) and the checks (20 minutes) about an hour more.
In run R26 (`runs/fifth_pass.rst`), with the engine's stages kept, the top took 76 minutes from synthesis to its
views, its sign-off run 63 minutes (DRC 48 of them), and the checks 16 minutes after it; the whole `make signoff`
took 155 minutes.
