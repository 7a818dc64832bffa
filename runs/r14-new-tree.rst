Run r14: new synthesis, M8/M9 mesh, rebuilt clock tree
=====================================================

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
The worst path after the tree ran from the ``m_axis_tready`` port through
RVT logic to the egress's drain registers, whose leaf is 61 ps earlier
than the reference register of the port budget.
