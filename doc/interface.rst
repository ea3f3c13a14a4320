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

===========================  =====  =====  ===========  ==============================================
Port                         Dir    Width  Clock        Function
===========================  =====  =====  ===========  ==============================================
``core_clk``                 in     1                   core clock, southwest corner
``core_rst_n``               in     1      async        core reset, active low
``reg_clk``                  in     1                   register clock
``reg_rst_n``                in     1      async        register reset, active low
``s_axis_cb_tdata``          in     128    core_clk     codeblock beats
``s_axis_cb_tvalid``         in     1      core_clk
``s_axis_cb_tready``         out    1      core_clk
``s_axis_cb_tlast``          in     1      core_clk     last beat of a codeblock
``s_axis_desc_tdata``        in     32     core_clk     descriptor beats
``s_axis_desc_tvalid``       in     1      core_clk
``s_axis_desc_tready``       out    1      core_clk
``s_axis_desc_tlast``        in     1      core_clk     last beat of a descriptor
``m_axis_hd_tdata``          out    64     core_clk     hard decisions
``m_axis_hd_tvalid``         out    1      core_clk
``m_axis_hd_tready``         in     1      core_clk
``m_axis_hd_tlast``          out    1      core_clk     last word of a frame
``m_axis_hd_tkeep``          out    8      core_clk     valid bytes of the word
``m_axis_hd_tuser``          out    16     core_clk     tag and error flag
``reg_req``                  in     1      reg_clk      four-phase request
``reg_we``                   in     1      reg_clk      1 for a write
``reg_addr``                 in     16     reg_clk      byte address
``reg_wdata``                in     32     reg_clk
``reg_ack``                  out    1      reg_clk      four-phase acknowledge
``reg_rdata``                out    32     reg_clk      valid while ``reg_ack`` is high
``scan_en``                  in     1      both         scan shift enable
``test_mode``                in     1      both         1 in every test mode
``scan_in``                  in     138    both         16 chains per engine, then 10 of the top
``scan_out``                 out    138    both
===========================  =====  =====  ===========  ==============================================

Engine e's chains use ``scan_in[16e+15:16e]`` and ``scan_out[16e+15:16e]``.
The top's own chains follow at ``scan_in[137:128]``, the last of them (``scan_in[137]``) holding the ``reg_clk``
registers and the others the ``core_clk`` registers, so no chain mixes clock domains.
Every chain holds at most 400 flops.

The AXI4-Stream ports follow the AXI4-Stream protocol: a beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both high, and ``tvalid`` never depends on ``tready``.

2. Codeblock Input
==================

A codeblock of K bits is K / 8 data beats and one tail beat, the last of which has ``s_axis_cb_tlast`` set.
Each beat carries eight triples of 5-bit channel values in its low 120 bits.
Triple i lies at bits 15i + 14 to 15i and holds (Ls, Lp1, Lp2) in bits 4:0, 9:5 and 14:10.
Bits 127 to 120 are ignored.
Data beat b holds the indices 8b to 8b + 7.
The tail beat holds the three output streams at positions K to K + 3 in triples 0 to 3 (stream d0 in Ls, d1 in
Lp1 and d2 in Lp2, 3GPP TS 36.212, section 5.1.3.2.2), and its triples 4 to 7 are ignored.

The n-th codeblock on this port belongs to the n-th descriptor.

3. Descriptor
=============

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

6.2 Registers
-------------

Addresses are byte addresses.
An access to any other address is acknowledged, a read returns 0 and a write has no effect.
Bits that the table does not name read 0, and a read of ``CLEAR`` returns 0.
The counters follow the output port by a few cycles.

=========  ============  ====  ==========  ====================================================================
Address    Name          Type  Reset       Content
=========  ============  ====  ==========  ====================================================================
0x0000     ``ID``        RO    0x54444543  fixed identifier
0x0004     ``CONFIG``    RO    see text    bits 3:0 ``NUM_ENGINES``, bits 15:8 window length (32)
0x0008     ``CONTROL``   RW    see text    bits 7:0 ``engine_enable``, one bit per engine
0x000C     ``STATUS``    RO    0x300       bits 7:0 ``engine_busy``, bit 8 descriptor FIFO empty, bit 9 output FIFO empty
0x0010     ``FRAMES``    RO    0           count of output frames sent, wraps at 2^32
0x0014     ``ERRORS``    RO    0           count of error frames sent, wraps at 2^32
0x0018     ``CLEAR``     WO    0           bit 0 clears ``FRAMES``, bit 1 ``ERRORS``, bit 2 ``ITER_MAX``
0x001C     ``ITER_MAX``  RO    0           longest iteration in cycles of any engine, bits 15:0
=========  ============  ====  ==========  ====================================================================

``CONTROL`` resets to one bit per present engine (0xFF for eight engines), and bits of absent engines read 0.
A block is dispatched only to an idle engine whose enable bit is 1.
Clearing a bit never stops a block in progress.
``engine_busy`` bit e is 1 from the cycle engine e is chosen until the engine has sent the last word of its frame
into the spine, which can be a few cycles before that word leaves the port.
``STATUS`` bit 8 is 1 when no descriptor beat is held anywhere in the front end, and bit 9 is 1 when the output
FIFO and the output register are both empty (it follows the port by up to 4 cycles).
Reads of the status bits and counters are a snapshot taken in one ``core_clk`` cycle during the access.

6.3 Accesses That Meet Core-side Updates
----------------------------------------

A register access and a core-side event can meet on one register in one cycle.
The outcomes are fixed:

* ``CLEAR`` of a counter in the cycle in which a frame leaves: the counter becomes 1, so no event is lost.
* ``CLEAR`` of ``ITER_MAX``: the clear reaches the engines a few cycles after the write, and an iteration that ends
  in the cycle in which it arrives at an engine is kept, so ``ITER_MAX`` then holds that iteration's length.
* A write of ``CONTROL`` in the cycle in which the dispatcher chooses an engine: the choice uses the old value.

7. Resets
=========

7.1 Core Reset Alone
--------------------

Each reset must be held low for at least 32 cycles of its clock, with the clock running.
The ports close at clock edges and stay closed until the reset has ended, as the table below gives.
Edges are counted from the assertion of the reset pin, the first rising edge after it being edge 1, and a
port works normally until it closes.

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
An access whose acknowledge was already on its way back completes with its result from before the reset.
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
