Run r22: repeatability of the placement stage, and of the stages after it
=========================================================================

r22 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=14``, started at
04:40:32 UTC on 2026-12-22 from a fresh clone of 44de380 into an empty
build folder (``/var/cache/mud-r22``). Its inputs are r21's: 44de380
differs from r21's commits only in documents and in ``flow/backend.mk``'s
ECO rounds 4 and 5, which r21 ran by hand. Had every stage repeated, r22
would have rebuilt r21's database and views, and its sign-off run would
have judged the committed views against equal files.

Placement
---------

r22's placement stage mirrored 57,459 cells (``5_place.log``)::

   [INFO DPL-0020] Mirrored 57459 instances
   [INFO DPL-0022] HPWL after           805380.7 u

as r19's did, where r21's mirrored 57,460 (HPWL 805,381.1 um). Every cell's
orientation and location was written out of each stage database with
odb (``getOrient``, ``getLocation``, 165,486 cells and the taps): r22's
equal r19's, and r21's differ in three flops::

   g_lane\[2\].u_lane.delta_q\[2\]\[55\]$_DFF_P_   r19, r22: R180   r21: MX
   g_lane\[2\].u_lane.delta_q\[3\]\[55\]$_DFF_P_   r19, r22: MX     r21: R180
   u_egress.entry_q\[6\]\[34\]$_DFF_P_            r19, r22: R0     r21: MY

r22 could therefore not rebuild r21's views, and its sign-off run would have
failed ``rebuilt`` whatever else it found. It was kept running only to
compare its later stages with r19's, and stopped at 05:58:17, after its
detailed route was written.

Where the difference arises
---------------------------

A copy of the placement stage up to ``optimize_mirroring`` (same script,
reading r21's global placement, which is byte for byte r19's) was run
three times and its database written before mirroring:

- the database before mirroring was byte for byte the same in all three
  (two runs at 4 threads, one at 8), so repair and legalization repeat;
- ``optimize_mirroring`` in the same session as that repair gave 57,459
  cells in one run (r19's orientations) and 57,460 in the other (HPWL
  805,381.0 um), a third set of orientations, one flop off r19's
  (``u_egress.entry_q[6][34]``) and two off r21's;
- ``optimize_mirroring`` in a new session that read the written database
  and nothing else gave 57,460 cells and HPWL 805,381.0 um in each of nine
  runs (four with the address layout randomized, three with it fixed by
  ``setarch -R``, two more on the databases of the two 4-thread runs), with the same orientation
  for every cell.

So the mirroring depends on some state of the session that ran the repair
and legalization before it, not held in the database; which state was not
traced, since the tool's source is not part of the project. d166458 moves
the mirroring into a session of its own, ``flow/mirror.tcl``, which reads
the legal placement (``5_legal.odb``) before loading anything else. Two
runs of ``flow/mirror.tcl`` on the same ``5_legal.odb`` wrote byte-identical
``5_place.odb`` files, and r23's stage (from its own clean clone) wrote the
same ``5_legal.odb`` and ``5_place.odb`` again, three times in all.

The stages after placement
--------------------------

r19 ran stages 1 to 8 with the scripts of 3b3d9d3. The only change to
their inputs since then is three lines of ``flow/backend_settings.tcl``
that set ``macro_clock_aim``, which only the routed ECO reads. With r22's
placement equal to r19's, the databases of the next stages were compared
byte for byte (``cmp``):

============  ========================  =============================
stage         file                      r22 against r19
============  ========================  =============================
clock tree    ``6_cts.odb``             equal
global route  ``7_grt.odb``             equal
detail route  ``8_route.odb``           equal (0 violations in both)
============  ========================  =============================

Each ran at 8 threads (detailed routing at 14), r22 beside r23's early
stages and CI, r19 beside other work, so the tree, global route and
detailed route repeat at a pinned thread count under different loads of
the machine. The routed ECO, leakage recovery, the final stage and the
views were not compared in r22, since r21, the only run of the present ECO,
had another placement.

What was not run
----------------

r22's ECO, leakage, final, views and sign-off run. The cause inside
``optimize_mirroring`` was not found; the fix rests on the nine repeated
runs and the byte comparisons above, not on a reading of the tool.
