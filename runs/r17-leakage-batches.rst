Run r17: leakage recovery in larger batches
===========================================

r17 is a trial of the leakage stage in a scratch folder, not a full run.
``flow/leakage.tcl`` ran with 4 threads on r12's ECO database
(``9_eco.odb`` and ``9_eco.spef``, r11's route) while other runs shared
the machine (load average 10 to 24 on 15 cores).

In r12 the stage took 33 minutes for 18 batches of 2,000 swaps, and three
batches went back whole. Each batch costs a timing update of nearly the
whole design. A probe stopped after the first batch of the last pass
(SLVT to LVT) and compared the worst path before and after it::

   before   -11.76   slack (VIOLATED)   u_solver.gs_pp_q[3][33]
   after    -11.77   slack (VIOLATED)
            40.45 -> 40.46 ps at _184669_/Y (XNOR2x2), a swapped cell on its output net

The design's worst slack may not fall below the start's, so 0.01 ps of
added load sent the whole batch back. A first attempt that sent back only
the swapped cells beside the worst path failed to match the database's
escaped names and was dropped. The fix (5d5c709) gives the design's worst
slack a tolerance of 0.5 ps and starts with batches of 6,000, halved when
more than a quarter of a batch comes back::

   leakage: 6000 swapped, 0 back; LVT 28435, RVT 104032, SLVT 38878; setup -11.8 ps
   leakage: 6000 swapped, 11 back; LVT 34424, RVT 104032, SLVT 32889; setup -11.8 ps
   leakage: 6000 swapped, 312 back; LVT 40112, RVT 104032, SLVT 27201; setup -11.6 ps
   leakage: 6000 swapped, 1315 back; LVT 44797, RVT 104032, SLVT 22516; setup -11.6 ps
   leakage: 6000 swapped, 2864 back; LVT 47933, RVT 104032, SLVT 19380; setup -11.6 ps
   leakage: 674 swapped, 250 back; LVT 48357, RVT 104032, SLVT 18956; setup -11.6 ps

.. table:: Leakage recovery on r12's ECO database

   ==========  ==========  ==========  ============  =========
   run         SLVT        RVT         setup (ps)    time
   ==========  ==========  ==========  ============  =========
   r12         13.81%      60.71%      -11.6         33 min
   r17         11.06%      60.71%      -11.6         34 min
   ==========  ==========  ==========  ============  =========

More cells reached LVT, but the time did not fall on the shared machine,
so the cut in run time that the larger batches aimed at is not shown.
Leakage in watts was not measured in this trial (``check_vt.tcl`` was not
run on its database), and hold was not looked at beyond the stage's own
summary (-0.5 ps, as before).
