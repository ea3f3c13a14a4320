# TDEC cluster

The TDEC cluster is the LTE turbo decoder of the modem's data path, implemented for chip integration on ASAP7.
It contains eight decoder engines (`tdec_engine`), each a hardened partition with 21 SRAM macros, and the shared
top logic of `tdec_cluster`, which dispatches codeblocks from a 128-bit AXI4-Stream input to idle engines and
returns hard decisions on a 64-bit AXI4-Stream output.
Each engine decodes a codeblock of up to 6,144 bits with two radix-2 max-log SISOs that exchange scaled
extrinsics every cycle (shuffled schedule).
The core clock is 900 MHz at SS, 0.63 V, 100 C.

![Routed engine, M2 to M5, run R31](doc/images/engine_routed.png)

![Routed cluster, M2 to M7, run R44](doc/images/cluster_routed.png)

## Status

The engine is signed off; the cluster is not, and the design as a whole is not signed off.

Engine: run R31 (`runs/seventh_pass.rst`, commit 1c9891e) ended in SIGNOFF PASS with all 29 checks passed,
`record` among them: setup +133.6 / +406.1 / +439.8 ps and hold +27.0 / +16.6 / +11.5 ps at SS / TT / FF, port
skew 16.4 ps, clock slew 31.8 ps, routing, DRC and LVS clean, IR 0.644% / 0.697%, 37,152 cells at 53.6%
utilization.
Its ECO stage ran again in run R44 with HEAD's `eco.tcl` and gave R31's database byte for byte, so R31's
sign-off stands for the engine of HEAD's flow.
Its timing views are now written with its extraction read back (commit 71c80df): the engine's mean register
insertion reads 335.1 ps at SS (its sign-off: 329.3 ps), which misses the architecture's 280 ps; the 220.6 ps
that this README gave before was timed with no wire.

Run R48 (`runs/tenth_pass.rst`), `make signoff` from a clean clone of commit d3e5fb6 with an empty `build/`,
rebuilt the engine from synthesis with R31's figures and SIGNOFF PASS (28 passed; `lock` not applicable in
the clone, which has no locked limits beside it).

Top, run R48 (same run, flow of d3e5fb6, on the rebuilt engine): LVS is clean (R44's short is gone with the
engine LEF's strip obstructions), hold passes in both modes (+8.6 / +18.8 / +10.6 ps at SS / TT / FF), IR 0.74%
(VDD) and 1.09% (VSS), and the sign-off's `clocks` check passes.
Open at the top in R48: setup -6.5 ps at SS in mode `func` (7 endpoints, the same reset path to the output
FIFO's clock-gate enables; R44: -20.8 ps), slew over 320 ps on 22 pins at SS (worst 419.7 ps), two M5 shorts
against u_engine_7 at its pin strip left by the ECO round's incremental routing, and the mutant score (24 of
30); DRC is clean. Its verdict: SIGNOFF FAIL (23 passed; failed routing, and lvs on its stale pending row,
since removed; open mutants, slack, electrical, record).
Of `make scan-checks layout-checks`, which `make signoff` runs after both sign-offs, the session recorded
only what had ended before it stopped the run (`runs/tenth_pass.rst`); the flat clock, flat timing and rule
report's engine and top, SLVT, IR sum and scan rows are R48's, and the flat clock and flat timing rows
R44's.
Probe R49 ran the top's trunk with double spacing on M6 as well as M7 (now in `cts.tcl`): the far engine
column arrived 45 ps earlier (411.4 against 456.7 ps, extracted at SS), still over the 320 ps.

Before it, run R44 (`runs/ninth_pass.rst`) laid the top out again from its floorplan in R31's build folder, on the
engine views with wire, with the flow of commit 98bf010: a 320 ps slew limit on the design in both SDCs,
which now binds the engines' input pins (R41's engine scan inputs read up to 4.35 ns, unjudged), and the ECO
round's own repairs (`flow/tdec_cluster/eco_extra.tcl`: drivers near the slew limit sized, scan flops
included, and a delay buffer before each reset synchronizer's first stage).
Against R41, the top's last run on the views without wire:

- clocks: the flat skew over the flops falls from 187.9 to 87.3 ps at SS (limit 100 ps), since the top's
  register groups are now set to the engine's insertion with wire (335.1 ps, where R41's were set to 220.6 ps);
  over flops and SRAMs together it is 117.3 ps, the SRAMs leading by design; at FF the flops spread 126.6 ps
  (R41: 186.5 ps); flat insertion rises to 818.1 ps at SS (limit 600 ps) and is 596.1 ps at FF; the sign-off's
  `clocks` check passes (port skew 52.9 ps against 55.55 ps, clock slew 34.5 ps);
- slack, now on honest engine views: setup -20.8 ps at SS in mode `func` (16 endpoints: the core reset
  synchronizer's output to the enables of the output FIFO's clock gates) and hold -2.4 ps at SS in mode `shift`
  (`core_rst_n` to its synchronizer); flat timing of the whole hierarchy (`make flat-timing`) now agrees with
  the top's sign-off: setup -20.8 ps at SS (the same path), hold +12.9 ps at SS and +4.2 ps at FF (R41: setup
  -140.7 ps, hold -63.6 ps at FF, the gap of the views without wire);
- slew over 320 ps on 16 pins at SS (R41: 7), on nets that the ECO round rerouted after its sizing step;
- routing 0 violations after detailed routing and after the ECO round; global routing's overflow 298 edges
  (R41: 194); LVS finds one short at u_engine_4's pin strip (the engine's own M5 wire inside the strip that its LEF leaves
  open for pin access); IR 0.749% (VDD) and 1.101% (VSS), summed with the engine's 1.392% and 1.798%;
- hold buffers 1,645 at the tree stage, 33 at global routing and 487 in the ECO round.

R44's sign-off ran without `drc` (its 110 minutes did not fit the session; R41's DRC was clean), `mutants`,
`bench` and `coverage` (the RTL is unchanged since R41, whose checks ran them).
Its verdict is SIGNOFF FAIL: `lvs` failed on the short above (now a row of `signoff/pending`), and `goals` could
not read the throughput figure, which comes from the bench that this run left out; slack, electrical and
record are open.

Since R44 (`runs/tenth_pass.rst`): the engine's LEF carries the engine's own M5 wires in its south pin strip
as obstructions (commit 3c089bb), the cause of R44's LVS short; the top's ECO round delays the clock gates whose
enables miss setup, in the functional mode, puts two delay buffers before each reset synchronizer and judges its
own new nets for slew (commits 3c089bb, 2da67b1, d3e5fb6).
Run R47, `signoff run --release` on R31's engine with that LEF, ended in SIGNOFF PASS (29 passed).
Run R46, the top laid out on the new LEF, read setup +3.7 ps at SS and hold -3.9 ps at FF when routed, and
was cut off in its ECO round when the machine that held its build folder was shut down; run R48 (above)
ran the top's sign-off with these changes in place (SIGNOFF FAIL, above).

Every failed check stands in `signoff/pending` with its figure.

Closed: the specification, the model-checked extrinsic store, the reference model, the full RTL and its
testbench with coverage in CI, one level of clock gating in the engine, both levels placed, clock-tree built,
routed and streamed at full size, the engine's sign-off (R31), the top's routing, port skew, clock slew, IR and
summed IR (R44), the scan trace and flush on the routed netlists, the register map and port tables
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the top's scripted clock trunk, the power
grids of both levels with each level's IR drop within its limit, SLVT share, utilization and outline, the rtl,
structure, crossings, macros, equivalence and gate-level checks of both levels, the engine's mutant bar, and the
top's LEF with its reserved M7 tracks open.

Open, with the largest first:

- Flat clock arrival (`make clock-flat`, R44): insertion 818.1 ps at SS against 600 ps; skew 87.3 ps over the
  flops (passes) but 117.3 ps over flops and SRAMs at SS against 100 ps; at FF insertion 596.1 ps (passes) and skew
  126.6 ps.
- The engine pins' insertion from the corner pin, 459.6 to 477.3 ps at SS (R44, before the ECO round) against
  320 ps: the spine's M6 segments carry 2.2 to 2.8 times the capacitance of the west strip's M7 per micron
  (`runs/ninth_pass.rst`).
- The engine's mean register insertion, 335.1 ps at SS against the architecture's 280 ps.
- The top's setup, -6.5 ps at SS in mode `func` (R48; R44 -20.8 ps), and its 22 slew pins (R48); hold passes
  (R48); flat timing (R44) missed setup by R44's 20.8 ps and passed hold.
- Two M5 shorts at the top (R48) against u_engine_7 at the lower edge of its pin strip, left by the ECO round's
  incremental routing (R44's LVS short is closed: R48's LVS is clean).
- The cluster's mutant score, 24 of 30 against 26 (R41).
- Trunk wire off its layers: engine 308 shapes (135.8 um, R31), top 2,922 shapes (482.3 um, R48; R44: 3,291).
- Hold buffers: the engine used 2,882 (R31) and the top 2,165 (R44), against hundreds a level.
- R44's DRC (not run in this pass) and a clean-checkout `make signoff`.
- Release 1.0 (`signoff run --release`) waits for a run that signs off both levels.

The table gives the specification's targets against the measured figures of run R48 where a figure is marked
(R48), `make signoff` from a clean clone of commit d3e5fb6, whose engine reproduced R31's figures (the engine
column is R31's and R48's), and otherwise of run R44 (top, flow of commit 98bf010 on R31's engine; `signoff
run` without `drc`, `mutants`, `bench` and `coverage`, and `make -k layout-checks scan-checks`).
The top's throughput, coverage and mutant figures were measured again in R48 with the same values.

| Target | Specification | Engine | Top | Source |
|---|---|---|---|---|
| Sustained throughput, 8 engines, 6,144-bit blocks | at least 1,000 Mb/s | | 1,116 Mb/s | bench `test=workload` |
| Full iteration of a 6,144-bit block | at most 6,800 cycles | 6,452 cycles | | bench |
| Load and read-out of a 6,144-bit block | at most 2,000 cycles | 868 cycles | | bench |
| Line and branch coverage | at least 90% | 99.14% / 98.45% | 99.37% / 98.47% | coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 17 | 24 / 16 | mutants |
| Setup WNS, func SS / TT / FF | not negative | +133.6 / +406.1 / +439.8 ps | -6.5 / +167.0 / +220.7 ps (R48) | slack |
| Hold WNS, func SS / TT / FF | not negative | +27.0 / +16.6 / +11.5 ps | +8.6 / +18.8 / +10.6 ps, both modes (R48) | slack |
| Routing violations | none | 0 | 2 M5 shorts at u_engine_7 (R48, after the ECO round) | routing |
| DRC beyond a stock block | none | 0 | 0 (R48) | drc |
| LVS | clean | clean | clean (R48) | lvs |
| Static IR drop | engine 1.0%, top 1.5%, summed 2.5% | VDD 0.644%, VSS 0.697% | VDD 0.74%, VSS 1.09%; summed VDD 1.384%, VSS 1.789% (R48) | ir; `make ir-sum` |
| Insertion delay | engine 280 ps, top 320 ps to the engine pins, flat 600 ps | mean register 335.1 ps (its sign-off: 329.3 ps) | engine pins 448.3 to 468.5 ps at SS (R48, extracted, before the ECO round; probe R49 with the M6 spacing rule: far column 411.4 ps); flat 818.1 ps at SS, 596.1 ps at FF | abstract stage; ECO stage; `make clock-flat` |
| Skew | at most 100 ps flat | | flat over flops 87.3 ps at SS, 126.6 ps at FF; over flops and SRAMs 117.3 ps at SS, 126.6 ps at FF | `make clock-flat` |
| Port skew at port registers | 55.55 ps | 16.4 / 14.4 / 13.7 ps | 52.9 / 31.9 / 49.6 ps | clocks |
| Clock slew at TT | at most 60 ps | 31.8 ps | 34.5 ps | clocks |
| SLVT share | at most 32% of cells | 10.5% | 13.0%, flat 10.6% (R48) | `make slvt-share` |
| Engine utilization | 52% within 2 points | 53.6% | | `make utilization` |
| Outline | engine square, at most 30,000 um2; top 2:1, at most 275,000 um2 | 172.80 um square, 29,860 um2 | 737.28 x 368.64 um, 271,791 um2, 2:1 | goals, `make outline` |
| Cells | | 37,152 | 15,889 (top logic, R48) | `make slvt-share` |
| Hold buffers | hundreds a level | 1,319 (tree) + 162 (global routing) + 1,401 (ECO) | 1,645 (tree) + 114 (global routing) + 500 (ECO) (R48) | stage logs |
| Scan chains | at most 400 flops, flushed | 16 chains, 384 longest, flushed in 544 cycles | 138 chains (10 of the top's own, 379 longest), 384 longest, flushed in 544 cycles | `make scan-checks` |
| Rule report: trunks off layers, padding, reserved M7 | 0, 0, 0 | 308 shapes (135.8 um), 0, 0 (R31, R48) | 2,922 shapes (482.3 um), 0, 0 (R48) | `make rule-report-*` |
| Reserved M7 tracks open in the top's LEF | every fourth track | | 2,880 of 2,880 | `make lef-reserved-tracks` |
| Flat timing, setup / hold | not negative | whole hierarchy: setup -20.8 ps (func SS), +248.6 ps (func FF); hold +12.9 / +4.2 ps (func SS / FF), +6.7 / +4.2 ps (shift SS / FF) | | `make flat-timing` |
| Power at TT, workload | | 149.4 mW | 1,207 mW | power |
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
At the top the round also sources `flow/tdec_cluster/eco_extra.tcl` after its repairs: it sizes the drivers of
pins within 10 ps of the slew limit (scan flops included, which `repair_design` may not resize) and puts a
delay buffer before each reset synchronizer's first stage, for the hold that mode `shift` times; trial R45
had run such repairs as a stage of their own, which cost a whole incremental route (`runs/ninth_pass.rst`).
`make pictures` draws the routed levels into `doc/images/`.
`make signoff` ran from a clean clone in run R22, started three times in one build folder as
`runs/fourth_pass.rst` records; its stages took about 60 minutes for the engine and 75 minutes for the top,
and the top's sign-off run (47 minutes) and the checks (20 minutes) about an hour more.
In run R26 (`runs/fifth_pass.rst`), with the engine's stages kept, the top took 76 minutes from synthesis to its
views, its sign-off run 63 minutes (DRC 48 of them), and the checks 16 minutes after it; the whole `make signoff`
took 155 minutes.
