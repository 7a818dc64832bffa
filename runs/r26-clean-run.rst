Run r26: one clean make signoff
===============================

r26 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=14``, started at
00:31:51 UTC on 2026-12-23 from a fresh clone of d8a7351 into an empty
build folder (``/var/cache/mud-r26``). It ran as one command without
intervention and ended at 04:41:35 UTC with status 0 (4 hours 10 minutes). d8a7351 holds
r25's committed views, and its stage inputs are those of 6d80673 and
bfc05c0 (r25's).

From 00:33 to 01:39 a ``signoff run --release`` on r25's build ran beside
it at ``nice 19`` with 6 cores, watched by a script that stopped it when
free memory fell under 5 GB. That happened at 01:39, in r26's detailed
route, with the release run's ``routing`` and ``clocks`` groups unfinished,
so that run gave no verdict. A release run on r26's own build then ran
beside r26's sign-off step (below).

Stages
------

End of each stage, from the modification times of its log:

=====================  ========  =======  ===========
stage                  ended     minutes  r25 minutes
=====================  ========  =======  ===========
synthesis              00:35:24  3.5      4
floorplan              00:35:47  0.5      0.5
power grid             00:37:52  2        2
scan                   00:38:14  0.5      0.5
global placement       00:40:17  2        2
placement, repair      00:46:59  6.5      6
mirroring              00:50:27  3.5      3
clock tree             01:07:08  16.5     16.5
global route, repair   01:17:14  10       10
detailed route         01:56:18  39       37
routed ECO, round 1    02:17:51  21.5     19
round 2                02:39:00  21       20
round 3                02:59:14  20       23
rounds 4 and 5         03:04:52  5.5      7
leakage recovery       03:18:01  13       18
final stage            03:19:15  1        1.5
views                  03:22:37  3.5      6
sign-off run           04:41:35  79       95
=====================  ========  =======  ===========

The flow to the views took 2 hours 51 minutes (r25: 2 hours 57 minutes).
The release run on r25's build shared the machine until 01:39, and the
stage times differ from r25's by up to 5 minutes either way.

Repeatability against r25
-------------------------

r25's build (``/var/cache/mud-r25``) was still on the machine, so r26 was
compared with it byte for byte with ``cmp``. The synthesized netlist and
every database are equal: ``2_floorplan``, ``3_pdn``, ``4_scan``,
``5_gpl``, ``5_legal``, ``5_place``, ``6_cts_tree``, ``6_cts``,
``7_grt``, ``8_route``, ``9_eco``, ``10_leakage`` and ``final``, and so
are ``final.def``, ``final.v`` and the five views. ``final.spef`` differs
only in its ``*DATE`` line. ``final.gds`` differs in 1,856 bytes, all in
the dates of its library and structure records: a walk of its 32,115,348
records with those dates set aside found every record equal. The ECO's
log (``9_eco.log``) equals r25's but for its times.

Since the views of d8a7351 are r25's, ``rebuilt`` passed, 5 of 5 items,
in the same command.

Sign-off run
------------

The sign-off step (``signoff run signoff/mud.toml -j 14 --record`` with
``make -k own-checks`` beside it) began once the views were written at
03:22:37 and ended at 04:41:35, in 79 minutes (r25: 95). Its last lines
(``signoff.log``)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 2019 s
   PASS  slack        36 of 36 items passed, 2025 s
   PASS  clocks       10 of 10 items passed, 3331 s
   PASS  ir           2 of 2 items passed, 3500 s
   PASS  routing      6 of 6 items passed, 4648 s
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=23442 wire_length_um=9.7718e+05 power_mw=106.81 period_ns=1 setup_slack_ns=0.000438 hold_slack_ns=0.003282 ...

``runs/signoff.csv`` came out equal to the committed copy (r25's). Every
item of ``report.json`` equals r25's but for times and folder names, and
so do the timing tables of both modes at the three corners
(``timing/*/*/sta.tsv``). The figures are therefore r25's: setup +0.44 ps
at SS (``u_solver.command_pair_q[0]`` to ``u_solver.gs_s_q[2][2]``),
+163.6 ps at TT and +237.2 ps at FF, TNS 0; hold +3.3 ps at FF, +7.9 ps at
TT, +10.0 ps at SS; worst slew 270 ps; clock slew 39.88 ps at TT; static
IR drop 1.11% on VDD and 1.10% on VSS (estimates); power 106.8 mW at TT
(an estimate).

Release run
-----------

``signoff run signoff/mud.toml --release -j 6 --out /var/cache/rel-r26`` ran
in r26's checkout on r26's build from 03:35:32 to 04:53:52 UTC (78
minutes), beside the sign-off step at ``nice 19``, and passed::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mud: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared the run's figures with ``runs/signoff.csv``,
whose content was the same before and after the sign-off step rewrote it.

Own checks
----------

They ran beside the sign-off run (``make -k own-checks``) and all passed:

- ``check-floorplan``: all floorplan and scan checks, 20 chains of 898 or
  899 flops, 17,975 of 17,975 flops on a chain;
- ``check-clock``: insertion delay 346.8 ps (at most 350,
  ``u_solver.estimate_q[3][18]``), register skew 66.6 ps (at most 80),
  SRAMs within 10 ps of 223.3 ps;
- ``check-vt``: SLVT 11.43%, LVT 26.74%, RVT 61.83%, cell leakage at TT
  324.316 uW, 1,613.007 uW with SRAMs and taps;
- ``scan-shift``: all 20 chains shift, 963 cycles;
- ``xcheck``: all four cases pass on the synthesized netlist, in 5,843,
  4,022, 2,403 and 808 cycles.

The layout picture drawn from r26's ``final.def`` by
``scripts/layout_png.py`` is byte for byte the committed
``runs/layout.png``.

Clock nets below M6
-------------------

``python3 scripts/clock_layers.py build/mud/final.def`` sums each clock
net's routed wire by layer and lists the nets whose loads are clock
buffers and delay cells only, that is the trunk, the tree's levels and
the SRAM feeds. Of the 1,598 clock nets, 55 clock no register. The trunk
and port nets lie on M6 and M7 but for their pin access::

   below M6 (um)  M6 and M7 (um)  net  loads
       0.77     71.98  clknet_trunk_0  1
       0.59      2.30  clk  1
       0.20     72.64  clknet_trunk_1  1
       0.17     77.22  clknet_trunk_2  3

The other 51 carry up to 6.5 um a net below M6 (r21's probe: 8.1 um)::

       6.52    103.18  clknet_3_2_0_clk_split6  5
       5.30     83.99  clknet_3_4_0_clk_split14_split16  2
       4.43     67.23  clknet_0_clk  3
       3.72     47.76  clknet_2_2_0_clk  11

The leaf nets, which feed the leaf clock gates and buffers, route as
signals and are not listed. The script stops with an error on a file with
no components or no clock nets, on a load with no component and on a
listed net without wire; it was run once on an empty file and on a DEF cut
off in its components, and failed on both. Segments in a form that it
does not match (a ``RECT`` or a virtual segment) would be left out of the
sums without a message.

What this run does not show
---------------------------

- The four-state check on the final netlist was not run on r26; r25's run
  on the same netlist bytes passed.
- No run timed the block with a driver on ``clk`` other than the
  constraints' ``BUFx4``; hold inside the block has 3.3 ps at FF.
- The model and sign-off port timing were compared by port group only.
- The clock insertion tail (346.8 ps, the ECO's clock-slew buffer
  ``clkbuf_eco_110866``) and lane 2's residual SRAM at 9.8 ps are r25's,
  unchanged; the flow was not changed for them.
