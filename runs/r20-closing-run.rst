Run r20: the ECO in rounds, and the closing sign-off run
========================================================

r20 runs the routed ECO in up to three rounds (8249ccb) on r19's route,
then leakage recovery, the final stage and the views, and is judged by a
whole sign-off run. Stages 1 to 8 are r19's: their files and stamps were
copied into r20's build folder (``/var/cache/mud-r20``), and ``make views
VIEW_RUN=r20 NUM_THREADS=8 ROUTE_THREADS=14``, started at 18:25:42 UTC in
a separate checkout of 8249ccb, found them up to date and began at the
ECO. The stamps hold the checksums of every stage's inputs, which 8249ccb
leaves unchanged up to detailed routing, so a clean ``make signoff`` at
this commit builds the same stages 1 to 8 (r18 and r19 gave the same
figures stage by stage). The sign-off run then ran from the main checkout
at 392a93b, with r20's views committed (``make signoff VIEW_RUN=r20
NUM_THREADS=8 ROUTE_THREADS=14``, which found every stage up to date and
ran only the sign-off run and the own checks).

Routed ECO in rounds
--------------------

``build/mud/reports/eco_summary.rpt``, on the flow's extraction at SS
(setup) and FF (hold)::

   before: setup -28.5 ps, hold 3.8 ps, 137 slew and 0 capacitance violations
   round 1: 5 clock buffers; 94 cells new, resized or moved; 194 nets routed again; detailed routing left 0 violations
   after: setup -4.4 ps, hold -5.1 ps, 49 slew and 0 capacitance violations
   round 2: 0 clock buffers; 13 cells new, resized or moved; 35 nets routed again; detailed routing left 0 violations
   after: setup 2.2 ps, hold 3.6 ps, 60 slew and 0 capacitance violations
   round 3: 0 clock buffers; 4 cells new, resized or moved; 14 nets routed again; detailed routing left 0 violations
   after: setup 2.2 ps, hold 3.6 ps, 0 slew and 0 capacitance violations

Round 1 repeated r19's ECO figure for figure (``r19-clean-run.rst``).
Round 2 buffered 4 nets with 3 cells, resized 4 cells for setup (-4.38 ps
at 8 endpoints to +4.18 ps on its estimate) and added 6 hold buffers
(-5.05 ps at 6 endpoints to +3.64 ps); the router took 380 violations after
its first pass to none. Round 3 buffered 2 nets with 1 cell and resized 3;
151 violations after the first pass, none at the end. After round 2, 60 SE
pins were over the bar, at up to 456.2 ps. A probe on round 2's database
traced all 60 to one net, ``net10924``, whose BUFx24 drives 96 SE pins of
flops and clock gates: 52.8 ps at the driver and 456.2 ps at
``_304268_/SE`` after 141.7 ps of wire delay, with 25.9 fF of wire on M2
to M6. Some of its pins were among round 1's 49 already
(``_304268_/SE`` at 342.9 ps in r19). Round 2's repair did not split it
and its slew rose by 113 ps; why was not traced. Round 3 split it.

The rounds took 35, 25 and 22 minutes, the first beside r19's sign-off
run.

Leakage recovery
----------------

``build/mud/reports/leakage_summary.rpt`` (leakage at TT; estimates, the
SRAM views being typical only)::

   before: LVT 23179, RVT 108707, SLVT 43934 of 175820 cells; setup 2.2 ps, hold 3.6 ps
   after:  LVT 46872, RVT 108707, SLVT 20241 of 175820 cells; setup 2.4 ps, hold 3.6 ps
   SLVT 11.51% (at most 28.0%), RVT 61.83% (at least 30.0%)

Standard-cell leakage went from 518.5 to 325.5 uW, and with SRAMs and taps
from 1,807.2 to 1,614.2 uW (``build/mud/final_vt.rpt``). r19 recovered
more (287.8 uW, 8.75% SLVT) from a start 4.4 ps short, where the floor of
its first two passes was that worst slack; from r20's positive start the
floor is zero.

Stage times
-----------

.. table:: Stage times of r20 after detailed routing, in minutes

   ================================  =======  =======
   stage                             minutes  threads
   ================================  =======  =======
   routed ECO, three rounds          81.9     14
   leakage recovery                  14.3     8
   fill, DEF and GDS                 2.0      8
   views                             4.5      8
   ================================  =======  =======

With r19's stages 1 to 8 (1 hour 29 minutes, 16:12:48 to 17:42:09), the
flow to views takes 3 hours 12 minutes on this machine; the ECO's first
round ran beside r19's sign-off run and took 35 minutes, where r19's
single round alone took 26.

Sign-off
--------

``make signoff VIEW_RUN=r20 NUM_THREADS=8 ROUTE_THREADS=14`` in the main
checkout at 392a93b found every stage up to date and ran the sign-off run
and the own checks side by side, in 4,123 s. The sign-off run's last line::

   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

Some of its lines (``build/signoff/mud/report.json``)::

   rtl          registers: 15704 of 18328 registers' next states proved equal to the RTL
                random: 0 differences from the RTL in 64 random runs of 20000 cycles
   slack        setup at SS 2.353 ps, hold at FF 3.650 ps (func and shift)
   electrical   slew/func/SS: 0 pins over; worst _304355__leaf25/SE 0.273 ns (at most 0.32)
   clocks       slew/func/TT: 39.203 ps (at most 60), u_solver.estimate_q[10][62]$_DFF_P_/CLK; 0 of 17975 pins over
   ir           drop/VDD: 1.1059 % (at most 3), 7.74 mV at g_lane[2].u_lane.u_resid.ram
                drop/VSS: 1.0954 % (at most 3), 7.67 mV at g_lane[0].u_lane.u_resid.ram
   routing      opens: 0 of 176603 signal nets open; rules: 0 violations
   power        total: 106.8 mW on the run case=workload,max_cycles_per_re=261, mode func, corner TT

.. table:: Sign-off figures of r12 and r20

   ==============================  ==================  ==================
   figure                          r12 (83111d3)       r20 (392a93b)
   ==============================  ==================  ==================
   setup WNS, SS / TT / FF, func   -11.6 / 160.5 /     2.35 / 165.4 /
                                   225.4 ps            238.2 ps
   hold WNS, SS / TT / FF          9.6 / 8.4 / -0.47   12.6 / 10.5 / 3.65
                                   ps                  ps
   setup TNS at SS                 -11.6 ps            0
   slew at SS, worst               358.5 ps, 14 over   273.0 ps, 0 over
   clock slew at TT, worst         136.25 ps, 18 over  39.2 ps, 0 over
   register skew at SS             95.4 ps             55.2 ps
   latest register at SS           416.1 ps            334.5 ps
   static drop VDD / VSS           1.71% / 1.48%       1.11% / 1.10%
   SLVT / RVT                      13.81% / 60.71%     11.51% / 61.83%
   cell leakage at TT, after       493.1 uW            325.5 uW
   rtl                             open                pass
   ==============================  ==================  ==================

Shift mode has the same hold figures as ``func``, and setup slack of 5,134
ps or more at its 10 ns period. The own checks beside it: ``check-floorplan``,
``check-vt``, ``scan-shift`` (963 cycles) and ``xcheck`` (four cases)
passed; ``check-clock`` failed on the SRAM advance alone::

   skew        55.2 ps, registers alone
   latest     334.5 ps  u_solver.estimate_q[3][13]$_DFF_P_/CLK
   FAIL u_terms.u_sram.ram/clk clocked at 210.5 ps, target 222.8 ps within 10
   FAIL g_lane[2].u_lane.u_chan.ram/clk clocked at 241.5 ps, target 222.8 ps within 10

so ``make signoff`` exited with status 2. The miss stands in
``signoff/pending`` as ``sram_clock_advance``.

The trunk's layers were read by a probe of ``final.odb`` (each clock net's
wire length by layer, from its routed shapes): the port net and the three
trunk nets carry 0.34 to 1.04 um each on M3 to M5, at the buffers' pins,
and the rest on M6 and M7 (72 to 78 um for each trunk net, 2.5 um for
the port net). The tree's other
non-leaf nets carry up to 7.84 um below M6 (``clknet_3_2_0_clk_split6``).

Release run
-----------

``signoff run signoff/mud.toml --release -j 14 --out build/signoff/release``
on the same build, started at 21:19 UTC, passed every check in 3,833 s,
``record`` among them (19 of 19 items, against ``runs/signoff.csv``)::

   SIGNOFF PASS mud: 30 passed; not applicable: frozen, antenna, levels, faults


