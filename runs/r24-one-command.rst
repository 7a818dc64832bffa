Run r24: ``make signoff`` from a clean checkout of 24e5522
==========================================================

r24 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=14``, started at
14:17:25 UTC on 2026-12-22 from a fresh clone of 24e5522 into an empty
build folder (``/var/cache/mud-r24``), as one command, with CI (4 threads)
beside its first stages and nothing else beside the rest.

Stages
------

End of each stage, from the modification times of its log:

=====================  ========  =======
stage                  ended     minutes
=====================  ========  =======
synthesis              14:21:11  4
floorplan              14:21:36  0.5
power grid             14:24:02  2.5
scan                   14:24:24  0.5
global placement       14:26:11  2
placement, repair      14:31:36  5.5
mirroring              14:34:21  3
clock tree             14:47:40  13
global route, repair   14:56:25  9
detailed route         15:30:20  34
routed ECO, round 1    15:52:22  22
round 2                16:12:33  20
round 3                16:33:17  21
rounds 4 and 5         16:39:08  6
=====================  ========  =======

Repeatability
-------------

``5_legal.odb`` and ``5_place.odb`` were byte for byte those of the main
build's placement of 9e190e9 (``cmp``), which ran the same placement
scripts. Global route gave r23's figures to the hundredth of a ps
(``grt_summary.rpt``)::

   worst slack max -56.31    tns max -8401.84   (before repair)
   worst slack max -32.68    tns max -552.09    worst slack min 8.96
   Design area 29141 um^2 59% utilization.

and the ECO's first round gave r23's before and after figures and the same
SRAM retiming. r23's databases were lost with its machine, so no byte
comparison with r23 was made after placement.

Routed ECO
----------

``eco_summary.rpt``:

=======  ==========  =========  ====  ====================================
round    setup (ps)  hold (ps)  slew  change
=======  ==========  =========  ====  ====================================
before   -24.2       +2.9       171   \-
1        -2.3        -4.4       9     4 clock buffers (SRAM retiming), 88
                                      cells new, resized or moved
2        -1.0        +3.3       0     2 buffers on ``net10887``, 21 cells
3        +0.3        +3.3       0     5 cells
4, 5     \-          \-         \-    nothing left to repair
=======  ==========  =========  ====  ====================================

In round 2 the new step after ``repair_design`` found the nine SE pins of
r23 on ``net10887`` (``9_eco_2.log``)::

   eco: _304355__leaf25/SE at 357.4 ps on net10887
   eco: 2 buffers for the pins of 1 nets over the slew limit after repair_design

and after that round's route the extraction read no slew violation. In
r23 the same pins stayed over the bar through round 5.

Lane 2's residual SRAM was kept at 232.7 ps against the target of 222.9 ps,
as in r23.

Leakage
-------

``leakage_before.rpt``, the routed ECO's database at TT::

   LVT         23183   13.19%         55.556
   RVT        108709   61.83%          8.258
   SLVT        43922   24.98%        454.374
   cells      175814                 518.188
   leakage at TT, macros and taps included: 1806.852 uW

``leakage_after.rpt``, the database that the final stage takes::

   LVT         47010   26.74%         76.754
   RVT        108709   61.83%          8.258
   SLVT        20095   11.43%        239.303
   cells      175814                 324.316
   leakage at TT, macros and taps included: 1613.007 uW

Setup read +0.4 ps after the last batch of swaps (``10_leakage.log``).
The leakage stage ended at 16:52:29; the final stage and both views at
17:01 (``final_ff.lib``).

Views
-----

r24's ``final.lef`` equals the committed ``views/mud_top.lef``. Its timing
models and hand-off constraints differ from the committed ones, which are
r21's: 1,454 and 1,450 lines of the SS and FF models, and the constraints'
mean clock arrival (303.0 ps against 303.2 ps) and the register their port
budgets count from (``u_solver.estimate_q[0][12]``). So sign-off's
``rebuilt`` check fails on r24 whatever else it finds, and the views of the
present flow have to be committed before a clean run can pass it. They were
not committed from r24, which had not signed off.

Sign-off run
------------

The sign-off run (``signoff run signoff/mud.toml -j 14 --record``) and the
own checks started beside each other at about 17:01, 2 hours 44 minutes
after the run's start. ``make signoff`` ended with status 2 at 18:20:00,
4 hours 2 minutes 33 seconds after its start, with (``signoff.log``)::

   FAIL  rebuilt      1 of 5 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 3305 s
   PASS  slack        36 of 36 items passed, 3313 s
   PASS  clocks       10 of 10 items passed, 4106 s
   SIGNOFF FAIL mud (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=23442 wire_length_um=9.7718e+05 power_mw=106.81 period_ns=1 setup_slack_ns=0.000438 hold_slack_ns=0.003282 ...

Every check but ``rebuilt`` passed: the lock, design, bench, coverage,
mutants, size, structure, crossings, equiv, gatesim, rtl, grid, lvs, drc,
power, ir, placement, macros, electrical, parasitics, slack, corners,
constrained, exceptions, clocks, sdc and goals. ``rebuilt`` failed on the
four views that differ from r21's committed copies (above); the abstract
passed. Setup slack was +0.44 ps and hold slack +3.28 ps at sign-off.

The own checks all passed (``make -k own-checks``):

- ``check-floorplan``: all floorplan and scan checks;
- ``check-clock`` on the final database and extraction at SS: insertion
  delay 346.8 ps (at most 350; ``u_solver.estimate_q[3][18]``), register
  skew 66.6 ps (at most 80), SRAMs within 10 ps of 223.3 ps; r21 read
  331.3 ps and 51.2 ps, and why the latest registers came 15.5 ps later in
  r24 was not traced;
- ``check-vt``: SLVT 11.43%, RVT 61.83%;
- ``scan-shift``: all 20 chains shift, 963 cycles;
- ``xcheck``: all four cases pass.

The run wrote ``runs/signoff.csv`` in its own clone; that file was not
committed, since r24 did not sign off, and the committed one stays r21's.

What follows
------------

r24's views, written by the present flow, have to replace the committed
ones, with ``doc/integration.rst`` redone from them (its figures are all
r21's), and then ``make signoff`` has to run once more from a clean
checkout of that commit. If the ECO, leakage recovery, final stage and
views repeat as the stages before them did, that run gives r24's database
again and passes ``rebuilt``. Neither step was done in this session.
