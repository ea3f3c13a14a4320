.. ============================================================
.. seventeenth_pass.rst  Four-state checks at every engine count
.. ============================================================

=====================================================
Seventeenth Pass, Four-State Checks at 6 to 8 Engines
=====================================================

The four-state decode check of the sixteenth pass built the cluster with its default of eight engines and read
no register, and no CI step built another engine count.
The specification (``doc/spec.rst``, section 2) accepts ``NUM_ENGINES`` from 6 to 8, and ``tdec_spine_pipe``
ties the slots of absent engines to constants in the generate branch ``g_empty``, which only a six- or
seven-engine build elaborates.
With any of the lines below of ``rtl/tdec_spine_pipe.sv`` removed, every CI check still passed:

.. code-block:: systemverilog

    assign slot_hd_valid[slot] = 1'b0;   // line 97
    assign slot_word[slot]     = '0;     // line 98
    assign slot_iter_max[slot] = '0;     // line 100

The Checks
==========

Both four-state benches take a parameter ``NUM_ENGINES`` and build the cluster with it (scan ports of
16 N + 10 bits), and ``scripts/fourstate.sh --engines N`` (6, 7 or 8, default 8) gives it to Icarus Verilog.
``make fourstate`` and ``make fourstate-decode`` run each bench at 8, 7 and 6 engines, run every build even when
one fails, and fail if any fails.
Between them the six- and seven-engine builds elaborate every branch of ``g_slot``.

The decode check (``tb/fourstate_decode_tb.sv``) now also uses the register port, with the four-phase handshake
of ``doc/interface.rst`` section 6.1, inputs moved a fifth of a ``reg_clk`` period after a rising edge and
``reg_ack`` and ``reg_rdata`` sampled at falling edges.
After reset, before the first beat, and again 64 cycles after the last frame, it reads ``ID``, ``CONFIG``,
``CONTROL``, ``STATUS``, ``FRAMES``, ``ERRORS``, ``CLEAR``, ``ITER_MAX`` and address 0x0020, which lies outside
the map.
Each read must complete its handshake within 64 ``reg_clk`` cycles, be known in every bit, and equal the value of
the register map (section 6.2): ``CONFIG`` 0x2000 + N, ``CONTROL`` 2^N - 1, ``STATUS`` 0x300, ``CLEAR`` and the
address outside the map 0, and after reset every counter 0.
After the case, ``FRAMES`` must equal the case's block count and ``ERRORS`` its count of expected error frames
(bit 15 of ``tuser``), and ``ITER_MAX`` must lie from the longest decoded block's T = 32 W + L + 20 (an iteration
without stalls counts T) up to the specification's 6,800 cycles.
A run now also ends once no port has moved for longer than the case's longest block may hold an engine at the
specification's limits (iterations x 6,800 + 2,000 cycles, 22,400 for case ``short``), and then reads the
registers as well.

The sign-off command plants faults in a copy of the project and requires a command to fail there.
``signoff/tdec_cluster.toml`` lists four, whose patches are in ``tests/cases/faults/``: the three lines above and
the E2 load line of ``tdec_engine.sv`` of the sixteenth pass, each with the command ``make fourstate-decode``
and the text ``FAIL fourstate-decode``.
``make ci-checks`` runs that check (``signoff run signoff/tdec_cluster.toml --only faults``, target
``ci-faults``) after the function and layout groups, alone, because the command copies the build folder for each
fault.

Results
=======

All runs on 24 December 2026 at commit 0c9b493, whose ``rtl/`` is that of release 1.0 (d8cb88a; ``git diff``
empty), with Icarus Verilog 13.0 and the kit's clock-gate model, except the line-97 runs and one run of the RTL
at six engines (same PASS line), which are of the commit after it.
That commit counts a stopped run's still cycles up to the end of the wait rather than 64 cycles later, and
changes nothing else.
Faulty designs were built from copies of ``rtl/`` with one line removed (``--rtl``).

``make fourstate-decode`` passed in 23 s:

.. code-block:: text

    PASS fourstate-decode: case short, 8 engines, 18 frames of 22 words in 934 cycles, every bit known and as expected; registers read twice, ITER_MAX 160
    PASS fourstate-decode: case short, 7 engines, 18 frames of 22 words in 1054 cycles, every bit known and as expected; registers read twice, ITER_MAX 160
    PASS fourstate-decode: case short, 6 engines, 18 frames of 22 words in 1144 cycles, every bit known and as expected; registers read twice, ITER_MAX 160

``make fourstate`` passed at each count with ``control outputs known in 130 core and 28 register samples from
reset on``, and ``scripts/fourstate.sh --engines 6 --skip-core-reset`` failed on 517 samples.

The decode check on each faulty design, by engine count:

=========================================  ==============================================================  ======
Line removed                               6 and 7 engines                                                 8
=========================================  ==============================================================  ======
97, ``slot_hd_valid``                      FAIL: 0 of 18 frames, the run ending 22,402 (6) and 22,401 (7)  PASS
                                           cycles after a port last moved; STATUS 0x23F (6) and 0x27F
                                           (7), every present engine busy; FRAMES 0; ITER_MAX 106 (6) and
                                           110 (7), below 156
98, ``slot_word``                          FAIL: 18 frames, each with unknown ``tuser`` bits (25 items)    PASS
100, ``slot_iter_max``                     FAIL: ITER_MAX reads 0000xxxx after reset and after the case    PASS
99, ``slot_busy``                          PASS                                                            PASS
``tdec_engine.sv`` 237, E2 load half       FAIL: 22 words with unknown ``tdata`` bits                      FAIL
=========================================  ==============================================================  ======

The eight-engine build does not elaborate ``g_empty``, so its passes on lines 97, 98 and 100 are expected.
Line 99 changes no port at any engine count: ``slot_busy`` of an empty slot feeds only bits 6 and 7 of
``return_busy``, and ``engine_active`` takes bits ``NUM_ENGINES - 1`` to 0 of ``return_busy[0]`` (lines 179 to
211 of ``tdec_spine_pipe.sv`` read in full), so the unknown value stays in flops that nothing reads.
It is therefore not among the planted faults.
With ``reg_ack`` tied to 0 in ``tdec_regs_bridge.sv``, the decode check at six engines failed on 18 items, every
read ending with ``gets no complete handshake in 64 reg_clk cycles``.
The reset check passed on every faulty design above at six and eight engines: it sends no beat and reads no
register.

``signoff run signoff/tdec_cluster.toml --only faults`` (signoff 1.6d) gave ``PASS faults 4 of 4 items passed,
84 s``, each item reading ``the command exited with 2 and printed 'FAIL fourstate-decode'`` (make's status).

``bash .ci/run`` from a clean clone of commit 0c9b493, with an empty HOME and alone on the machine, passed in
1,578 s (21:03:21 to 21:29:39 UTC).
Its ``make fourstate-decode`` printed the three PASS lines above, its last step passed ``faults`` 4 of 4 in
104 s, and the cluster's mutant check took 1,128 s with the same 24 of 30 caught.

Limits
======

* The bench's twelve runs, coverage and the mutant check, all in Verilator, build eight engines only, as the
  sign-off configuration's ``design.json`` gives no parameter. Six- and seven-engine builds are simulated by the
  four-state checks alone: case ``short``, the register reads above and the reset check.
* The checks run on the RTL only and on one case, so an unknown value is seen only where it reaches an output word
  of case ``short``, a register read or a control output. Register writes (``CONTROL``, ``CLEAR``) are not made
  in four states, and ``ITER_MAX`` is judged against a range, not an exact count.
* The reset check (``make fourstate``) runs in ``make`` and ``make signoff``, not in CI.
