Linlithgow-MUD interface
========================

The detector takes channel estimates, received symbols and configuration
on one 64-bit AXI4-Stream slave and gives LLRs on one 64-bit AXI4-Stream
master. Both streams run on ``clk``. A beat is transferred on a rising edge
at which ``tvalid`` and ``tready`` are both high.

Ports
-----

.. table:: Ports

   ==================  =========  =====  ======  ============================================
   port                direction  width  edge    function
   ==================  =========  =====  ======  ============================================
   ``clk``             in         1      south   clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   ``rst_n``           in         1      south   reset, active low, asynchronous to ``clk``
   ``s_axis_tdata``    in         64     west    ingress beat
   ``s_axis_tvalid``   in         1      west    ingress beat valid
   ``s_axis_tlast``    in         1      west    last beat of a packet
   ``s_axis_tready``   out        1      west    ingress beat accepted
   ``m_axis_tdata``    out        64     east    LLR beat
   ``m_axis_tvalid``   out        1      east    LLR beat valid
   ``m_axis_tlast``    out        1      east    last beat of a subcarrier-symbol
   ``m_axis_tready``   in         1      east    LLR beat accepted
   ``packet_error``    out        1      south   a packet was dropped; sticky until reset
   ``scan_en``         in         1      south   scan shift enable, 0 in ``func``
   ``test_mode``       in         1      south   test mode, 0 in ``func``
   ``scan_in``         in         20     south   scan chain inputs
   ``scan_out``        out        20     south   scan chain outputs
   ==================  =========  =====  ======  ============================================

Every output is driven from a register. ``s_axis_tready`` may fall and
rise in any cycle, independent of ``s_axis_tvalid``. The master holds
``m_axis_tdata`` and ``m_axis_tlast`` while ``m_axis_tvalid`` is high and
``m_axis_tready`` low.

Packets
-------

A packet is a header beat followed by its payload, with ``s_axis_tlast`` on
its last beat. The header names the packet type and the channel slot, one of
eight resource-block entries of the channel store.

.. table:: Header beat

   ========  ======================================================
   bits      field
   ========  ======================================================
   [63:62]   type: 1 configuration, 2 channel, 3 symbols; 0 is malformed
   [61:59]   slot, 0 to 7
   [58:55]   symbol number (symbol packets)
   [54]      close flag (symbol packets)
   [15:0]    tag, returned with the LLRs (symbol packets)
   ========  ======================================================

Other header bits are ignored. A slot carries symbol numbers 0 to 13, but
14 and 15 are accepted and handled like any other.

.. table:: Packet lengths and payload

   =============  =====  ================================================================
   type           beats  payload
   =============  =====  ================================================================
   configuration  2      beat 1: ``[15:0]`` noise field ``N``, ``[16+2u+1:16+2u]`` modulation of user ``u``
   channel        129    beat ``1 + 32p + a``: pair ``p``, antenna ``a``
   symbols        17     beat ``1 + i``: antennas ``2i`` and ``2i + 1``
   =============  =====  ================================================================

Modulation codes are 0 for QPSK, 1 for 16-QAM and 2 for 64-QAM; code 3 is
malformed. Bits [63:62] of the configuration payload must be 0, and bits
[61:32] are ignored. The noise field gives the regularizer ``N x 2^8`` in
the units of the squared channel values, so ``N = 1024`` is a noise variance
of 1 for ``h = H x 2^9``.

.. table:: Channel beat

   ========  ===================================
   bits      field
   ========  ===================================
   [11:0]    I of user ``2p``, signed
   [23:12]   Q of user ``2p``
   [35:24]   I of user ``2p + 1``
   [47:36]   Q of user ``2p + 1``
   [61:48]   ignored
   [63:62]   0
   ========  ===================================

.. table:: Symbol beat

   ========  ===================================
   bits      field
   ========  ===================================
   [11:0]    I of antenna ``2i``, signed
   [23:12]   Q of antenna ``2i``
   [43:32]   I of antenna ``2i + 1``
   [55:44]   Q of antenna ``2i + 1``
   [63:62]   0
   others    ignored
   ========  ===================================

Channel and sample values are ``H x 2^9`` and ``Y x 2^8`` in natural
units, rounded to 12-bit signed integers.

LLR output
----------

Each subcarrier-symbol gives eight beats, user 0 first, with
``m_axis_tlast`` on the beat of user 7. Subcarrier-symbols leave in the
order in which their symbol packets arrived.

.. table:: LLR beat

   ========  ==============================================================
   bits      field
   ========  ==============================================================
   [35:0]    LLR of bit ``b`` at ``[6b+5:6b]``, 6-bit signed, zero past the modulation
   [37:36]   modulation code
   [40:38]   user
   [43:41]   slot
   [47:44]   symbol number
   [63:48]   tag of the symbol packet
   ========  ==============================================================

With ``m_axis_tready`` high, a group's first LLR beat leaves 1,028 cycles
after the group starts, and its other beats follow in the next cycles. A
group starts at the next frame end once the group ahead of it has run, any
Gram frame that goes ahead of it has run (64 cycles), its residual half is
loaded from its symbol buffer, its slot has no Gram or configuration job
waiting and the reciprocal of pair 0 of its slot is stored, and an output
buffer is free. A group that finds the lanes idle and the terms of its slot
stored starts 43 cycles after the last beat of its fourth symbol packet, or
of the one with the close flag, is taken, so that its first LLR beat leaves
1,071 cycles after that beat. The lengths of Gram and
configuration jobs are given in the specification (section Gram frame).

An LLR is the max-log value of equation 5 of the reference divided by 8,
rounded and saturated to -31 to 31. Its bit order is that of 3GPP TS 38.211,
section 5.1, and a positive value means that the bit is more likely 1. The
arithmetic is given in the specification and is bit-exact to
``model/mud_model.py``.

Groups
------

Symbol packets of one slot and symbol number are processed four at a time
as a group. A group opens at a symbol packet when no group is open, and
closes:

- after its fourth symbol packet,
- after a symbol packet with the close flag set,
- when a header arrives that is not a symbol packet of the open group's
  slot and symbol number. The group is closed before that header is judged,
  so a header never waits on a group that only it could close.

A symbol packet that is dropped neither counts toward a group nor closes
one with its close flag. Its header still closes an open group of another
slot or symbol number, as any header does.

A stream that pauses with a group open gives that group's LLRs only when
something closes it, so the last symbol packet before a pause carries the
close flag. A short group gives LLRs for its packets only.

Ordering and hazards
--------------------

The detector behaves as if packets were handled one at a time in arrival
order. The cases where requests meet on one slot or resource are these.

.. table:: Outcomes

   ==========================================  =====================================================
   case                                        outcome
   ==========================================  =====================================================
   channel or configuration packet for a slot  the packet waits at its header until every earlier
   still used by an earlier group              group of the slot has its last LLR in the output
                                               buffer; ``s_axis_tready`` falls once the header and
                                               at most four more beats are taken
   channel or configuration packet for a slot  taken without waiting; later groups of the slot use
   with a Gram or configuration job queued     the terms of the newest channel and configuration
   or running
   configuration after a channel packet        later groups of the slot use the new noise field and
                                               modulations, and the input does not wait
   configuration of a slot that is not loaded  the noise field and modulations are stored, and
                                               nothing is computed until a whole channel packet
                                               of the slot arrives
   groups of different slots                   processed in arrival order; a Gram frame of another
                                               slot may run between them, and a Gram or
                                               configuration job that waits for the term unit does
                                               not hold them up
   eight symbol buffers in use                 a symbol packet that opens a group waits at its
                                               header until a buffer is free; ``s_axis_tready``
                                               falls once the header and at most four more beats
                                               are taken
   job queue full: a group waits for an        the packet that adds a job waits after its last
   output buffer, and the next group and 15    beat until the waiting group starts;
   later groups or Gram or configuration       ``s_axis_tready`` falls once at most four more beats
   jobs queue behind it                        are taken
   output buffer full                          the next group does not start; no group stalls once
                                               started
   ``m_axis_tready`` low                       output waits; input continues until the symbol
                                               buffers fill
   symbol packet for a slot that is not        dropped whole, ``packet_error`` set
   loaded
   malformed packet                            dropped whole, ``packet_error`` set
   ==========================================  =====================================================

``packet_error`` rises at most 68 cycles after the beat that shows the
drop is taken, once every packet ahead of it has been taken and none of
them waits. A channel or configuration header that waits (see above) is
judged only when its wait ends, even when the packet is then dropped, and
the beats behind it after that. The parser takes one beat a cycle, but a
channel word waits while the lanes read their channel SRAMs (at most 8
cycles) and a symbol word while the sequencer loads a residual half (at
most 32 cycles a load).

A packet is malformed when its type is 0, when ``s_axis_tlast`` comes before
or after its last beat, or when a configuration packet carries modulation
code 3. A packet that is too long is dropped up to and including the beat
with ``s_axis_tlast``. A malformed channel packet leaves its slot unloaded,
even when the slot was loaded before it, so the words already written are
never used and later symbol packets of the slot are dropped until a whole
channel packet arrives. The slot keeps its noise field and modulations. A
configuration packet that is malformed changes nothing.

After reset every slot is unloaded, with noise field 0 and every user on
QPSK.

Reset
-----

``rst_n`` is asynchronous and active low. It takes effect at the third
rising edge of ``clk`` after it falls and must be held low for at least four
cycles with the clock running. A reset discards every packet and LLR in
flight, including beats accepted in the three cycles before it takes
effect, clears ``packet_error`` and unloads every slot. ``s_axis_tready``
and ``m_axis_tvalid`` are low while the reset is in effect and rise no
earlier than the first cycle after it ends, in which a transfer may take
place.

The stream sink must be reset together with the detector, because an
AXI4-Stream interface has one reset, ``ARESETn``, for both of its ends
(AMBA AXI4-Stream Protocol Specification, section Clock and reset). The sink
discards an LLR subcarrier-symbol whose beat with ``m_axis_tlast`` it has not
received.

A source that is reset with the detector starts again at a header beat. A
source that is not reset may finish the packet that the reset cut. The
detector takes the first beat after the reset as a header, and because
every payload beat carries 0 in bits [63:62], its type is 0. The fragment is
dropped as a malformed packet up to and including its beat with
``s_axis_tlast``, ``packet_error`` is set, and the next header is parsed as
usual. A continued fragment is never taken for a packet. The detector does
not check bits [63:62] of payload beats.
