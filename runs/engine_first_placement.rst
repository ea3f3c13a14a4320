.. ============================================================
.. engine_first_placement.rst  First placement of the engine
.. ============================================================

==============================
Run P1: First Engine Placement
==============================

The first full engine netlist was synthesized in ORFS (LVT first, SLVT allowed, no stock adder map) and placed
by the project's stages on a square core sized for 52% utilization.
Placement met the period at SS with margin, and the engine's worst path came from the extrinsic store's queue
state.

    wns max 0.00
    tns max 0.00
    worst slack max 142.96
    worst slack min 6.75
    Core area               29118.0 um2
    Standard cells           5080.9 um2   33354 cells, 6131 flops, 7.6% SLVT
    Utilization                52.1 %

The cell area after the scan swap was 5,059 um2 against the plan's 4,200 um2, so the engine side grew from the
planned 165 um to 172.80 um (``doc/physical.rst``, section 2.1).

The run decided two things.
The engine has 6,131 flops, so the twelve scan chains of the first interface would have held 511 flops each
against the limit of 400, and the interface moved to sixteen chains per engine (384 flops each at most).
The engine's cells (33,354 placed) are half again the plan's estimate of 22,000, so eight engines and the top
logic come to about 280,000 placed cells instead of 190,000.
Eight engines were kept, because the sustained throughput with eight (1,116 Mb/s in the bench) falls to about
977 Mb/s with seven, below the specification's 1,000 Mb/s.

Not checked in this run: clock tree, routing, hold with a built tree, and the shift mode.
