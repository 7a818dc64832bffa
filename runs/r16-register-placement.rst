Run r16: product registers moved onto their drivers
===================================================

This is a trial of the placement stages in a scratch folder, not a full
run. ``flow/gpl.tcl`` and ``flow/place.tcl`` of commit f08b5c3 ran on r14's
``4_scan.odb``, global placement with 4 threads and the rest with 3, and
the scripts of 2148065 ran on the same database as the reference. The
reference reproduced r14's placement figures exactly (+1.41 ps, 27,456 um2,
162,165 cells), so r14's tree serves as its tree.

Cause
-----

The setup path that stayed open through r12's sign-off and r13's routed ECO
ends in a product register of the solver's fourth ``G_B s_B`` multiplier
(``u_solver.gs_op_chunk_q[3][3]`` to ``gs_pp_q[3][33]``), with every cell on
it already SLVT. In r12's route the last gate drives 21.8 fF of wire, with
158 ps of slew and 44 ps of setup time at D. Each product register has one
input from the multiplier and five adder inputs beside the accumulator, so
the wire-length driven placer pulls it toward the accumulator and leaves the
long wire on the path into it. In r14's placement the 39 registers of
``gs_pp_q[3]`` lie a median of 33 um from the gates that drive their D pins,
against 3.4 to 9.9 um for the other three multipliers. After global
placement, before any repair, their worst D slack was -95 ps against +94 ps
on their Q side. The same holds, less strongly, for the adjugate partial
products (``adj_pp_q``) and for some of the lanes' partial products.

Fix
---

Right after global placement, ``flow/gpl.tcl`` times the design on the
placement estimate and moves a register onto the cell that drives its D pin
when the two are 20 um or more apart, the D pin has less than 50 ps of setup
slack and the QN pin at least 100 ps more than the D pin. Detailed placement
then puts the register beside its driver. The move comes before the scan
chains are stitched, since they are ordered by the registers' places. A
placement region per multiplier was not chosen, because it covers only the
multipliers named in it and needs boxes that follow the floorplan, while the
slack test applies to every pipeline register. 232 registers moved, with
13,209 um of D wire between them and their drivers::

   registers moved onto their D driver: 232, 13209 um of D wire

.. table:: Registers moved, by group

   ===================================  =========  =========================
   group                                registers  mean distance before (um)
   ===================================  =========  =========================
   ``u_solver.adj_pp_q``                78         40.7
   lanes' ``partial_low_q``             55         25.9
   lanes' ``delta_q``                   26         232.6
   ``u_solver.gs_pp_q``                 25         35.0
   lanes' ``partial_high_q``            18         28.7
   lanes' ``sum_q_q``                   18         38.6
   ``u_solver.w_q``                     8          27.2
   five other registers                 5          22 to 105
   ===================================  =========  =========================

Every moved register ends within 3.5 um of its driver. Their worst D slack
after setup repair rose from 2.1 to 5.9 ps and their worst QN slack fell
from 97.6 to 49.3 ps.

The move is timed before ``repair_design``, so unbuffered nets make the D
slacks pessimistic. The 100 ps margin is meant to cover what the moved wire
costs on the Q side. It was set from the slacks of ``gs_pp_q[3]`` before
repair (-95 ps at D, +94 ps at QN) and not tuned. The 26 ``delta_q`` registers
show the cost of timing before repair: they moved some 230 um on a D slack
of 19 ps that repair then raised to 599 ps. They keep 452 ps at QN, so the
move did no harm, but it did no good either.

Results
-------

Distances are from the D pin to the nearest logic gate upstream, through
repair buffers. Timing is at SS with ideal clocks on the placement estimate.

.. table:: Placement (``5_place.odb``), reference against the move

   ==================================================  ===============  ===============
   figure                                              r14 (reference)  r16
   ==================================================  ===============  ===============
   ``gs_pp_q[3]`` distance, median and largest (um)    33.0, 46.1       0.7, 32.8
   ``gs_pp_q[3]`` worst D slack after repair (ps)      3.0              7.4
   product registers (2,044), median distance (um)     5.1              3.4
   product registers over 20 um from their gate        306              134
   failing endpoints before setup repair               698              656
   TNS before setup repair (ps)                        -36,303          -32,261
   WNS before setup repair (ps)                        -211.7           -212.1
   buffers from ``repair_design``                      1,104            1,165
   cells resized by setup repair (VT swaps)            397 (272)        281 (197)
   WNS after setup repair (ps)                         +1.41            +0.67
   standard cell area (um2)                            27,456           27,472
   HPWL after detailed placement (um)                  787,853          792,853
   ==================================================  ===============  ===============

The worst endpoint before setup repair is unchanged (``adj_pp_q[1][155]``,
-212 ps). After repair every path ends within a few ps
of zero in both runs, and the worst path of r16 at +0.67 ps runs from
``g_lane[2].u_lane.partial_low_q[0][22]``, a register that did not move, to
``acc_q_q[0][27]``::

     3   15.82  248.53  119.60  586.10 ^ _166668_/Y (OR3x1_ASAP7_75t_R)
                 39.55    0.03  933.15 ^ g_lane[2].u_lane.acc_q_q[0][27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.67   slack (MET)

The registers of ``gs_pp_q[3]`` that stayed away from their drivers are bits
0 to 12 and 14, whose D slack was 50 ps or more before repair. Setup repair
started from 42 fewer failing endpoints and 4,042 ps less TNS, and resized
116 fewer cells. Wire length grew by 0.6%, and ``repair_design`` added 61
more buffers.

Clock tree
----------

``flow/cts.tcl`` of 2148065 (the version that made r14's tree) built the
tree on r16's placement with 3 threads. The figures below are taken after the
tree and before repair, at SS on the placement estimate with propagated
clocks, against r14's ``6_cts_tree.odb``. The summary lines are the stage's
own; the register figures come from a scratch script that times every flop's
D pin in a separate session. That session gives a different design WNS
(-211 and -208 ps) from the stage's and serves for the flop figures only.

.. table:: After the tree, before repair

   ==============================================  ==========  ==========
   figure                                          r14         r16
   ==============================================  ==========  ==========
   WNS, stage summary (ps)                         -88.22      -95.03
   TNS, stage summary (ps)                         -6,692.6    -7,949.3
   hold WNS at FF, stage summary (ps)              -39.69      -51.85
   flops failing setup at D                        456         419
   TNS over flop D pins (ps)                       -6,215      -6,406
   ``gs_pp_q[3]`` worst D slack (ps)               -16.2       -3.7
   ``gs_pp_q[3]`` TNS (ps)                         -74         -10
   ``adj_pp_q[0]`` TNS (ps)                        -909        -391
   lanes' ``partial_low_q[1]`` TNS (ps)            -405        -731
   ``gs_pp_q[0]`` TNS (ps), no register moved      -155        -467
   ==============================================  ==========  ==========

On the tree the path to ``gs_pp_q[3][33]`` ends in an XOR2x2 driving 0.60 fF,
with 12 ps of slew and 22.2 ps of setup time at D, where r14's tree had
6.99 fF, 44 ps and 28.6 ps::

   r14  1    6.99   43.77   47.62 1273.20 ^ _195830_/Y (XOR2x2_ASAP7_75t_SL)
   r16  1    0.60   12.06   32.50 1299.80 ^ _195830_/Y (XOR2x2_ASAP7_75t_SL)

Its slack is +7.35 ps against +11.78 ps, because the path from a different
start point (``gs_op_chunk_q[3][5]``) is 21 ps longer ahead of that gate and
the capture clock differs. Setup repair with ideal clocks stops at zero, so
the multiplier that no longer needed the wire got fewer upsized cells. The
gain shows on the wire that routing lengthens, not on this estimate.

Setup repair after the tree, with the 10 ps margin of the current
settings, ended above the margin on r16's tree::

   0* | ... |  -95.030 |    -5732.8 |    -7949.3 |    693 | _297883__leaf23/ENA
   final | ... |   10.062 |    -1739.2 |        0.0 |      0 | g_lane\[0\].u_lane.partial_low_q\[0\]\[21\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 482 instances: 136 up, 0 up match, 0 down, 346 VT
   [INFO RSZ-0046] Found 8228 endpoints with hold violations.

Hold repair then inserted 7,040 buffers and left +0.47 ps of setup (at
``u_ingress.input_store[2][54]``, a register that did not move) and +7.53 ps
of hold, with 28,748 um2 of area. r14's repair on its tree was made with
other settings (+9.92 ps, +7.08 ps, 28,716 um2), so the two are not
compared.

The worst endpoint of the stage before repair is now a clock gate enable
(``_297883__leaf23/ENA``, -95.03 ps) where r14's was
``u_egress.drain_user_q[2]`` (-88.22 ps). The groups that lost most
include ``gs_pp_q[0]``, whose registers did not move, so most of the
shift from group to group is the tree's clustering, which changes with any
placement. On this one pair of trees the move is neutral for the design as a
whole and helps the registers it targets.

Not run
-------

The trial did not go past the tree stage. Global routing, detailed routing
and sign-off were not run, so whether the routed path to ``gs_pp_q[3][33]``
now meets timing is not known. The reference placement was not taken through
the tree again. r14's tree, made by the same ``flow/cts.tcl`` from an equal
placement with 8 threads, stands in for it, and a second tree on each
placement to measure the tree's own spread was not built. The scan chains
were not simulated after the move, and no sign-off check ran on either
placement. No value of the three settings other than 20 um, 50 ps and 100 ps
was tried.
