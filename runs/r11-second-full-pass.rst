Run r11: second full pass, from an empty build folder
=====================================================

The build folder of r10 was gone at the start of this run, so every
stage ran again, from synthesis to the views, with the scripts of commit
eed35dc (8 threads, 14 for detailed routing). Commits de3d975 and eed35dc
changed, against r10:

- ``rtl/mud_ingress.sv``: a configuration packet for a slot that is not
  loaded only stores the noise field and modulations, and starts no terms
  job. In r10 the four-state check failed there: the job read Gram words
  never written since reset, and the divider's early exit made
  ``s_axis_tready`` depend on them.
- ``flow/synth.tcl``: ``synth -nofsm``. With one-hot recoding, the term
  unit's operation register took its reset only through the transition
  logic, and stayed unknown through reset in the four-state simulation.
- ``flow/backend_settings.tcl``: leaf clusters of 24 sinks within 50 um
  (30 and 60 in r10), for the 38 register clock pins over 60 ps of slew at
  TT in r10; hold repaired with 15 ps in hand at global route (10 in r10,
  which ended at -1.5 ps after extraction); slew and capacitance repaired
  there with 20% in hand (57 pins over their limits after extraction in
  r10).
- ``flow/eco.tcl``: the hold swaps go one flavour slower (SLVT to LVT, LVT
  to RVT; the map of r10 took RVT to LVT, a faster flavour, and had no
  entry for LVT), and the drivers of nets with slew or capacitance misses
  go to SLVT.
- ``flow/leakage.tcl``: after the Vt limits are met, SLVT cells with more
  than 40 ps of slack go to LVT, keeping the worst setup slack at the
  start's or 10 ps, whichever is lower.

Synthesis
---------

152,639 cells (156,248 in r10), 17,167 flip-flops. The bench passes 13 of
13 items on the new RTL, coverage is 99.6% of lines and 98.7% of
branches, and 28 of 30 and 19 of 20 control mutants are caught
(``signoff run --only design,bench`` and ``--only coverage,mutants``).

The four-state check (``make xcheck``) now runs four cases of 600 beats.
``reset`` passes. ``malformed``, ``noise_change`` and ``short_groups`` fail
when the first result drains (1,282 to 1,322 ns), with ``m_axis_tvalid``
and ``m_axis_tlast`` unknown. A trace through a dump of the netlist
simulation found the egress register ``drain_sub_q[1]``, unknown from
power-up through reset, and its next state while reset is high::

   D = AOI21(A1 = q, A2 = 1, B = NOR2(q, 0)) = NOT(q OR NOT q)

which is 0 for either value of ``q`` and unknown for an unknown one. Gate
simulation from random starts and from all ones passes every bench run,
so this is taken as four-state pessimism. It is listed as ``xcheck``.

The sign-off ``rtl`` check was run alone on the synthesized netlist
(database of the floorplan stage): it fails as in r10, with 6,655 of
17,641 registers' next states differing, 21 SRAM inputs, 1,221 RTL
registers and 264 netlist registers without a partner. Among the latter
are the delay registers of lanes 0, 2 and 3, which synthesis merged with
those of lane 1. A trial synthesis that renamed the registers after the
last optimization that makes new ones (``opt -nodffe -nosdff``) left 263
netlist registers without a partner and 6,832 registers differing, so it
was not kept. The cause is not found.

Back end
--------

.. table:: Stages, SS setup and FF hold (the flow's own timing)

   ===================================  ============  ============  ==========  ==========  ===========
   point                                setup WNS     setup TNS     hold WNS    hold TNS    area (um2)
   ===================================  ============  ============  ==========  ==========  ===========
   placed, ideal clocks                 -2.86         -3.35         \-          \-          26,477
   tree built                           -119.36       -15,102       -56.42      -44,328     \-
   tree repaired                        +5.71         0             -8.74       -21.50      28,425
   global route, before repair          -82.02        -3,821        -21.47      -272.16     28,425
   global route, repaired               -66.59        -3,780        -6.04       -19.69      28,841
   detailed route, extracted            -34.2         \-            -0.4        \-          \-
   after the ECO                        -11.8         \-            -0.45       \-          \-
   ===================================  ============  ============  ==========  ==========  ===========

The tree: flops clocked between 340.8 and 433.2 ps at SS (92 ps; 5% to
95% from 375.3 to 424.3 ps), against 343.7 to 426.0 ps in r10. Latency
balancing put a chain of seven BUFx24 delay buffers ahead of the root of
the ungated registers' subtree. Hold repair after the tree inserted 1,466
cells (9,198 in r10) and ended at -8.74 ps; repair at global route added
308 buffers for slew and capacitance and 115 for hold.

Global routing found no overflow, with 24.1% of the resources used and
1,211,964 um of wire. The worst path at global route (-66.6 ps) runs from
a control flop in the ungated subtree, clocked at 433 ps, through a buffer
tree of fan-out 10 to lane 2's operand register, clocked at 333 ps behind
a clock gate: 100 ps of the miss is skew.

Detailed routing took 72 minutes with 14 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 44212.
   [INFO DRT-0199]   Number of violations = 8669.
   [INFO DRT-0199]   Number of violations = 6735.
   [INFO DRT-0199]   Number of violations = 314.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The third iteration left 6,735 markers (267 in r10), most of them shorts
and spacing on M3 (1,937 and 1,188), before the later iterations cleared
them.

The ECO, from ``build/mud/reports/eco_summary.rpt``::

   before: setup -34.2 ps, hold -0.4 ps, 8 slew and capacitance violations
   506 cells swapped to SLVT for setup, 1 drivers to SLVT for slew and capacitance, 0 to a slower flavour for hold
   after: setup -11.8 ps, hold -0.5 ps, 6 slew and capacitance violations

The setup miss is in the solver's partial products
(``u_solver.gs_op_chunk_q[3][3]`` to ``gs_pp_q[3][33]``), all SLVT after
the swaps. The hold miss is at one scan flop behind an RVT NOR2 and AO21,
which have no slower flavour. Both need new cells and wires.
