.. ============================================================
.. design_review.rst  Review findings of the TDEC plan
.. ============================================================

====================
TDEC Design Review
====================

The plan was reviewed before design work against the requirements, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix taken into the specification and the test or
run that covers it.
Findings DR17 to DR21 come from a second review, against the budgets, of the plan's design, floorplan, clock and
power sections as they were revised after the first routed layout (run R17).
A status of "open" means the covering test or run does not yet exist or has not yet passed. "Passes" refers to
the bench runs of commit 2a5cd74, the four-state check and the floorplan checks of runs P5 and P6 in ``runs/``,
and for DR12 to DR15 to the bench runs, four-state check and model self-test of the RTL that carries their fixes.
Figures and results of run R17 are those of ``runs/second_pass.rst``, of run R21 those of ``runs/third_pass.rst``, and
of runs R22 and R23 those of ``runs/fourth_pass.rst``, of run R31 those of ``runs/seventh_pass.rst``, and of run
R54 those of ``runs/twelfth_pass.rst``.

1. Findings
===========

The table lists every finding with its fix and coverage.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - Hard decisions streamed during the last iteration hold the output port for about 6,080 cycles, so eight engines deliver only 0.89 to 0.95 Gb/s
     - high
     - Hard-decision word m is written into channel word m after its last read, and the frame is read out as one burst after the block
     - bench runs ``test=workload`` (throughput at least 1,000 Mb/s) and ``test=mixed`` (a short block finishes during a long block's last iteration)
     - covered, passes
   * - DR2
     - 8-bit state metrics wrap at a metric spread of about 480 (La = +127, Ls = +15, Lp = +15)
     - high
     - 10-bit modulo metrics, seeds normalized and saturated to 8 bits in RTL and model alike
     - bench run ``test=maxiter``, bit exact against the model at 15 iterations with saturated extrinsics
     - covered, passes
   * - DR3
     - The first iteration reads stale seed-store contents, so a result depends on the engine's history
     - high
     - The first iteration reads no seed, and every window but the last starts from equal metrics
     - bench run ``test=repeat`` (one block on two engines with different histories), gate-level simulation from random starts
     - covered, passes (gate-level simulation of both levels from three random starts and from all ones in run R17)
   * - DR4
     - Idle clock gates shut during reset, so synchronous resets never act
     - high
     - The synchronized reset forces every clock gate open, and reset is held longer than the deepest pipeline
     - four-state Icarus run after reset (``scripts/fourstate.sh``), bench run ``test=reset_core``
     - covered, passes
   * - DR5
     - A registered ``scan_en`` lags the tester by one cycle and lies on a chain itself
     - high
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are exempt from pin registers
     - scan shift simulation through every chain, sign-off timing in mode ``shift``
     - passes: the scan shift simulation flushes every chain of both levels, and sign-off timing in mode ``shift``
       passes hold at both levels in run R50 (top +19.9 / +12.1 / +3.9 ps at SS / TT / FF; R17 had failed it at
       both levels)
   * - DR6
     - A port accepts a beat in the cycle reset falls, and the beat is lost
     - medium
     - Ports close at clock edges before the logic behind them is reset (DR13), so a beat taken before the close is discarded with its block
     - bench runs ``test=reset_core`` and ``test=reset_reg`` (reset falling just after an edge during a transfer, access in the first cycle after reset)
     - covered, passes
   * - DR7
     - A 350/250 ps insertion split misses 600 ps in LVT (645 ps to the farthest engine)
     - high
     - SLVT trunk drivers, double-width trunks, at most two gates in series, 320 ps top and 280 ps engine
     - flat insertion and skew script on the routed top
     - open: 740.0 ps flat insertion at SS in run R50 (R44: 818.1 ps, R22: 841.6 ps, R17: 1,220 ps; DR17)
   * - DR8
     - A 160 um engine gives 31.6% with cells over core less macros, and sizing to 52% then leaves no room for the macros
     - medium
     - Utilization counts cells, taps and macros over the core, and the engine is about 165 um a side
     - floorplan check script in CI on the placed engine
     - passes: routed engine at 53.8% against 52% within 2 points (run R22; R21: 54.2%)
   * - DR9
     - 2,858 macro inputs need 2 to 5 hold buffers each at FF, outside the size budget
     - medium
     - Macro clock pins are clocked about 40 ps early from the engine tree
     - sign-off hold at FF on the routed engine, placed cell count by class in the run record
     - passes: run R31's sign-off reads engine hold +11.5 ps at FF (R22: -4.6 ps on 10 endpoints, R17: -8.6 ps on 17),
       with the SRAMs clocked 45.5 ps ahead of the registers' mean at the tree stage (trial R29: 8.7 ps); the level
       still used 2,882 hold buffers (1,319 at the tree stage, 162 at global routing, 1,401 in the ECO round with a
       15 ps margin); at the tree stage the largest share (535) is on scan inputs, 44 at the macros
   * - DR10
     - Six or seven engines cannot keep a 2:1 outline with channels of at most 12 um
     - medium
     - The outline keeps eight slots for every value of ``NUM_ENGINES``
     - floorplan check script on the placed top
     - covered, passes
   * - DR11
     - One extra read stage in the forward-pass circular buffer overwrites a slot before it is read
     - low
     - The schedule states the read lead, and an RTL assertion checks that no slot is written first
     - the assertion, active in every bench run
     - covered, passes
   * - DR12
     - A core reset cuts a 6,144-bit block after 300 of its 769 beats. The source resumes, the other 469 beats are taken as the codeblock of the next descriptor, which gets an error frame, and every later block is decoded under the tag of the descriptor after its own
     - high
     - A core reset aborts every block of which a beat was taken, and both sources must restart at beat 0 of a descriptor and of its codeblock
     - bench runs ``test=reset_core +append=restart`` (sources stopped in mid-block with later blocks queued), which fail with ``+resume``
     - covered, passes
   * - DR13
     - A reset asserted between clock edges drops ready, valid and acknowledge at once, so a neighbour that is not in reset sees them change inside its setup window. Timing covers only the synchronizer's clock-to-output path, and RTL simulation has no setup window
     - high
     - Reset synchronizers take both edges, port outputs come from registers, and the logic behind a port is reset two cycles after the port closes
     - check in every bench run that each port output changes only at an edge of its clock, four-state check from the closing edges
     - covered, passes
   * - DR14
     - With a toggle crossing between domains with separate resets, a register reset after an odd number of accesses returns the request phase to 0, and the running core side performs an access nobody made
     - medium
     - Four-phase crossing on levels, a new request only with the returned acknowledge low, and the outcome of accesses cut by or made during either reset specified
     - bench runs ``test=reset_reg`` (register reset after an odd number of accesses ending with a CLEAR) and ``test=reset_core`` (access started in core reset)
     - covered, passes
   * - DR15
     - The ordering rule both excludes and includes the SISO1 write of the same step, and the plan gives neither the read lead nor the write delay, so a model that reads at the step of use sees writes that the RTL does not
     - medium
     - One order for the requests of a step, and issue steps with their read lead and write delay, in the specification and the model alike. The table's coefficients give no same-step access, so blocks with other coefficients carry them
     - model self-test (same-step counts at K = 6,144 against the issue steps, swapped order changes the result), bench runs of the ``restart`` and ``marginal`` cases, bit exact against the model
     - covered, passes
   * - DR16
     - The top's IR analysis sees only the top's own cells unless each engine's power is loaded at its supply pins, while the engines' macros alone draw about 312 mW, so both levels could pass while the sum exceeds 2.5%
     - high
     - Each engine is loaded in the top's IR analysis with its full power, taken from the engine's own sign-off run, and the top is fed at the bump array of the integration notes; the summed drop of both levels is checked
     - the sign-off command loads a hardened block with its own run's power unless ``macro_mw`` names another figure; ``signoff/tdec_cluster.bumps.toml`` gives the bump feed points and ``make ir-sum`` the summed drop
     - summed drop passes: run R26 sums to about 1.46% on VDD (engine 0.644%, top 0.82%) and 1.66% on VSS (0.902%, 0.76%) against 2.5%, with each engine loaded with its own run's power (149.3 mW); run R41 on R31's engine gives 1.308% and 1.576% (``make ir-sum``: engine 0.644% and 0.697%, top 0.665% and 0.879%); run R50 gives 1.379% and 1.633% (top 0.735% and 0.936%); each level is within its own share
   * - DR17
     - Engine pins within 20 ps and macro clocks about 40 ps ahead of the registers that feed them leave 40 ps of the
       100 ps window for the register spread of eight engines and the top, where the first routed engine spread its
       registers over 136 ps. A gate level less or cloned gates lower the insertion delay without narrowing the spread
     - high
     - The 100 ps window is divided between the engine pins (20 ps), the macro lead and the register spread, and the
       engine tree gets a register-skew target of its own. RVT launch flops in front of the macros can halve the lead
       (TDEC cluster architecture, section 7.1)
     - flat clock script ``make clock-flat`` at SS and FF over every register and macro clock pin, register spread of
       the engine on its routed database
     - open: run R26 gives 841.5 ps flat insertion at SS (limit 600 ps; 586.6 ps at FF passes) and 207.0 ps flat
       skew at SS, 202.9 ps at FF (limit 100 ps; R22: 841.6 and 286.3 ps, R17: 1,220 and 424.9 ps); the engine's
       mean register insertion is 229.9 ps (run R24); the engine pins arrive 443.0 to 500.9 ps from the corner
       pin, because the tree stage balances them on estimates and the routed trunk's wire delay moved by 35 ps
       between two routings of one placement (R25, R26); the top's earliest registers (634.5 ps at SS, 383.7 ps
       at FF) set the flat skew with the engines' latest; run R27 (clean clone) reproduces R26's engine pins; the
       ECO clock round that balances them on extracted parasitics (trial R30) planned 443.0 to 451.8 ps but did
       not finish its routing; the engine's register skew fell to 32.5 ps in trial R29 (R24: 61.0 ps); in run R31
       the engine's mean register insertion is 220.6 ps and its SRAMs lead the registers by 45.5 ps at the tree
       stage, set on measured arrivals; in run R41 the ECO clock round set the engine pins on extracted parasitics
       (447.4 to 456.9 ps at SS, within 9.5 ps), and the flat figures are 788.2 ps insertion and 187.9 ps skew at
       SS, 186.5 ps skew at FF: in the flat reading the engines' flops arrive 288 to 332 ps after their pins
       against the 220.6 ps the top's groups are set to: that figure was timed without wire (the abstract stages
       never read their extraction back; 335.1 ps with it, commit 71c80df); in run R44, laid out on the views
       with wire, the flat skew over the flops is 87.3 ps at SS (passes) and 126.6 ps at FF, 117.3 ps at SS over
       flops and SRAMs, and flat insertion 818.1 ps at SS, 596.1 ps at FF; the engine's own insertion, 335.1 ps,
       misses its 280 ps; in run R50, with the trunk double-spaced on M6 as well as M7, the
       ECO round predicted the engine pins at 403.1 to 415.8 ps, and ``make clock-flat`` reads 740.0 ps insertion
       at SS (551.2 ps at FF), skew 60.6 ps over the flops and 93.5 ps over flops and SRAMs at SS (both pass),
       121.8 ps at FF; the release run R54 reads 740.2 ps at SS (551.4 ps at FF), 60.6 and 93.7 ps at SS, 122.0 ps
       at FF, and keeps the miss listed in the release notes
   * - DR18
     - With the idle term in every clock gate's enable, the descriptor registers, which load exactly while the engine
       is idle, see no clock edge, so the engine decodes with the previous block's K, f1, f2 and tag or never leaves
       idle. The same holds for ``ctl_`` inputs written while idle and for a descriptor in the first cycle after
       ``core_rst_n`` ends
     - high
     - The idle term goes only into groups that never load while idle (SISOs, QPP generator, extrinsic store, stacks,
       seed stores). The pin, descriptor, control and read-out registers keep their own enables, and an assertion
       checks that no idle-gated group is enabled while idle (TDEC cluster architecture, section 7.1)
     - the assertion, active in every bench run, bench runs that offer a descriptor in the first cycle after a core
       reset (``test=short``, ``mixed`` and ``minimal`` after the first reset, ``test=reset_core`` after its resets
       in mid-traffic), gate-level simulation of the new gating
     - passes: the RTL of commit 1e3d5c0 folds the idle condition into the SISO, QPP and store enables with
       assertions, and every bench run and the gate-level runs of both levels pass on it in run R21
   * - DR19
     - M4 straps run parallel to the M1 and M2 rails and cross none of them, so each rail still reaches the grid only
       through single-cut M2 to M5 via stacks under the M5 straps (about 46 ohm). The engine then stays near its 1.30%
       against a share of 1.0%, or 2.80% summed with the top at its share
     - high
     - Vertical M3 straps over the standard-cell area cross the rails, vias are multi-cut, and strap pitch and cut
       counts are sized from the 1.0% share. The split between the levels moves only if the top shows less than its
       share (TDEC cluster architecture, section 7.2)
     - sign-off IR analysis of the routed engine on each rail, summed drop of both levels (``make ir-sum``)
     - closed for the engine: run R24 gives 0.644% (VDD) and 0.902% (VSS) against 1.0%, since the row channels
       hold no logic (R22: 1.049% on VSS at a leaf buffer in a north-row channel); summed with the top's 0.82% and
       0.76% (run R26) about 1.46% and 1.66% against 2.5%
   * - DR20
     - The 21 macros are 217 um wide and carry 4,431 signal pins. The north and south edges alone (345.6 um) leave
       about 6 um per channel and 35 pins per um, about 71% of the vertical tracks, and no room on the south edge for
       the engine's pins. A 7.4 um channel for every macro needs 374 um of edge
     - high
     - Macros use the west and east edges as well, every macro pin edge has a channel of its own, sized so that the
       pins take about half of its vertical tracks, and the south edge keeps room for the engine's pins and port
       registers (TDEC cluster architecture, section 6.2)
     - global-routing overflow and detailed-routing violations of the engine, floorplan check script (keep-outs,
       channels, pin sides)
     - passes in run R31: every pin edge has its own channel since run R21, and the engine's pins stand over the banks since
       run R22, which still left 665 router violations at the south row, where cells in neighbouring channels
       connected across the banks on M2 and M4 (R21: 554, R15: 758); since run R24 the channels are placement
       blockages through placement and the pins keep 2 um from a pin edge: 7 violations, all at macro pin edges
       (three where the wall macros abut, four at two banks' pin edges), DRC clean, 1 LVS short (R24, and R27
       from a clean clone); trial R29 (wall macros 0.48 um apart, straps cut in front of pin edges, the ECO round)
       leaves 1 short at bank 5's pin edge, DRC clean, 1 LVS short; run R31 (commit 1c9891e: SRAM lead set on
       measured arrivals, new guides for the router's violating nets in the ECO round) routes the engine with 0
       violations after six router iterations and 0 after the ECO round, and its sign-off reads routing, DRC and
       LVS clean; global routing still overflows 124 edges, most of them at the south row
   * - DR21
     - On the cycle budget six engines give 6 x 6,144 / (42,800 x 1.111 ns) = 775 Mb/s, not the 840 Mb/s first
       stated, which mixed the budgeted and the measured cycle counts
     - low
     - Both figures are stated, 775 Mb/s on the budget and about 837 Mb/s at the measured rate (TDEC cluster
       architecture, section 1)
     - nothing to test, since the cluster keeps eight engines
     - closed
