Runs r32 to r36: hold margin for the top
========================================

Cause
-----

r29 signed off with 3.1 ps of hold slack at FF inside the block. The top
times the block flat with its netlist and SPEF, and there a block's hold
can read 4 to 6 ps worse than in the block's own timing. The top can't
repair inside a hard macro, so 3.1 ps could leave it with hold misses that
only a new layout of the block mends. The routed ECO had repaired hold with
a margin of 3 ps (``eco_hold_margin``), while the tree and global-route
stages already used 10 ps. r29's ECO summary::

   before: setup -21.2 ps, hold 2.5 ps, 114 slew and 0 capacitance violations
   after: setup 3.1 ps, hold 3.1 ps, 0 slew and 0 capacitance violations

Trials on r29
-------------

r32 was meant as a release run: ``make signoff NUM_THREADS=8
ROUTE_THREADS=14`` from a fresh clone of 2cfd264 into an empty build
folder, from 07:26 UTC. It was stopped in the clock tree stage at 07:48,
once r34 had shown the cost of a larger margin. Its netlist and every
database to placement (``2_floorplan``, ``3_pdn``, ``4_scan``, ``5_gpl``,
``5_place``) are byte for byte r29's.

r33 timed r29's final database and SPEF in ``func`` with four drivers on
``clk`` (``make clock-driver``, e0013db). The mean arrival moved by up to
10 ps, and no worst slack inside the block moved: setup +3.24 ps at SS and
hold +3.06 ps at FF with ``BUFx2``, ``BUFx4``, ``BUFx8`` and ``BUFx24``
alike, because ``clk`` drives one trunk buffer.

r34 ran ``repair_timing -hold`` on r29's final database with both corners
and the extracted SPEF, in a scratch session, at several margins:

======  =======================  ============  ==============
margin  endpoints under margin   hold buffers  setup after
======  =======================  ============  ==============
8 ps    93                       35            +3.24 ps
10 ps   426                      66            +3.24 ps
11 ps   904                      103           +3.24 ps
13 ps   2,291                    2,241 cells   +2.30 ps
======  =======================  ============  ==============

Above 11 ps the repair reaches the scan links, whose hold slack lies near
the SI pin's hold time plus the uncertainty. 10 ps was taken.

Fix
---

071e29a sets ``eco_hold_margin`` to 10 ps. 0263169 also changes the views
(``flow/views.tcl``): the timing models are written from the constraints
without their output loads as well as without their drivers. With the
loads, each output's clock-to-output table added the constraint's load to
the load that indexes it, and r29's model gave ``m_axis_tvalid`` 28 ps too
much at 10 fF. A model written without the loads equals one written with
the SPEF read after the constraints.

Layout run r35
--------------

r35 ran ``make final views NUM_THREADS=8 ROUTE_THREADS=14`` from a clone of
071e29a, on a copy of r29's build folder. The settings file is an input of
every stage from the clock tree on, so those stages ran again. Their
databases (``6_cts_tree``, ``6_cts``, ``7_grt``, ``8_route``) came out
byte for byte r29's. The views were then written again with the views of
0263169 and committed as 5209036.

=====================  ========  =======  ===========
stage                  ended     minutes  r29 minutes
=====================  ========  =======  ===========
clock tree             08:03:34  11.5     14.5
global route, repair   08:11:43  8        9
detailed route         08:37:48  26       26
routed ECO, round 1    08:55:03  17       17
round 2                09:10:57  16       17
rounds 3 to 5          09:16:29  5.5      35
leakage recovery       09:25:15  9        9.5
final stage            09:26:16  1        1
views, again           09:33:18  2.5      2.5
=====================  ========  =======  ===========

The ECO's first round found 430 endpoints under 10 ps and inserted 68 hold
buffers (r29: 4 endpoints, 4 buffers). Its summary::

   round 1: 17 clock buffers; ... 513 cells new, resized or moved; 1019 nets routed again; detailed routing left 0 violations
   after: setup -6.7 ps, hold 7.3 ps, 51 slew and 0 capacitance violations
   round 2: 0 clock buffers; ... 18 cells new, resized or moved; 43 nets routed again; detailed routing left 0 violations
   after: setup 3.3 ps, hold 9.8 ps, 0 slew and 0 capacitance violations
   round 3: nothing left to repair

Sign-off
--------

``make signoff`` at 5209036 ran the sign-off step with the own checks beside
it from 09:34:38 to 10:28:53 (54 minutes), and ended with status 0::

   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ==============  ==============
figure                                 r29             r35
=====================================  ==============  ==============
setup at SS, TT, FF (ps)               +3.24, 203.7,   +3.66, 203.7,
                                       264.9           265.0
hold at FF, TT, SS (ps)                +3.1, 13.2,     +9.8, 17.2,
                                       25.0            27.5
worst slew at FF (ps, at most 320)     290.9           312.2
clock slew at TT (ps)                  41.15           41.15
register skew, port skew (ps)          67.7, 14.5      67.7, 14.5
cell area (um2)                        22,616.6        22,659.4
placed cells                           164,741         165,170
wire (um), vias                        945,966,        946,304,
                                       1,745,766       1,747,940
power at TT (mW, estimate)             105.29          105.31
static IR drop (estimate)              1.11%           1.11%
=====================================  ==============  ==============

The worst hold path at FF runs from ``g_lane[1].u_lane.pending_data_q[18]``
to the SI pin of ``u_terms.operand_q[43]``, a scan link. The worst slew is
a leaf gate's SE pin (``_281486__leaf2/SE``).

Own checks
----------

All passed beside the sign-off step:

- ``check-floorplan``: utilization 53.25% at the floorplan, 20 chains of
  902 flops, 18,040 of 18,040 flops on a chain;
- ``check-clock``: insertion delay 338.1 ps
  (``g_lane[2].u_lane.command_kind_q[0]``), register skew 67.7 ps, SRAMs
  within 10 ps of 218.3 ps;
- ``check-vt``: SLVT 13.49%, LVT 24.47%, RVT 62.04%, cell leakage at TT
  342.3 uW after recovery (485.8 uW before), 1,631.0 uW with SRAMs and taps;
- ``scan-shift``: all 20 chains shift, 966 cycles;
- ``xcheck``: all four cases pass on the synthesized netlist.

Other drivers on clk
--------------------

r36 is ``make clock-driver`` on r35's final database and SPEF. With
``BUFx2``, ``BUFx4``, ``BUFx8`` and ``BUFx24`` on ``clk`` the mean arrival
is 292.7 to 302.8 ps at SS and 210.4 to 215.2 ps at FF, and every driver
gives setup +3.66 ps at SS and hold +9.81 ps at FF, with no endpoint under
5 ps of hold.

Release run
-----------

``signoff run signoff/mud.toml --release -j 14 --out /var/cache/rel-r35``
ran in r35's checkout at 28b5e1a, whose ``runs/signoff.csv`` holds the
figures of the sign-off run, from 10:29:44 to 11:24:38 UTC (55 minutes),
with CI from a fresh clone of 6ceb39b beside it from 10:57, and passed::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mud: 30 passed; not applicable: frozen, antenna, levels, faults

What this run does not show
---------------------------

- The flow from an empty build folder was not run on 071e29a. r35's first
  stages are r29's (reused), and r32 repeated them to placement byte for
  byte. The stages from the clock tree to detailed route ran again and
  equalled r29's. The routed ECO and later stages ran once.
- The top's flat timing was not run, so how much of the 9.8 ps survives
  at the top is not known.
