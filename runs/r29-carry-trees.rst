Runs r28 to r31: carry trees and ECO clock buffers
==================================================

Cause
-----

r27 signed off but failed two own checks. Its synthesis, with the
Kogge-Stone carry trees of every earlier run, gave 20,666.6 um2 of cells,
and ``make check-floorplan`` read 55.64% of the core at the floorplan
against 53% within 2 points. The outline is fixed at the die-area goal.
Cell by cell against r26's netlist, the growth of 321.6 um2 lay mostly in
AOI21, OAI21 and AO21 cells of the datapaths, with 65 more flops.

``make check-clock`` read 375.6 ps of insertion delay and 91.3 ps of
register skew. The routed ECO's first round had given one clock buffer to
twelve leaf clock gates on ``clknet_leaf_21_clk``, spread over 43 by 33 um,
and seven of them still read up to 59.5 ps at SS. The second round then
put a second buffer behind the first::

   1242.8 ^ clkbuf_leaf_21_clk/Y (BUFx24_ASAP7_75t_SL)
   1270.1 ^ clkbuf_eco_110781/Y (BUFx12_ASAP7_75t_SL)
   1301.4 ^ clkbuf_eco2_010863/Y (BUFx12_ASAP7_75t_SL)
   1341.7 ^ _310587__leaf11/GCLK (ICGx5_ASAP7_75t_SL)

Fix
---

eb39d59 maps the carry trees as Han-Carlson, which has half the prefix
cells of Kogge-Stone for one more logic level. Three syntheses of the
unchanged RTL (8151484), each in a scratch checkout of fffabcd, compared
the choices:

==============================  ===========  ================  ====================
synthesis                       area (um2)   at the floorplan  placement, 8 threads
==============================  ===========  ================  ====================
Kogge-Stone (r27)               20,666.6     55.64%            +0.63 ps, 699 ends
Han-Carlson (r29)               19,473.2     53.25%            +0.77 ps, 741 ends
Sklansky (r28, 6 threads)       19,143.2     52.6%             +0.74 ps, 979 ends
==============================  ===========  ================  ====================

The last column gives the placement's setup slack at SS after repair and
the endpoints that its repair found failing. The utilization is
``make check-floorplan``'s, but for Sklansky, where the same sum over the
scan database was taken by a short OpenROAD probe. Han-Carlson came closest to
Kogge-Stone's timing. Two changes of ABC's script were also tried in
synthesis only: without ``buffer -c`` the netlist had 20,133.7 um2, and
without ``upsize -c`` 20,623.5 um2.

The same commit changes the routed ECO's clock-slew step
(``flow/eco.tcl``). Each cluster of slow register clock pins within 20 um
(width plus height) gets its own buffer at the cluster's centre. In a later
round, a slow pin behind an ECO clock buffer of an earlier round is moved
back to that buffer's input net and buffered there, so no two ECO clock
buffers stand in series. The step was first run (r30) as a round 3 on r27's
``9_eco.odb`` in a scratch folder, with the threshold lowered to 50 ps to
reach the moving code: it placed 94 buffers for 298 pins, each fed from the
net ahead of the earlier buffer, and stopped there.

Layout runs
-----------

r28 is the Sklansky trial above, ``make place NUM_THREADS=6`` in a scratch
checkout, which ends after placement. It decided nothing but the
choice against Sklansky.

r29 began as the Han-Carlson trial, ``make place NUM_THREADS=8`` in a
scratch checkout of fffabcd whose ``flow/synth.tcl`` had the content of
eb39d59. Its build folder (``/var/cache/mud-r28``) was then given to a
fresh clone of eb39d59, where ``make final views NUM_THREADS=8
ROUTE_THREADS=14`` found synthesis to placement up to date by their
checksums and ran the rest, from 03:24:16 UTC, exit status 0. Its views were
committed as 53349a1, and ``make signoff`` ran in the same checkout pulled
to 53349a1, where every stage was up to date.

=====================  ========  =======  ===========
stage                  ended     minutes  r27 minutes
=====================  ========  =======  ===========
synthesis              03:11:33  2.5      3
floorplan              03:11:52  0.5      0.5
power grid             03:13:30  1.5      2
scan                   03:13:44  0.5      0.5
global placement       03:15:07  1.5      1.5
placement, repair      03:20:37  5.5      5.5
mirroring              03:23:02  2.5      2
clock tree             03:37:28  13       12
global route, repair   03:46:15  9        7
detailed route         04:12:28  26       28
routed ECO, round 1    04:29:33  17       19
round 2                04:37:23  8        17.5
rounds 3 to 5          05:21:26  44       6.5
leakage recovery       05:30:53  9.5      11.5
final stage            05:31:54  1        1
views                  05:34:34  2.5      3
=====================  ========  =======  ===========

The stages to placement ran beside the Sklansky trial, and the clock tree
and global route beside CI. The flow to the views took 2 hours 25 minutes
from synthesis, 2 hours 10 minutes of it in the clone. The routed ECO found
setup at -21.2 ps and hold at +2.5 ps on its first extraction, with 114
slew violations (``eco_summary.rpt``)::

   round 1: 17 clock buffers; ... 91 cells new, resized or moved; 180 nets routed again; detailed routing left 0 violations
   after: setup -10.2 ps, hold 3.1 ps, 27 slew and 0 capacitance violations
   after: setup -3.6 ps, hold 3.1 ps, 0 slew and 0 capacitance violations
   after: setup 1.8 ps, hold 3.1 ps, 10 slew and 0 capacitance violations
   after: setup 3.1 ps, hold 3.1 ps, 0 slew and 0 capacitance violations
   round 5: nothing left to repair

The first round's clock-slew step gave 17 buffers to 50 register clock
pins on five nets, and the later rounds found no clock pin over 55 ps.
Round 3's reroute left ten slew violations, which round 4 repaired.
Placement ended at +0.77 ps on its estimate, global route at -18.64 ps
(TNS -669 ps; r27 -24.16 ps and -457 ps) with no overflow, and detailed
route with 0 violations.

Synthesis gave 19,473.2 um2 in 152,330 cells with 18,040 flops (r27:
20,666.6 um2, 166,859 cells). Leakage recovery took the standard cells'
leakage at TT from 485.9 to 343.0 uW, SLVT from 24.15% to 13.56% of cells.

A second synthesis and floorplan to scan (r31), ``make scan NUM_THREADS=8``
in a fresh clone of fa5d871, gave ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb`` and ``4_scan.odb`` byte for byte equal to r29's. Later stages
were not repeated.

Sign-off run
------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=14`` in the checkout at 53349a1
found every stage up to date and ran the sign-off step alone, from
05:43:02 to 06:39:57 UTC (57 minutes), with ``make -k own-checks`` beside
it, and exited with status 0. Its last lines (``signoff.log``)::

   PASS  slack        36 of 36 items passed, 1773 s
   PASS  clocks       10 of 10 items passed, 2889 s
   PASS  macros       19 of 19 items passed, 3332 s
   PASS  routing      6 of 6 items passed, 3410 s
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=22617 wire_length_um=9.4597e+05 power_mw=105.29 period_ns=1 setup_slack_ns=0.003236 hold_slack_ns=0.003057 ...

==============================  ==============  ==============
figure                          r27             r29
==============================  ==============  ==============
setup, SS / TT / FF (ps)        +3.76 / +172.8  +3.24 / +203.7
                                / +245.7        / +264.9
hold, FF / TT / SS (ps)         +3.5 / +10.5    +3.1 / +13.2
                                / +10.1         / +25.0
worst slew (ps, limit 320)      281.9           286.4
clock slew at TT (ps, 60)       47.09           41.15
port register skew, SS (ps)     20.4            14.5
IR drop VDD / VSS (estimate)    1.11% / 1.10%   1.11% / 1.10%
power at TT (mW, estimate)      107.5           105.3
standard cell area (um2)        23,801          22,617
placed cells                    179,079         164,741
signal nets, wire (um)          179,862,        165,523,
                                996,691         945,966
RTL proof, random compare pts   2,637 of        2,628 of
                                55,848          55,848
==============================  ==============  ==============

The least setup slack at SS is ``u_solver.stage_bi_q[0]`` to
``u_solver.adj_pp_q[0][128]``, the least hold slack at FF
``u_demap.u_weight.item_q[224]`` to ``u_demap.u_weight.item_q[348]``.
Gate simulation passed all twelve runs on both netlists from four starts
each, and the equivalence and RTL proofs passed. Coverage is 99.57% of
lines and 98.81% of branches with the extra benches ``config_first``,
``full_queue`` and ``config_twice``, and mutants 28 of 30 and 19 of 20,
with the three survivors of r27. ``runs/signoff.csv`` holds the run's 17
figures.

Own checks
----------

=================  ======  ==============================================
check              r27     r29
=================  ======  ==============================================
check-floorplan    fails   passes, utilization 53.25% at the floorplan,
                           20 chains of 902 flops
check-clock        fails   passes, latest register 338.1 ps
                           (``g_lane[2].u_lane.command_kind_q[0]``),
                           register skew 67.8 ps, ten SRAMs within 10 ps
                           of 218.3 ps
check-vt           passes  passes, SLVT 13.56%, RVT 61.94%
scan-shift         passes  passes, all 20 chains, 966 cycles
xcheck             passes  passes, 5,843, 808, 4,022 and 2,403 cycles;
                           the same on the final netlist, run afterwards
                           outside ``make signoff``
=================  ======  ==============================================

The layout picture ``runs/layout.png`` is drawn from r29's ``final.def``.
``python3 scripts/clock_layers.py build/mud/final.def`` reads 0.53 to
1.42 um below M6 for the trunk's nets, 0.59 um for the port net, and up to
8.67 um for the other 52 nets that clock no register
(``clknet_3_4_0_clk_split15``; r27: 8.17 um).

What these runs do not show
---------------------------

- No release run was made. From an empty build it repeats the whole flow
  and the sign-off, which did not fit the session after r29.
- Byte repeatability was checked through the scan stage only.
- Sign-off's DRC judged 107 of the die's 532 windows, as configured.
- The model and sign-off port timing were not compared path by path, and
  no run timed the block with a driver on ``clk`` other than ``BUFx4``.
- The Sklansky trial was not carried past placement, and neither change
  of ABC's script past synthesis.
