Linlithgow-MUD detector specification
=====================================

The detector equalizes the uplink of 32 receive antennas and 8 users by MMSE
two-coordinate descent and writes 6-bit max-log LLRs. It is one flat ASAP7
hard macro, level ``mud``, top module ``mud_top``, clocked at 1.0 GHz.

Users are paired as (0,1), (2,3), (4,5) and (6,7). Each subcarrier-symbol
starts from a zero estimate and a residual equal to the received vector, and
runs four iterations of four pair steps. A pair step forms
``z = H_B^H r + G_B s_B``, solves ``s_B' = (1/gamma) adj(G_B + sigma2 I) z``,
and updates ``r = r - H_B (s_B' - s_B)`` over all 32 antennas before the next
pair starts. This is the algorithm of "Low-Complexity 2-Coordinates Descent
for Near-Optimal MMSE Soft-Output Massive MIMO Uplink Data Detection",
section III-B, equations 10 to 15. After the last step, a max-log demapper
forms the LLRs of equation 5 with the norm-based gain of the same section.
Constellations and bit labels are those of 3GPP TS 38.211, section 5.1.

The ports, packet formats and ordering rules are given in the interface
specification (``doc/interface.rst``).

Throughput
----------

A pair step needs 64 complex multiplies for the inner product and 64 for
the residual update. A subcarrier-symbol therefore needs 16 x 128 = 2,048,
less the 64 of the last update, which is never needed. Four lanes of two
complex multipliers give 8 a cycle, so a group of four subcarrier-symbols
takes 992 cycles, or 248 cycles each.

The carrier has 273 resource blocks, so nine of the 24 detectors carry 12.
Eight layers need a double-symbol DMRS (3GPP TS 38.211, section 6.4.1.1.3),
so a slot carries at most 12 data symbols. The busiest detector has
12 x 12 x 12 = 1,728 subcarrier-symbols in each 0.5 ms slot of 500,000
cycles, which allows 289 cycles each. Of the arrival orders in which no
channel or configuration packet waits for its slot, the worst is time
order, in which 12 resource blocks rotate through 8 channel slots and every
block's channel is loaded and its Gram frame run once a symbol. One block
and symbol is then three groups and one Gram frame, 3 x 992 + 64 = 3,040
cycles for 12 subcarrier-symbols, or 253.3 cycles each.

A channel or configuration packet sent for a slot whose groups have not
yet given their last LLR waits (interface specification, Outcomes), and
with the 8 channel slots such waits raise the figure when the headers of
eight blocks are sent together (design review, finding 27). Gram and configuration
jobs wait in a term queue of their own, so a job that waits for the term
unit never holds up a group of another slot. A Gram frame costs the lanes
64 cycles and a configuration costs them none, because its terms are
computed while groups run. A Gram job keeps the term unit busy for at most
about 700 cycles and a configuration job for at most about 680 (section
Gram frame), well within the 3,040 cycles of a block and symbol.

The sustained figure (``FIGURE cycles_per_re``) must not exceed 261, which
is the planned 256 plus 2%, both in the testbench's workload and in the
same loads sent with each configuration after its channel packet and with
the channel and configuration packets of three blocks sent together ahead
of their symbol packets. It is counted from the last output beat of the
first group to the last output beat of the stream, divided by the
subcarrier-symbols output in between.

LANES = 4 is the only size built. Two lanes would need 496 cycles a
subcarrier-symbol, and three do not divide 32 antennas.

Schedule
--------

Antenna ``a`` belongs to lane ``a mod 4`` at local index ``k = a div 4``
(0 to 7). Every lane holds eight antennas of every subcarrier.

A *pass* is eight cycles in which every lane handles its eight antennas of
one subcarrier, one antenna a cycle, reading one residual word and using
both complex multipliers. A *step* is one pair update for the four
subcarriers of a group, and is eight passes: inner products for
subcarriers A, B, C and D, then residual updates for A, B, C and D. A group
runs 16 steps, pairs 0, 1, 2, 3 in each of four iterations. The update
passes of the last step are never needed, so the next group's first inner
product passes take their place, and groups follow each other every 124
passes (992 cycles).

.. table:: Pass sequence of one step (cycle 0 is the first read of the step)

   ======  ===============  =========================================
   cycles  pass             lane work
   ======  ===============  =========================================
   0-7     inner product A  ``conj(h_1) r``, ``conj(h_2) r``, summed
   8-15    inner product B  as A
   16-23   inner product C  as A
   24-31   inner product D  as A
   32-39   update A         ``r -= h_1 d_1 + h_2 d_2``, written back
   40-47   update B         as A
   48-55   update C         as A
   56-63   update D         as A
   ======  ===============  =========================================

The step's eight channel words of a lane (antennas ``k`` = 0 to 7 of the
pair) are read from the channel SRAM during inner-product pass A, one a
cycle, and kept in the lane's channel word buffer for the other seven
passes. The channel SRAM is otherwise free for ingress writes, which wait
while the lane reads.

Pair loop
~~~~~~~~~

The pair loop runs from the last residual read of an inner-product pass to
the new delta of that subcarrier registered in every lane. The update pass
of the same subcarrier reads its first antenna 25 cycles later. The loop is
allowed 15 cycles. The remaining cycles cover the lane's read issue and
are not a reserve. The stages are below, counted from the cycle in which
the last residual read is issued (cycle 0). An assertion in the RTL checks
the bound on every pass.

.. table:: Pair loop stages

   ======  ===================================================================
   cycles  stage
   ======  ===================================================================
   1       residual SRAM read data registered in the lane as an operand
   2       partial products, 12 x 17 bits split at bit 9 of the residual
   3       complex products summed into the lane accumulators, sum closes
   4       lane sums registered at the reduction tree beside the solver
   5       four-lane sums
   6       ``z``, with ``G_B s_B`` formed during the pass
   7       ``z'``
   8-9     adjugate partial products of user 1, ``z'`` split into bytes, and ``w``
   10-11   scaling shift by ``p - 20``, round and saturate to ``v``
   12-13   partial products of ``v m``, then ``s_new`` and ``d``
   14      ``s_new`` and ``d`` of user 2
   15      deltas registered at every lane, new estimates stored
   ======  ===================================================================

From cycle 8 on, the two users of the pair share one set of adjugate,
scaling and rounding hardware. User 2 follows user 1 one cycle behind, and
the delta of user 1 waits a cycle for that of user 2.

Gram frame
~~~~~~~~~~

When a channel packet for a slot is complete, the sequencer runs one Gram
frame of 64 cycles for that slot between groups. In it each lane reads its
32 channel words of the slot, two cycles a word, and forms ``|h_1|^2``,
``|h_2|^2`` and ``conj(h_1) h_2`` for each pair. The reduction tree sums the
lanes, pair 0 first, and the term unit stores the bare Gram entries. The
term unit then computes, pair by pair, the determinant and its reciprocal,
and after all four reciprocals the demapper factors of the eight users. A
Gram frame can start in the free update half of a group's last step, so it
costs 64 cycles and not 96. A configuration packet for a loaded slot starts
the same computation from the stored Gram entries, with no Gram frame. A
configuration packet for a slot that is not loaded only stores the noise
field and modulations, since the slot has no Gram entries yet; the Gram
frame of its next channel packet uses them.

Gram and configuration jobs wait in the sequencer's term queue, and the
term unit runs one at a time. A slot has at most one waiting job. A later
job of the same slot is merged into it, because the waiting job reads the
noise field, the modulations and the channel words only when it starts. A
Gram job then takes the place of a configuration job, and the merged job
takes the age of the later one. The next job is the waiting job of the
slot of the group that starts next, or else the oldest waiting job. A
configuration job starts as soon as the term unit is idle. A Gram job
starts at the next frame end at which the term unit is idle, or at once
when the lanes are idle, and goes ahead of any group that waits there.

A group of a slot with a waiting job does not start. A group of a slot whose
terms are being computed starts only once the reciprocal of pair 0 is
stored. The term unit finishes each later pair's reciprocal before that
pair's first step.

The length of a job depends on its data, because a divide whose quotient
saturates ends after one cycle, and on the solver's term reads, which take
the terms SRAM first and stall the term unit for up to four cycles each.

.. table:: Term unit jobs, from ``term_start`` to the fall of ``term_busy``

   =============  =====================  ======================================================
   job            cycles                 ``term_ready[0]`` after ``term_start``
   =============  =====================  ======================================================
   Gram           308 to 644, and up to  at most 60 cycles, so within the Gram frame
                  56 more in stalls
   configuration  298 to 626, and up to  41 cycles, and up to four more for each term read
                  48 more in stalls      that meets it
   =============  =====================  ======================================================

The lower figures hold when every divide ends early, the upper ones when
none does. The testbench's cases gave 438 to 644 cycles for a Gram job and
498 to 633 for a configuration job.

The ingress holds a channel or configuration header only while its slot
has groups that have not yet given their last LLR. A job of the slot that is
running when such a packet is taken is followed by the job that the packet
queues, and no group uses the results of the first.

Numbers
-------

All arithmetic is on integers. Three functions are used, and the model and
the RTL each have one implementation of them.

``rnd(x, n)``
   ``x / 2^n`` rounded to nearest, ties away from zero. For ``n = 0`` it is
   ``x``.

``sat(x, w)``
   ``x`` clamped to ``[-(2^(w-1) - 1), 2^(w-1) - 1]``. The range is
   symmetric, so a negated value never overflows.

``divr(a, b)``
   ``floor((2a + b) / (2b))`` for ``a >= 0`` and ``b > 0``, the quotient
   rounded to nearest with ties up.

``rs(x, n, w)`` is ``sat(rnd(x, n), w)``. ``bitlen(x)`` is the number of
bits of a positive integer (``bitlen(1) = 1``).

Formats
~~~~~~~

Let ``H`` and ``Y`` be the channel and the received samples in natural
units. The ingress values are ``h = H x 2^9`` and ``y = Y x 2^8`` as 12-bit
signed I and Q. The samples are scaled one bit lower than the channel
because a sample sums eight users. Full scale is then about four standard
deviations of a sample at unit channel and symbol energy. The estimate ``s``
is held as ``s_true x 2^11``.

.. table:: Number formats

   ===================  ====================  =====================================
   quantity             width (bits)          scale
   ===================  ====================  =====================================
   ``h``                12 signed, I and Q    natural x 2^9
   ``y``                12 signed, I and Q    natural x 2^8
   residual ``r``       16 signed, I and Q    ``y`` x 4, initial value ``4 y``
   noise field ``N``    16 unsigned           regularizer ``sr = N x 2^8``
   ``g11``, ``g22``     29 unsigned           ``sum |h|^2`` over 32 antennas
   ``g12``              30 signed, I and Q    ``sum conj(h_1) h_2``
   ``z``                38 signed, I and Q    ``h r``
   ``z'``               24 signed             ``z`` shifted by the pair's ``e``
   ``A11``, ``A22``     18 signed             normalized adjugate diagonal
   ``B``                18 signed, I and Q    normalized adjugate off-diagonal
   ``gn``               34 signed             normalized determinant
   ``m``                18 unsigned           reciprocal mantissa
   ``p``                6 unsigned            ``bitlen(gn)``
   ``e``                4 unsigned            pair normalization shift
   ``w``                43 signed, I and Q    ``A z'``
   ``v``                26 signed, I and Q    ``w`` scaled by ``p``
   estimate ``s``       16 signed, I and Q    ``s_true x 2^11``
   delta ``d``          17 signed, I and Q    ``s_new - s_old``
   ``F``                16 unsigned           demapper scale
   ``R``                16 unsigned           demapper weight
   ``u``                16 signed             level units x 2^8
   ``D``                22 signed             distance difference
   LLR                  6 signed              ``L / 8``, -31 to 31
   ===================  ====================  =====================================

The widths were set from the model's statistics, which
``model/widths.py`` prints. It draws i.i.d. unit-variance channels and QAM
symbols at 0 to 30 dB in steps of 2 dB (SNR ``1 / sigma2``), quantizes
``h``, ``y`` and ``N`` as above, and gives the mean squared error of the
model's estimates next to that of floating-point two-coordinate descent with
four iterations, the same pairs and order and unquantized inputs. The error
of floating-point MMSE (equation 4 of the reference) is printed for
information only, because four iterations do not reach it at high SNR even
in floating point. The script also prints the share of clipped samples and
of saturated LLRs at each SNR, and the peak magnitude of each intermediate
against its width with the number of saturations, for these draws and for
full-scale inputs. With ``--check`` it fails when the model's error is more
than 0.5 dB above that of the floating-point descent at any SNR, or when an
intermediate that is not saturated by its formula exceeds its width.

Gram terms
~~~~~~~~~~

For pair ``t`` with users ``1 = 2t`` and ``2 = 2t + 1`` the Gram frame forms,
over all 32 antennas and at full width::

   g11 = sum(hr1^2 + hi1^2)          g22 = sum(hr2^2 + hi2^2)
   g12 = sum(conj(h1) h2)            (I: hr1 hr2 + hi1 hi2, Q: hr1 hi2 - hi1 hr2)

The term unit computes from the slot's noise field, with ``sr = N x 2^8``::

   c11 = g11 + sr        c22 = g22 + sr
   e   = max(0, bitlen(max(c11, c22)) - 16)      (e = 0 when both are 0)
   A11 = rnd(c22, e)     A22 = rnd(c11, e)
   B   = -rnd(g12, e)    (I and Q separately)
   gn  = A11 A22 - (BI^2 + BQ^2),  and gn = 1 if that is not positive
   p   = bitlen(gn)
   m   = min(2^18 - 1, divr(2^(p + 17), gn))

For each user ``u`` of the pair, with its modulation's ``K`` and ``Nm``
(QPSK 5793 and 2, 16-QAM 12953 and 10, 64-QAM 26545 and 42; ``K`` is
``sqrt(Nm) x 2^12`` rounded)::

   F = min(65535, divr(K (g_uu + sr), 2 g_uu)),   F = 65535 if g_uu = 0
   R = min(65535, divr(g_uu x 2^9, sr Nm)),       R = 65535 if sr = 0

A pair with a zero channel column and noise field 0 has ``gn = 0``, which
is clamped to 1, and gives a zero estimate for both of its users. The noise
field is 0 after reset, so a slot loaded without a configuration packet can
meet this case.

The solver recomputes ``A11``, ``A22`` and ``B`` from the stored bare
entries, the slot's current noise field and the stored ``e`` each time it
loads a pair, so no stored term but ``e``, ``p``, ``m``, ``F`` and ``R``
depends on the noise variance.

Pair step
~~~~~~~~~

For subcarrier ``j`` and pair ``t``, with ``s`` the pair's estimates before
the step (zero in the first iteration)::

   q  = sum over 32 antennas of conj(h_u) r          (full width, u = 1, 2)
   z1 = q1 + rnd(g11 s1 + g12 s2, 10)
   z2 = q2 + rnd(conj(g12) s1 + g22 s2, 10)          (I and Q each rounded)
   z' = rs(z, e, 24)
   w1 = A11 z1' + B z2'
   w2 = conj(B) z1' + A22 z2'
   v  = rs(w, p - 20, 26)           if p >= 20
   v  = sat(w x 2^(20 - p), 26)     if p < 20
   s_new = rs(v m, 27, 16)
   d  = s_new - s

The residual update of every antenna is::

   r = sat(r - rnd(h1 d1 + h2 d2, 10), 16)             (I and Q each)

Complex products are formed in full: the I part of ``a b`` is
``aI bI - aQ bQ`` and its Q part ``aI bQ + aQ bI``; each rounding applies to
the whole sum shown.

Demapper
~~~~~~~~

The demapper uses the final estimate ``s`` of each user and its ``F`` and
``R``::

   u = rs(sI F, 14, 16) and rs(sQ F, 14, 16)

The I value carries bits 0, 2 and 4 of the user's symbol and the Q value
bits 1, 3 and 5. For each bit, ``l0`` is the level nearest to ``u / 256``
among those whose label has the bit at 0, and ``l1`` likewise for 1. The
levels are the integers of 3GPP TS 38.211, section 5.1, before
normalization.

.. table:: Levels of one dimension and their bits

   ==========  ================  ============================================
   modulation  bits              level
   ==========  ================  ============================================
   QPSK        b0                ``1 - 2 b0``
   16-QAM      b0, b2            ``(1 - 2 b0)(2 - (1 - 2 b2))``
   64-QAM      b0, b2, b4        ``(1 - 2 b0)(4 - (1 - 2 b2)(2 - (1 - 2 b4)))``
   ==========  ================  ============================================

Then::

   D   = (l1 - l0)(2u - 256 (l0 + l1))
   LLR = rs(R D, 20, 6)

``D`` is the difference of the squared distances, so a tie between two
levels of one subset does not change it. The LLR is ``L / 8``, where ``L``
is the max-log value of equation 5 of the reference. A positive LLR means
that the bit is more likely 1, as in that equation.

Memories
--------

.. table:: Memories

   ============  =======================  ========  =====  ==============================
   use           macro                    ports     count  contents
   ============  =======================  ========  =====  ==============================
   channel       ``fakeram_256x64``       1RW       4      8 slots x 4 pairs x 8 antennas
   residual      ``fakeregfile_64x64``    1R1W      4      2 halves x 4 subcarriers x 8
   symbols       ``fakeram_256x128``      1RW       1      8 buffers x 4 subcarriers x 8
   terms         ``fakeram7_128x64``      1RW       1      8 slots x 4 pairs x 4 words
   ============  =======================  ========  =====  ==============================

Read data is taken from the macro output in the cycle after the read and
registered there. A single-port macro never sees a read and a write in one
cycle, and the residual macro never reads and writes one address in one
cycle. The shipped model of ``fakeregfile_64x64`` does not match its LEF
pins and that of ``fakeram7_128x64`` is an empty stub, so the project has its
own models of all four. Their Liberty files are
typical only, so timing derates them by 10% and every figure that rests on
them is an estimate.

.. table:: Word layouts

   ==========  ==========================  =====================================================
   memory      address                     word
   ==========  ==========================  =====================================================
   channel     ``slot*32 + pair*8 + k``    ``[11:0]`` h1 I, ``[23:12]`` h1 Q, ``[35:24]`` h2 I, ``[47:36]`` h2 Q
   residual    ``half*32 + sub*8 + k``     ``[15:0]`` r I, ``[31:16]`` r Q
   symbols     ``buf*32 + sub*8 + k``      lane ``l`` at ``[24l+11:24l]`` I and ``[24l+23:24l+12]`` Q; ``[111:96]`` of word 0 is the tag
   terms       ``slot*16 + pair*4 + n``    n = 0: ``[28:0]`` g11, ``[57:29]`` g22
                                           n = 1: ``[29:0]`` g12 I, ``[59:30]`` g12 Q
                                           n = 2: ``[17:0]`` m, ``[23:18]`` p, ``[27:24]`` e
                                           n = 3: ``[15:0]`` F1, ``[31:16]`` R1, ``[47:32]`` F2, ``[63:48]`` R2
   ==========  ==========================  =====================================================

Each macro sits behind a wrapper whose ports are given below. Read data
appears on ``rdata`` in the cycle after the read, straight from the macro.

.. table:: Wrappers

   ===================  ========================  ===========================================================
   wrapper              macro                     ports
   ===================  ========================  ===========================================================
   ``mud_sram_chan``    ``fakeram_256x64``        ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   ``mud_sram_resid``   ``fakeregfile_64x64``     ``clk``, ``rd_en``, ``rd_addr[5:0]``, ``rd_data[63:0]``, ``wr_en``, ``wr_addr[5:0]``, ``wr_data[63:0]``
   ``mud_sram_sym``     ``fakeram_256x128``       ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   ``mud_sram_terms``   ``fakeram7_128x64``       ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   ===================  ========================  ===========================================================

Unused bits are written as zero. A group's residual half is loaded from its
symbol buffer before the group starts, as ``r = 4 y``. Places of a short
group are loaded as zero and give no output.

Units
-----

.. table:: Modules

   =====================  ===================================================================
   module                 function
   =====================  ===================================================================
   ``mud_top``            ports, unit instances, reset distribution
   ``mud_ingress``        AXI4-Stream slave, packet parsing, symbol buffers, channel writes,
                          slot configuration, job queue, back-pressure
   ``mud_seq``            group admission, term queue, residual loading, pass and Gram frame
                          schedule
   ``mud_lane``           channel and residual SRAMs, channel word buffer, two complex
                          multipliers, accumulation, residual update
   ``mud_reduce``         four-lane sums at full width
   ``mud_solver``         ``G_B s_B``, adjugate multiply, reciprocal scaling, estimate store,
                          delta broadcast
   ``mud_terms``          terms SRAM, Gram entries, determinant, reciprocal, demapper factors
   ``mud_demap``          scaled estimate and max-log LLRs
   ``mud_egress``         output buffer of two groups, AXI4-Stream master
   ``mud_sram_*``         wrappers of the four macros
   ``mud_clock_gate``     wrapper of the ICG cell
   ``mud_reset_sync``     reset synchronizer and test bypass
   =====================  ===================================================================

Unit boundaries
~~~~~~~~~~~~~~~

Signals between units are driven from registers. Each unit takes the
synchronized reset from ``mud_top`` and registers it once more.

.. table:: Ingress to sequencer

   ========================  =====  ====  ==========================================================
   signal                    width  from  meaning
   ========================  =====  ====  ==========================================================
   ``job_valid``             1      ing   head of the job queue is valid
   ``job_ready``             1      seq   head taken in this cycle
   ``job_kind``              2      ing   0 group, 1 Gram frame, 2 configuration
   ``job_slot``              3      ing   channel slot
   ``job_buffer``            3      ing   symbol buffer of a group
   ``job_count``             3      ing   subcarriers in a group, 1 to 4
   ``job_symbol``            4      ing   symbol number of a group
   ``load_valid``            1      ing   head of the load queue, the groups in job order
   ``load_ready``            1      seq   head taken in this cycle
   ``load_buffer``           3      ing   symbol buffer of the group to load
   ``load_count``            3      ing   subcarriers in that group
   ``sym_rd_en``             1      seq   symbol SRAM read; has priority over ingress writes
   ``sym_rd_addr``           8      seq   symbol SRAM address
   ``sym_rd_data``           128    ing   read data, registered, two cycles after ``sym_rd_en``
   ``buffer_free``           1      seq   the oldest loaded symbol buffer is free; buffers free in order
   ``chan_busy``             1      seq   the lanes read their channel SRAMs in this cycle
   ``chan_wr_valid``         1      ing   channel write pending; taken when ``chan_busy`` is low
   ``chan_wr_lane``          2      ing   lane of the write
   ``chan_wr_addr``          8      ing   channel SRAM address
   ``chan_wr_data``          48     ing   channel word
   ``cfg_noise``             128    ing   noise field ``N`` of slot ``i`` at ``[16i+15:16i]``
   ``cfg_mod``               128    ing   modulation of slot ``i`` user ``u`` at ``[16i+2u+1:16i+2u]``
   ``group_release``         1      egr   a group's last LLR is in the output buffer
   ``group_release_slot``    3      egr   its slot
   ========================  =====  ====  ==========================================================

.. table:: Sequencer, term unit, solver, demapper and egress

   =====================  =====  ======  ====================================================
   signal                 width  from    meaning
   =====================  =====  ======  ====================================================
   ``term_start``         1      seq     start a job of the term unit
   ``term_kind``          1      seq     0 Gram frame, 1 configuration
   ``term_slot``          3      seq     slot of the job
   ``term_busy``          1      term    a job is in progress
   ``term_ready``         4      term    reciprocal of pair ``t`` of the job's slot is stored
   ``gram_valid``         1      reduce  one pair's Gram sums, pair 0 first
   ``gram_g11/g22``       29     reduce  full-width diagonal sums
   ``gram_g12``           2x30   reduce  full-width off-diagonal sum, I and Q
   ``ld_req``             1      solver  terms SRAM read, priority over the term unit
   ``ld_addr``            7      solver  terms SRAM address
   ``ld_data``            64     term    read data, registered, two cycles after ``ld_req``
   ``out_free``           1      egr     an output group buffer is free
   ``grp_admit``          1      seq     a group starts; buffers are taken alternately from 0
   ``grp_slot/symbol``    3+4    seq     the group's slot and symbol number
   ``grp_count``          3      seq     subcarriers in the group
   ``grp_tags``           64     seq     tag of subcarrier ``j`` at ``[16j+15:16j]``
   ``dm_valid``           1      solver  final estimates of one pair and subcarrier
   ``dm_buffer``          1      solver  output buffer of the group
   ``dm_slot/sub/pair``   3+2+2  solver  position
   ``dm_s1``, ``dm_s2``   2x32   solver  estimates, ``[15:0]`` I and ``[31:16]`` Q
   ``dm_terms``           64     solver  word 3 of the pair's terms
   ``llr_valid``          1      demap   one user's LLRs
   ``llr_buffer/sub``     1+2    demap   position in the output buffer
   ``llr_user``           3      demap   user
   ``llr_bits``           36     demap   LLR of bit ``b`` at ``[6b+5:6b]``, zero past the modulation
   ``llr_mod``            2      demap   modulation code
   =====================  =====  ======  ====================================================

``dm_valid`` pulses are at least eight cycles apart. The egress counts 32
LLR writes for a group, stores those of subcarriers below the group's count,
and then releases the slot.

Pass control
~~~~~~~~~~~~

The sequencer drives the lanes, the reduction tree and the solver with one
pass command a cycle. Each unit registers the command once and acts on it at
a fixed latency. There is no handshake, so the latencies below are part of
the design. Cycle ``T`` is the cycle in which a command is on the ``pass_*``
outputs of the sequencer.

.. table:: Pass command, from the sequencer

   ===================  =====  ===============================================================
   signal               width  meaning
   ===================  =====  ===============================================================
   ``pass_valid``       1      a command in this cycle
   ``pass_kind``        2      0 inner product, 1 update, 2 first and 3 second cycle of a
                               Gram word
   ``pass_first``       1      first command of a lane sum (antenna 0 of an inner-product
                               pass, or kind 2 of a pair's first word in a Gram frame)
   ``pass_last``        1      last command of a lane sum
   ``pass_chan_read``   1      the lanes read channel word ``slot*32 + pair*8 + antenna``
   ``pass_slot``        3      channel slot
   ``pass_pair``        2      pair
   ``pass_half``        1      residual half
   ``pass_sub``         2      subcarrier
   ``pass_antenna``     3      local antenna ``k``
   ``pass_iteration``   2      iteration of the step
   ``pass_buffer``      1      output buffer of the group
   ===================  =====  ===============================================================

.. table:: Pass datapath

   ===============================  =====  ======  ================================================
   signal                           width  from    meaning
   ===============================  =====  ======  ================================================
   ``fill_valid``                   1      seq     residual fill word for all four lanes
   ``fill_addr``                    6      seq     residual address ``half*32 + sub*8 + k``
   ``fill_data``                    96     seq     bits ``[95:0]`` of the symbol word, zero for
                                                   an empty place
   ``lane_acc1``, ``lane_acc2``     2x62   lane    sums of the two multipliers, ``[30:0]`` I and
                                                   ``[61:31]`` Q
   ``sum_valid``                    1      reduce  four-lane sums of an inner-product pass
   ``sum_q1``, ``sum_q2``           2x66   reduce  ``q1`` and ``q2``, ``[32:0]`` I and ``[65:33]`` Q
   ``delta_valid``                  1      solver  deltas of one subcarrier
   ``delta_sub``                    2      solver  subcarrier
   ``delta_d1``, ``delta_d2``       2x34   solver  ``d1`` and ``d2``, ``[16:0]`` I and ``[33:17]`` Q
   ===============================  =====  ======  ================================================

.. table:: Fixed latencies

   ==========  ===============================================================================
   cycle       event
   ==========  ===============================================================================
   ``T+1``     residual read of an inner-product or update command, channel read of a
               command with ``pass_chan_read``, and ``chan_busy`` high for it
   ``T+5``     lane sums of a command with ``pass_last`` hold their final value
   ``T+6``     residual write of an update command
   ``T+7``     ``sum_valid`` or ``gram_valid`` of a command with ``pass_last``
   ``T+16``    ``delta_valid`` of the last command of an inner-product pass, and ``dm_valid``
               in the last iteration, registered by the lanes at the end of the cycle
   ``F+1``     residual write of the fill word on ``fill_*`` in cycle ``F``
   ``S+2``     ``ld_req`` of word 0 of a first-iteration step whose first command is in
               cycle ``S``, with words 1 to 3 in the next three cycles
   ``U+2``     ``ld_req`` of word 0 of the next step, read in the same way when that step is
               not in the first iteration, where ``U`` is the first update command
   ==========  ===============================================================================

A step is 64 commands, the inner-product passes of subcarriers 0 to 3 and
then their update passes, each over antennas 0 to 7. The last step of a
group has the inner-product passes only, and the next group or Gram frame
starts in the cycle after its last command. A Gram frame is 64 commands.
Word ``n`` of the slot (pair ``n div 8``, antenna ``n mod 8``) is read by
command ``2n`` of kind 2 and used again by command ``2n+1`` of kind 3. Kind 2
adds ``conj(h1) h2`` to the first lane sum and ``|h2|^2`` to the I half of
the second. Kind 3 adds ``|h1|^2`` to the Q half of the second, so the
reduction tree gives ``gram_g11`` from the Q half of ``q2``, ``gram_g22``
from its I half, and ``gram_g12`` from ``q1`` with I at ``[29:0]`` and Q at
``[59:30]``.

A lane takes a channel write in a cycle with ``chan_busy`` low and writes it
to its channel SRAM in the next cycle in which it does not read. The
sequencer gives no fill word in cycle ``T+5`` of an update command, so that
fill and update writes never meet. It fills a half only while no group
reads it, and it starts a group only after the last fill word of its half.

The sequencer treats the term unit as busy in the three cycles from
``term_start`` on, so ``term_busy`` must rise within that time. It ignores
``term_ready`` in those cycles, because ``term_ready`` still belongs to the
job before until ``term_busy`` rises. While the
term unit works on the slot of a step, ``term_ready[t]`` must be set by
cycle ``S`` of the first-iteration step of pair ``t``. The demapper factors
must be stored, and the job finished, when the terms of step 12 are read at
``U+2`` of step 11. The solver uses zero for the estimates in the first
iteration and keeps the estimates of four subcarriers and eight users
between steps.

Reset
-----

``rst_n`` passes a two-flop synchronizer, and each unit registers the
result once more, so the reset takes effect at the third rising edge after
``rst_n`` falls and ends at the third after it rises. ``rst_n`` must be held
low for at least four cycles with the clock running. Every register is
reset synchronously, because ASAP7 scan flops have no asynchronous reset.
The port handshake registers (``s_axis_tready``, ``m_axis_tvalid``) are
reset from the synchronizer output, one edge ahead of the logic behind them,
so they are low in every cycle in which that logic is in reset and no port
accepts a transfer that the reset would lose. A reset discards every packet and result in
flight, including beats accepted in the three cycles before it takes
effect. In ``test_mode`` the raw ``rst_n`` replaces the synchronized reset.

Synthesis
---------

The design is synthesized flat. Each lane keeps its own registers: the
flops of every lane are marked to be kept before the first merge and again
after the register arrays are mapped to flops, so that no flop of one lane
drives another lane in a separate quadrant. Without this, synthesis shared
the equal delay registers of lanes 0, 2 and 3 with lane 1 (816 bits).
Every gate that carries a synchronous reset, at a flop's input or in a
clock gate's enable, is mapped in a run of its own after the rest of the
logic, so that the reset stays a gate at the flop and cannot be folded
into terms of the flop's own output, which a four-state simulation of the
netlist could not resolve.

Carry chains are mapped as Han-Carlson prefix trees, which have half the
prefix cells of Kogge-Stone trees for one more logic level. With
Kogge-Stone trees the netlist of RTL 8151484 had 20,667 um2 of cells and
took 55.64% of the core at the floorplan, outside the band below.

Every unit keeps its own reset register, and the sequencer's issue index
is not merged with the symbol read address that repeats it. Register
arrays outside the lanes become one flop per word before any memory pass,
no register is folded into an array's read port, and the flops are named
again after the last cleanup, so that every flop keeps the name of its RTL
register. Merged or renamed flops had left the flat RTL proof without
partners for thousands of registers (``runs/r15-rtl-proof.rst``).

The lanes' two-element register arrays (``operand_h_q``, ``operand_x_q``,
``partial_low_q``, ``partial_high_q``, ``acc_i_q`` and ``acc_q_q``) are
still packed by the memory pass into one word per array, so the flops of
element 1 are named as the upper bits of element 0. The final stage of the
flow gives them the RTL's names (``flow/final.tcl``). The proof had paired
them on the synthesized netlist, but not on r18's tree database, where
1,192 such flops were left without a partner; renamed, that database
passed the proof (``runs/r18-closing-run.rst``).

Clock gating and scan
---------------------

Registers with an enable are clock gated by ``ICGx1`` cells that synthesis
inserts, one gate for every enable that drives at least four flops.
Narrower registers keep their enable as a multiplexer, because a gate
would cost more area than it saves. A register with a synchronous reset takes a gate whose enable
includes that reset, because otherwise a reset with the enable low would not
reach it. Synthesis ties the gates' test enable low, and the flow connects
it to ``scan_en``. One gate of synthesis can clock several hundred flops
spread over half the die, so the clock tree stage clones every gate once
for each leaf cluster of its flops (see Clock tree). A clone takes the same
enable and test enable nets as the gate it copies, so the clones of one
gate open and close together. After placement every flop joins one of 20 chains,
balanced to within one flop and stitched by location, from ``scan_in[i]`` to
``scan_out[i]``. The chains invert through ``SDFH`` cells.

Floorplan
---------

The outline is a 3:2 rectangle with its long side horizontal, sized for 53%
utilization, counted as standard cells with scan flops, taps and macros
over the core. It was derived from the first full-size synthesis and is
fixed at RTL freeze. Until then the utilization at the floorplan must stay
within 2 points of 53%. The core is inset 2.16 um (eight rows) on every
side.

.. table:: Outline

   ===========================================  ==================
   quantity                                     value
   ===========================================  ==================
   cells after synthesis, macros aside          156,248
   flops among them (``DFFHQNx1``)              17,181
   standard cell area after synthesis           19,475 um2
   scan flops, 17,181 x 0.0729 um2              1,252 um2
   taps and end caps, 6,939 x 0.0292 um2        202 um2
   macros                                       5,511 um2
   total                                        26,440 um2
   core at 53%                                  49,888 um2
   nearest core on the row and site grid        274.32 x 181.44 um
   die                                          278.64 x 185.76 um
   utilization at the floorplan                 53.1%
   ===========================================  ==================

The synthesized size is about three times the 50,000 cells first planned,
and the planned size is corrected to it: the size setting is 150,000 cells.
The partial products of the lanes' 32 multipliers and of the solver's
multipliers account for most of the cells, and every multiplier stage is
registered. The logic cells, 149,567 without buffers and ties at the first
full-size synthesis, stay below the sign-off bar of 1.5 times that setting
(225,000), which leaves room for fixes that add registers or gates.

Data flows from west to east. The ingress pins sit at the middle of the west
edge, a strip of 12 um is left along it for the ingress registers, and the
symbol SRAM stands just east of that strip. The solver and the reduction
tree take the middle of the die. Each lane's channel SRAM and residual SRAM
stand side by side against the north edge (lanes 0 and 1) or the south edge
(lanes 2 and 3), upright, with the residual SRAM nearer the vertical center
line and 36 um from it. The SRAM pins are all on one side, so the macros of
the western half are mirrored about the vertical axis and every lane's pins
face the center line. The terms SRAM stands at the middle of the north edge.

.. table:: Macros

   ==================  =========================  ================  ===========
   use                 macro                      lower left (um)   orientation
   ==================  =========================  ================  ===========
   lane 0 channel      ``fakeram_256x64``         72.25, 141.60     ``MY``
   lane 0 residual     ``fakeregfile_64x64``      94.99, 155.57     ``MY``
   lane 1 channel      ``fakeram_256x64``         189.70, 141.60    ``R0``
   lane 1 residual     ``fakeregfile_64x64``      175.34, 155.57    ``R0``
   lane 2 channel      ``fakeram_256x64``         72.25, 2.16       ``MY``
   lane 2 residual     ``fakeregfile_64x64``      94.99, 2.16       ``MY``
   lane 3 channel      ``fakeram_256x64``         189.70, 2.16      ``R0``
   lane 3 residual     ``fakeregfile_64x64``      175.34, 2.16      ``R0``
   terms               ``fakeram7_128x64``        130.95, 162.00    ``R0``
   symbols             ``fakeram_256x128``        14.15, 50.88      ``MY``
   ==================  =========================  ================  ===========

Macros are placed flush with the core edge, so that no row too short for a
tap remains beside them, on the site grid in x and with their pins on M4
tracks. They obstruct M1 to M4 only. No row lies within 1.08 um of a macro,
and a channel narrower than 12 um between two macros (the 6 um between a
lane's two SRAMs) carries a soft placement blockage, which keeps logic out
but lets repair buffers in.

.. table:: Pins

   ===================================  ======  ================================
   ports                                edge    place
   ===================================  ======  ================================
   ``s_axis_*``                         west    middle, in bit order
   ``m_axis_*``                         east    middle, in bit order
   ``clk``                              south   3.2 um from the southwest corner
   ``rst_n``, ``packet_error``          south   at a tenth of the width
   ``scan_in``                          south   west half, in bit order
   ``scan_en``, ``test_mode``           south   middle
   ``scan_out``                         south   east half, in bit order
   ===================================  ======  ================================

Pins on the west and east edges are on M4, those on the south edge on M5,
0.48 um apart at least.

The power grid has M1 and M2 rails on every row and one mesh of horizontal
M8 and vertical M9 straps over the whole core, SRAMs included. The M9
straps are the block's supply pins. Signals use M2 to M7, and M8 and M9
carry the supplies only.

.. table:: Power grid

   ==============  ==========  ==========  =====================  ==============
   shapes          direction   width (um)  VDD to VSS, edge (um)  pitch (um)
   ==============  ==========  ==========  =====================  ==============
   M1, M2 rails    horizontal  0.018       one row                0.54
   M8 straps       horizontal  0.144       0.396                  2.7
   M9 straps       vertical    0.8         0.5                    2.6
   M5 over SRAMs   vertical    0.12        0.96                   2.16
   ==============  ==========  ==========  =====================  ==============

Each rail reaches every M9 strap of its net that crosses it through a via
stack from M2 to M9, at most two cuts wide at a cut pitch of 0.114 um, so
that M3 to M7 stay free for signals. The M8 straps join the rails through
M9 only. Each runs midway between two rails, where a width of 0.144 um
leaves 0.043 um to the 0.04 um tall M8 pads of the stacks on either side,
above the 0.04 um spacing that M8 needs. A wider strap would cover rails
and block their stacks. Every crossing of an M8 and an M9 strap of one net
carries a via array at a cut pitch of 0.114 um. Over each SRAM, the M5
straps join its M4 supply stripes to the M8 straps of the mesh, through
arrays of at most two rows at a cut pitch of 0.078 um, which keep the V6
cuts 45 nm apart and the M6 pads below the 0.64 um that M6 allows.

After global placement, a register whose D pin lies 20 um or more from
the cell that drives it is moved onto that cell when the path into the
register has less than 50 ps of setup slack at SS on the placement
estimate and the path out of it has at least 100 ps more. Without the
move, the placer pulls a multiplier's product register toward the adder
behind it, where most pins of its nets lie, and the long wire
lies on the path with less slack. Legalization then places each moved
register beside its driver.

As built in run r35 (``runs/r35-hold-margin.rst``), with the netlist of
152,320 cells and 18,040 flops: utilization 53.25% at the floorplan and 57%
after global route, the macros at the places above, and the grid as in
the table. Every check of ``make check-floorplan`` passes.

The chains are stitched after the registers have been moved. The flops are
sorted by x and cut into 20 vertical strips of equal count, to within one
flop. Chain ``i`` takes strip ``i`` from the west, enters it from
``scan_in[i]``, runs north through the western half of the strip and south
through the eastern half, and leaves at ``scan_out[i]``. The last flop of
a chain is never the first stage of the reset synchronizer.

Clock tree
----------

The clock enters on the south edge near the southwest corner. The trunk
runs from the pin to the root buffer nearest the die center, through
``BUFx24`` cells spaced evenly on the line between the two and at most
80 um apart, the first beside the pin. Every register lies the same number
of stages from the pin, except behind a leaf gate that the tree builder
feeds from one level higher, and no delay buffers balance one branch
against another. Every clock buffer and leaf gate is SLVT. The port
budgets of the constraints count from the mean clock arrival at the
registers, so the insertion delay is not charged to the ports, and the
top's tree balances its own flops to that mean. Leakage recovery leaves the
clock cells SLVT, and they count in the Vt mix.

The leaf stage is built first. The flops of each clock gate are cut into
clusters of at most 20 flops within a box of 40 um in width plus height,
and each cluster takes a clone of the gate (``ICGx5``) at its centroid. The
ungated registers are cut in the same way and take a ``BUFx12`` for each
cluster, fed from the clock input net of the nearest leaf gate, so that
they sit at the level of the gates. The tree builder then builds the levels between the
root and the leaf gates alone, of ``BUFx24`` cells, with clusters of at
most 16 gates within 50 um at its lowest level. The nets behind the gates
get no tree of their own.

Every clock pin is held to 65 ps of slew at SS in the tree stage, on the
placement estimate. Sign-off's bar of 60 ps at TT is about 75 ps at SS,
and the leaf nets route on lower layers than the estimate assumes. A driver
over the bar is sized up, a driver at its largest size is cloned and the
clone takes half of its loads, or gets a repeater halfway if it has a
single load, and the stage stops if a pin is still over.

The trunk and every other clock net that clocks no register are routed on
M6 and M7. The trunk takes a non-default rule of three times the minimum
width and twice the minimum spacing on M7, and the minimum width and
spacing on M6. Twice the minimum width is not a legal M6 or M7 width in the
kit's deck (rule M6.W.3). A wider or wider-spaced M6 wire does not fit
between the power grid's via stacks at the rails, and the router then
leaves M6 for M4 and M5 around each stack.

The targets at SS are 80 ps of skew among the register clock pins and
350 ps of insertion delay. The SRAMs are clocked 80 ps ahead of the flops'
median arrival, within 10 ps. Their inputs need 50 ps of hold and miss it by
up to 18 ps with ideal clocks, while they have at least 360 ps of setup
slack, and their outputs gain the 80 ps. Without the advance, hold repair
put several buffers on each of some 2,000 SRAM input pins. Each SRAM's clock
pins take a ``BUFx24`` of their own, fed from the nearest net of the
buffer tree above the leaf stage that is early enough through a second
``BUFx24`` at most 80 um from the pins, with delay buffers at the feed to
reach the target. The tree stage sets these on placement estimates, on
which the flops' median read about 30 ps later than on the extraction, so
the first round of the routed ECO sets each SRAM again on the extracted
parasitics. An SRAM more than 5 ps late loses delay buffers of its chain
while each brings it nearer the target. One more than 5 ps early has the
chain's cells moved to a slower Vt, one step and one cell at a time, and
takes a delay buffer only when no such step is left. The SRAM clock pins
are left out of the register skew.

Each round of the routed ECO buffers the register clock pins that read
over 55 ps at SS on the extraction. Each cluster of such pins within 20 um
(width plus height) on a net takes a ``BUFx12`` at its centre. A pin that
is already behind such a buffer of an earlier round is moved back to that
buffer's input net before it is buffered, so that no register has two ECO
clock buffers in series.

As built in run r21: the 305 clock gates of synthesis became 1,364 leaf
gates, and the 415 ungated registers took 76 leaf buffers. No clock pin
of 19,595 was over 65 ps at SS in the tree stage. The routed ECO added 3
buffers for 33 register clock pins over 55 ps at SS on the extraction
(``flow/eco.tcl``), and set four SRAMs again (``flow/sram_clock.tcl``).
``make check-clock`` on the final database and its SPEF at SS reads 243
clock buffers, register skew 51.2 ps and the latest register at 331.3 ps,
within both targets, with the flops' median at 303.7 ps. All ten SRAMs
are within 10 ps of their target of 223.7 ps, from 5.0 ps early (lane 2's
residual SRAM) to 6.6 ps late (lane 1's residual SRAM). A probe of r21's
final database finds the trunk's three nets and the port net on M6 and M7
but for 0.3 to 0.9 um a net on M3 to M5 where they reach the buffers'
pins. The other clock nets that clock no register (tree levels, SRAM
feeds) carry up to 8.1 um a net below M6, at their pins and around the
grid's via stacks. In run r26, ``scripts/clock_layers.py`` on the final
DEF finds the trunk and port nets with 0.17 to 0.77 um a net below M6, and
the other 51 nets that clock no register with up to 6.5 um.

Timing repair
-------------

Each stage after placement repairs setup at SS and hold at FF with a
margin of its own, on top of the constraints' 30 ps of setup and 10 ps of
hold uncertainty. Placement repairs setup alone, without a margin.

.. table:: Repair margins

   ===============  =====================================  ==========  =========  ===================
   stage            parasitics                             setup (ps)  hold (ps)  slew, capacitance
   ===============  =====================================  ==========  =========  ===================
   clock tree       placement estimate                     10          10         limits
   global route     routed estimate                        5           10         20% in hand
   routed ECO       extraction, new nets on placement      3           10         15% in hand
   ===============  =====================================  ==========  =========  ===================

The routed ECO keeps 10 ps of hold because the top's flat timing can read
hold inside a block 4 to 6 ps worse than the block's own timing, and the
top can't repair inside the block. Its setup margin is small because each
round judges its new nets on placement estimates and the next round
repairs again on the extraction.

As built in run r35 (``runs/r35-hold-margin.rst``): the routed ECO's first
round found 430 endpoints under 10 ps of hold at FF and inserted 68 hold
buffers, its second round 7 more, and sign-off reads hold +9.8 ps at FF and
setup +3.66 ps at SS.
