..
   ===========================================================================
   interface.rst -- ports, registers and behaviour at the boundary
   ===========================================================================

=====================================
Iliamna-MINV Interface Specification
=====================================

1 Overview
==========

Iliamna-MINV (``minv_top``) receives the regularized 8x8 Gram matrix of every
estimated tone of the 6 GHz radio, inverts it in one of eight lanes
(``minv_lane``) and returns the Hermitian inverse to the spatial equalizer on
request. All behaviour visible at the ports and registers is given here. The
arithmetic of the inverse is that of the Iliamna-MINV Reference Model, which
is bit-exact with the RTL.

The core runs on ``clk`` at 1.2 GHz. The AXI4-Lite slave runs on ``aclk``,
which is ``clk`` divided by two inside the block and is synchronous to it.
Every port except ``clk``, the two resets, ``test_mode`` and ``scan_en`` is
sampled or driven by a register. ``scan_en`` reaches the test enables of the
clock gates directly. The AXI4-Lite handshake outputs (ready and valid),
``s_axi_bresp``, ``s_axi_rresp`` and ``irq`` pass one gate after their
register. The gate forces them low while the AXI4-Lite reset is asserted.

2 Ports
=======

2.1 Top level
-------------

The ports of ``minv_top`` are listed below. Inputs are sampled and outputs
are driven on the rising edge of the clock given.

============================  =====  ======  =====  ==============================================
Port                          Dir    Width   Clock  Function
============================  =====  ======  =====  ==============================================
``clk``                       in     1       \-     core clock, 1.2 GHz
``rst_n``                     in     1       async  core reset, active low
``axi_rst_n``                 in     1       async  AXI4-Lite reset, active low
``aclk_phase``                out    1       clk    high in the ``clk`` cycle that ends on a
                                                     rising edge of ``aclk``
``gram_valid``                in     1       clk    Gram beat valid
``gram_ready``                out    1       clk    Gram beat accepted when both are high
``gram_data``                 in     96      clk    Gram beat
``gram_sof``                  in     1       clk    first beat of an update
``wreq_valid``                in     1       clk    weight request valid
``wreq_ready``                out    1       clk    weight request accepted when both are high
``wreq_tone``                 in     11      clk    tone index within the update
``wgt_valid``                 out    1       clk    weight beat valid
``wgt_data``                  out    192     clk    weight beat
``wgt_last``                  out    1       clk    fourth beat of a response
``wgt_ready_tone``            out    1       clk    the slot holds the inverse of the current
                                                     update
``s_axi_awvalid``             in     1       aclk   AXI4-Lite write address channel
``s_axi_awready``             out    1       aclk
``s_axi_awaddr``              in     12      aclk
``s_axi_wvalid``              in     1       aclk   AXI4-Lite write data channel
``s_axi_wready``              out    1       aclk
``s_axi_wdata``               in     32      aclk
``s_axi_wstrb``               in     4       aclk
``s_axi_bvalid``              out    1       aclk   AXI4-Lite write response channel
``s_axi_bready``              in     1       aclk
``s_axi_bresp``               out    2       aclk
``s_axi_arvalid``             in     1       aclk   AXI4-Lite read address channel
``s_axi_arready``             out    1       aclk
``s_axi_araddr``              in     12      aclk
``s_axi_rvalid``              out    1       aclk   AXI4-Lite read data channel
``s_axi_rready``              in     1       aclk
``s_axi_rdata``               out    32      aclk
``s_axi_rresp``               out    2       aclk
``irq``                       out    1       aclk   update done or error, level
``scan_en``                   in     1       clk    scan shift enable
``test_mode``                 in     1       \-     test mode, static
``scan_in``                   in     36      clk    scan chain inputs (chain 35 on ``aclk``)
``scan_out``                  out    36      clk    scan chain outputs (chain 35 on ``aclk``)
============================  =====  ======  =====  ==============================================

Scan chains 0 to 31 run through the lanes, four per lane (lane L holds
chains 4L to 4L+3). Each of these chains passes two registers of the top on
the way in and two on the way out. Chains 32 to 34 hold the ``clk`` registers
of the top, and chain 35 holds its ``aclk`` registers. The chains are
stitched by the implementation flow, and in the RTL ``scan_out`` bits 32 to
35 are driven low.

2.2 Lane partition
------------------

Each lane has the ports below, all on its spine edge and all on ``clk``.
Every input is captured by a register at the lane edge, and every output is
driven by one.

=====================  =====  ======  ==========================================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================================
``clk``                in     1       core clock
``rst_n``              in     1       synchronous reset, active low, from the top's reset stages
``ctl_clear``          in     1       one-cycle pulse that clears the saturation counter
``gram_valid``         in     1       Gram beat for this lane
``gram_beat``          in     3       beat index within the Gram, 0 to 7
``gram_data``          in     96      Gram beat
``gram_slot``          in     8       slot that the Gram is written to, valid with beat 0
``gram_parity``        in     1       update parity of the Gram, valid with beat 0
``gram_sof``           in     1       one-cycle pulse at the start of an update (section 5.3)
``gram_credit``        out    1       one-cycle pulse when the assembly register is free again
``wreq_valid``         in     1       weight request for this lane
``wreq_slot``          in     8       slot to read
``wgt_valid``          out    1       weight beat valid (all outputs below are 0 when it is low)
``wgt_data``           out    192     weight beat
``wgt_last``           out    1       fourth beat
``wgt_ready_tone``     out    1       slot state at the read (section 5.3)
``sts_idle``           out    1       no Gram queued, in assembly from its first beat, or in
                                      the pipeline
``sts_done``           out    1       one-cycle pulse when an inverse of a current Gram is
                                      written to the store
``sts_done_parity``    out    1       update parity of that inverse
``sts_sat_count``      out    16      saturation counter, saturating at 65535
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     4       scan chain inputs
``scan_out``           out    4       scan chain outputs, driven low in the RTL
=====================  =====  ======  ==========================================================

3 Data formats
==============

3.1 Gram and inverse word
-------------------------

A Gram and its inverse use the same 768-bit block-floating-point word. The
matrix value of entry (i, j) is its mantissa times 2 to the power of the
exponent. Both matrices are Hermitian, so only the upper triangle is held.
The fields of the word are given below.

==================  ================================================================
Bits                Field
==================  ================================================================
24n+11 : 24n        real part of off-diagonal entry n, two's complement, n = 0 to 27
24n+23 : 24n+12     imaginary part of off-diagonal entry n, two's complement
671 : 0             the 28 off-diagonal entries
682+11i : 672+11i   diagonal entry i (i = 0 to 7), unsigned
767 : 760           exponent, two's complement
==================  ================================================================

Off-diagonal entries are numbered row by row along the upper triangle. For
example, n = 0 is entry (0,1), n = 6 is (0,7), n = 7 is (1,2) and n = 27 is
(6,7). Entry (j, i) of the matrix is the conjugate of entry (i, j).

3.2 Beats
---------

A Gram arrives as eight 96-bit beats, and beat b carries word bits 96b+95
to 96b. A weight response leaves as four 192-bit beats, and beat b carries
word bits 192b+191 to 192b.

4 Gram link
===========

4.1 Transfers
-------------

A beat is transferred in each cycle in which ``gram_valid`` and
``gram_ready`` are both high. ``gram_ready`` does not depend on
``gram_valid`` in the same cycle. ``gram_sof`` is sampled with each
transferred beat and is ignored otherwise.

4.2 Update and tone count
-------------------------

A transferred beat with ``gram_sof`` high starts an update. It toggles the
update parity (0 after reset), restarts the Gram count at 0 and is beat 0 of
Gram 0. Each further group of eight beats is one Gram. Gram k of the update
is dealt to lane k mod 8 and written to slot k div 8 of that lane, so that
tone k of the update is read back at ``wreq_tone`` = k.

Special cases are handled as follows.

* A beat with ``gram_sof`` high that arrives while a Gram is partly received
  drops the partial Gram. It increments ``DROP_COUNT.partial`` and sets
  ``IRQ_STATUS.error``. It is counted when the ``gram_sof`` beat leaves the
  link buffer for its lane. The beat itself starts the new update.
* Gram k with k equal to or above the ``clk`` copy of ``TONES`` at the edge
  where its first beat is transferred is accepted and discarded. Each such
  Gram increments ``DROP_COUNT.excess`` and sets ``IRQ_STATUS.error`` once,
  when its first beat leaves the link buffer.
* Beats before the first ``gram_sof`` after a core reset are counted as an
  update of parity 0 that started at reset.
* A ``gram_sof`` inside a Gram that is already excess ends that Gram without
  a partial drop. Such a Gram counts once, as excess.

Grams of earlier updates that are still queued or being inverted when an
update starts are completed and written back, but they are stale. Their
inverses do not set the slot state (section 5.3) and do not count towards
the new update's completion (section 6.4).

4.3 Flow control
----------------

Beats are taken into a two-entry buffer at the north pins. ``gram_ready`` is
driven by a register and is high when the second entry of the buffer is
free. No transferred beat is therefore lost for want of space. ``gram_ready``
is low while the core is in reset and rises no later than 16 ``clk`` cycles
after the release of ``rst_n`` (section 7).

Beat 0 of Gram k waits in the buffer while the lane that Gram k is dealt to
has no credit. The buffer takes one more beat, and ``gram_ready`` is then low
from the edge at which that beat is transferred to the edge at which beat 0
leaves for its lane. A lane holds one credit, which is its assembly register.
A full assembly register is written to the store, and the credit returned,
only when no Gram of the same slot is queued or still being inverted in that
lane. This keeps a new Gram from overwriting a Gram or inverse of its slot
that is still in use. A lane also keeps its credit while eight of its Grams
are queued or being inverted, which happens only if it runs slower than the
link.
At full link rate (one beat every cycle) and with the lanes running at their
rated 64 cycles per tone, ``gram_ready`` stays high.

A beat that does not wait reaches the input register of its lane three cycles
after it is transferred.

5 Weight read
=============

5.1 Transfers
-------------

A request is transferred in each cycle in which ``wreq_valid`` and
``wreq_ready`` are both high. ``wreq_ready`` is low while the core is in
reset, low in the three cycles after a transferred request, and high
otherwise. At most one request is therefore taken in four cycles.

5.2 Response
------------

A request for tone k transferred at clock edge t produces ``wgt_valid`` high
from edge t+7 to edge t+10 exactly. The first beat is transferred at edge
t+8, eight cycles after the request. The latency is the same for every lane
and does not depend on Gram traffic. There is no back-pressure on this port.

The four beats carry the word of slot k div 8 of lane k mod 8 in beat order.
``wgt_last`` is high with the fourth beat, and ``wgt_ready_tone`` is constant
over the four. When ``wgt_valid`` is low, ``wgt_data``, ``wgt_last`` and
``wgt_ready_tone`` are 0.

5.3 Slot state
--------------

Each slot holds a state bit. The start of an update clears the state bit of
every slot in every lane, a Gram write clears the bit of its slot, and the
write of the inverse of a Gram of the current update sets it. A core reset
clears every bit. ``wgt_ready_tone`` is high when the bit is set, that is,
when the slot holds the inverse of a Gram of the current update.

The clear is ordered exactly against the requests. A request transferred at
the same edge as the ``gram_sof`` beat, or later, sees the clear, and a
request transferred earlier does not. The lanes receive the start of the
update on ``gram_sof`` two cycles after the beat is transferred, at least
one cycle before any beat of the new update. Data returned with
``wgt_ready_tone`` low is a Gram, an inverse of an earlier update, or, for a
slot never written since power-up, undefined.

5.4 Requests that meet a write
------------------------------

The store of a lane has one port and serves one access a cycle, in the order
weight read, inverse write, sequencer read and Gram write. A weight read
reaches the store three cycles after the request is transferred at the top,
and it is always served in that cycle.

When a weight read and a write of the same slot reach the store in the same
cycle, the read returns the old word and the old slot state. The write takes
effect in the next free cycle. A weight read that reaches the store after the
write returns the new word and state.

6 Registers
===========

6.1 Access
----------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data, and takes one
write and one read at a time. The write address and data can arrive in either
order or together, and the write takes effect at the edge where the later of
the two is transferred. ``s_axi_bvalid`` then rises in the next cycle. A read
returns ``s_axi_rvalid`` in the cycle after its address is transferred. A read
whose address is transferred at the same edge as a write takes effect returns
the value from before the write.

The low two address bits are ignored, and bytes whose ``s_axi_wstrb`` bit is
low are not written. A mapped address gets ``OKAY``. An address not in the
map below gets ``SLVERR`` (2'b10), reads 0 and writes nothing.

6.2 Register map
----------------

The registers are listed below. Bits not named read 0 and ignore writes.

======  ================  ======  ============  ==============================================
Offset  Name              Access  Reset         Fields
======  ================  ======  ============  ==============================================
0x000   ``ID``            RO      0x4D494E56    identification
0x004   ``STATUS``        RO      \-            [0] core in reset, [1] update in progress,
                                                [2] all lanes idle
0x008   ``TONES``         RW      0x000007C8    [11:0] tone count, 1992 at reset
0x00C   ``IRQ_ENABLE``    RW      0x00000000    [0] done, [1] error
0x010   ``IRQ_STATUS``    RW1C    0x00000000    [0] done, [1] error
0x014   ``DROP_COUNT``    RO      0x00000000    [15:0] partial Grams dropped, [31:16] excess
                                                Grams dropped, each saturating
0x018   ``UPDATE_COUNT``  RO      0x00000000    [15:0] updates done, wrapping
0x01C   ``CLEAR``         WO      \-            [0] a 1 clears ``DROP_COUNT`` and every
                                                lane's saturation counter
0x020   ``SAT_COUNT0``    RO      0x00000000    [15:0] saturation counter of lane 0
\...    \...              \...    \...          one register a lane, 4 bytes apart
0x03C   ``SAT_COUNT7``    RO      0x00000000    [15:0] saturation counter of lane 7
======  ================  ======  ============  ==============================================

A write of ``TONES`` is limited after its byte strobes are applied. The limit
applies to bits 11:0 after the strobes, so a write of 0x1000 stores 0. A value
above 2048 stores 2048, and a value of 0 drops every Gram. A bit of
``IRQ_STATUS`` is cleared by writing 1 to it, and ``CLEAR`` reads 0.

``STATUS[0]`` reads the core reset without the status crossing, so it is 1
from the edge at which the core enters reset (section 7.2) until the edge at
which it leaves it. ``STATUS[1]`` is set by the first beat of an update and
cleared when the update is done. ``STATUS[2]`` is set within 64 ``clk`` cycles of the last
inverse write. ``UPDATE_COUNT``, ``IRQ_STATUS`` and ``DROP_COUNT`` are
AXI4-Lite registers and follow the AXI4-Lite reset. Events from the core that
arrive while ``axi_rst_n`` is asserted are lost. The saturation counters are
held in the lanes and follow the core reset.

6.3 Settings and status between the clocks
------------------------------------------

``TONES`` is held in an ``aclk`` register and copied into a ``clk`` register
that the dispatcher uses. The copy is loaded in every cycle while the core is
in reset, so the core leaves reset with the value that ``TONES`` reads, and
once after each completed write of ``TONES``, within 4 ``clk`` cycles of the
write response. An AXI4-Lite reset never loads it. After an AXI4-Lite reset
alone, ``TONES`` reads its reset value while the core keeps the count it had,
until ``TONES`` is written or the core is reset. Status and events from the
core reach the ``aclk`` registers within 16 ``clk`` cycles.

6.4 Interrupt
-------------

``IRQ_STATUS.done`` is set once for each update, when the number of inverses
of current Grams written back since the update started is equal to or above
the ``clk`` copy of ``TONES``, at most 32 ``clk`` cycles after the last of them
is written.
``IRQ_STATUS.error`` is set by each dropped Gram. ``irq`` is high while any
bit of ``IRQ_STATUS`` is set with its ``IRQ_ENABLE`` bit, and is driven by a
register. A lane's saturation counter increments once for each tone in which
at least one pivot block was clamped (Iliamna-MINV Reference Model,
section 3.1).

7 Clocks and resets
===================

7.1 Clocks
----------

``aclk`` is made from ``clk`` by a divide-by-two register that runs whenever
``clk`` runs, through both resets, so that the ``aclk`` registers take every
reset on their own edges from any start state. In functional mode
``aclk_phase`` is 1 in the ``clk`` cycle before each rising edge of ``aclk``
and 0 in the others. Its register is on a scan chain, so it carries scan
data in shift. The SoC samples ``s_axi_`` ports and ``irq`` on ``aclk``,
which it builds from ``clk`` and ``aclk_phase``.

7.2 Resets
----------

Each reset is asynchronous at its pin and passes a two-stage synchronizer
into ``clk``, which runs in every mode, and one more register. Both its
assertion and its release are synchronized, so a reset takes effect at the
third or fourth ``clk`` edge after its pin changes. The ``aclk`` registers
take the AXI4-Lite reset from its ``clk`` synchronizer through one ``aclk``
register. AXI4-Lite outputs are gated with that register, one ``aclk`` edge
before the registers behind them are reset. Every register other than the
synchronizers is reset synchronously. The effect of each reset is given
below.

==============  ================================================================
Reset           Effect when asserted alone
==============  ================================================================
``rst_n``       The dispatcher, weight read path and lanes are reset.
                The core enters reset at the third or fourth ``clk`` edge
                after ``rst_n`` falls. ``gram_ready`` and ``wreq_ready`` are
                low from that edge, and transfers accepted before it are
                lost. Responses stop within 10 cycles of the fall. The
                AXI4-Lite slave stays up, reads ``STATUS[0]`` = 1 and keeps
                ``TONES`` and ``IRQ_ENABLE``. ``STATUS[1]`` is cleared.
``axi_rst_n``   The AXI4-Lite registers are reset on ``aclk``.
                ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
                ``s_axi_arready``, ``s_axi_rvalid`` and ``irq`` are low within
                6 ``clk`` cycles of the fall and stay low until the release. A
                transfer accepted before then may be lost. The core keeps
                running with the ``TONES`` value in its ``clk`` copy.
==============  ================================================================

The minimum length of each reset is 16 ``clk`` cycles, alone or together. It
covers the synchronizers (4 cycles), the registered stages that carry the
core reset to the lanes and through them (at most 7 cycles) and, for
``axi_rst_n``, two ``aclk`` edges. Both resets must be asserted together at
power-up.

After ``rst_n`` is released, ``gram_ready`` and ``wreq_ready`` rise within 16
cycles. After ``axi_rst_n`` is released, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` rise within 8 ``clk`` cycles. A
transfer offered from the first cycle after release is held by its valid
signal until it is accepted.

7.3 Test
--------

``test_mode`` bypasses the reset synchronizers, so that the resets follow
their pins. ``scan_en`` opens every clock gate and selects the scan path of
every scan register. The output registers are scan registers too, and while
``scan_en`` is high the ports carry scan data, also under reset. The divider
is not on a chain and keeps dividing in scan shift, when ``clk`` runs at
100 MHz and ``aclk`` at 50 MHz. Each chain holds registers of one clock
only. The scan registers of the library have an inverted output only, so
the data is inverted at every register of a chain.
