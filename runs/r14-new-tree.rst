Run r14: new synthesis, M8/M9 mesh, rebuilt clock tree
======================================================

r14 runs every stage from synthesis into an empty build folder, with
NUM_THREADS=8 and 14 routing threads, on a machine shared with several
trial runs (load average 10 to 24 on 15 cores), so its stage times are
upper bounds. Synthesis to placement ran as ``make place`` on commit
2ce9c05 (the synthesis fixes of 3686faf and the mesh of 603e76c). The tree
stage ran as ``make grt`` on 7be0144 and stopped twice (below). The timing
repair after the tree was then run from the stage's own tree database
(``6_cts_tree.odb``) with the commands of the stage's second half and the
margin of 59208a9, and global and detailed routing ran as their stage
scripts by hand, because the later merge of 2c3739e (placement split into
``gpl.tcl`` and ``place.tcl``) changes the placement stamp and make would
have started again from placement. No whole sign-off run judged r14.

Synthesis
---------

The synchronous resets are mapped apart from the rest of the logic, and
every lane keeps its own registers (3686faf). Against r11's netlist:

.. table:: Synthesis (``reports/synth_stat.rpt``)

   ===========================  ==========  ==========
   figure                       r11         r14
   ===========================  ==========  ==========
   cells                        152,639     160,430
   flops                        17,167      17,991
   clock gates                  307         307
   lane bits merged across      816         0
   ===========================  ==========  ==========

Power grid and placement
------------------------

The grid is one mesh of horizontal M8 and vertical M9 straps over the
whole core (603e76c, ``check_power_grid`` clean on both nets). Placement
ended at 55% utilization, 162,165 cells without taps and +1.41 ps of setup
slack at SS with ideal clocks.

Clock tree
----------

Each of the 307 clock gates of synthesis is cloned for every cluster of
at most 20 of its registers within 40 um, 1,382 leaf gates in all, and the
450 ungated registers take 71 leaf buffers at the gates' level, so every
register lies the same number of stages from the clock pin. The stage
holds every clock pin to 65 ps of slew at SS and stops otherwise. It
stopped twice on the new netlist::

   19625 clock pins, 5 over 65 ps at SS
      77.8 ps  clkbuf_macro_1/A
      70.1 ps  clkbuf_0_clk/A
   ...
   19624 clock pins, 2 over 65 ps at SS
      74.1 ps  clkbuf_macro_1/A
      65.5 ps  clkbuf_macro_9/A

The first came from trunk buffers 120 um apart and from SRAM feed buffers
added after the slew repair; the repair now runs again once the SRAMs hang
on the tree, and trunk buffers stand at most 80 um apart (8e6d497). The
second came from BUFx24 feeds about 100 um from their only load, which can
be neither sized up nor cloned; such a driver now gets a repeater halfway
(7be0144). The third attempt passed with no pin over 65 ps of 19,626.

.. table:: Flop clock latency at SS after the tree (placement estimate, M5 clock wires)

   ===========  =========  =========  =========  =========
   run          earliest   median     latest     spread
   ===========  =========  =========  =========  =========
   r11          340.8      \-         433.2      92.4
   r14          313.4      341.0      365.3      51.9
   ===========  =========  =========  =========  =========

The SRAMs were clocked 254.2 to 288.5 ps against a target of 261.0 ps
(the flops' median less the 80 ps advance); six of ten lie more than 10 ps
late, because the shallower tree leaves less time than the two buffers and
some 100 um of wire from the feed take.

With the old margin of 50 ps, setup repair after the tree had not ended
after 20 minutes at -88.2 ps and 1,603 failing endpoints, and was stopped.
With 10 ps (59208a9, global routing repairing again on its own estimate)
it ended in a few minutes::

   [INFO RSZ-0094] Found 682 endpoints with setup violations.
          0* | ... |  -79.343 |    -5616.8 |    -6641.3 |    682 | u_egress.drain_user_q\[2\]$_SDFFCE_PP0P_/D
       final | ... |   10.088 |    -1735.5 |        0.0 |      0 | g_lane\[3\].u_lane.partial_low_q\[1\]\[68\]$_DFF_P_/D

and the whole repair, with hold and legalization, took 21 minutes: setup
+9.92 ps, hold +7.08 ps on the placement estimate, 28,716 um2 (58%).
Hold repair found 8,226 failing endpoints at FF after the tree (-39.7 ps
at worst) and inserted 7,252 hold buffers, a number that the next run's
record must explain.
The worst path after the tree ran from the ``m_axis_tready`` port through
RVT logic to the egress's drain registers, whose leaf is 61 ps earlier
than the reference register of the port budget.

Four-state check
----------------

``make xcheck`` on r14's synthesized netlist, each case in a run of its
own (``XCHECK_CASES``) side by side, with the ingress stall limit of
ea94b57 (8,000 cycles, since the RTL itself holds ``s_axis_tready`` low
for up to 3,683 cycles in ``malformed``)::

   PASS no unknown control output in 5843 cycles after reset, 600 beats sent   (malformed)
   PASS no unknown control output in 4022 cycles after reset, 600 beats sent   (noise_change)
   PASS no unknown control output in 2403 cycles after reset, 468 beats sent   (short_groups)
   PASS no unknown control output in 808 cycles after reset, 312 beats sent    (reset)

Three of these failed on r11's netlist. Four makes started together on one
build folder raced on the synthesis stamp's temporary file, and three
stopped at once (``mv: cannot stat 'build/mud/1_synth.sha256.new'``);
started a few seconds apart they ran. Stage stamps are not safe against
makes run side by side on one folder.

Tree trials on r11's placement
------------------------------

Before r14, the new tree stage was tried on r11's placement with the
placement estimate at SS. Those trials gave a flop latency spread of
57.5 ps with the latest flop at 361.6 ps (r11's tree on the same estimate:
93.9 and 434.6 ps), no register clock pin over 75 ps at SS, and 257 clock
buffers against r11's 3,577. A trial detailed route of the trunk nets
alone, with every other net removed and the trunk's rule keeping the
minimum width on M6, laid 0.3, 2.5 and 0.6 um of them on M4 (r11's full
route: 21.7 and 17.1 um). Setup repair after such a tree with the old
50 ps margin ran for 43 minutes with 2 threads, about 1.1 s an endpoint,
and hold repair had not ended after 14 minutes.

The tree stage as merged in cac8795 (the root never cloned, clones placed
beside their driver) was run once more on r14's placement in a scratch
folder with 4 threads: no clock pin over 65 ps of 19,624, flops' median
331.3 ps, the SRAMs from 258.5 to 265.7 ps against a target of 251.3 ps.

Global route
------------

The global-route stage of 860b345 routed r14's tree with no overflow
(24.40% of the resources, 1,223,722 um), read -74.6 ps of setup at SS and
+2.95 ps of hold at FF on the routes' estimate, repaired slew and
capacitance (262 and 17 violations, 457 buffers in 214 nets), and stopped
at its first setup move inside the incremental session::

   [INFO RSZ-0094] Found 716 endpoints with setup violations.
          0* | ... |  -74.636 |    -8904.1 |    -8778.0 |    716 | g_lane\[2\].u_lane.acc_i_q\[0\]\[28\]$_DFF_P_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (119, 111) usage=65534 limit=3400
   Error: grt.tcl, 31 GRT-0229

The usage wrapped below zero. A second attempt with the clock nets'
non-default rules taken off for the session (1aded9e, reverted in 0416ff4)
stopped at the same edge, so the trunk's rule is not the cause. The edge
lies at about (68, 63.5) um, among the solver's ordinary logic cells,
with no macro, blockage or clock cell near it. The same stage ran through
on r11's tree (``r13-routed-eco``). The cause is not found.

A third attempt repaired without the incremental session: the nets that
the repair changed took placement estimates (``est::set_parasitics_src
placement``), every other net kept its routed values, and a fresh global
route followed the repair. It ran through in 20 minutes::

   [INFO RSZ-0094] Found 716 endpoints with setup violations.
       final | ... |    5.024 |    -1690.9 |        0.0 |      0 | u_solver.adj_pp_q\[1\]\[210\]$_DFF_P_/D
   [INFO RSZ-0046] Found 434 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 434 hold buffers.

.. table:: Global route of r14, SS setup and FF hold on the routes' estimate

   ===========================  =========  =========  =========  ========  ==========
   point                        setup WNS  setup TNS  hold WNS   overflow  area (um2)
   ===========================  =========  =========  =========  ========  ==========
   before repair                -74.73     -9,657     +2.95      0         28,716
   after one round and reroute  -27.37     -647       +5.33      0         28,835
   after a second round         -31.23     -432       +8.61      0         28,845
   ===========================  =========  =========  =========  ========  ==========

The fresh route took back most of what the repair's placement estimates
had promised (+5.0 ps), and left slew violators in
``grt_electrical.rpt``; the worst path after it runs from lane 2's
product registers (``partial_low_q[0][68]``) to its accumulator. A second
round, run with the stage as committed in a scratch folder, cut TNS by a
third but lost 3.9 ps of setup, so the stage repairs in one round
(``grt_repair_rounds``). Of the 425 slew violations left after either, the
leaf gates' ``SE`` pins are most (up to 782 ps): the tree stage now buffers
the ``scan_en`` nets with the case analysis lifted, which on r14's tree
database took the placement estimate's slew violations from 739 to 0
(2116976).

What was not run
----------------

r14 was not routed in detail, so the routed ECO, leakage recovery, the
final database, the views, ``make check-clock`` on extracted parasitics
and the sign-off run did not take place. The tree stage with the scan-enable
buffering, and the merged tree stage as a stage of a full run, were not
run. The RTL proof's synthesis (19e6bf5) and the register move (f08b5c3)
came after r14's synthesis and placement.
