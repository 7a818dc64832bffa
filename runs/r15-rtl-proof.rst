Run r15: bisection of the RTL proof
===================================

The sign-off ``rtl`` check of r12 fails with 6,658 of 17,640 registers
differing or unmatched, 21 SRAM inputs differing, 1,224 RTL registers and
268 netlist registers without a partner. Its 68 outputs are proved equal
to the RTL, ``equiv`` proves the final netlist equal to the synthesized
one, and gate simulation passes, so the search started from synthesis.
r15 is a set of trial syntheses of the flat design and of single units,
each judged by ``signoff run --only rtl`` with a scratch configuration.
No layout was made. All trials ran the scripts of 8d2c01c with the changes
named below, and none of these changes is committed.

Method
------

The check reads the netlist from ``files.odb``; a ``.v`` there stops it
(``database file is not an OpenDB Database``). Each netlist was therefore
linked in OpenROAD (``read_lef``, ``read_verilog``, ``link_design``,
``write_db``) with no floorplan. A unit was judged at its own level with a
copy of ``design.json`` whose top is that unit and whose reset is the
unit's ``reset`` port, active high and synchronous.

Netlists written after each step of ``flow/synth.tcl`` hold Yosys cells
(``$_SDFFCE_PP0P_`` and the like). Mapped with a plain ``dfflibmap`` and
``abc`` so that the check could read them, they lost the register names,
and the check paired almost nothing (after ``synth``: 17,750 RTL
registers without a partner). The step-by-step bisection was given up
for this reason, and the flat netlist was instead compared with single
units and with trial scripts.

Units alone
-----------

The units' netlists, from the flow's script with the unit as top, pass::

   mud_egress  PASS  2578 of 2578 registers' next states proved equal to the RTL
   mud_seq     PASS  422 of 422 registers' next states proved equal to the RTL
   mud_lane    PASS  1198 of 1605 registers' next states proved equal to the RTL,
                     219 of 219 macro inputs; 407 of 5150 compare points rest on
                     20000 random cycles, 0 differences in 64 runs

These netlists hold the same transformations as the flat one: in the lane,
``fill_word_q[31:30]`` merged into ``fill_word_q[29]`` and the operands'
sign bits merged, 5 unnamed read-port registers; in ``mud_seq``,
``sym_rd_addr_q[3:0]`` merged into ``issue_index_q[3:0]`` and
``issue_index_q[4]`` into ``sym_rd_addr_q[4]``. Each is proved at the
unit's level. In the flat run the same merge is left without a partner
(``only in the RTL: u_seq.issue_index_q[4]`` and ``sym_rd_addr[3:0]``),
although every register that feeds it is proved. It then reaches the
symbol SRAM's address (``u_ingress.symbol_sram.ram/addr_in[0]`` to
``[3]`` differ), the lanes' fill words and operands, the solver, the term
unit and the egress. The netlist is not wrong there. The flat proof
leaves registers that synthesis merged or created without a partner, and
each register that they feed is unmatched in turn.

A trace of the RTL (flattened by Yosys, registers' fan-in through
combinational logic) over ``points.txt`` gave the registers that fail
while all their inputs pass. In r12 these are the unit reset registers
``u_egress.reset_q``, ``u_terms.reset_q``, ``u_demap.reset_q`` and
``u_ingress.unit_reset``, ``u_seq.issue_index_q[4]``, and solver
registers fed from register arrays (``gs_s_q``, ``gs_op_a_q``,
``vm_top_q``, ``vm_bottom_q``, ``vm_old_q``, ``adj_pp_q``). Flat synthesis
merges the four reset registers into the kept one of ``u_solver`` (the
merged register's output net is named ``u_demap.reset_q`` in the
synthesized netlist), so every register that those units reset is left
unpaired.

Flat trials
-----------

Each trial adds to the one above it:

1. the eleven unit reset registers (``reset_q <= reset``) get ``keep``
   after ``proc``, like the seven that the RTL already marks;
2. ``synth -nordff``, so that no register is merged into a read port of a
   register array (these came back from ``memory_map`` as unnamed copies
   clocked from the address's sources, for example the lanes'
   ``read_antenna_q`` and ``read_sub_q``);
3. ``keep`` on every flip-flop, after ``proc`` and again after
   ``memory_map`` (register arrays get flops only there), so that no two
   registers are merged;
4. ``keep`` on the mapped flip-flops before the ``opt`` that follows
   ``dfflibmap``.

``opt_clean`` before ``rename -wire`` was tried on top of trial 3, and
``rename -hide`` before ``rename -wire`` on top of trials 2 and 3. Neither
changed any figure of the check. A listing of the flip-flops with a
private name, taken right after ``rename -wire`` in the first of these,
was empty.

The registers column gives those that differ or are unmatched, of all
compared. The columns RTL alone and netlist alone count registers
without a partner.

.. table:: The rtl check on flat synthesized netlists

   =========  ======  ============  ===========  =========  =============  ========
   netlist    flops   registers     SRAM inputs  RTL alone  netlist alone  time (s)
   =========  ======  ============  ===========  =========  =============  ========
   r12 final  17,167  6,658/17,640  21           1,224      268            2,432
   trial 1    17,171  5,295/17,732  18           1,179      250            956
   trial 2    17,132  2,449/17,801  18           1,100      137            798
   trial 3    18,172  1,722/18,261  14           90         77             819
   trial 4    18,172  1,722/18,261  14           90         77             1,078
   =========  ======  ============  ===========  =========  =============  ========

With every register kept (trial 3), the 816 ``delta_q`` bits of lanes 0,
2 and 3 and all of the lanes' operand registers are proved. What fails
there comes from registers that still have no name in the netlist: 45
flip-flops (``_293700_`` and others), whose RTL registers are listed as
``only in the RTL`` (``u_terms.state_q``, ``u_terms.step_q``,
``u_terms.u_divider.remaining_q``, ``u_ingress.state``, ``term_ready`` and
others). Two more groups remain: the 40 bits of ``u_ingress.slot_jobs``,
listed on both sides under the same names, and bits that width reduction
merges inside one register (``fill_word_q[31:30]``, the top bits of
``u_solver.vm_pp_q``), which ``keep`` does not stop.

The unnamed flip-flops have names right after ``rename -wire`` (the
listing above). Listings of the flip-flops after each later step of the
trial 3 script show 45 private names right after the ``opt -purge`` that
follows ``rename -wire``, and the same 45 after ``dfflibmap`` and before
``abc``. They are new cells (``$auto$ff.cc:337:slice$458013`` and others)
that ``opt_dff`` writes in place of flip-flops that ``rename -wire`` had
just named. A fifth trial, trial 3 with ``rename -wire`` repeated after
``opt -purge``, writes a netlist with no unnamed flip-flop (0 of
18,172). Its rtl check had not ended when this record was written.

Leads
-----

- The RTL without ``SYNTHESIS``: ruled out. The lane, whose
  ``loop_age_q`` and ``loop_last_q`` exist only on the RTL side, passes at
  its level, and no ``loop_`` register appears in any ``points.txt``. The
  blocks in ``mud_seq.sv`` and ``mud_solver.sv`` hold assertions only.
- The lanes' merged delay registers: a part of the failure (816 RTL
  registers without a partner and, through the operands, 480 unmatched
  lane registers in r12), gone only when every register is kept.
- Clock gating with the reset in the enable: ruled out. Every run passes
  ``clocks`` and ``resets``, and the units pass with the same
  ``clockgate``.
- ``rename -wire``: ruled in, by its place in the script. It names every
  flip-flop, and no register was found paired with the wrong partner,
  but the ``opt -purge`` after it writes some flip-flops again under
  private names (45 in trials 3 and 4; 81 unnamed flip-flops in r12's
  synthesized netlist, 39 of them unnamed already after ``synth``).
- ``-booth``, kogge-stone and ``-nofsm``: not varied. The units pass with
  them; the solver's partial products ``vm_pp_q`` still fail flat, from
  merged sign bits.

Not run
-------

No trial was taken through the back end, the bench, gate simulation or
the four-state check, and none of the trial scripts is committed: trial 3
adds 1,005 flip-flops, and the lanes' registers are being kept apart in
separate work on ``flow/synth.tcl``. The units ``mud_ingress``,
``mud_terms``, ``mud_solver``, ``mud_demap`` and ``mud_reduce`` were not
run alone. The trial netlists and the check's folders are in a scratch
build folder.

Fix on the script of 3686faf
----------------------------

The trials below ran the ``flow/synth.tcl`` of 3686faf (lane registers
kept, reset gates mapped in their own ABC run) with the changes named, and
were judged like those above. They are named by letter. Trial d is the
script committed with this section.

Cause
~~~~~

Trial a is the fifth trial above (trial 3 with ``rename -wire`` repeated
after ``opt -purge``) on the script of 3686faf. Its check ended with the
figures that the fifth trial reached on the older script (551 registers,
8 SRAM inputs, 42 RTL registers alone), and its ``points.txt`` traces to
three places where the netlist holds the right logic under names that the
proof pairs wrongly.

- ``u_ingress.slot_jobs``: the eight 5-bit counters are all written in one
  cycle, and ``memory_share`` packed them into two 20-bit words. The flops
  were named ``slot_jobs[0][0]`` to ``slot_jobs[1][19]``, so the netlist's
  ``slot_jobs[1][4:0]`` (the counter of slot 4) was paired with the RTL's
  counter of slot 1, and slots 2 to 7 had no partner. The parser state,
  the head beat, the input store and the packet fields depend on the slot
  counts, so they differ as well.
- ``u_solver.vm_pp_q``: ``opt_mem`` removed four constant bits (70, 71, 94
  and 95) of each 96-bit word, so the flops of bits 72 to 93 took the names
  of bits 70 to 91. These differ, bits 92 and 93 have no partner, and
  ``out_delta_q`` and ``out_estimate_q`` follow.
- ``fill_word_q[31:30]`` of each lane: the top three bits of the register
  take the same sign bit, and ``wreduce`` replaces the top two by bit 29.
  It does so on a kept flop too (a six-bit register alone, with ``keep``,
  loses two bits the same way). The resid SRAM's ``wdata_in[30]`` and
  ``[31]`` then come from an RTL register without a partner.

Without every flip-flop kept (trial b), the proof also lacks the registers
that flat synthesis merges with an equal one: ``u_seq.issue_index_q`` with
the low bits of ``sym_rd_addr_q`` (which makes the symbol SRAM's
``addr_in[3:0]`` differ), and further ones in the solver and the demapper.
The memory passes pack the solver's ``v_q``, ``w_q``, ``shift_*`` and
``vm_*`` arrays in the same way as ``slot_jobs``.

Fix
~~~

The committed script is trial d. It takes the unit resets, ``-nordff``
and the second ``rename -wire`` from trial a, keeps two more registers in
place of every flip-flop, and maps the arrays early:

- the eleven unit reset registers get ``keep`` after ``proc``;
- the register arrays outside the lanes are mapped to flip-flops, one per
  word, by ``memory_map`` before any memory pass, so that no word is packed
  or loses bits;
- ``u_seq.issue_index_q`` and ``u_seq.sym_rd_addr_q`` get ``keep``;
- the flops of ``fill_word_q`` are split into single bits (``simplemap``)
  after the lanes' ``keep``, which ``wreduce`` does not touch;
- ``synth -nordff``, and ``rename -wire`` again after ``opt -purge``, as
  above (no flip-flop of the netlist has a private name, which the script
  now asserts).

Trial d passes::

   PASS  rtl          7 of 7 items passed, 1623 s
     pass registers: 15720 of 18364 registers' next states proved equal to the RTL
     pass macros: 1089 of 1089 macro inputs proved equal to the RTL
     pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 2644 of 55761 compare points rest on 20000 random cycles

Most of the compare points that rest on the random runs are the lanes'
partial products and accumulators and the solver's products
(``adj_pp_q``, ``gs_pp_q``, ``vm_pp_q``).

Trials
~~~~~~

Trial c mapped every register array early, the lanes' included, before
the lanes' ``opt_dff`` and ``keep``. Its netlist has 272 of the lanes'
1,088 ``delta_q`` flops, so the deltas were merged again. The cause was not
traced and the trial was not checked. Trial d leaves the lanes' arrays to
``memory_map`` after the lanes' ``keep``, as in 3686faf.
Trial e is trial d with every flip-flop kept, and trial f is trial d with
``keep`` also on the solver's ``gs_op_a_q``, ``gs_s_q`` and ``adj_pp_q``
and on the demapper's ``distance_*``, ``offset_delta_q``,
``magnitude_delta_q`` and ``u_weight.tag_*``, the registers that trial b
left without a partner.

The registers column gives those that differ or are unmatched, of all
compared. The columns RTL alone and netlist alone count registers without
a partner. Flops and cells are from ``synth_stat.rpt``, area in um2.

.. table:: The rtl check on netlists of the script of 3686faf

   ========  ======  =======  ======  ============  ===========  =========  =============  ========
   netlist   flops   cells    area    registers     SRAM inputs  RTL alone  netlist alone  time (s)
   ========  ======  =======  ======  ============  ===========  =========  =============  ========
   3686faf   17,991  160,430  20,058  6,346/17,918  21           398        268            971
   trial a   18,172  156,171  19,722  551/18,291    8            42         0              846
   trial b   17,956  157,781  19,832  760/18,113    12           226        59             829
   trial c   17,151  166,660  20,336  \-            \-           \-         \-             \-
   trial d   17,975  163,619  20,345  0/18,364      0            16         0              1,623
   trial e   18,180  164,128  20,438  888/16,900    32           1,434      1,192          1,829
   trial f   18,082  165,566  20,570  0/18,376      0            0          0              1,555
   ========  ======  =======  ======  ============  ===========  =========  =============  ========

Against 3686faf, trial d has 16 flops fewer and 3,189 cells (2.0 %) and
287 um2 of synthesized area more. Trial b differs from trial d only by the
early mapping of the arrays, the ``keep`` on the two ``u_seq`` registers
and the split of ``fill_word_q``, and has 5,838 cells fewer, so most of the
added cells come with the early mapping. They were not traced further.

Weaknesses
~~~~~~~~~~

- The lanes' arrays are still packed in trial d (``acc_i_q``, ``acc_q_q``,
  ``operand_x_q``, ``operand_h_q`` and the partial products, two words in
  one), unlike trials a and b. There the lower word keeps the RTL's names
  and the upper word's names are new, and the check passes. In trial e,
  with every flip-flop kept, the same packed words were not paired: most
  of its registers without a partner are the lanes' partial products,
  operands and accumulators. The pass of trial d therefore rests on a
  pairing that a later change of the script can lose.
- 16 bits of ``u_demap.distance_magnitude_q`` (bits 47 to 62) have no flop
  of their own in trial d and are listed in ``points.txt`` as only in the
  RTL, and the check passes with them. Trial f keeps them apart, at 107
  flops and 1,947 cells more.
- ``-nordff`` and the second ``rename -wire`` were not tried apart from the
  other changes in this run.

Not run
~~~~~~~

No trial of this section was taken through the back end, and none was
judged by a whole sign-off run. ``equiv`` was not run. The trial scripts, netlists and the
check's folders are in a scratch build folder. The checks run on trial d's
netlist besides ``rtl`` are in the next section.

Checks of the committed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth`` with the committed script writes a netlist identical to
trial d's (``cmp``), so the rtl check above stands for it. The four-state
check ran each case in its own folder
(``make xcheck NETLIST=... CHECKS=... XCHECK_CASES=<case>``), and sign-off
ran ``size`` and ``gatesim`` with a scratch configuration on the same
netlist::

   malformed     PASS no unknown control output in 5843 cycles after reset, 600 beats sent
   reset         PASS no unknown control output in 808 cycles after reset, 312 beats sent
   noise_change  PASS no unknown control output in 4022 cycles after reset, 600 beats sent
   short_groups  PASS no unknown control output in 2403 cycles after reset, 468 beats sent
   PASS  size    2 of 2 items passed, 75 s
                 pass cells: 1.5687e+05 cells (at most 2.25e+05), buffers and ties aside; 150000 planned
   PASS  gatesim 20 of 20 items passed, 1047 s

The cycle counts of the four-state check equal those of the netlist of
3686faf. Gate simulation ran the ten bench cases from three random start
states and from ones, on ``files.synth`` and on ``files.odb``; both are
the synthesized netlist here, so its second half repeats the first and
says nothing of a layout. ``size`` ran with ``-j 1`` and ``gatesim`` with
``-j 2`` beside two cases of the four-state check.
