Run r19: ``make signoff`` from a fresh checkout
===============================================

r19 is ``make signoff VIEW_RUN=r19 NUM_THREADS=8 ROUTE_THREADS=14``,
started at 16:12:48 UTC from a fresh checkout of 3b3d9d3 into an empty
build folder, on a machine of 15 cores and 47 GB. The commit 894db47
(records and the specification only) landed in the same checkout during
the run. CI (``.ci/run``, 8 threads, a fresh clone) ran beside the first
twelve minutes. Synthesis, placement, the tree and global routing gave the
same figures as r18 (``r18-closing-run.rst``), down to the 8,154 hold
buffers and the -32.68 ps at global route: the stages repeat at a fixed
thread count.

Stage times
-----------

From the stage files' times (``build/mud``), in minutes:

.. table:: Stage times of r19 and r18

   ===============================  ====  =====  =======
   stage                            r19   r18    threads
   ===============================  ====  =====  =======
   synthesis                        4.8   9.6    1
   floorplan                        0.5   1.0    8
   power grid                       2.4   6.0    8
   scan replacement                 0.3   0.7    8
   global placement, register move  1.9   4.5    8
   repair and detailed placement    9.8   22.2   8
   clock tree and repair            17.2  38.7   8
   global route with repair         10.4  25.1   8
   detailed route                   41.9  cut    14
   routed ECO, one round            26.1  cut    14
   leakage recovery                 14.9  cut    8
   fill, DEF and GDS                1.1   cut    8
   views                            5.1   cut    8
   ===============================  ====  =====  =======

The flow took 2 hours 16 minutes, from 16:12:48 to 18:29:10. This
machine ran each stage in 40 to 50% of r18's time with the same scripts
and thread counts; r18 shared its machine with the probes of its record.

Detailed route
--------------

The router (14 threads, 26.8 GB at its peak) went from 44,794 violations
after its first pass to none after its seventh iteration, with 977,438 um
of signal wire and 1,833,286 vias.

Routed ECO
----------

From ``build/mud/reports/eco_summary.rpt`` and the stage's log, on the
extraction of the routed database at SS (setup) and FF (hold)::

   before: setup -28.5 ps, hold 3.8 ps, 137 slew and 0 capacitance violations
   5 clock buffers; 94 cells new, resized or moved; 194 nets routed again; detailed routing left 0 violations
   after: setup -4.4 ps, hold -5.1 ps, 49 slew and 0 capacitance violations

The repair on that extraction (new nets on placement estimates) found 29
nets over the slew limit less its 15% margin and buffered them with 45
cells, took setup from -28.47 ps at 48 endpoints to +3.29 ps by resizing
20 cells (9 larger, 11 to a faster flavour), and hold from -6.59 ps at 25
endpoints to +3.26 ps with 24 buffers. The router took 2,087 violations
after its first pass to none in seven iterations. The extraction after it
found the three misses above, none of which the repair's estimate had
shown:

* Slew: 49 SE pins of clock gates, all on nets of the ``scan_en``
  distribution, the worst ``_304269__leaf2/SE`` at 349.1 ps. A probe on
  ``9_eco.odb`` with its SPEF traced the net ``net10875``: one BUFx24
  drives 96 SE pins within 40 by 33 um, with 42.5 fF of wire; the slew is
  32.8 ps at the driver and 329 ps after 110 ps of wire delay at the far
  pins. The net is the end of a chain of twelve buffers from the port, each
  driving 45 to 62 loads. ``repair_design`` on that extraction found 4 nets
  and took the pin to 147.3 ps on its estimate with 3 buffers. The same
  probe read the same slews with and without the case analysis on
  ``scan_en`` and ``test_mode``.
* Hold: -5.05 ps at FF at ``u_solver.estimate_q[6][44]`` (SI), whose
  clock comes through one of the ECO's clock buffers (17.7 ps of cell and
  9.8 ps of wire delay at FF) while the launching flop
  ``estimate_q[10][12]`` does not.
* Setup: -4.38 ps at SS from ``g_lane[2].u_lane.operand_h_q[0][18]`` to
  ``partial_low_q[0][41]``, in lane 2's multiplier.

Fix (8249ccb): the ECO stage runs in up to three rounds, each a session of
its own; a round after the first reads the database and SPEF of the round
before and repairs what they still miss, or ends at once if nothing. r20
runs it.

Leakage recovery
----------------

``build/mud/reports/leakage_summary.rpt`` (leakage at TT; estimates, the
SRAM views being typical only)::

   before: LVT 23180, RVT 108697, SLVT 43933 of 175810 cells; setup -4.4 ps, hold -5.1 ps
   after:  LVT 51737, RVT 108697, SLVT 15376 of 175810 cells; setup -4.5 ps, hold -5.1 ps
   SLVT 8.75% (at most 28.0%), RVT 61.83% (at least 30.0%)

Standard-cell leakage went from 518.5 to 287.8 uW, and with SRAMs and taps
from 1,807.1 to 1,576.5 uW.

Final stage
-----------

``final: 1192 flops and 248 nets named as the RTL's element 1``: the lanes'
packed arrays (``r18-closing-run.rst``). The stream gave 42,104 segments
of short wires also as rectangles, and wrote a GDS of 236 cells.

The own checks and a second ECO in the same folder
--------------------------------------------------

8249ccb (the ECO in rounds) was committed in the checkout of this run
while its sign-off run had just started. ``make signoff`` then starts its
own checks with a second make, which read the new ``flow/eco.tcl``, found
the ECO stage's stamp changed and began the ECO again in r19's build
folder. It was stopped six minutes in, before it wrote anything but its
log (``build/mud/logs/9_eco.log``, whose first round is therefore lost
here; r20 repeats it) and the stamp; ``final.odb`` and the views are those
of the stages above. Of the own checks only ``check-floorplan`` had run
(all floorplan and scan checks passed); ``make signoff`` therefore ends in
failure whatever the sign-off run gives. A flow change is committed in a
checkout whose ``make signoff`` has ended, or in another one.

Sign-off
--------

The sign-off run (``signoff run signoff/mud.toml -j 14 --record``) started
at 18:29 beside r20's ECO in another folder. At 18:50 the machine had 0.6
GB of 47 left (r20's router 31.8 GB, the sign-off run's own process 9.9
GB, a timing session and fourteen DRC windows); the sign-off run was held,
and at 18:59 stopped, so that r20 could go on. Its lines up to then::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  rebuilt      0 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 18 s
   PASS  size         2 of 2 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  placement    4 of 4 items passed, 378 s
   PASS  gatesim      20 of 20 items passed, 823 s

``rebuilt`` is open because the committed views are r12's. ``make
signoff`` ended with exit status 2 after 9,940 s (2 hours 46 minutes), of
which the flow took 2 hours 16 minutes. r19 gives no verdict.
