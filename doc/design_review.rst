.. ============================================================
.. design_review.rst  Review findings of the TDEC plan
.. ============================================================

====================
TDEC Design Review
====================

The plan was reviewed before design work against the requirements, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix taken into the specification and the test or
run that covers it.
A status of "open" means the covering test or run does not yet exist or has not yet passed.

1. Findings
===========

The table lists every finding with its fix and coverage.

=====  ==================================================  ========  ==================================================  ======================================================  ========
ID     Failing case                                        Severity  Fix                                                 Covered by                                              Status
=====  ==================================================  ========  ==================================================  ======================================================  ========
DR1    Hard decisions streamed during the last iteration   high      Hard-decision word m is written into channel word   bench runs ``test=workload`` (throughput at least       open
       hold the output port for about 6,080 cycles, so     m after its last read, and the frame is read out    1,000 Mb/s) and ``test=mixed`` (a short block
       eight engines deliver only 0.89 to 0.95 Gb/s        as one burst after the block                        finishes during a long block's last iteration)
DR2    8-bit state metrics wrap at a metric spread of      high      10-bit modulo metrics, seeds normalized and         bench run ``test=maxiter``, bit exact against the       open
       about 480 (La = +127, Ls = +15, Lp = +15)                     saturated to 8 bits in RTL and model alike          model at 15 iterations with saturated extrinsics
DR3    The first iteration reads stale seed-store          high      The first iteration reads no seed, and every        bench run ``test=repeat`` (one block on two engines     open
       contents, so a result depends on the engine's                 window but the last starts from equal metrics       with different histories), gate-level simulation
       history                                                                                                           from random starts
DR4    Idle clock gates shut during reset, so synchronous  high      The synchronized reset forces every clock gate      four-state Icarus run after reset, bench run            open
       resets never act                                              open, and reset is held longer than the deepest     ``test=reset_core``
                                                                     pipeline
DR5    A registered ``scan_en`` lags the tester by one     high      ``scan_en``, ``test_mode``, ``scan_in`` and         scan shift simulation through every chain, sign-off     open
       cycle and lies on a chain itself                              ``scan_out`` are exempt from pin registers          timing in mode ``shift``
DR6    A port accepts a beat in the cycle reset falls,     medium    Every ready and acknowledge output is gated by the  bench runs ``test=reset_core`` and ``test=reset_reg``   open
       and the beat is lost                                          synchronized reset, whose assertion is              (reset falling just after an edge during a transfer,
                                                                     asynchronous                                        access in the first cycle after reset)
DR7    A 350/250 ps insertion split misses 600 ps in LVT   high      SLVT trunk drivers, double-width trunks, at most    flat insertion and skew script on the routed top        open
       (645 ps to the farthest engine)                               two gates in series, 320 ps top and 280 ps engine
DR8    A 160 um engine gives 31.6% with cells over core    medium    Utilization counts cells, taps and macros over the  floorplan check script in CI on the placed engine       open
       less macros, and sizing to 52% then leaves no room            core, and the engine is about 165 um a side
       for the macros
DR9    2,858 macro inputs need 2 to 5 hold buffers each    medium    Macro clock pins are clocked about 40 ps early      sign-off hold at FF on the routed engine, placed cell   open
       at FF, outside the size budget                                from the engine tree                                count by class in the run record
DR10   Six or seven engines cannot keep a 2:1 outline      medium    The outline keeps eight slots for every value of    floorplan check script on the placed top                open
       with channels of at most 12 um                                ``NUM_ENGINES``
DR11   One extra read stage in the forward-pass circular   low       The schedule states the read lead, and an RTL       the assertion, active in every bench run                open
       buffer overwrites a slot before it is read                    assertion checks that no slot is written first
=====  ==================================================  ========  ==================================================  ======================================================  ========
