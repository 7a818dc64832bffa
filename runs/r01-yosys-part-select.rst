Run r01: the RTL as Yosys reads it
==================================

The first mutant run (``signoff run signoff/mud.toml --only mutants,coverage``
at commit f56244b) stopped before drawing any mutant, because the bench did
not pass on the RTL as Yosys reads it, although all ten runs passed in
Verilator on the same sources::

   ERROR mutants      0 of 1 items passed, 45 s
     error run: with no mutant on, run case=workload,max_cycles_per_re=261 of
     mud_tb does not pass on the RTL as Yosys reads it: BENCH FAIL output beat
     0 of segment 0: got 0000400000000000 ... expected 00004000000007df

Each unit was then read through Yosys alone and simulated with the rest as
RTL. The demapper, egress, solver and reduction tree passed. Three units
failed, and each had a non-blocking write through a variable part-select on
the left-hand side:

.. table:: Writes that Yosys mis-read

   ============  ==============================================  ================================
   unit          statement                                       effect through Yosys
   ============  ==============================================  ================================
   mud_terms     ``gains_q[{user_q, 5'd16} +: 16] <= ...``       factors of the second user lost
   mud_ingress   ``cfg_mod[16 * packet_slot +: 16] <= ...``      configuration of slots 1 to 7 lost
   mud_seq       ``tags_q[half][{index, 4'd0} +: 16] <= ...``    tags of subcarriers 1 to 3 lost
   ============  ==============================================  ================================

Each became a loop over constant slices, which reads the same in both tools.
After the change (commit 979f5fb) all ten runs pass on the RTL and through
Yosys, and the mutant run gives:

.. table:: Mutants and coverage at 979f5fb

   ======================  ========  ======
   figure                  result    bar
   ======================  ========  ======
   lines covered           99.6%     90%
   branches covered        98.4%     90%
   mutants caught          26 of 30  26
   control mutants caught  19 of 20  14
   ======================  ========  ======

The synthesized netlist written before this change carried the same fault,
so every netlist from before 979f5fb is void. Gate-level simulation, which
would have shown it, had not been run.
