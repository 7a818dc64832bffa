Run r07: clock tree with the SRAMs clocked ahead
================================================

The placed database of this session's first front-end run (identical to
r03, 158,027 cells, WNS -0.85 ps with ideal clocks) went through the clock
tree stage with 8 threads. The stage differs from r04 and r05 in how the
SRAMs are clocked. Their clock pins still leave the clock net before the
tree is built, but each is then hung on a buffer of its own, fed from the
nearest net of the ungated tree that is early enough, and delay buffers
bring it to 80 ps ahead of the flops' median arrival.

The advance rests on the placed timing with ideal clocks, read pin by pin
on the ten SRAMs::

   g_lane[0].u_lane.u_chan.ram  fakeram_256x64     in setup 570.6  in hold -14.2  out setup  50.8
   g_lane[2].u_lane.u_chan.ram  fakeram_256x64     in setup 634.9  in hold -18.4  out setup  64.4
   u_terms.u_sram.ram           fakeram7_128x64    in setup 360.6  in hold  -6.1  out setup 696.2

Every SRAM input has at least 360 ps of setup slack and misses its 50 ps
hold by up to 18 ps, and the outputs gain what the clock is advanced. In
r04 and r05 the SRAMs sat late on the tree, and hold repair spent most of
its 11,857 buffers on their inputs.

.. table:: Clock tree stage, SS setup and FF hold on placement parasitics

   ===============================  ============  ============
   figure                           r05           r07
   ===============================  ============  ============
   flop clock latency               221 to 475    344 to 425
   flop skew                        254 ps        81 ps
   SRAM clock latency               late          307 to 326
   setup WNS after the tree         -111.30 ps    -107.78 ps
   hold WNS after the tree          -98.38 ps     -58.83 ps
   setup WNS after repair           -10.86 ps     -11.96 ps
   hold WNS after repair            -81.34 ps     -44.03 ps
   hold TNS after repair            -23,372 ps    -4,429 ps
   hold buffers                     11,857        10,151
   ===============================  ============  ============

The skew among the flops is now 81 ps against the 80 ps target, and the
SRAMs arrive within 10 ps of their target of 315 ps::

   cts: u_terms.u_sram.ram clocked at 316.6 ps, target 315.3 ps, the flops' median 395.3 ps
   cts: g_lane\[2\].u_lane.u_chan.ram clocked at 306.6 ps, target 315.3 ps, the flops' median 395.3 ps

The insertion delay is not met: 425 ps against 350 ps. The gated
branches carry a clock gate and a subtree of two or three levels below the
leaf buffers of the main tree.

Two faults were left. The worst setup path is ``rst_n`` to the
synchronizer's first stage, whose bound of one period the input budget and
the mean clock latency (430 ps at the reference pin) nearly fill, with the
flop placed far from the pin. Hold repair made a single pass and stopped
with 10,006 endpoints at first and a few hundred still short, the worst a
scan input behind a gated branch::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10151 hold buffers.

The next run moves the first stage to the ``rst_n`` pin and lets hold
repair use the kit's delay cells (``HB1xp67`` to ``HB4xp67``).
