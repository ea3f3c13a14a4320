.. ============================================================
.. model.rst  Reference model and test vectors
.. ============================================================

=====================
TDEC Reference Model
=====================

1. Design
=========

The reference model is a bit-exact Python model of one decoder engine and of the cluster's stream formats.
It implements the decoding algorithm, step schedule and extrinsic store of the TDEC specification
(sections 3, 4, 5 and 7) and the descriptor, codeblock and frame formats of the TDEC interfaces
(sections 2 to 5).
It gives the expected frame of any descriptor and codeblock, and the testbench compares the RTL with it word
for word.
It uses Python 3 and numpy only.

The model is split into the files below.

====================  ===================================================================================
File                  Content
====================  ===================================================================================
``lte.py``            LTE turbo encoder, QPP interleaver, permutation check, QPP coefficients of
                      3GPP TS 36.212, Table 5.1.3-3, for K = 40, 48, 56, 64, 104, 1,024 and 6,144
``channel.py``        BPSK over AWGN and quantization to 5-bit channel values
``tdec_model.py``     engine model: SISOs, seeds, extrinsic store and step schedule
``framing.py``        descriptor, beat and frame packing, descriptor checks, expected frame of a block
``selftest.py``       decoding sanity test
``gen_cases.py``      test vector generator for ``tests/cases``
====================  ===================================================================================

2. Engine Model
===============

The engine model runs every iteration as a loop over the steps t = 0 to T - 1 of the TDEC specification,
section 4.
Every extrinsic store request is applied at its issue step of section 4.1, with the write lag of 20 steps, and the
requests of a step in the order of section 5.2: the SISO1 write issued at t, the SISO1 read, the SISO2 read, and
then the SISO2 write issued at t.
The read lead of 6 steps and the pipeline of the forward step are not modelled, because they do not change which
writes a read sees.
Both SISOs then make the forward step of index t, and each keeps alpha_t and the a-priori value A of the step.
Because every SISO has its own copy of the value it read, the backward pass uses the same A as the forward pass.

At the end of the forward pass of window w, both SISOs run the backward recursion of that window and compute
Lapp, the extrinsic values and the seed of window w - 1.
The results are held and applied at their issue steps t_w(k), which are at least 20 steps after the last read of
the window, so computing them early does not change what any read returns.
The model keeps the forward metrics of the whole block instead of the 64-entry circular buffer, which gives the
same values.
Bank conflicts, latency and stalls are not modelled, because the result is defined in steps.

The model counts the same-step accesses of section 5.2 in both directions, and how many of them meet a write that
changes the field.
A decode can also be run with the swapped order (SISO2 write and SISO1 read first, SISO1 write last), which the
self-test uses to show that the order matters.

Every metric vector and every add-compare-select pair is checked against the modulo range.
A spread event is counted when a vector spans 512 or more on the modulo-1,024 circle, or when the two candidates of
a comparison are 512 or more apart.
In the ``maxiter`` case, where the extrinsics saturate, the largest spreads are 222 within a vector and 380
between candidates.
No spread event occurred in any generated case.

3. Open Points of the Specification
===================================

Three details are not fixed by the TDEC specification.
They change a result only when a spread reaches 512, which the spread count reports.
The model resolves them as follows.

==========================  ========================================================================================
Detail                      Model
==========================  ========================================================================================
operand order of the ACS    The first operand is kept unless wrap10(first - second) is negative. In the forward
                            recursion the first operand is the predecessor with the lower state number, and in the
                            backward recursion the successor for input 0.
choice of Smax              Pairwise tree over states (0, 1), (2, 3), (4, 5), (6, 7), then over the winners in the
                            same order. The lower state of a pair wins unless it compares lower.
seed range                  wrap10(beta(S) - beta(Smax)) is clamped to -128 to 0, the range of the seed format.
==========================  ========================================================================================

4. Channel
==========

Bit 0 is sent as +1.
The noise variance is sigma^2 = 1 / (2 R Eb/N0) with R = 1/3.
A received value y gives the LLR 2 y / sigma^2, which is multiplied by 2, rounded half up and clamped to
-16 to +15.
One step of the channel value is therefore 0.5 in natural-log LLR units, and a positive value means bit 0.

5. Self-test
============

``python3 model/selftest.py`` checks the QPP table, the descriptor and beat packing, and decoding at K = 1,024
and 6 iterations on two blocks per point.
The permutation check must accept every row of the table and reject (40, 2, 10).
It exits with 1 when any check fails.
The results of the test are listed below.

=========  ===============  ===================  ==========================
Eb/N0      Raw bit errors   Decoded bit errors   Check
=========  ===============  ===================  ==========================
3.0 dB     250              0                    no error
0.0 dB     437              352                  fewer errors than raw
0.5 dB     384              0                    at most half of raw
1.0 dB     387              0                    at most half of raw
=========  ===============  ===================  ==========================

At 0 dB the code is below its waterfall for six max-log iterations, so the test requires only an improvement there.

The test then decodes one block of K = 6,144 at 0.5 dB and 2 iterations with (f1, f2) = (235, 834).
The same-step accesses that the model counts must equal those found from the issue steps of the specification alone,
some of them must change a field, and the swapped order must change the hard decisions.
The model counts 36 of each kind (33 and 32 of them changing a field) against 18 of each an iteration from the
issue steps, and the swapped order changes 121 hard decisions.

A wrong input makes the test fail.
``--fault interleaver`` gives the decoder (f1, f2) = (33, 64), which is a permutation but not the encoder's, and
``--fault streams`` swaps the two parity streams.
With either fault every decoding check fails (for example 241 decoded errors at 3 dB with the wrong interleaver),
and the test reports FAIL.
``--fault lag`` counts the same-step accesses from the issue steps with a write lag of 21, which finds none, so
the same-step check fails.

6. Test Vectors
===============

``python3 model/gen_cases.py [case ...]`` writes the named cases, or all of them, into ``tests/cases``.
Every case has its own fixed seed, so the files are reproduced exactly.
Blocks are decoded in four worker processes, and two lines per case give the block count, the error frames,
the raw and decoded bit errors, and the same-step accesses.
All cases take about one minute, most of it in ``workload``.
The cases and file formats are described in ``tests/cases/README.rst``.
