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
The table gives each port with its clock and its budget in each mode, as the constraints of modes ``func`` and
``shift`` set them, for ``NUM_ENGINES`` = 8.

=============================  =====  =====  ===========  ================  ================  ================================
Port                           Dir    Width  Clock        Budget ``func``   Budget ``shift``  Function
=============================  =====  =====  ===========  ================  ================  ================================
``core_clk``                   in     1                   period 1111 ps    period 10000 ps   core clock, southwest corner
``core_rst_n``                 in     1      core_clk     1111 ps bound     445 ps            core reset, active low
``reg_clk``                    in     1                   period 5000 ps    period 10000 ps   register clock
``reg_rst_n``                  in     1      reg_clk      5000 ps bound     2500 ps           register reset, active low
``s_axis_cb_tdata``            in     128    core_clk     445 ps            445 ps            codeblock beats
``s_axis_cb_tvalid``           in     1      core_clk     445 ps            445 ps
``s_axis_cb_tready``           out    1      core_clk     555 ps            555 ps
``s_axis_cb_tlast``            in     1      core_clk     445 ps            445 ps            last beat of a codeblock
``s_axis_desc_tdata``          in     32     core_clk     445 ps            445 ps            descriptor beats
``s_axis_desc_tvalid``         in     1      core_clk     445 ps            445 ps
``s_axis_desc_tready``         out    1      core_clk     555 ps            555 ps
``s_axis_desc_tlast``          in     1      core_clk     445 ps            445 ps            last beat of a descriptor
``m_axis_hd_tdata``            out    64     core_clk     555 ps            555 ps            hard decisions
``m_axis_hd_tvalid``           out    1      core_clk     555 ps            555 ps
``m_axis_hd_tready``           in     1      core_clk     445 ps            445 ps
``m_axis_hd_tlast``            out    1      core_clk     555 ps            555 ps            last word of a frame
``m_axis_hd_tkeep``            out    8      core_clk     555 ps            555 ps            valid bytes of the word
``m_axis_hd_tuser``            out    16     core_clk     555 ps            555 ps            tag and error flag
``reg_req``                    in     1      reg_clk      2500 ps           2500 ps           four-phase request
``reg_we``                     in     1      reg_clk      2500 ps           2500 ps           1 for a write
``reg_addr``                   in     16     reg_clk      2500 ps           2500 ps           byte address
``reg_wdata``                  in     32     reg_clk      2500 ps           2500 ps           write data, bits 7:0 used
``reg_ack``                    out    1      reg_clk      2500 ps           2500 ps           four-phase acknowledge
``reg_rdata``                  out    32     reg_clk      2500 ps           2500 ps           valid while ``reg_ack`` is high
``scan_en``                    in     1      both         constant 0        constant 1        scan shift enable
``test_mode``                  in     1      both         constant 0        constant 1        1 in every test mode
``scan_in[136:0]``             in     137    core_clk     hold only         445 ps            engine chains, top core chains
``scan_in[137]``               in     1      reg_clk      hold only         2500 ps           top chain of the bridge
``scan_out[136:0]``            out    137    core_clk     hold only         555 ps
``scan_out[137]``              out    1      reg_clk      hold only         2500 ps
=============================  =====  =====  ===========  ================  ================  ================================

A budget of a data port is the delay allowed outside the cluster, taken from the mean clock arrival at the
cluster's registers of the port's clock.
Input data arrives at most that long after the clock edge, and output data must leave the cluster at least that
long before the next edge.
Hold is checked with a delay of 0 ps outside the cluster on every data port, in both modes.
The constraints drive every input from a ``BUFx2`` of the kit and load every output with 5 fF.
In mode ``func`` the reset pins are asynchronous and reach only their synchronizers, and the path from each pin is
bounded to one period of its clock (1111 ps and 5000 ps), measured from the pin with no clock latency.
Their hold is not checked in that mode.
In mode ``shift`` the reset pins act on the registers directly (section 7.3) and take the budget of the other
inputs of their clock.
``scan_en`` and ``test_mode`` are held constant by case analysis in each mode, so no path from them is timed.
The scan ports are timed for setup in mode ``shift`` only, and in mode ``func`` only their hold is checked.
The crossings between the clocks are bounded to one period of the receiving clock (1111 ps towards ``core_clk``
and 5000 ps towards ``reg_clk`` in mode ``func``, 10000 ps in mode ``shift``), and their hold is not checked.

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
The codeblock port holds at most two beats of a codeblock whose descriptor has not been sent to an engine, also
before that descriptor arrives.
The waiting descriptor is sent in the first cycle in which the busy flag of an enabled engine has returned clear
along the spine, and when several engines become idle in one cycle, the lowest-numbered enabled one takes it.
The dispatcher streams one block at a time, so a waiting descriptor is also held until the previous codeblock's
last beat has been sent to its engine.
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
The error frame of an invalid descriptor does not wait for its codeblock, but the next descriptor is not
dispatched until the invalid descriptor's codeblock has ended with a beat that has ``s_axis_cb_tlast`` set, so
the source must still send at least that beat.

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
Load beats reach the engines of pair p (engines 2p and 2p + 1) p cycles later than engines 0 and 1, and blocks
with equal K, f1, f2 and iteration count take equally long to decode.
While ``m_axis_hd_tready`` is low, finished frames wait in the output register, the 16-word output FIFO and their
engines, and an engine whose frame waits stays busy and takes no new block.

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
Every register lies in the ``core_clk`` domain, and each access crosses to it and back through two-stage level
synchronizers.
``reg_ack`` rises at the fourth or fifth ``reg_clk`` edge after ``reg_req`` rises, and falls at the first edge
after ``reg_req`` falls.
A requester that answers each step of the handshake in the next cycle completes one access every 7 ``reg_clk``
cycles.
The bridge samples ``reg_we``, ``reg_addr`` and ``reg_wdata[7:0]`` at the ``reg_clk`` edge at which it starts the
access, and ``reg_rdata`` keeps its value until the next access is acknowledged.

The port carries one access at a time.
A new access starts only once ``reg_ack`` has fallen and the core has also lowered its own acknowledge, so two
accesses never meet and take effect in the order of their requests.
A request raised in the cycle after ``reg_ack`` falls is legal, and the fastest requester above raises it there.
Its access waits, with ``reg_ack`` low, until the core's acknowledge of the previous access has fallen, and is
then performed once.
The core performs two accesses at least 20 ``core_clk`` cycles apart, and 30 to 32 cycles apart at the fastest
rate above.
A requester that breaks the handshake gets the outcomes below.

* ``reg_req`` held high after ``reg_ack``: no second access is made, and ``reg_ack`` stays high until
  ``reg_req`` falls.
* ``reg_req`` lowered before ``reg_ack``: the access is performed once if ``reg_req`` was high at a ``reg_clk``
  edge at which the bridge could start it, and not otherwise, and ``reg_ack`` is then high for one ``reg_clk``
  cycle.
* ``reg_we``, ``reg_addr`` or ``reg_wdata`` changed while ``reg_req`` is high: the values sampled when the access
  started are used.

6.2 Registers
-------------

Addresses are byte addresses, and the table below gives every field.
Access is RO (read only), RW (read and write) or WO (write only, reads 0, a 1 acts once in the cycle of the
write and is not stored).
No register is write-one-to-clear.
Reset values are those after a core reset, since the register reset does not reach the registers (section 7.2).

=========  ============  =====  ====================  ======  ==========  ==================================================
Address    Register      Bits   Field                 Access  Reset       Function
=========  ============  =====  ====================  ======  ==========  ==================================================
0x0000     ``ID``        31:0   ``id``                RO      0x54444543  fixed identifier
0x0004     ``CONFIG``    3:0    ``num_engines``       RO      N           engine count, N = ``NUM_ENGINES``
0x0004     ``CONFIG``    15:8   ``window_length``     RO      32          window length in trellis steps
0x0008     ``CONTROL``   7:0    ``engine_enable``     RW      2^N - 1     bit e is 1 when engine e may take blocks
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
``reg_wdata[31:8]`` is not connected, since no writable field lies above bit 7.
An access to any other address, an unaligned one included, is acknowledged, a read returns 0 and a write has no
effect.
An address decodes as register ``reg_addr[4:2]`` when ``reg_addr[15:5]`` and ``reg_addr[1:0]`` are 0.
``ID`` reads as the ASCII string "TDEC", and ``CONFIG`` reads 0x00002008 for eight engines.
After a core reset, ``CONTROL`` reads 0x000000FF and ``STATUS`` reads 0x00000300 for eight engines.

The side effects of each access are given in the table below.
A read never changes a register.

============  ===========  ===================================================================================
Register      Read         Write
============  ===========  ===================================================================================
``ID``        none         none
``CONFIG``    none         none
``CONTROL``   none         the dispatcher uses the new bits from the cycle after the write, and a block in
                           progress is never stopped
``STATUS``    none         none
``FRAMES``    none         none
``ERRORS``    none         none
``CLEAR``     returns 0    a 1 in bit 0 or 1 loads its counter with the count of the write's own cycle (0 or
                           1), a 1 in bit 2 sends a one-cycle clear to every engine, after which ``ITER_MAX``
                           reads 0 within 12 ``core_clk`` cycles unless an iteration ends in between, and a bit
                           written 0 has no effect
``ITER_MAX``  none         none
============  ===========  ===================================================================================

A block is dispatched only to an idle engine whose enable bit is 1.
A frame is counted once its last word has been transferred, and the counters follow the port by 5 ``core_clk``
cycles.
``ITER_MAX`` counts an iteration from the cycle of its first step to the cycle of its last, both included and
stalls included, so an iteration of T steps without stalls counts T (``doc/spec.rst``, section 4.2).
It stays at 65,535 if an iteration is longer.
The engines' maxima return to the register block along the spine, so ``ITER_MAX`` follows an engine by 2 to 5
``core_clk`` cycles.
``engine_busy`` bit e is 1 from the cycle engine e is chosen until the engine has sent the last word of its frame
into the spine, which can be a few cycles before that word leaves the port.
``descriptor_empty`` covers the descriptor FIFO and the descriptor that waits for an engine, and not the
codeblock skid buffer or a block that is still being streamed to its engine.
``STATUS`` bit 9 follows the port by up to 4 cycles.
Reads of the status bits and counters are a snapshot taken in one ``core_clk`` cycle during the access.

6.3 Accesses That Meet Core-side Updates
----------------------------------------

A register access and a core-side event can meet on one register in one cycle, and the outcomes are fixed.

* ``CLEAR`` of a counter in the cycle in which a frame is counted: the counter becomes 1, so no event is lost.
  The event that meets the clear is a frame transferred at the port 5 cycles earlier, and a frame transferred
  less than 5 cycles before the clear is counted after it.
* ``CLEAR`` of ``ITER_MAX``: the clear reaches the engines 3 to 6 cycles after the write, and an iteration that
  ends in the cycle in which it arrives at an engine is kept, so ``ITER_MAX`` then holds that iteration's length.
  An iteration that ends later is counted in full, including its cycles before the clear.
* ``CLEAR`` and a read of the same counter: the two are separate accesses of the port, so they never meet in the
  core.
  A read requested before the ``CLEAR`` returns the value before it.
  A read requested after the ``CLEAR`` returns the cleared value plus any events counted since, and this holds
  for ``ITER_MAX`` as well, because its clear has returned from every engine (12 cycles) before the next access
  reaches the core (20 cycles at the least).
* A write of ``CONTROL`` in the cycle in which the dispatcher chooses an engine: the choice uses the old value.
* A read of a counter or of ``STATUS`` in the cycle of an update: the read returns the value from before it.
  This is also the outcome for a status bit read in the cycle in which it is set, since no register is
  write-one-to-clear and every status bit is a live level.
* An access while the core is held in reset: it waits, with ``reg_ack`` low, and is performed on the reset values
  once the core leaves reset (section 7.1).

7. Resets
=========

7.1 Core Reset Alone
--------------------

Each reset must be held low for at least 32 cycles of its clock, with the clock running.
Every reset acts synchronously, and no register of the cluster has an asynchronous reset.
Each reset pin enters a synchronizer of its own clock that takes both of its edges, so the ports close and reopen
only at clock edges.
The ports stay closed until the reset has ended, and close at the edges that the table below gives.
Edges are counted from the assertion of the reset pin, the first rising edge after it being edge 1.
A port can still transfer at the edge given in the table and is closed from the cycle after it.
A reset edge inside the setup window of edge 1 can be taken one edge later, which gives the latest edge.

==============================================  =============  ======================  ===========
Output                                          Synchronizer   Last transfer at edge   At latest
==============================================  =============  ======================  ===========
``s_axis_cb_tready``, ``s_axis_desc_tready``    2 stages       2 of ``core_clk``       3
``m_axis_hd_tvalid``                            3 stages       3 of ``core_clk``       4
``reg_ack``                                     2 stages       2 of ``reg_clk``        3
==============================================  =============  ======================  ===========

The core reset then reaches the logic behind the ports in the order given in the table below, and each of these
edges is one later when the synchronizer resolves late.
The reset of the top logic follows the closing of the input ports by two cycles, so a beat taken at the last open
edge is discarded with the rest of the front end.

==========================================================  ============================  ========================
Registers                                                   Reset by                      First reset edge
==========================================================  ============================  ========================
request synchronizer of the register crossing               west core synchronizer        3
dispatcher, collector and register block                    top logic reset               5
engines 0 and 1, 2 and 3, 4 and 5, 6 and 7                  engine reset along the spine  8, 9, 10 and 11
==========================================================  ============================  ========================

The top logic reset clears the dispatcher's FIFO pointers and flags, descriptor assembly, engine claims, load
state and load-bus controls, the collector's grants, credits, output FIFO pointers, output valid, ``tlast`` and
frame events, and the register block's ``CONTROL``, ``FRAMES``, ``ERRORS``, clear pulse, access and acknowledge.
The engine reset clears the engine's pin registers of ``ld_valid``, ``hd_grant``, ``hd_credit``,
``ctl_stat_clear``, ``hd_req``, ``hd_valid`` and ``ctl_busy``, its block state, iteration control and
``ITER_MAX``, and the control registers of every engine unit.
Data registers (FIFO entries, descriptor fields, the output word, the crossing's command and read data) are not
reset, because they are always written before they are read.
The spine pipeline's registers have no reset either, and carry the reset values of their sources to the far pair
within 4 cycles, inside the top logic's hold below.

A core reset aborts every block of which the cluster has taken a descriptor beat or a codeblock beat before
its ports closed, and an aborted block gives no frame.
This covers blocks that are waiting, loading, decoding or reading out, and frames in the output FIFO.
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

The release of the reset is synchronized in the same way and is not delayed behind the ports.
The top logic is held in reset for 16 cycles after its synchronized reset ends, so that no request from before the
reset is left in the spine pipeline.
Counted from the rise of ``core_rst_n``, the first edge out of reset is edge 6 to 9 for the engines (in pairs,
as above) and edge 19 for the top logic.
``s_axis_cb_tready`` and ``s_axis_desc_tready`` rise after edge 19, so the first beat can be taken at edge 20.
Each of these moves one edge later if the synchronizer resolves the rise late.
``m_axis_hd_tvalid`` stays low until a frame is ready.

A register access that starts while the core is in reset, or that has not reached the core when the reset is
asserted, waits with ``reg_ack`` low.
The register port itself stays open, and the bridge holds the request until the core takes it.
The core starts the access at edge 19 counted from the rise of ``core_rst_n``, the first edge at which the top
logic is out of reset, and performs it on the reset values, so a write of ``CONTROL`` made during a core reset
leaves the written value, from edge 20.
An access that the core has performed completes with its result from before the reset if the bridge takes its
acknowledge before the reset clears it.
Otherwise it is performed once more after the reset, on the reset values, which can happen when the core performed
it within about one ``reg_clk`` period before the logic behind the ports is reset.
Either can occur, so a write of ``CONTROL`` made just before a core reset leaves the reset value (acknowledged
before the reset) or the written value (performed again after it).

7.2 Register Reset Alone
------------------------

``reg_ack`` closes as the table of section 7.1 gives, and the bridge's registers (request, acknowledge hold,
``reg_rdata`` and the acknowledge synchronizer) are reset at the following ``reg_clk`` edge.
``reg_rdata`` reads 0 from the reset until the next acknowledge.
The core side of the crossing is not reset, and decoding, the streams and the registers are not affected.
An access in progress is abandoned without an acknowledge.
The core performs it once if the bridge had raised its request, and not at all otherwise, and which of the two
applies cannot be seen at the port.
A write that has reached the core stays done.
The requester must lower ``reg_req`` while ``reg_rst_n`` is low, and may start a new access in the first ``reg_clk``
cycle after it has risen.
A request held high through the reset starts a new access at the third ``reg_clk`` edge after ``reg_rst_n``
rises, when the bridge has left reset.

The crossing is a four-phase handshake on levels.
The core performs an access when it sees the request high with its own acknowledge low, raises its acknowledge
after the access, and lowers it only when it sees the request low.
The bridge raises a new request only while its synchronized copy of the acknowledge is low.
A reset of either side returns that side's level to 0, and the other side sees a fall, which never starts an access.
The core lowers its acknowledge within 5 ``core_clk`` cycles of the fall of the request, long before the shortest
register reset ends, so an acknowledge left from before the reset is never taken for a new access.

When both resets are asserted together, each side is reset as in its own section, and an access in progress is
lost.

7.3 Power-up and Test Mode
--------------------------

At power-up both reset pins must be asserted, each under the rule of section 7.1, before the first transfer or
access.
With ``test_mode`` at 1 the reset synchronizers, the two-cycle delay of the top logic reset and the engines' own
reset stages are bypassed, so each reset pin closes its ports and resets the registers behind it directly.
The top logic's hold of 16 cycles and the engine reset stages along the spine (1 to 4 cycles) still apply.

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
