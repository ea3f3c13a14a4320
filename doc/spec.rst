.. ============================================================
.. spec.rst  TDEC cluster specification
.. ============================================================

==========================
TDEC Cluster Specification
==========================

1. Design
=========

The TDEC cluster decodes LTE turbo codeblocks (3GPP TS 36.212, section 5.1.3.2) for the modem's data path.
It contains ``NUM_ENGINES`` identical decoder engines (``tdec_engine``, default 8) and the shared top logic
of ``tdec_cluster``, which dispatches codeblocks to idle engines and collects their hard decisions.
Each engine is one hardened partition, placed once per engine slot of the top level.
The process kit is ASAP7 and the core clock runs at 900 MHz (1.111 ns) at the SS corner, 0.63 V, 100 C.

An engine holds one codeblock of up to 6,144 bits.
It runs two radix-2 max-log SISO decoders at once, SISO1 on the natural order and SISO2 on the QPP-interleaved order.
The SISOs exchange scaled extrinsics every step through a shared extrinsic store, so one full
iteration costs one pass over the block in both SISOs together (shuffled schedule).

1.1 Throughput
--------------

The throughput follows from the engine's cycle budget.
One iteration of a block of K bits takes T = 32W + L + 20 steps (section 4.2), which is 6,196 steps for K = 6,144.
The specification allows 6,800 cycles per iteration, stalls included, and 2,000 cycles of load and read-out.
At the limits, one 6,144-bit block at six iterations occupies an engine for 6 x 6,800 + 2,000 = 42,800 cycles,
and eight engines then deliver

    8 x 6,144 / (42,800 x 1.111 ns) = 1.034 Gb/s.

The nominal schedule needs 6 x 6,196 + about 900 = 38,100 cycles, which leaves about 9% of the iteration
budget for bank-conflict stalls.
The bench measures a worst iteration of 6,452 cycles (4% of stalls), 868 cycles of load and read-out (the 772
cycles of the load and the 96 words of the read-out), and 1,116 Mb/s from eight engines.
A one-iteration 6,144-bit block takes 7,359 cycles from its first beat taken to its last word out, so 907 cycles
lie outside its iteration.
The iteration figure holds for K = 6,144 with the coefficients of 3GPP TS 36.212, Table 5.1.3-3, and other
coefficients and block sizes can stall more.

1.2 Engine Count
----------------

Trial synthesis and placement gave 33,332 placed cells per engine and 10,565 for the top logic, so eight engines
come to about 277,000 placed cells against the estimate of 190,000.
Seven engines would deliver about 977 Mb/s and six about 837 Mb/s, below the required 1,000 Mb/s, so
``NUM_ENGINES`` stays at 8, the only count that meets the throughput.

2. Names and Parameters
=======================

The names below are used by the constraints, the sign-off configuration and the testbench.

=====================  ======================  ===================================================
Item                   Name                    Notes
=====================  ======================  ===================================================
top level              ``tdec_cluster``        one instance of the top logic, eight engine slots
partition              ``tdec_engine``         one abstract, instances ``u_engine_0`` to ``u_engine_5``, ``g_engine_6.u_engine_6`` and ``g_engine_7.u_engine_7``
core clock             ``core_clk``            1.111 ns in ``func``, 10 ns in ``shift``
register clock         ``reg_clk``             5 ns in ``func``, 10 ns in ``shift``, asynchronous
modes                  ``func``, ``shift``     ``shift``: ``test_mode`` = 1 and ``scan_en`` = 1
resets                 ``core_rst_n``          active low, per clock domain, section 9
                       ``reg_rst_n``
engine count           ``NUM_ENGINES``         parameter of ``tdec_cluster``, 6 to 8, default 8
window length          32                      trellis steps
write lag              20                      steps, section 4.1
=====================  ======================  ===================================================

3. Decoding Algorithm
=====================

Every arithmetic rule in this section is bit exact.
The reference model (``model/``) implements it, and the RTL must give identical hard decisions
for every input, including inputs at which the state metrics overflow the range of section 3.2.

3.1 Code and Trellis
--------------------

The constituent code is the LTE recursive systematic code with feedback 1 + D^2 + D^3 and
feedforward 1 + D + D^3.
The state is S = 4 s1 + 2 s2 + s3, where s1 is the most recent register bit.
For input bit c in state S:

    a = c xor s2 xor s3,   parity p = a xor s1 xor s3,   next state S' = 4 a + 2 s1 + s2.

During termination the input is c = s2 xor s3, so a = 0 and the register empties in three steps.

Log-likelihood ratios are positive for bit 0, so the hard decision of a value L is 1 exactly when L < 0.

3.2 Number Formats
------------------

The following table lists every stored or exchanged quantity.
All values are two's complement.

=======================  ======  ==========================  =====================================
Quantity                 Bits    Range                       Notes
=======================  ======  ==========================  =====================================
channel value            5       -16 to +15                  systematic, parity 1, parity 2
extrinsic field          8       -127 to +127                both fields of the extrinsic store
state metric             10      modulo 1,024                forward and backward, never saturated
seed metric              8       -128 to 0                   normalized backward metric
=======================  ======  ==========================  =====================================

``sat8(x)`` clamps an integer to -127 to +127.
``wrap10(x)`` is x modulo 1,024, read as a signed value in -512 to +511.
Two candidates a and b are compared by the sign of ``wrap10(a - b)``: a is kept unless ``wrap10(a - b)`` is negative.
The comparison is correct while the two candidates differ by less than 512, which the code's memory of three steps
and the input ranges ensure in practice (the model records the largest difference met, 380 in the ``maxiter`` case).
Metrics are never renormalized.
In the forward recursion a is the candidate from the lower-numbered predecessor, and in the backward recursion it is
the candidate from the successor for input 0.

3.3 Branch Metrics
------------------

A transition with input bit u and parity bit p has the one-sided branch metric

    g = (u == 0 ? A : 0) + (p == 0 ? P : 0),

where A is the systematic and a-priori input and P the parity value of the step.

=========  ====================================  =============================
SISO       A at step j                           P at step j
=========  ====================================  =============================
SISO1      Ls[j] + E2[j]                         Lp1[j]
SISO2      W1[pi(j)]                             Lp2[j]
=========  ====================================  =============================

Ls, Lp1 and Lp2 are the channel values.
E2[j] is the SISO2 field of the extrinsic store and W1[k] its SISO1 field (section 5.1), as read under
the ordering rule of section 5.2.
A lies within -143 to +142 and g within -159 to +157.

3.4 Forward Recursion
---------------------

The forward recursion runs once through the block in every iteration and starts from

    alpha_0 = (0, -128, -128, -128, -128, -128, -128, -128).

For every step j and state S':

    alpha_(j+1)(S') = wrap10(max(alpha_j(Sa) + g_a, alpha_j(Sb) + g_b)),

where Sa and Sb are the two predecessors of S' and the maximum uses the comparison of section 3.2.

3.5 Backward Recursion, Windows and Seeds
-----------------------------------------

The block is cut into W = ceil(K / 32) windows.
Window w holds the indices 32w to 32w + len_w - 1, where len_w is 32 except for the last window,
whose length is L = K - 32 (W - 1).
K is a multiple of 8, so L is 8, 16, 24 or 32.

For every step j and state S:

    beta_j(S) = wrap10(max(beta_(j+1)(S0) + g_0, beta_(j+1)(S1) + g_1)),

where S0 and S1 are the successors of S for input 0 and 1.

The recursion of window w starts at beta_(32w + len_w) from the following values.

================================  ============================================================
Window                            Start metrics
================================  ============================================================
last window, every iteration      termination metrics of the SISO, below
other windows, first iteration    all zero
other windows, later iterations   the seed that window w + 1 wrote in the previous iteration
================================  ============================================================

Termination metrics are computed from the three tail steps of the SISO.
Starting from beta_(K+3) = (0, -128, ..., -128), each tail step j = K + 2, K + 1, K gives

    beta_j(S) = wrap10(beta_(j+1)(S') + g_tail),

where S' is the successor of S for the termination input and g_tail is the branch metric of that transition with
A = the tail systematic value and P = the tail parity value of step j (no a-priori value).
The tail values come from the tail beat (section 7.1) and are held in registers for the whole block.

When the recursion of window w + 1 has produced beta_(32(w+1)), that vector becomes the seed of window w.
The seed is stored as

    seed(S) = max(-128, wrap10(beta(S) - beta(Smax)))

clamped to at most 0, where Smax is found by a compare tree: states (0, 1), (2, 3), (4, 5) and (6, 7) first,
then the winners in the same order, each compare keeping the lower-numbered state unless the other is larger.
A seed is read back by sign extension to 10 bits.
The first iteration reads no seed, so a block's result never depends on what the engine decoded before.

3.6 A-posteriori Value, Extrinsic and Scaling
---------------------------------------------

For each index k the a-posteriori value is computed from alpha_k, the branch metrics of step k and beta_(k+1).
Both metric vectors are first referred to their state 0, as plain integers:

    a(S) = wrap10(alpha_k(S) - alpha_k(0)),   b(S) = wrap10(beta_(k+1)(S) - beta_(k+1)(0)).

Then, over the 16 transitions S -> S' with input u,

    M_u = max over transitions with input u of (a(S) + g + b(S')),
    Lapp[k] = M_0 - M_1,

in full integer precision (no wrap).
The extrinsic value is E = Lapp - A, and its scaled form is

    scale(E) = floor((3 E + 2) / 4),

which is 0.75 E rounded to the nearest integer, with halves rounded up.
The values written to the extrinsic store are:

=========  =================================  ================================
SISO       Field written                      Value
=========  =================================  ================================
SISO1      W1[k]                              sat8(Ls[k] + scale(E))
SISO2      E2[pi(j)] (SISO2 step j)           sat8(scale(E))
=========  =================================  ================================

Note that W1 contains the systematic value, so SISO2 never reads the channel buffers out of order.

3.7 Initial Values and Hard Decisions
-------------------------------------

The load sets W1[k] = Ls[k] and E2[k] = 0 for every index of the block.
In the last iteration, bit k of the decoded block is the hard decision of SISO1's Lapp[k].
Bits are packed in natural order into 64-bit words, bit 64m + b at bit b of word m.

4. Step Schedule
================

Both SISOs advance one trellis step per step, in lockstep.
A step is a ``core_clk`` cycle in which the engine is not stalled.
The schedule, and therefore the decoded result, is defined in steps, so stalls change the timing and never the result.

4.1 Iteration Steps
-------------------

Steps are numbered from t = 0 within each iteration.
The table below gives the step at which each request is issued to the extrinsic store, and for reads the steps
at which the data reaches the SISO and is used by the forward step.

=========================================  ==============  ===============  ==========================
Request                                    Issue step      Data at SISO     Forward step
=========================================  ==============  ===============  ==========================
SISO2 read of W1[pi(j)]                    t = j           t = j + 6        t = j + 8
SISO1 read of word m (E2 of 4m to 4m+3)    t = 4m          t = 4m + 6       t = 4m + i + 8 for 4m + i
SISO1 write of word m (W1 of 4m to 4m+3)   t_w(4m)
SISO2 write of E2[pi(k)]                   t_w(k)
=========================================  ==============  ===============  ==========================

For index k = 32w + r in window w, the backward slot is b(k) = 32 (w + 1) + (len_w - 1 - r), and

    t_w(k) = b(k) + 20.

The backward recursion of window w therefore runs during the forward pass of window w + 1, in descending
order of index, and every SISO2 result is issued 20 steps after its backward slot.
SISO1 writes a word of four indices once its last index in backward order, 4m, is done, so the W1 value of index
4m + i is issued 20 + i steps after its own backward slot.
The last window's backward pass runs at the steps that a full window would use, so it starts at step 32W
whether or not L is 32.

The result depends on the issue steps alone.
A read returns the store as it stands at its issue step, although its data is used 8 to 11 steps later, and a
write takes effect at its issue step, whenever the RTL computes the value.
A model that applied a read at the step of use would see the writes of 8 to 11 more steps than the RTL.

4.2 Iteration Length
--------------------

An iteration has

    T = 32 W + L + 20

steps, 0 to T - 1, and the next iteration starts at the following step.
Every write of an iteration is therefore issued before every read of the next one.

4.3 Forward-pass Stacks
-----------------------

The forward recursion writes alpha_j and the branch inputs of step j into a circular buffer of 64 entries,
slot j mod 64, and the backward recursion of window w reads them in reverse.
The backward read of index 32w is one step ahead of the forward write of index 32(w + 2), which reuses its slot,
so the buffer has no spare step.
An assertion in the RTL checks that no slot is written before it has been read.

5. Extrinsic Store
==================

5.1 Layout
----------

The store holds, for each index k of the block, two 8-bit fields: W1[k] (written by SISO1, read by SISO2)
and E2[k] (written by SISO2, read by SISO1).
Word n holds the indices 4n to 4n + 3, field W1[4n + i] at bits 16i + 7 to 16i and E2[4n + i] at bits
16i + 15 to 16i + 8.
Word n lies in bank n mod 12 at address n div 12.
Twelve banks of 128 words hold 1,536 words, so 6,144 indices.

5.2 Ordering Rule
-----------------

Requests take effect in the order of their issue steps (section 4.1), and the requests of one step in this order:

1. the SISO1 write,
2. the SISO1 read,
3. the SISO2 read,
4. the SISO2 write.

A read returns, for each field, the value of the last write to that field that comes before it in this order, or
the initial value of section 3.7 if there is none.
Each SISO reads only the other SISO's field, so two requests of one step can meet on a word in the two ways
listed below, and the order gives their outcome.

==========================================================  ==================================
Requests of one step on word m                              Outcome
==========================================================  ==================================
SISO1 write of word m, SISO2 read of W1[pi(t)] in word m     the read returns the new W1 value
SISO2 write of an E2 field of word m, SISO1 read of word m   the read returns the old E2 value
==========================================================  ==================================

If pi is not a permutation, two SISO2 writes can reach one field, and the later step wins.

Such coincidences depend only on K, f1 and f2.
The coefficients of 3GPP TS 36.212, Table 5.1.3-3, give none for the seven block sizes that the model holds,
K = 6,144 included, whereas the permutation (f1, f2) = (235, 834) at K = 6,144 gives 18 of each kind in every
iteration.
The reference model counts them, and the testbench runs blocks that contain both kinds (``tests/cases/README.rst``).

5.3 Latency, Conflicts and Stalls
---------------------------------

A read takes at most 6 cycles from request to data at the SISO when it meets no contention.
A read and a write can be served by a bank in one cycle.
When a request cannot be served in its cycle, both SISOs stall together, so no step advances until it is served.
Writes wait in a queue for each bank, and a read that matches a queued write waits until the write is done.

5.4 Model-checking Results
--------------------------

The store serves the bundles of requests in step order, one bundle at a time.
A read waits while a write to its field from an earlier step is queued for its bank, and queued values
are never forwarded.
The one exception is the SISO1 write of the same step, whose value is passed to a SISO2 read of the same
word inside the bundle.
When both reads of a step need one bank, the SISO2 read has the read port and the SISO1 read follows in
a later cycle.
The writes of a bundle enter their queues at once but are held until every read of the bundle has been
made, and a held write is neither written to its bank nor waited for.
This keeps the SISO2 write of a step away from a SISO1 read of the same step that has been delayed.

The message model of this protocol and a cycle model of the store's pipeline were checked with two
SISOs, two banks and write queues of depth two, and neither found an error or a deadlock.
Both models were shown to catch seeded faults.
Without the wait, a SISO1 read in the step after a SISO2 write to the same word returns the old value.
Without the hold, a SISO1 read delayed by a bank conflict returns the SISO2 write of its own step.
With queues of depth one, a step whose two writes fall in one bank deadlocks, because its first write is
held in the only entry and the second cannot enter, so the queues have two entries.

The cycle model fixed the stall rule and the read path.
A step may follow a cycle in which ``stall`` is low, so one step can be issued after the store decides
to stall.
The store therefore keeps up to three bundles waiting for service and raises ``stall`` when the bundles
left after this cycle, plus one if ``stall`` is low now, reach three.
A stall rule that omits the step in flight lets the read data of a step arrive after the step that
uses it.
With this rule the read path needs exactly six steps and no bypass into the output registers.
A bank conflict then costs one stall cycle, and random decoder traffic stalls in about 2% of the cycles.

The following scenarios come from the counterexamples. Each is generated by the store's unit bench (``tb/unit/extstore_tb.sv``), and the top-level bench meets them in its random traffic.

=========================================================  ===========================================
Scenario                                                   Expected
=========================================================  ===========================================
SISO1 read of word m in the step after a SISO2 write to    SISO1 reads the new E2 value
an E2 field of word m
SISO1 read and SISO2 read of one step in one bank, and a   SISO1 reads the old E2 value
SISO2 write of the same step to the SISO1 word
SISO1 write and SISO2 write of one step in one bank, at    no deadlock, both writes land
full step rate
SISO2 read and SISO1 write of one step to the same word    SISO2 reads the new W1 value
bank conflicts of the two reads at full step rate          read data at step t + 6 in every case
=========================================================  ===========================================

The store relies on the following rules of its neighbours.

* ``step`` is 1 only in a cycle that follows a cycle in which ``stall`` was 0.
* ``clear`` never coincides with a step or a load write.
* ``ld_wr_valid`` and ``ld_wr_word`` come from registers.
* K, f1 and f2 are stable for three cycles before ``tdec_qpp`` is restarted, and the restart falls in a cycle
  without a step, before step 0.
* ``rd1_data`` and ``rd2_data`` are valid only in the cycle of step t + 6 and can change in stall cycles before it.

6. Memories
===========

Every memory is a kit macro behind a wrapper.
The 21 macros of an engine and the power used for IR analysis are listed below.

==================  =====  =========================  ===============  ========================================  ====
Use                 Count  Macro                      Size (um)        Access                                    mW
==================  =====  =========================  ===============  ========================================  ====
extrinsic bank      12     ``fakeregfile_128x64``     8.36 x 33.6      1R1W with bit mask                        2
channel buffer      3      ``fakeram_256x128``        16.72 x 84.0     1RW, one read every 8 steps, load         3
forward-pass stack  4      ``fakeregfile_64x64``      8.36 x 28.0      1R1W, two per SISO as one 128-bit entry   1
seed store          2      ``fakeram_256x64``         16.72 x 42.0     1RW, one read and one write a window      1
==================  =====  =========================  ===============  ========================================  ====

The kit's simulation models of these macros are not usable, so the project's own behavioural models
(``rtl/macros/``) are used in simulation.
They have the LEF's pins and the following behaviour, sampled at the rising clock edge.

* ``fakeram_256x128`` and ``fakeram_256x64``: with ``ce_in`` high, a write (``we_in`` high) stores ``wd_in`` and a
  read (``we_in`` low) presents the addressed word on ``rd_out`` after the edge. ``rd_out`` holds its value when no
  read is made.
* ``fakeregfile_128x64`` and ``fakeregfile_64x64``: with ``wen_in`` high, bits of ``wdata_in`` whose ``wmask_in`` bit
  is 1 are stored at ``waddr_in`` on ``wclk``. With ``ren_in`` high, the word at ``raddr_in`` appears on ``rdata_out``
  after the ``rclk`` edge, and a read of the address written at the same edge returns the old word. ``rdata_out``
  holds its value when no read is made.

A forward-pass stack entry holds the eight forward metrics (80 bits) and the branch inputs of its step:
Ls, Lp1 and E2 for SISO1 (18 bits), and W1, Lp2 and pi(j) for SISO2 (26 bits).
A channel word holds eight (Ls, Lp1, Lp2) triples, triple i at bits 15i + 14 to 15i, with Ls in the low five bits.
Channel word n holds the indices 8n to 8n + 7.
Once channel word m has been read for the last time in the last iteration, it may hold hard-decision word m.

7. Engine Operation
===================

An engine is idle, loading, decoding or reading out.
It leaves the idle state when the top logic sends it a descriptor, and returns to it after the last word of its
output frame has been sent.

7.1 Load
--------

The engine receives a descriptor and then K / 8 data beats and one tail beat, one beat at most per cycle
(``doc/interface.rst``, section 2).
Data beat b carries the triples of indices 8b to 8b + 7 as one channel word.
The tail beat carries, in triples 0 to 3, the values of the three LTE output streams at positions K to K + 3
(3GPP TS 36.212, section 5.1.3.2.2).
From them the engine takes the tail steps of both SISOs:

=========  ===================  ===================  ===================
SISO       Tail step K          Tail step K + 1      Tail step K + 2
=========  ===================  ===================  ===================
SISO1      (d0[K], d1[K])       (d2[K], d0[K+1])     (d1[K+1], d2[K+1])
SISO2      (d0[K+2], d1[K+2])   (d2[K+2], d0[K+3])   (d1[K+3], d2[K+3])
=========  ===================  ===================  ===================

Each pair is (tail systematic value, tail parity value), and dX[n] is triple n - K's field X of the tail beat.

While it loads, the engine writes every channel word and initializes the extrinsic store (section 3.7).

7.2 Decode
----------

The engine runs the number of iterations given by the descriptor (1 to 15), each of T steps (section 4.2).
QPP addresses follow pi(j) = (f1 j + f2 j^2) mod K, generated incrementally as pi(j + 1) = pi(j) + d(j) and
d(j + 1) = d(j) + 2 f2, both mod K, with pi(0) = 0 and d(0) = (f1 + f2) mod K.
The engine's iteration length in cycles is tracked as a running maximum that the register ``ITER_MAX`` reports,
counted as ``doc/interface.rst`` section 6.2 gives.

7.3 Read-out and Errors
-----------------------

After the last iteration the engine offers its frame to the collector, and when granted sends ceil(K / 64)
words at up to one word a cycle.
A block that the top logic marks as malformed gives a frame of one word with the error flag set, and is not decoded.

8. Top Logic
============

========================  ==================================================================================
Unit                      Function
========================  ==================================================================================
``tdec_dispatch``         descriptor FIFO, input skid buffer, descriptor checks, engine choice, load stream
``tdec_collect``          frame grants in completion order, output FIFO, tag and error flag
``tdec_regs``             register bridge in the ``reg_clk`` domain, four-phase crossing, registers
``tdec_spine_pipe``       pipeline stages of the load and frame buses along the spine
``tdec_reset_sync``       reset synchronizer wrapper, one per domain
``tdec_sync``             two-stage signal synchronizer wrapper
========================  ==================================================================================

Every descriptor produces exactly one output frame, and output frames leave in completion order.
The checks, the frame formats and the register map are given in ``doc/interface.rst``.

9. Resets
=========

Each clock domain has one active-low reset pin, which can be asserted and released at any time.
A synchronizer of the domain takes both its edges, so every register sees the reset change at a clock edge, and
the clock must run while the reset is low.
The synchronized reset forces every clock gate of its domain open, so synchronous resets always see clock edges.
Control registers are reset synchronously, and datapath registers that are always written before they are read
have no reset.
No register has an asynchronous reset.
In test mode (``test_mode`` = 1) every synchronized reset follows its reset pin directly, so that a tester controls
the resets, and the engine's reset pipeline is bypassed in the same way.

Every ready, valid and acknowledge output is a register of its port ANDed with the synchronized reset, so it
changes only after a clock edge of its own domain and never inside a neighbour's setup window.
A port closes before the logic behind it is reset.
The top logic and the engines take the core reset two cycles after the west ports close, and the register bridge
takes its reset at the edge after ``reg_ack`` has closed.
No port therefore accepts a transfer while the logic behind it is in reset, and a transfer made before a port closes
is undone by the reset that follows.
The hard-decision output's ``tvalid`` is gated by a second core-reset synchronizer of three stages at the east edge,
since one synchronizer cannot reach ports on both edges of the die within the port budgets.
The two-cycle delay covers its extra stage and a late resolution of either synchronizer.
Release is not delayed, because a port reopens only when the logic behind it has left reset.
The closing edges and the effect of each reset alone are given in ``doc/interface.rst``, section 7.

10. Engine Microarchitecture
============================

10.1 Units and Wrappers
-----------------------

The engine is built from the units below.
SRAMs, clock gates and synchronizers are reached only through the wrappers.

=========================  =====================================================================================
Module                     Function
=========================  =====================================================================================
``tdec_engine``            pin registers, idle clock gate, unit instances
``tdec_engine_ctrl``       block state, step counter, iteration count, stall to step, ``ITER_MAX`` tracking
``tdec_qpp``               pi(j) one step ahead, incremental mod-K adders
``tdec_chanbuf``           three channel buffers, load writes, step reads, hard-decision writes, read-out reads
``tdec_extstore``          twelve banks, bank arbiter, write queues, read-after-write tracking, read return
``tdec_siso``              one SISO (parameter ``SISO_ID`` 1 or 2): branch metrics, forward and backward ACS,
                           stacks, seed store, a-posteriori value, extrinsic, write requests
``tdec_hd_out``            hard-decision packing, frame read-out under credits
``tdec_rf128x64``          wrapper of ``fakeregfile_128x64``
``tdec_rf64x64``           wrapper of ``fakeregfile_64x64``
``tdec_ram256x128``        wrapper of ``fakeram_256x128``
``tdec_ram256x64``         wrapper of ``fakeram_256x64``
``tdec_clock_gate``        wrapper of the kit's ICG (ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``)
``tdec_sync``              two-stage synchronizer (``clk``, ``rst_n``, ``d``, ``q``)
``tdec_reset_sync``        reset synchronizer of both edges (``clk``, ``arst_n``, ``test_mode``, ``rst_n``)
=========================  =====================================================================================

Wrapper ports of the memories:

======================  ==========================================================================================
Wrapper                 Ports
======================  ==========================================================================================
``tdec_rf128x64``       ``clk``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``,
                        ``wmask[63:0]``
``tdec_rf64x64``        as above with 6-bit addresses
``tdec_ram256x128``     ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
``tdec_ram256x64``      as above with 64-bit data
======================  ==========================================================================================

10.2 Step Interface
-------------------

``tdec_engine_ctrl`` drives ``step`` from a register: it is 1 in every decode cycle in which ``tdec_extstore``
does not hold ``stall``, and ``stall`` is itself a register output, so the step enable reaches every pipeline
register with a full cycle of fan-out.
Every register of the step pipelines loads only when ``step`` is 1.
``step_count`` is the iteration step t (section 4.1), valid in each cycle in which ``step`` is 1.

The units exchange the following signals, each valid in a cycle in which ``step`` is 1 and belonging to the
step t given in the table.

=========================================  ==================  ====================================================
Signal group                               Step                Meaning
=========================================  ==================  ====================================================
``rd2_valid``, ``rd2_index[12:0]``         t = j               SISO2 read of W1[pi(j)]
``rd2_data[7:0]``                          t = j + 6           W1[pi(j)] at SISO2
``rd1_valid``, ``rd1_word[10:0]``          t = 4m              SISO1 read of E2 word m
``rd1_data[31:0]``                         t = 4m + 6          E2[4m + i] in bits 8i + 7 to 8i
``ch_valid``, ``ch_sys``, ``ch_par1``,     t = j + 6           channel triple of index j
``ch_par2``
``pi_delayed[12:0]``                       t = j + 6           pi(j) for SISO2's stack
``wr1_valid``, ``wr1_word[10:0]``,         t = t_w(4m)         SISO1 write of W1 word m, bits 8i + 7 to 8i
``wr1_data[31:0]``
``siso1_hd_valid``, ``siso1_hd_word``,     t = t_w(4m)         last iteration only: hard decisions of 4m to 4m + 3
``siso1_hd_bits[3:0]``
``wr2_valid``, ``wr2_index[12:0]``,        t = t_w(k)          SISO2 write of E2[pi(k)]
``wr2_data[7:0]``
=========================================  ==================  ====================================================

Each SISO also receives the block parameters (K, W, L), ``first_iter``, ``last_iter`` and its three tail pairs
(section 7.1).
They must be stable from step 0 to step T - 1 of an iteration and change only after the clock edge that ends step
T - 1, because the SISO still uses them in the last steps.
The read requests are built in ``tdec_engine`` from the controller and the QPP generator, not by the SISOs.
During a load, ``tdec_extstore`` takes two word writes a cycle (``ld_wr_valid``, ``ld_wr_word[10:0]`` of the even
word, ``ld_wr_data[127:0]`` for words 2b and 2b + 1), which lie in different banks.
``ld_wr_data`` holds finished store words, word 2b in bits 63:0 and word 2b + 1 in bits 127:64, each with W1 = Ls
sign-extended and E2 = 0 (section 3.7).
A ``clear`` pulse, given when a descriptor is accepted, empties the store's queues and read pipeline.

``tdec_engine_ctrl`` gives one cycle without a step between iterations, in which it restarts ``tdec_qpp``.
``rd2_valid`` and ``rd2_index`` come from ``read_active`` (steps 0 to K - 1) and the QPP output,
and ``rd1_valid`` and ``rd1_word`` from ``read_active`` on steps divisible by 4 and ``step_count[12:2]``.

10.3 SISO Pipeline
------------------

Each SISO derives its own schedule from ``step_count`` and the block parameters, so it needs no start pulse.
The block parameters, ``first_iter``, ``last_iter`` and the tail pairs must be stable from step 0 to step T - 1
of every iteration.
In the tables below, an operation listed at step s is computed in the cycle of step s and its result is held in
registers from step s + 1.

The forward pass of index j runs at the following steps.

==========  ===========================================================================================
Step        Operation
==========  ===========================================================================================
j + 6       channel triple, E2 or W1 and pi(j) at the ports, registered
j + 7       A and P, branch metrics and branch metric differences
j + 8       forward step alpha_j to alpha_(j+1), stack write of alpha_j and the branch inputs to slot j mod 64
==========  ===========================================================================================

The backward pass of index k runs at fixed offsets from its write step t_w(k) (section 4.1).

===================  ==================================================================================
Step                 Operation
===================  ==================================================================================
t_w(k) - 13          window sequence from ``step_count``, read address
t_w(k) - 12          stack read of slot k mod 64, seed read at the first index of a window
t_w(k) - 11          read data at the macro outputs, registered
t_w(k) - 10          branch metrics, alpha_k referred to state 0, start metrics loaded at the first index
t_w(k) - 9           backward step beta_(k+1) to beta_k, beta_(k+1) referred to state 0, parity added to alpha
t_w(k) - 8           path sums and first maximum level
t_w(k) - 7           second maximum level
t_w(k) - 6           third maximum level and E
t_w(k) - 5           scale(E) and hard decision
t_w(k) - 4           Ls added (SISO1) and sat8
t_w(k) - 3 to - 1    delay, SISO1 word and hard decisions shifted in at t_w(k) - 1
t_w(k)               write request at the outputs (SISO1 only for k = 4m)
===================  ==================================================================================

The seed of window w - 1 comes from the backward step of index 32w.

===================  ==================================================================================
Step                 Operation
===================  ==================================================================================
t_w(32w) - 9         beta_(32w) captured
t_w(32w) - 8, - 7    strongest state, pairwise modulo tree
t_w(32w) - 6         seed normalized to -128 to 0
t_w(32w) - 5         seed store write at address w - 1
===================  ==================================================================================

Window w reads its seed from address w at step t_w(32w + len_w - 1) - 12, except in the first iteration and in
the last window.
The read comes 6 steps before the write of the previous window's seed, and the next read follows at least 2
steps after that write, so the single port never sees both in one step.
The termination metrics are computed at steps 0, 1 and 2 of every iteration from the tail pairs of steps K + 2,
K + 1 and K.

A stack entry holds the following fields, and its remaining bits are written as zero.

==============  ==========  ==========
Field           SISO1       SISO2
==============  ==========  ==========
alpha_j         79:0        79:0
Ls[j]           84:80
Lp1[j]          89:85
E2[j]           97:90
W1[pi(j)]                   87:80
Lp2[j]                      92:88
pi(j)                       105:93
==============  ==========  ==========

State S of a metric vector lies at bits 10S + 9 to 10S.

11. RTL Freeze
==============

The RTL under ``rtl/`` is frozen at commit bf40638.
At that point every bench run passes at both levels, and the runs together cover 99.1% of the engine's lines and
98.3% of its branches, and 99.3% and 98.4% of the cluster's (the sign-off coverage check, 90% required).
The first layout pass of both levels led to no RTL change: its misses (clock insertion delay, routing congestion
in the engine) are taken up in the floorplan and clock-tree scripts.
A later change needs a reason from a report, a review finding or a failing test, and is recorded in the commit
that makes it.
