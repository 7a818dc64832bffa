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
