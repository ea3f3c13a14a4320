.. ============================================================
.. cluster_reset_synchronizer.rst  Reset gating of the east output
.. ============================================================

=============================================
Runs P2 to P6: Timing of the Top's Edge Ports
=============================================

The first top-level placement (P2) missed the period by 250 ps.
The worst paths ran from the core reset synchronizer to ``m_axis_hd_tvalid`` and from the output FIFO to
``scan_out`` ports.

    -288.2 | Startpoint: u_collect.u_output_fifo.g_entry[15].word[18] | Endpoint: scan_out[104]
    -259.7 | Startpoint: u_core_reset_sync.sync_n                    | Endpoint: m_axis_hd_tvalid

Every ready and valid output is gated by the synchronized reset, whose assertion is asynchronous (design review
DR6).
One synchronizer serves the west input ports and the east output port, which are 737 um apart, so no placement
of it meets both output budgets of 556 ps.
The first fix gave the output port a synchronizer of its own (commit 3354fe5).
P3 then missed by 693 ps, because synthesis merged the two equal synchronizers into one register, which the
placer had pulled to the west.

    -692.8 | Startpoint: u_output_reset_sync.sync_n | Endpoint: m_axis_hd_tvalid

The output synchronizer now has a third stage, which is a register of its own, and the flow fixes its flops at
the east end of the spine and keeps synchronizer flops apart in synthesis (commit 2530aca).
The scan chains were stitched so that the chain ends lie near their ports.
P4 brought the worst path to -84.8 ps.

    -84.8 | Startpoint: core_rst_n (input port)  | Endpoint: u_output_reset_sync.stage_n[0] (recovery)
    -43.5 | Startpoint: scan_in[85] (input port) | Endpoint: g_engine_7.u_engine_7

The remaining misses are long nets from west-edge pins: the raw core reset to the east synchronizer, and scan
inputs of the two far engines, whose timing model keeps a setup check in mode ``func``.
Run P5 added timing repair after electrical repair, which sized repeaters on such nets and left -62.0 ps.

    -62.0 | Startpoint: core_rst_n (input port)   | Endpoint: u_output_reset_sync.stage_n[0] (recovery)
    -60.4 | Startpoint: scan_in[110] (input port) | Endpoint: g_engine_6.u_engine_6

Both misses came from constraints that did not describe the design.
The core reset was timed as a synchronous input with 445 ps of input delay, although it is asserted
asynchronously and reaches only synchronizers in mode ``func``, whose first stage resolves a release near a clock
edge.
Both resets are now asynchronous inputs bounded to one period of their synchronizer's clock by
``set_max_delay -ignore_clock_latency``, with their hold checks removed.
A scan input reaches only SI pins, which ``scan_en`` = 0 deselects in mode ``func``, but the engine's timing model
cannot show that case analysis, so setup from ``scan_in`` is timed in mode ``shift`` only and hold stays checked.
Run P6 met the period, and the early sign-off checks (``sdc``, ``constrained``, ``exceptions``) pass on both levels.

====================  ===========  ===========
Run                   WNS (ps)     TNS (ps)
====================  ===========  ===========
P2, one synchronizer  -250.4       -1,760.9
P3, merged pair       -692.8       -26,639.2
P4, third stage       -84.8        -435.4
P5, timing repair     -62.0        -515.7
P6, reset and scan    0            0
====================  ===========  ===========

Not checked in these runs: clock trees, routing, hold at FF, and the top's timing in mode ``shift`` after
placement.
