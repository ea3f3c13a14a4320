.. ============================================================
.. fourteenth_pass.rst  Release rerun and the engine's trunk jogs
.. ============================================================

================================================
Fourteenth Pass, Release Rerun and Trunk Jogs
================================================

This pass reran the release on the head of the repository (run R62), ran a clean-clone CI, and made a third
aimed attempt on the engine's trunk layers (trial R63).

R62, ``make signoff`` on the head
=================================

Run R62 is ``make signoff`` from a clean clone of commit 1183eca with an empty ``build/``, in one start, on this
machine.
Its flow differs from release 1.0's (commit d8cb88a, run R54) only in the ECO post pass's early end (commit c5074d2),
and its bench in the ``reset_core`` step of commit 35f019e.
It ran from 09:29 to 12:30 UTC (181 minutes), beside the CI run below for its first 21 minutes and beside trial
R63 for about 80.
The clone stood where no ``../shared/lock`` is, so the ``lock`` check was not applicable; ``signoff lock`` in the
working checkout passed.

.. code-block:: text

    SIGNOFF PASS tdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 1459 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2512 s
            note: the deck ran on 548 of the die's 2738 windows; --seed draws others
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN tdec_cluster (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna,
                 rebuilt, faults

Both levels gave R54's figures again: setup +133.6 / +406.1 / +439.8 ps and hold +27.0 / +16.6 / +11.5 ps in the
engine, setup +4.0 / +172.6 / +225.9 ps and hold +19.8 / +12.1 / +3.9 ps at the top (SS / TT / FF), IR 0.644% and
0.697% in the engine and 0.735% and 0.936% at the top, port skew 16.4 and 49.7 ps, clock slew at TT 31.8 and 34.3
ps, and the engine's mean register insertion 335.1 ps.
The top's ECO stage repeated R54's: the clock step predicted the engine pins at 403.1 to 415.8 ps, and the second
post pass, which had cells to mend, ended at setup +4.0 ps and hold +15.6 ps at SS, +211.2 and +3.9 ps at FF.
The ``record`` check passes, since the record was renewed from R54's layout, whose figures R62 repeats; the top is
open on ``mutants`` alone.
The ``gatesim`` check (24 of 24 items) ran the bench of commit 35f019e, with its new idle-engine reset, on the
routed netlists.

The project's checks gave R54's lines (``runs/twelfth_pass.rst``): scan chains traced and flushed at both levels,
SLVT 10.5%, 13.1% and 10.6% flat, engine utilization 53.6%, the top's aspect and channels, the summed IR 1.379% and
1.633%, the reserved M7 tracks, and hold cells 2,882 and 2,144; the rule report's trunk counts (308 and 3,322
shapes) and the flat clock (740.2 ps over the flops and 695.8 ps over the SRAMs at SS, 122.0 ps of skew at FF)
fail as before.
Flat timing of the whole hierarchy passed as in R54: setup +4.1 / +251.9 ps (func SS / FF), hold +19.8 / +3.9 ps
in both modes.
``make signoff`` ended with a failure status, on the flat clock and the rule report, as it does while a miss
remains.

``signoff run signoff/tdec_engine.toml --release`` on R62's engine, with its own ``--out``, ended in SIGNOFF PASS
(28 passed; ``lock`` not applicable as above).
The same run on the top failed on the mutant bar alone, as R54's did:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1380 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2530 s
    SIGNOFF FAIL tdec_cluster (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna,
                 rebuilt, faults

CI
==

``bash .ci/run`` from a clean clone of commit 1183eca, with an empty HOME, passed in 1,272 s (09:29:40 to 09:50:52
UTC). It ran on the same machine as R62's first stages (the engine through its routing), so it shared the
processors and is not a figure of CI alone.
Its early check of the cluster again gave 24 of 30 mutants caught (16 of 20 in control logic), in 954 s, and the
engine's gave 26 of 30.
A clean clone of commit 58dbbdd (this pass's records) passed it in 1,178 s with an empty HOME (13:47:46 to 14:07:24
UTC), alone on the machine.

Trunk jogs in the engine
========================

Cause
-----

A session script (not committed) read the 308 shapes that the rule report counts on R62's routed engine, which
has the same count, layers and nets as R54's (M2 28, M3 280).
190 of them are M3 via pads and 90 are M3 segments, 78 of these 0.114 to 0.306 um long: each such segment is a jog
of an M4 trunk wire across two to six M4 tracks, one via down, one M3 segment and one via up.
258 of the 308 shapes lie in a global-routing guide of the net on another layer (M4 or M5) and none of their own,
13 in no guide, and 37 in a guide of their own layer: the detailed router takes these jogs one layer below the
guides that global routing gave the net on M4 and M5.
161 of them lie within 0.3 um of the centre of an M5 strap, where a uniform spread over the 1.28 um from a strap to the
halfway point to the next would put about 72.
Two rules of the kit meet there:

- The rail stacks under each 0.12 um M5 strap have an M4 pad 0.104 um long and 0.024 um tall at each rail of the
  strap's net. It takes its own M4 track, and by a reading of the LEF's end-of-line rule (0.024 um within 0.04
  um; not measured) its ends reach the tracks beside it, so an M4 wire on a track near a rail has to change track
  at every strap of that rail's net.
- M5 needs 0.072 um of spacing to a wire wider than 0.024 um, so no M5 jog fits within 0.144 um of a strap's
  centre, and the router makes the jog on M3.

R63, M3 kept free beside the straps
-----------------------------------

Trial R63 ran the detailed routing of R62's engine again from its global-routing database, in a clone of commit
1183eca with one step added to ``flow/common/droute.tcl`` (not committed): every M4 guide of a trunk that crosses
an M5 strap got an M3 obstruction 0.6 um wide, centred on the strap and as tall as the guide, unless it came
within 1 um of a pin of the net (993 obstructions on the 431 trunks).
It ran on four threads, where the flow's routing runs on eight.

.. code-block:: text

    routed (R62):  FAIL  trunk off layers  308 shapes, 135.82 um, outside M4-M5, on 46 of 431 trunks
                   info  off layers by layer  M2 28 M3 280
    routed (R63):  FAIL  trunk off layers  243 shapes, 133.69 um, outside M4-M5, on 43 of 431 trunks
                   info  off layers by layer  M2 24 M3 219

The jogs left the straps' sides (24 shapes within 0.3 um of a strap centre, against 161), but as many reappeared
just outside the obstructions (219 farther away, against 147), so the count fell by a fifth and the length
barely changed.
The router started from 15,922 violations (R62: 9,858) and ended its eight iterations with 22 (9 shorts, 8
spacing and 5 end-of-line), where R62 ended with none.
The trial was not taken: the router makes an M3 jog wherever M3 is free beside a trunk whose M4 track is blocked,
and the obstructions only move it while they cost routing space.
What would remove the jogs is a trunk that changes track only where M5 is free, which the detailed router gives
no setting for: it has no layer range for a net (only ``-bottom_routing_layer`` for every net), and its guides
admit the layer below.

Not run or not checked
======================

- R63 was not carried through the ECO stage or signed off, and ran on four threads rather than the flow's eight.
- The jog analysis covered the engine only; the top's shapes were analysed in the thirteenth pass.
