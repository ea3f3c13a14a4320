.. ============================================================
.. sixteenth_pass.rst  Four-state decode check
.. ============================================================

==================================
Sixteenth Pass, Four-State Decode
==================================

A one-line fault passed every check that CI runs: in ``rtl/tdec_engine.sv``, removing

.. code-block:: systemverilog

    assign ld_wr_data[16*index + 8 +: 8] = 8'd0;

leaves the E2 half of each extrinsic-store word that a codeblock beat loads without a driver.
The failing run below shows that this load value reaches the hard decisions.

Why the Bench and the Mutant Check Miss It
==========================================

The bench, the coverage runs and the mutant check all run in Verilator, a two-state simulator, which gives an
undriven bit the value 0: the value that the removed line assigns.
A four-line module that drives only the low byte of a 16-bit ``logic`` and prints it, built with
``verilator --binary --timing`` (Verilator 5.046), printed ``w = 005a``.
The faulty design therefore gives the same outputs as the correct one in every two-state run, and no test in
those simulators can tell them apart.
In a four-state simulator the undriven bits are Z, and the unknown value reaches ``m_axis_hd_tdata``.

The Check
=========

``tb/fourstate_decode_tb.sv`` decodes one case of ``tests/cases`` through the cluster's ports in Icarus Verilog.
It resets both domains, sends the case's descriptors and codeblock beats as AXI4-Stream sources, holds
``m_axis_hd_tready`` high, and judges at each falling edge:

* ``s_axis_cb_tready``, ``s_axis_desc_tready`` and ``m_axis_hd_tvalid`` known from the reset's release on;
* every bit of ``m_axis_hd_tdata``, ``tkeep``, ``tuser`` and ``tlast`` of every word known and equal to the
  case's expected word, the frame matched to its block by its tag, with the expected word count;
* every block's frame received within 400,000 cycles, and no word after the last frame.

``scripts/fourstate.sh --decode`` runs it (``--case NAME``, default ``short``; ``--rtl DIR`` builds from another
copy of ``rtl/``), and ``make fourstate-decode`` runs case ``short``: 18 blocks of K = 40 to 104 at one to three
iterations.
The target is part of ``ci-function`` (so of ``.ci/run``), of ``make`` and of ``make signoff``.
Icarus Verilog 13.0 returns 1 from ``$isunknown`` of a concatenation of nets even when every bit is known (seen
with a two-net test module), so the bench judges each control output alone.

Results
=======

All runs on 24 December 2026 at commit 570e9e7, whose ``rtl/`` is that of release 1.0 (d8cb88a; ``git diff``
empty), with Icarus Verilog 13.0 and the kit's clock-gate model.

``make fourstate-decode`` gave exit status 0 in about six seconds:

.. code-block:: text

    fourstate_decode_tb: case short, 18 blocks, 158 beats, 22 expected words
    PASS fourstate-decode: case short, 18 frames of 22 words, every bit known and as expected, in 953 cycles

With the line above removed from a copy of ``rtl/`` (``--rtl``), exit status 1, every word with unknown bits:

.. code-block:: text

    fourstate_decode_tb: 220.176 ns, tag 5237 word 0 has unknown bits: tdata 000000xxxxxxxxxx tkeep 00011111 tuser 1475 tlast 1
    fourstate_decode_tb: 256.872 ns, tag 31009 word 0 has unknown bits: tdata 0000xxxxxxxxxxxx tkeep 00111111 tuser 7921 tlast 1
    ...
    FAIL fourstate-decode: case short, 22 unknown or wrong items in 18 frames of 22 words

Case ``minimal`` on the same copy also failed (``tdata 000000xxxxxxxxxx``) and passed on ``rtl/``.
With bit 0 of the first expected word of ``short.frames.memh`` flipped, in a copy of the tree, exit status 1:

.. code-block:: text

    fourstate_decode_tb: 220.176 ns, tag 5237 word 0 is tdata 00000032de819de9 tkeep 1f tuser 1475 tlast 1, expected 00000032de819de8 1f 1475 1
    FAIL fourstate-decode: case short, 1 unknown or wrong items in 18 frames of 22 words

A case name with no ``.info`` file gave ``FAIL fourstate-decode: no case nosuch in tests/cases``, exit status 1.
The reset check (``make fourstate``) gave its lines of ``fifteenth_pass.rst`` again, and its
``--skip-core-reset`` run failed on 517 samples as before.

``bash .ci/run`` from a clean clone of commit 570e9e7, with an empty HOME and alone on the machine, passed in
1,613 s (19:02:40 to 19:29:33 UTC); its last step printed the PASS line above, and the cluster's mutant check took
1,282 s with the same 24 of 30 caught.

Limits
======

* The check runs on the RTL only, and on one case: a value that no driver sets is seen only where it changes an
  output word of case ``short``. Blocks longer than 104 bits, the workload and register accesses are not run in
  four states.
* The reset check (``make fourstate``) is still outside CI; it runs in ``make`` and ``make signoff``.
