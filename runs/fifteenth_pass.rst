.. ============================================================
.. fifteenth_pass.rst  Four-state reset check in make signoff
.. ============================================================

==============================================
Fifteenth Pass, Four-State Check in Sign-off
==============================================

The four-state reset check (``scripts/fourstate.sh``) is one of the project's own sign-off scripts, but the
``signoff`` recipe of the Makefile did not call it.
The recipe ran the two sign-offs and then ``scan-checks`` and ``layout-checks``, and neither group reaches
``fourstate``, which only ``make`` and ``make fourstate`` ran.
So runs R54 and R62 gave no four-state result, and their exit status did not depend on it.

Fix
===

The recipe's second group is now ``make -k -j4 --output-sync=target fourstate scan-checks layout-checks``, so a
failed four-state check fails ``make signoff`` in the same way as a failed scan or layout check.
No RTL, constraint or layout script changed, so no layout was run again.
The next ``make signoff`` is the first to run the check inside the recipe.

Check on the Release RTL
========================

The RTL, ``tb/fourstate_tb.sv`` and ``scripts/fourstate.sh`` are the same at commit d8cb88a (release 1.0, run
R54), at 1183eca (run R62) and at the head (``git diff --stat`` empty for ``rtl/``, ``tb/`` and ``scripts/``).
The script ran on 23 December 2026 in a worktree of d8cb88a, with Icarus Verilog 13.0 and the kit's clock-gate
model, and gave exit status 0 in about one and a half seconds:

.. code-block:: text

    fourstate_tb: 4.170 ns, resets asserted
    fourstate_tb: 39.754 ns, resets released
    PASS fourstate: control outputs known in 130 core and 28 register samples from reset on

It gave the same lines at the head, both alone and as ``make -k -j4 --output-sync=target fourstate``.
With ``--skip-core-reset``, which never applies the core reset, the same worktree gave exit status 1:

.. code-block:: text

    fourstate_tb: 8.440 ns, core cycle 8, s_axis_cb_tready is x
    fourstate_tb: 8.440 ns, core cycle 8, s_axis_desc_tready is x
    fourstate_tb: 8.440 ns, core cycle 8, m_axis_hd_tvalid is x
    ...
    FAIL fourstate: 517 unknown or wrong control output samples in 130 core and 28 register samples

The table gives the check's standing before and after the fix.

==================================  ==================================  ====================================
Item                                Before (R54, R62)                   After
==================================  ==================================  ====================================
run by ``make signoff``             no                                  yes, beside the scan and layout checks
exit status of ``make signoff``     independent of the check            fails when the check fails
result on the release RTL           none recorded                       PASS, 130 core and 28 register samples
==================================  ==================================  ====================================

Not run: a full ``make signoff`` with the new recipe.
The check still runs on the RTL only, not on a netlist.
