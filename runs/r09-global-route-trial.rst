Run r09: global route of the advanced-SRAM tree
===============================================

The repaired tree of r07 (setup -11.96 ps, hold -44.03 ps on placement
parasitics) was routed globally with the layer adjustment of 0.25 on M2
to M7, in a scratch folder. Timing on the global routes at SS and FF::

   worst slack max -64.19
   worst slack min -50.13

The worst setup paths run through the solver's multiplier operands. The
operand flop (``SDFHx1``, the only scan flop) drives three loads and 8.5 fF,
with 114 ps of slew, into a buffer that fans out to ten partial-product
cells. On placement parasitics the same endpoint had +20 ps. The clock
also differs: the launching flop sits behind a clock gate and three
levels of its subtree, and is clocked 58 ps after the capturing one::

   371.62 ^ u_solver.gs_op_a_q[3][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   479.18 ^ u_solver.gs_op_a_q[3][5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  1313.44 ^ u_solver.gs_pp_q[3][38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -64.19   slack (VIOLATED)

Setup repair on the global routes, as ``flow/grt.tcl`` had it, found 1,059
violating endpoints and made no pass in 20 minutes, because every change
reroutes its nets. It was stopped.

The stage was changed: setup is repaired after the tree with a margin of
50 ps on placement parasitics, the global-route stage repairs only slew,
capacitance and hold (on placement parasitics, then routes again from
scratch), and what setup misses remain after detailed routing go to the
ECO on extracted parasitics.

A detailed-routing trial was started on this global route with 6 threads,
to see pin access and the router's convergence before the real run.
