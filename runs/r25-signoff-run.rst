Run r25: the present flow's views, and its sign-off run
=======================================================

r25 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=14``, started at
18:53:31 UTC on 2026-12-22 from a fresh clone of 6d80673 into an empty
build folder (``/var/cache/mud-r25``), with nothing else running beside
it. 6d80673 holds the flow of 24e5522 unchanged (r24's); it differs only
in run records and the README. Its views were committed in bfc05c0, and
``make signoff`` at bfc05c0 in the same checkout then ran the sign-off step
only (below).

Stages
------

End of each stage, from the modification times of its log:

=====================  ========  =======
stage                  ended     minutes
=====================  ========  =======
synthesis              18:57:33  4
floorplan              18:58:00  0.5
power grid             19:00:14  2
scan                   19:00:36  0.5
global placement       19:02:43  2
placement, repair      19:08:58  6
mirroring              19:11:58  3
clock tree             19:28:27  16.5
global route, repair   19:38:12  10
detailed route         20:15:33  37
routed ECO, round 1    20:34:42  19
round 2                20:54:25  20
round 3                21:17:48  23
rounds 4 and 5         21:24:59  7
leakage recovery       21:42:43  18
final stage            21:44:11  1.5
views                  21:50:18  6
=====================  ========  =======

The flow up to the views took 2 hours 57 minutes (r24: 2 hours 44
minutes).

Repeatability against r24
-------------------------

r24's databases were lost with its machine, so r25 was compared with r24
by the figures that r24's record gives, not byte for byte. Every figure
compared is equal:

- mirroring: 57,460 cells mirrored, HPWL 805,381.0 um after;
- global route (``grt_summary.rpt``): -56.31 ps and TNS -8,401.84 ps
  before repair, -32.68 ps and TNS -552.09 ps after, hold +8.96 ps, design
  area 29,141 um2;
- detailed route: 0 violations;
- routed ECO (``eco_summary.rpt``): before -24.2 ps, hold +2.9 ps, 171
  slew violations; round 1 -2.3 / -4.4 / 9, with the same four clock
  buffers of the SRAM retiming and 88 cells; round 2 -1.0 / +3.3 / 0, with
  2 buffers on ``net10887`` and 21 cells; round 3 +0.3 / +3.3 / 0, 5 cells;
  rounds 4 and 5 nothing;
- leakage (``leakage_before.rpt``, ``leakage_after.rpt``): LVT 23,183,
  RVT 108,709, SLVT 43,922 and 518.188 uW before; LVT 47,010, RVT 108,709,
  SLVT 20,095 and 324.316 uW after; 1,806.852 and 1,613.007 uW with SRAMs
  and taps;
- views: ``final.lef`` equals r21's and r24's; the SS and FF models
  differ from r21's in 1,454 and 1,450 lines, as r24's did, and the
  constraints give a mean clock arrival of 303.0 ps at SS and the
  reference registers ``u_solver.estimate_q[0][12]`` (``func``), as r24's
  did.

This shows the ECO, leakage recovery and views giving the same figures in
two runs. It is not a byte comparison of their databases.

Views committed
---------------

``make signoff`` in r25's checkout was stopped when its sign-off step
started (21:50:27), since that step would have compared r25's views with
r21's committed ones and failed ``rebuilt`` as r24 did. r25's
``final.lef``, ``final_ss.lib``, ``final_ff.lib``, ``final_func.sdc`` and
``final_shift.sdc`` were copied to ``views/`` and committed (bfc05c0); the
abstract was unchanged. bfc05c0 changes no input of any stage: the stage
stamps hold the checksums of the RTL, flow scripts and constraints, which
are those of 6d80673.

Sign-off run
------------

The checkout was then brought to bfc05c0 and ``make signoff
NUM_THREADS=8 ROUTE_THREADS=14`` ran again at 22:21:35. No stage ran again
(their stamps were unchanged); the sign-off run (``signoff run
signoff/mud.toml -j 14 --record``) and the own checks ran beside each
other.

It ended at 23:56:09 UTC, 95 minutes after the step began, with status 0
(``signoff.log``)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 3018 s
   PASS  slack        36 of 36 items passed, 3030 s
   PASS  clocks       10 of 10 items passed, 3868 s
   PASS  ir           2 of 2 items passed, 4676 s
   PASS  routing      6 of 6 items passed, 5653 s
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=23442 wire_length_um=9.7718e+05 power_mw=106.81 period_ns=1 setup_slack_ns=0.000438 hold_slack_ns=0.003282 ...

It wrote ``runs/signoff.csv``. Setup slack was +0.44 ps at SS
(``u_solver.command_pair_q[0]`` to ``u_solver.gs_s_q[2][2]``), +163.6 ps at
TT and +237.2 ps at FF; hold +3.3 ps at FF, +7.9 ps at TT, +10.0 ps at SS;
worst slew 270 ps at ``_304255_/ENA``; clock slew 39.88 ps at TT; static
IR drop 1.11% on VDD and 1.10% on VSS (estimates). The sign-off figures
are r24's to the figure printed.

The own checks all passed (``make -k own-checks``):

- ``check-floorplan``: all floorplan and scan checks;
- ``check-clock``: insertion delay 346.8 ps (at most 350;
  ``u_solver.estimate_q[3][18]``), register skew 66.6 ps (at most 80),
  SRAMs within 10 ps of 223.3 ps;
- ``check-vt``: SLVT 11.43%, RVT 61.83%;
- ``scan-shift``: all 20 chains shift, 963 cycles;
- ``xcheck``: all four cases pass on the synthesized netlist.

Beside the sign-off step, ``make xcheck NETLIST=build/mud/final.v`` ran
once on r25's final netlist, one case to an invocation (``nice 19``), in a
separate checkout: all four cases passed, with 5,843, 4,022, 2,403 and 808
cycles as on the synthesized netlist.

The layout picture ``runs/layout.png`` was drawn from r25's
``final.def`` by ``scripts/layout_png.py``.

Latest registers
----------------

``report_checks -format full_clock_expanded`` on r25's final database and
SPEF at SS, to ``u_solver.estimate_q[3][18]`` (the latest register, 346.8
ps in ``check-clock``), gives its capture clock through the trunk, four
levels of ``BUFx24``, ``clkbuf_leaf_11_clk``, then ``clkbuf_eco_110866``
(``BUFx12``, 36.5 ps) and the clock gate ``_304268__leaf3``. The ECO's
first round inserted that buffer (``9_eco.log``)::

   eco: _304273__leaf5 CLK 57.5 ps at SS on clknet_leaf_11_clk
   eco: _304273__leaf9 CLK 59.4 ps at SS on clknet_leaf_11_clk
   eco: _304268__leaf3 CLK 55.0 ps at SS on clknet_leaf_11_clk
   eco: 4 clock buffers for 31 register clock pins

so the three gates' registers take the buffer's delay, which nothing takes
back. The register at the mean, ``u_solver.estimate_q[0][12]``, has no such
buffer on its path. This is the cause of r24's and r25's later tail as far
as r25 shows; r21's ECO log is lost, so it is not known whether r21 buffered
these gates.

What this run does not show
---------------------------

- No single ``make signoff`` from a clean checkout of bfc05c0 has run: the
  stages came from the clean run at 6d80673, whose stage inputs are
  bfc05c0's, and only the sign-off step ran at bfc05c0. A clean run at
  bfc05c0 takes about 4 hours and was not started in this session.
- The repeatability of the routed stages rests on equal figures with r24,
  not on a byte comparison of databases.
