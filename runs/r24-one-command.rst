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
after the run's start. Its result is given below if it was read before the
end of the session.
