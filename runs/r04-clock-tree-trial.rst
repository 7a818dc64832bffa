Run r04: first clock tree and global route trials
=================================================

The back-end scripts of commit e84b604 were run on the placed database of
r03, in a scratch folder, with 8 threads: ``flow/cts.tcl`` twice and
``flow/grt.tcl`` once on the first tree. The SRAM clock pins leave the clock
net before the tree is built and are hung on the register tree afterwards.
The tree uses no non-default rule, and the trunk to the die centre on M6 and
M7 that the plan asks for is not built yet.

.. table:: Timing, slow corner for setup and fast corner for hold, estimated parasitics

   ==============================  ===========  ===========  ===========  ===========
   point                           setup WNS    setup TNS    hold WNS     hold TNS
   ==============================  ===========  ===========  ===========  ===========
   tree built, first trial         -136.47 ps   -13,240 ps   -109.48 ps   -73,249 ps
   after repair, first trial       -10.77 ps    -16 ps       -92.44 ps    -24,147 ps
   tree built, second trial        -111.30 ps   -11,194 ps   -98.38 ps    -71,979 ps
   after repair, second trial      -10.86 ps    -16 ps       -81.34 ps    -23,372 ps
   global route, first tree        -80.05 ps    -6,778 ps    -85.42 ps    -25,868 ps
   ==============================  ===========  ===========  ===========  ===========

The clock reaches the flops between 221 and 475 ps, so the skew is 254 ps
and the insertion delay 475 ps, against 80 and 350 ps::

   220.84  network latency g_lane[0].u_lane.partial_low_q[0][48]$_DFF_P_/CLK
   474.82  network latency g_lane[0].u_lane.u_resid.ram/rclk
   253.98  skew

Hold repair inserted 11,857 buffers (3.1% of the area, 28,638 um2 and 58% utilization after it) and stopped with the
SRAM data inputs still short, the worst at
``g_lane[0].u_lane.u_chan.ram/wd_in[46]``. The SRAMs want their data held
after a clock that now arrives late on the register tree, so the hold
misses and the skew have one cause: the SRAM clock pins sit at the end of
the longest branches. The next run takes them from taps near the root of
their lane's subtree, and builds the trunk to the die centre first. The
remaining setup miss is the synchronizer's first stage, which takes
``rst_n`` under its ``set_max_delay``.

Global route found no overflow on any layer (M2 48% used, M3 37%, M4 29%,
M5 to M7 under 12%, 1.24 m of wire). Its timing repair had not finished
when the session ended, and detailed routing, the ECO, leakage recovery and
the GDS were not run.

A third trial of the tree stage alone, with the script of the commit after
e84b604, hangs each SRAM's clock pins on a buffer of its own fed where the
register tree reaches the flops' median arrival. The ten SRAMs are then
clocked between 386 and 403 ps against a median of 395 ps, and hold before
repair improves from -98.38 ps to -60.28 ps (setup -107.05 ps). That trial
was not repaired or routed::

   cts: g_lane\[0\].u_lane.u_chan.ram clocked at 398.9 ps, the flops' median 395.4 ps
   after the tree
   worst slack max -107.05
   worst slack min -60.28
