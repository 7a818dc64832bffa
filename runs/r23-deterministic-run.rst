Run r23: the flow with mirroring in its own session, to the views
=================================================================

r23 is ``make views NUM_THREADS=8 ROUTE_THREADS=14``, started at 05:01:17
UTC on 2026-12-22 from a fresh clone of d166458 into an empty build folder
(``/var/cache/mud-r23``). It was held (SIGSTOP) from 05:50:51 to 05:58:17,
while r22's detailed routing took the memory, and ended with exit status 0
at 08:16:53: 3 hours 8 minutes of run time to the views. Its build folder
was on a machine that has since been replaced, so its logs and databases
are gone; the figures below are those read from its reports on the day and
noted then.

Placement
---------

r23's ``5_legal.odb`` and ``5_place.odb`` were byte for byte those of the
two scratch runs of ``flow/mirror.tcl`` in r22's record: 57,460 cells
mirrored, HPWL 805,381.0 um (``runs/r22-repeatability.rst``).

Global route and detailed route
-------------------------------

======================  ===============  ===============
figure                  before repair    after repair
======================  ===============  ===============
setup WNS at SS (ps)    -56.31           -32.68
setup TNS at SS (ps)    -8,401.84        -552.09
hold WNS at FF (ps)     \-               +8.96
standard cell area      \-               29,141 um2
======================  ===============  ===============

Detailed routing ended with 0 violations.

Routed ECO
----------

``eco_summary.rpt``, round by round, on the extraction after each round's
route:

=======  ==========  =========  ===============  ==========================
round    setup (ps)  hold (ps)  slew violations  change
=======  ==========  =========  ===============  ==========================
before   -24.2       +2.9       171              \-
1        -2.3        -4.4       9                SRAM retiming, repair
2        -0.3        +3.3       21               repair
3        +0.4        +3.3       9                repair
4        +3.3        +3.3       9                one cell
5        +3.3        +3.3       9                nothing changed
=======  ==========  =========  ===============  ==========================

Round 1 retimed the SRAMs' clocks with four clock buffers (the terms
SRAM and two lanes' channel SRAMs). Lane 2's residual SRAM was left at
232.7 ps against a target of 222.9 ps, 9.8 ps late, which is within
``check-clock``'s 10 ps but not within the stage's aim of 5 ps.

The nine slew violations that stayed after rounds 3 to 5 were the SE pins
of the leaf clock gates ``_304355__leaf13``, ``leaf14`` and ``leaf19`` to
``leaf25``, at up to 357.45 ps against the bar of 320 ps. All nine are on
one net, ``net10887``, driven by ``wire10907`` (a BUFx16f_ASAP7_75t_R at
154.76, 83.43 um) with twenty leaf gates' SE pins spread from x = 155.6 to
244.3 um and y = 62.8 to 89.2 um. In rounds 4 and 5 ``repair_design``
reported::

   Found 1 slew violations.
   Nets repaired 1

and neither resized nor inserted a cell. The repair judges a net on its
own estimate of the wire (the stage sets ``est::set_parasitics_src
placement``), which read that net within the limit, while the extraction
after the route read it over.

Leakage recovery
----------------

After recovery the standard cells were 8.57% SLVT, 29.60% LVT and 61.83%
RVT by count, with 285.4 uW of leakage at TT, 1,574.1 uW with the SRAMs and
taps (an estimate: the SRAM views are typical only). The figures before
recovery were not read on the day.

What was run and what was not
-----------------------------

``signoff run signoff/mud.toml --only timing -j 8`` was started on r23's
build at about 09:15 UTC; its result was not read before the machine was
replaced, and it is lost. The nine SE pins were over the bar in the flow's
own extraction, so r23 was not expected to pass sign-off's electrical
checks. No full sign-off run, no own checks and no comparison of r23's
views with the committed ones were made. The ECO, leakage recovery, final
stage and views were run once, so their repeatability is not shown.

Fix
---

24e5522 adds a step after the ECO's ``repair_design``: every input pin
still over the slew limit, which on a net that the repair left alone is
still judged on its extracted value, gets a buffer (BUFx6f_ASAP7_75t_R)
for each cluster of such pins of one net within 40 um (width plus height),
at the cluster's centre. The step reads the violators from
``report_check_types -max_slew -violators`` and stops the stage on a line
it cannot parse or on a count other than the timer's. On the placement
database of the main build (``5_place.odb`` of 9e190e9, placement
estimates, a test bar of 300 ps in place of 320) it placed 35 buffers on
32 nets and took the violations from 76 to 45. Twelve of the 76 were drivers'
outputs, which the step leaves to the repair; which pins the 45 left were
was not read. Run r24 is the first run of the step on a
routed database.
