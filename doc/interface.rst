.. ============================================================
.. interface.rst  TDEC cluster ports, formats and registers
.. ============================================================

=======================
TDEC Cluster Interfaces
=======================

1. Top-level Ports
==================

The cluster's ports are grouped by interface.
All functional ports except the register port are synchronous to ``core_clk``.
The register port is synchronous to ``reg_clk``.
The table gives each port with its timing budget.

===========================  =====  =====  ===========  ===========  ==============================================
Port                         Dir    Width  Clock        Budget       Function
===========================  =====  =====  ===========  ===========  ==============================================
``core_clk``                 in     1                                core clock, southwest corner
``core_rst_n``               in     1      async        async        core reset, active low
``reg_clk``                  in     1                                register clock
``reg_rst_n``                in     1      async        async        register reset, active low
``s_axis_cb_tdata``          in     128    core_clk     445 ps       codeblock beats
``s_axis_cb_tvalid``         in     1      core_clk     445 ps
``s_axis_cb_tready``         out    1      core_clk     555 ps
``s_axis_cb_tlast``          in     1      core_clk     445 ps       last beat of a codeblock
``s_axis_desc_tdata``        in     32     core_clk     445 ps       descriptor beats
``s_axis_desc_tvalid``       in     1      core_clk     445 ps
``s_axis_desc_tready``       out    1      core_clk     555 ps
``s_axis_desc_tlast``        in     1      core_clk     445 ps       last beat of a descriptor
``m_axis_hd_tdata``          out    64     core_clk     555 ps       hard decisions
``m_axis_hd_tvalid``         out    1      core_clk     555 ps
``m_axis_hd_tready``         in     1      core_clk     445 ps
``m_axis_hd_tlast``          out    1      core_clk     555 ps       last word of a frame
``m_axis_hd_tkeep``          out    8      core_clk     555 ps       valid bytes of the word
``m_axis_hd_tuser``          out    16     core_clk     555 ps       tag and error flag
``reg_req``                  in     1      reg_clk      2.5 ns       four-phase request
``reg_we``                   in     1      reg_clk      2.5 ns       1 for a write
``reg_addr``                 in     16     reg_clk      2.5 ns       byte address
``reg_wdata``                in     32     reg_clk      2.5 ns
``reg_ack``                  out    1      reg_clk      2.5 ns       four-phase acknowledge
``reg_rdata``                out    32     reg_clk      2.5 ns       valid while ``reg_ack`` is high
``scan_en``                  in     1      both         static       scan shift enable
``test_mode``                in     1      both         static       1 in every test mode
``scan_in``                  in     138    both         shift        16 chains per engine, then 10 of the top
``scan_out``                 out    138    both         shift
===========================  =====  =====  ===========  ===========  ==============================================

A budget is the delay allowed outside the cluster, taken from the mean clock arrival at the cluster's registers.
Input data arrives at most that long after the clock edge, and output data must leave the cluster at least that
long before the next edge.
Hold is checked with no delay outside the cluster.
The constraints drive every input from a ``BUFx2`` of the kit and load every output with 5 fF.
The reset pins are asynchronous in functional mode and reach only their synchronizers, within one period of their
clock from the pin.
In mode ``shift`` the reset pins act on the registers directly (section 7.3) and take the budget of the other
inputs of their clock, 445 ps for ``core_rst_n`` and 2.5 ns for ``reg_rst_n``.
``scan_en`` and ``test_mode`` are constant in each mode, so no path from them is timed.
The scan ports are timed in mode ``shift``, the chain of ``reg_clk`` registers at 2.5 ns and the others at
445 and 555 ps, and in functional mode only their hold is checked.

The scan ports are 16 N + 10 bits wide for ``NUM_ENGINES`` = N, which gives 138 for eight engines.
Engine e's chains use ``scan_in[16e+15:16e]`` and ``scan_out[16e+15:16e]``.
The top's own chains follow at ``scan_in[137:128]``, the last of them (``scan_in[137]``) holding the ``reg_clk``
registers and the others the ``core_clk`` registers, so no chain mixes clock domains.
Every chain holds at most 400 flops.

The AXI4-Stream ports follow the AXI4-Stream protocol: a beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both high, and ``tvalid`` never depends on ``tready``.

2. Codeblock Input
==================

A codeblock of K bits is K / 8 data beats and one tail beat, the last of which has ``s_axis_cb_tlast`` set.
Each beat carries eight triples of channel values in its low 120 bits, as the table gives for triple i (0 to 7).
A channel value is a 5-bit two's complement number (-16 to +15), positive for a bit of 0.

======================  ======  ============================================================
Bits                    Value   Content
======================  ======  ============================================================
15i + 4 to 15i          Ls      systematic value of index 8b + i
15i + 9 to 15i + 5      Lp1     parity value of the first constituent code, index 8b + i
15i + 14 to 15i + 10    Lp2     parity value of the second constituent code, index 8b + i
127 to 120                      no data, not read, any value is allowed
======================  ======  ============================================================

Data beat b holds the indices 8b to 8b + 7.
Eight triples take 120 of the beat's 128 bits, so bits 127 to 120 are not connected inside the cluster.
The tail beat holds the three output streams at positions K to K + 3 in triples 0 to 3 (stream d0 in Ls, d1 in
Lp1 and d2 in Lp2, 3GPP TS 36.212, section 5.1.3.2.2), and its triples 4 to 7 are ignored.

The n-th codeblock on this port belongs to the n-th descriptor.

3. Descriptor and Dispatch
==========================

A descriptor is two 32-bit beats, the second with ``s_axis_desc_tlast`` set.

==========  ======  ============  ================================================
Beat        Bits    Field         Meaning
==========  ======  ============  ================================================
0           12:0    ``k``         block size K in bits
0           16:13   ``iter``      iteration count, 1 to 15
0           31:17   ``tag``       returned with the frame
1           8:0     ``f1``        QPP coefficient f1
1           18:9    ``f2``        QPP coefficient f2
1           31:19   reserved      ignored
==========  ======  ============  ================================================

A descriptor is valid when it has exactly two beats, K is a multiple of 8 from 40 to 6,144, ``iter`` is not 0,
and f1 and f2 are both less than K.
Whether (f1, f2) gives a permutation is not checked.

A descriptor is sent with its codeblock to the lowest-numbered engine that is idle and whose ``CONTROL`` bit is 1.
An invalid descriptor also takes an engine, which returns its error frame.
The two input ports are independent, so a codeblock's beats may arrive before or after its descriptor.
While no engine can take the next descriptor, it waits, and the ports take only what the front end can hold,
which is the waiting descriptor, four more descriptor beats and two codeblock beats.
``s_axis_desc_tready`` and ``s_axis_cb_tready`` are then low, and no beat is dropped.
With every ``CONTROL`` bit at 0 nothing is dispatched, error frames included.

4. Checks and Error Frames
==========================

Every descriptor produces exactly one output frame.
A descriptor with the wrong number of beats (its ``tlast`` on beat 0, or not on beat 1, in which case the
descriptor ends at the next beat with ``tlast``) or with a field out of range gives an error frame, and its
codeblock's beats are consumed up to the next ``s_axis_cb_tlast`` and discarded.
A valid descriptor whose codeblock has a ``tlast`` earlier or later than beat K / 8 also gives an error frame,
and the beats up to that ``tlast`` are consumed.
The tag of an error frame is the ``tag`` field of the descriptor's beat 0.

5. Hard-decision Output
=======================

A frame of a decoded block has ceil(K / 64) words.
Word m carries bits 64m to 64m + 63 of the block, bit 64m + b at ``m_axis_hd_tdata[b]``.
``m_axis_hd_tkeep`` is all ones, except in the last word of a block whose K is not a multiple of 64, where bit i
is 1 exactly when byte i holds bits of the block, and the bytes beyond K are 0.
An error frame is one word with ``m_axis_hd_tdata`` and ``m_axis_hd_tkeep`` all zero.

===========  ===========================================
Bits         ``m_axis_hd_tuser``
===========  ===========================================
14:0         tag of the descriptor
15           error flag, 1 for an error frame
===========  ===========================================

``m_axis_hd_tuser`` is the same in every word of a frame.
Frames leave in the order in which their engines finished, and the words of one frame are never interleaved
with another frame.
When two engines finish in the same cycle, the engine with the lower number goes first.
The order of frames is therefore free with respect to the order of descriptors, and the tag identifies the block.
While ``m_axis_hd_tready`` is low, finished frames wait in the 16-word output FIFO and in their engines, and an
engine whose frame waits stays busy and takes no new block.

6. Register Port and Register Map
=================================

6.1 Handshake
-------------

The register port is a four-phase handshake on levels.
The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until
``reg_ack`` is high.
The cluster performs the access, drives ``reg_rdata`` for a read (0 for a write), and raises ``reg_ack``.
The requester then lowers ``reg_req``, and the cluster lowers ``reg_ack``.
A new request may be raised only when ``reg_ack`` is low.
Every register lies in the ``core_clk`` domain, and each access crosses to it and back through level
synchronizers, so an access takes about 10 ``reg_clk`` cycles.
The port carries one access at a time, because a new request waits until the acknowledge of the previous one
has fallen on both sides, so two accesses never meet and take effect in the order of their requests.

6.2 Registers
-------------

Addresses are byte addresses, and the table below gives every field.
Access is RO (read only), RW (read and write) or WO (write only, reads 0).

=========  ============  =====  ====================  ======  ==========  ==================================================
Address    Register      Bits   Field                 Access  Reset       Function
=========  ============  =====  ====================  ======  ==========  ==================================================
0x0000     ``ID``        31:0   ``id``                RO      0x54444543  fixed identifier
0x0004     ``CONFIG``    3:0    ``num_engines``       RO      N           engine count, N = ``NUM_ENGINES``
0x0004     ``CONFIG``    15:8   ``window_length``     RO      32          window length in trellis steps
0x0008     ``CONTROL``   7:0    ``engine_enable``     RW      see text    bit e is 1 when engine e may take blocks
0x000C     ``STATUS``    7:0    ``engine_busy``       RO      0           bit e is 1 while engine e holds a block
0x000C     ``STATUS``    8      ``descriptor_empty``  RO      1           no descriptor beat is held in the front end
0x000C     ``STATUS``    9      ``output_empty``      RO      1           output FIFO and output register are empty
0x0010     ``FRAMES``    31:0   ``frames``            RO      0           frames sent, error frames included, wraps at 2^32
0x0014     ``ERRORS``    31:0   ``errors``            RO      0           error frames sent, wraps at 2^32
0x0018     ``CLEAR``     0      ``clear_frames``      WO      0           1 clears ``FRAMES``
0x0018     ``CLEAR``     1      ``clear_errors``      WO      0           1 clears ``ERRORS``
0x0018     ``CLEAR``     2      ``clear_iter_max``    WO      0           1 clears ``ITER_MAX``
0x001C     ``ITER_MAX``  15:0   ``iter_max``          RO      0           longest iteration of any engine in cycles
=========  ============  =====  ====================  ======  ==========  ==================================================

Bits that the table does not name read 0 and ignore writes, and so do the ``CONTROL`` bits of absent engines.
A write to a read-only register has no effect, and a ``CLEAR`` bit written 0 clears nothing.
An access to any other address, an unaligned one included, is acknowledged, a read returns 0 and a write has no
effect.
A read never changes a register.
``CONFIG`` holds 0x2008 for eight engines.
``CONTROL`` resets to one bit per present engine (0xFF for eight engines).
A block is dispatched only to an idle engine whose enable bit is 1.
Clearing a bit never stops a block in progress.
A frame is counted once its last word has been transferred, and the counters follow the port by 5 ``core_clk``
cycles.
``ITER_MAX`` counts an iteration from the cycle of its first step to the cycle of its last, stalls included, and
stays at 65,535 if an iteration is longer.
``engine_busy`` bit e is 1 from the cycle engine e is chosen until the engine has sent the last word of its frame
into the spine, which can be a few cycles before that word leaves the port.
``STATUS`` bit 9 follows the port by up to 4 cycles.
Reads of the status bits and counters are a snapshot taken in one ``core_clk`` cycle during the access.

6.3 Accesses That Meet Core-side Updates
----------------------------------------

A register access and a core-side event can meet on one register in one cycle.
The outcomes are fixed:

* ``CLEAR`` of a counter in the cycle in which a frame is counted: the counter becomes 1, so no event is lost.
* ``CLEAR`` of ``ITER_MAX``: the clear reaches the engines a few cycles after the write, and an iteration that ends
  in the cycle in which it arrives at an engine is kept, so ``ITER_MAX`` then holds that iteration's length.
* A write of ``CONTROL`` in the cycle in which the dispatcher chooses an engine: the choice uses the old value.
* A read of a counter or of ``STATUS`` in the cycle of an update: the read returns the value from before it.

7. Resets
=========

7.1 Core Reset Alone
--------------------

Each reset must be held low for at least 32 cycles of its clock, with the clock running.
The ports close at clock edges and stay closed until the reset has ended, as the table below gives.
Edges are counted from the assertion of the reset pin, the first rising edge after it being edge 1, and a
port works normally until it closes.
A reset edge inside the setup window of edge 1 can be taken one edge later, because the synchronizers resolve it
either way.

==============================================  ==========================
Output                                          Low from the rising edge
==============================================  ==========================
``s_axis_cb_tready``, ``s_axis_desc_tready``    3 of ``core_clk``
``m_axis_hd_tvalid``                            4 of ``core_clk``
``reg_ack``                                     3 of ``reg_clk``
==============================================  ==========================

A core reset aborts every block of which the cluster has taken a descriptor beat or a codeblock beat before
its ports closed, and an aborted block gives no frame.
The reset clears every engine, both FIFOs, the counters and ``ITER_MAX``, and sets ``CONTROL`` to its reset value.
A frame whose last word has been transferred before ``m_axis_hd_tvalid`` closes is complete, and a frame that was
being sent ends without ``tlast``, so the sink must drop its words.

The sources of both input streams must see ``core_rst_n``, either because they are reset with it or because they
watch it.
After ``core_rst_n`` rises, the first descriptor beat offered must be beat 0 of a descriptor, and the first
codeblock beat must be data beat 0 of that descriptor's codeblock.
A source that had offered part of a block must drop the rest of it, and may offer the block again from its first
beat.
The cluster cannot tell the rest of an aborted codeblock from a new one.
It would take it for the codeblock of the next descriptor, and every later codeblock would then follow a descriptor
not its own.

A register access that starts while the core is in reset, or that has not reached the core when the reset is
asserted, is completed after the core reset ends and acts on the reset values.
An access that the core has performed completes with its result from before the reset if the bridge takes its
acknowledge before the reset clears it.
Otherwise it is performed once more after the reset, on the reset values, which can happen when the core performed
it within about one ``reg_clk`` period before the logic behind the ports is reset.
Either can occur, so a write of ``CONTROL`` made just before a core reset leaves the written value or the reset
value.
The top logic is held in reset for 16 cycles after its synchronized reset ends, so that no request from before the
reset is left in the spine pipeline, and the ports accept transfers again within 20 cycles of the rise of
``core_rst_n``.

7.2 Register Reset Alone
------------------------

``reg_ack`` closes as the table of section 7.1 gives, and the bridge's registers are reset at the following
``reg_clk`` edge.
The core side of the crossing is not reset, and decoding, the streams and the registers are not affected.
An access in progress is abandoned without an acknowledge.
The core performs it once if the bridge had raised its request, and not at all otherwise, and which of the two
applies cannot be seen at the port.
A write that has reached the core stays done.
The requester must lower ``reg_req`` while ``reg_rst_n`` is low, and may start a new access in the first ``reg_clk``
cycle after it has risen.

The crossing is a four-phase handshake on levels.
The core performs an access when it sees the request high with its own acknowledge low, raises its acknowledge
after the access, and lowers it only when it sees the request low.
The bridge raises a new request only while its synchronized copy of the acknowledge is low.
A reset of either side returns that side's level to 0, and the other side sees a fall, which never starts an access.
The core lowers its acknowledge within 5 ``core_clk`` cycles of the fall of the request, long before the shortest
register reset ends, so an acknowledge left from before the reset is never taken for a new access.

7.3 Power-up and Test Mode
--------------------------

At power-up both reset pins must be asserted, each under the rule of section 7.1, before the first transfer or
access.
With ``test_mode`` at 1 the reset synchronizers are bypassed, so each reset pin closes its ports and resets the
registers behind them directly.
The top logic's hold of 16 cycles and the engines' reset stages along the spine still apply.

8. Engine Ports
===============

Every functional engine input and output is registered inside the engine next to its pin.
The test ports are not registered.

====================  =====  =====  ================================================================
Port                  Dir    Width  Function
====================  =====  =====  ================================================================
``core_clk``          in     1      core clock, pin at the middle of the spine edge
``core_rst_n``        in     1      synchronized core reset from the top, active low
``test_mode``         in     1      test mode, makes the engine's reset follow its pin
``scan_en``           in     1      scan shift enable
``scan_in``           in     16     scan chain inputs
``scan_out``          out    16     scan chain outputs
``ld_valid``          in     1      load beat valid
``ld_desc``           in     1      the beat carries the descriptor
``ld_last``           in     1      last beat of the block
``ld_err``            in     1      the block is malformed, with ``ld_last``
``ld_data``           in     120    descriptor or channel beat (bits 119:0 of the input beat)
``hd_req``            out    1      a frame is ready
``hd_grant``          in     1      one-cycle pulse, send the frame
``hd_credit``         in     1      one-cycle pulse, one more word may be sent
``hd_valid``          out    1      frame word valid
``hd_data``           out    64     frame word
``hd_keep``           out    8      valid bytes
``hd_last``           out    1      last word of the frame
``hd_user``           out    16     tag and error flag
``ctl_busy``          out    1      the engine holds a block
``ctl_stat_clear``    in     1      one-cycle pulse, clears ``ctl_iter_max``
``ctl_iter_max``      out    16     longest iteration in cycles since the last clear
====================  =====  =====  ================================================================

8.1 Load Stream
---------------

The top logic sends a block only to an idle engine, at most one beat a cycle, without flow control.
``ld_desc``, ``ld_last``, ``ld_err`` and ``ld_data`` are shared by all engines along the spine and mean something
only in a cycle in which that engine's own ``ld_valid`` is high.
The first beat has ``ld_desc`` set and carries descriptor beat 0 in ``ld_data[31:0]`` and beat 1 in
``ld_data[63:32]``.
The data beats and the tail beat follow, and the tail beat has ``ld_last`` set.
A descriptor beat with ``ld_err`` and ``ld_last`` set is a malformed block of one beat.
A data or tail beat with ``ld_err`` and ``ld_last`` set ends a malformed block early.
In both cases the engine sends an error frame with the descriptor's tag.
``ctl_busy`` rises within two cycles of the descriptor beat at the pin and stays high until after the frame's last
word, error frames included, and the top logic counts the engine as busy from the cycle it sends the descriptor.

8.2 Frame Stream
----------------

The engine holds ``hd_req`` high from the end of its last iteration until ``hd_grant``.
After a grant the engine sends one word in each cycle in which it holds a credit, and each word uses one credit.
Credits are given by ``hd_credit`` pulses after the grant, only to the granted engine, and the engine holds none
when it is granted.
``hd_last`` marks the frame's last word, after which unused credits are dropped.
