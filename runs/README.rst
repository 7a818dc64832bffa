Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
figures at SS in ``func``; hold is at FF. A dash means that the stage was not
reached. Records of the runs that decided something are beside this file.

.. table:: Runs

   ===  =======  ===============  ========  ========  ====  ========  ======  ==========  ==========================
   run  commit   stage reached    WNS (ps)  TNS (ps)  hold  overflow  DRC     area (um2)  record
   ===  =======  ===============  ========  ========  ====  ========  ======  ==========  ==========================
   r01  979f5fb  RTL and mutants  \-        \-        \-    \-        \-      \-          ``r01-yosys-part-select``
   r02  f752268  placement        -245.45   -31,068   \-    \-        \-      26,766      ``r02-first-placement``
   r03  f752268  placement        -0.85     -0.85     \-    \-        \-      26,771      ``r02-first-placement``
   r04  e84b604  clock tree       -10.77    -16       -92   \-        \-      28,641      ``r04-clock-tree-trial``
   r05  e84b604  clock tree       -10.86    -16       -81   \-        \-      28,638      ``r04-clock-tree-trial``
   r06  e84b604  global route     -80.05    -6,778    -85   0         \-      28,641      ``r04-clock-tree-trial``
   r07  0019908  clock tree       -11.96    -18       -44   \-        \-      28,518      ``r07-sram-clock-advance``
   r08  0019908  placed GDS, DRC  \-        \-        \-    \-        12,750  \-          ``r08-grid-vias``
   r09  0019908  global route     -64.19    -8,022    -50   0         \-      28,518      ``r09-global-route-trial``
   r10  75118d8  sign-off run     +1.4      \-        -3.5  0         0       28,745      ``r10-first-full-pass``
   r11  3bb15bb  sign-off run     -11.6     -11.6     -0.5  0         0       28,841      ``r11-second-full-pass``
   r12  83111d3  sign-off run     -11.6     -11.6     -0.5  0         0       28,841      ``r12-router-patches``
   r13  a015fa5  ECO repair       \-        \-        \-    \-        \-      \-          ``r12-router-patches``
   r13  536b500  routed ECO       +0.9      \-        -20   \-        0       \-          ``r13-routed-eco``
   r14  59208a9  global route     -27.37    -647      +5.3  0         \-      28,835      ``r14-new-tree``
   r15  8d2c01c  RTL proof        \-        \-        \-    \-        \-      \-          ``r15-rtl-proof``
   r16  f08b5c3  clock tree       -95.03    -7,949    \-    \-        \-      27,472      ``r16-register-placement``
   r17  5d5c709  leakage trial    -11.6     \-        -0.5  \-        \-      \-          ``r17-leakage-batches``
   r18  3b3d9d3  global route     -32.68    -543      +9.0  0         \-      29,141      ``r18-closing-run``
   r19  3b3d9d3  final and views  -4.5      \-        -5.1  0         0       \-          ``r19-clean-run``
   r20  392a93b  sign-off run     +2.35     0         +3.7  0         0       23,443      ``r20-closing-run``
   r21  9f9b5b5  sign-off run     +2.28     0         +3.0  0         0       23,441      ``r21-clean-run``
   r22  44de380  detailed route   -32.68    -543      +9.0  0         0       29,141      ``r22-repeatability``
   r23  d166458  views            +3.3      0         +3.3  0         0       29,141      ``r23-deterministic-run``
   r24  24e5522  sign-off run     +0.44     0         +3.3  0         0       23,442      ``r24-one-command``
   r25  bfc05c0  sign-off run     +0.44     0         +3.3  0         0       23,442      ``r25-signoff-run``
   r26  d8a7351  sign-off run     +0.44     0         +3.3  0         0       23,442      ``r26-clean-run``
   r27  814e0cf  sign-off run     +3.76     0         +3.5  0         0       23,801      ``r27-term-queue``
   r28  fffabcd  placement        +0.74     0         \-    \-        \-      26,558      ``r29-carry-trees``
   r29  53349a1  sign-off run     +3.24     0         +3.1  0         0       22,617      ``r29-carry-trees``
   r30  eb39d59  ECO trial        \-        \-        \-    \-        \-      \-          ``r29-carry-trees``
   r31  fa5d871  scan             \-        \-        \-    \-        \-      \-          ``r29-carry-trees``
   r32  2cfd264  placement        \-        \-        \-    \-        \-      \-          ``r35-hold-margin``
   r33  e0013db  timing study     +3.24     0         +3.1  \-        \-      \-          ``r35-hold-margin``
   r34  d755805  hold trial       +3.24     \-        +10   \-        \-      \-          ``r35-hold-margin``
   r35  5209036  sign-off run     +3.66     0         +9.8  0         0       22,659      ``r35-hold-margin``
   r36  6ceb39b  timing study     +3.66     0         +9.8  \-        \-      \-          ``r35-hold-margin``
   ===  =======  ===============  ========  ========  ====  ========  ======  ==========  ==========================

Runs r07 to r09 were made with versions of the scripts between commits
fc7a6fe and 0019908, which lands what they decided: r07 on this session's
first placement (setup margin 20 ps, no delay cells in hold repair), r08
on the same placement streamed to GDS, and r09 on r07's tree. The DRC count
of r08 is the two grid rules alone, in 107 of 532 windows.

Run r10 ran the scripts of 0019908 to the detailed route and those of
75118d8 from the ECO on, and was judged by a whole sign-off run. Its
timing is sign-off's (setup at SS and hold at FF in func) and its DRC
column the router's count; the deck's findings are in its record.

Run r11 ran every stage from synthesis, with the scripts of 3bb15bb, and
was judged by a whole sign-off run that had not ended (routing still
being checked) when the session did. Its timing is sign-off's (setup at
SS in func, -11.6 ps at one endpoint; hold at FF -0.47 ps, shown rounded)
and its DRC column the router's count; the deck's findings, the probes of
the four-state check, the trial synthesis for the RTL proof and the DRC
window are in its record.

Run r12 ran the ECO, leakage and final stages on r11's routed database
with the flow of bc4612a (router patches kept, short M2 stubs streamed)
and the pending list of 83111d3, and was judged by a whole sign-off run
that ended SIGNOFF OPEN, with routing, drc and lvs passing; its figures
are in ``signoff.csv``. Its DRC column is the router's count, and the
deck found no judged marker.

Run r13 stands for the six trials of the routed ECO, ``flow/reroute.tcl``,
on r12's leakage database in a scratch folder. The last two ran the
script of 7c4e4e5 and a015fa5; the first four ran working copies from
before 7c4e4e5 that lacked only the fixes its record lists. Each repaired setup, hold and slew with new and
resized cells (on the flow's extraction and estimates for the new nets:
setup +3.0 ps, hold +3.3 ps), but none finished its detailed route, three
of them stopping with DRT-1231 on the SE pin of an untouched scan flop, so
the row has no routed figure. They decided that the ECO needs the cause of
those lost access points found before it joins the stage chain; they are
recorded in ``r12-router-patches`` under "Routed ECO trial".

The second r13 row is the routed ECO as stage ``9_eco`` (536b500) on
r12's route, after the cause of DRT-1231 was found: its detailed route
ended with no violation, setup at SS +0.9 ps and hold at FF -20.4 ps on
its own extraction, the hold miss coming from a stale load that 536b500
then fixed without routing again. Global-route repair on r11's tree is in
the same record.

Run r14 ran every stage from synthesis with the fixes of this round (new
synthesis, M8/M9 mesh, rebuilt tree, repair at global route) into an
empty build folder. Its figures are from the global-route stage's own
estimate; it was not routed in detail nor judged by sign-off. Run r15 is a
set of trial syntheses judged by ``signoff run --only rtl``. Run r16
is a trial of the placement stages with registers moved onto their D
drivers after global placement; its row gives the tree stage's timing
before repair, against r14's -88.22 ps and -6,693 ps. Run r17 is the
leakage stage alone on r12's ECO database with the batches of 5d5c709.
Until r20 the layout picture was r12's final database, since r14 made no
final database.

Run r18 is ``make signoff`` from an empty build folder at 3b3d9d3. The
machine was shut down during its detailed route and its build folder was
lost; its row gives the global-route stage's figures. Run r19 repeats it
from a fresh checkout; its row gives the ECO's extraction after leakage
recovery, and the router's count. Its sign-off run was stopped for want of
memory, so it has no verdict. Run r20 takes r19's route through the ECO
in three rounds (8249ccb), leakage recovery, the final stage and the views,
and its sign-off run gives ``SIGNOFF PASS``; its area is sign-off's standard
cell area.

Run r21 is ``make signoff`` from a fresh clone of a0b38ce, which sets the
SRAMs' clock advance again in the ECO's first round. It was stopped after
the ECO's third round left 48 scan-enable pins over the slew bar; the
fourth and fifth rounds ran by hand, and the stages after them and the
sign-off run as make steps at 2c47b94 and 9f9b5b5. Its sign-off run gives
``SIGNOFF PASS`` with every own check passing, and its area is sign-off's
standard cell area.

Run r22 is ``make signoff`` from a fresh clone of 44de380, whose inputs
are r21's. Its placement stage mirrored other cells than r21's, so it could
not rebuild r21's views; it was stopped once its detailed route was
written, and its placement, tree, global route and detailed route were
compared byte for byte with r19's, which ran the same scripts on the same
inputs. Its record gives the cause found for the placement's difference
and the fix (d166458). Its row gives the global-route stage's figures
(``grt_summary.rpt``, equal to r19's) and the router's count.

Run r23 is ``make views`` from a fresh clone of d166458, the first run with
the mirroring in a session of its own. Its row gives the ECO's last round
and the area at global route; its ECO left nine SE pins of leaf clock gates
over the slew bar, which its ``repair_design`` found and did not change, and
24e5522 adds the step that splits such nets. Run r24 is ``make signoff``
from a fresh clone of 24e5522, which ran without intervention to its
verdict in 4 h 3 min: every check passed but ``rebuilt``, since the
committed views were then r21's. Its row gives sign-off's figures.

Run r25 is ``make signoff`` from a fresh clone of 6d80673 (r24's flow),
stopped when its sign-off step began; its views were committed in bfc05c0
and ``make signoff`` at bfc05c0 ran the sign-off step on the same build and
ended in ``SIGNOFF PASS``. Every figure it shares with r24's record is
equal. Its row gives sign-off's figures.

Run r26 is ``make signoff`` from a fresh clone of d8a7351, which holds
r25's views, and ran without intervention to ``SIGNOFF PASS``. Every
database it built is byte for byte r25's. Its row gives sign-off's
figures, and ``layout.png`` is its final database.

Run r02 is placement without setup repair, and r03 the same with it. Runs
r04 to r06 are trials of the back end on r03's database; r06 starts from
r04's tree. The layout picture ``layout.png`` is drawn by
``scripts/layout_png.py`` (``make picture``) from ``build/mud/final.def``.

Run r27 is ``make final views`` from a fresh clone of 8151484, which adds
the term queue, and ``make signoff`` at 814e0cf with its views committed.
A first attempt from 7110a01 was stopped in its placement stage after 14
minutes, once the review of the term queue had found its fault, and has no
row: its build was removed and it gave no figures.
Its sign-off run gives ``SIGNOFF PASS``, and two own checks fail: the
utilization at the floorplan and the clock tree's insertion delay and
register skew. Its area is sign-off's standard cell area.

Run r28 is a trial placement with Sklansky carry trees, in a scratch
checkout of fffabcd with that one change in synthesis, at 6 threads. Its
area is the placement's. Run r29 is the flow of eb39d59 with Han-Carlson
carry trees, whose stages to placement ran as a trial in a scratch
checkout with the same flow files, and ``make signoff`` at 53349a1 with its
views committed. Its row gives sign-off's figures.

Runs r30 and r31 are numbered after r29 although r30 ran before it. r30
is the routed ECO's clock-buffer step of eb39d59, run as a round 3 on r27's
``9_eco.odb`` in a scratch folder with the threshold lowered to 50 ps and
the script stopped after the buffers were placed, which decided that the
new code moves pins as intended. r31 is ``make scan NUM_THREADS=8`` from a
fresh clone of fa5d871, whose databases equal r29's byte for byte.

Runs r32 to r36 are recorded in ``r35-hold-margin``. r32 was a clean run
from an empty build folder, stopped in the clock tree stage, whose
databases to placement equal r29's byte for byte. r33 and r36 time the
final databases of r29 and r35 with four drivers on ``clk``
(``make clock-driver``). r34 is a scratch hold repair on r29's final
database, run beside d755805 with a script that was not committed, at
margins of 8 to 13 ps, with placement estimates for the new
nets; its row gives the 10 ps trial. r35 ran the flow of 071e29a from the
clock tree on, on a copy of r29's build, with the views of 0263169, and
``make signoff`` at 5209036. Its row gives sign-off's figures.

