Run r21: ``make signoff`` from a clean checkout, with the SRAM advance set in the ECO
====================================================================================

r21 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=14``, started at
22:59:08 UTC from a fresh clone of a0b38ce into an empty build folder
(``/var/cache/mud-r21``), as one command to its verdict. Nothing else
was committed in that clone while it ran, and no other flow stage ran
beside its detailed routing, ECO or sign-off run.

SRAM clock advance
------------------

r20's own check missed the advance at two SRAMs (``r20-closing-run.rst``),
because the tree stage sets the SRAM feeds on placement estimates, on which
the flops' median read 332.1 ps against 302.8 ps on the extraction. a0b38ce
adds ``flow/sram_clock.tcl`` to the first round of the routed ECO, which
reads the extraction of the routed database. Each SRAM more than 5 ps off
its target loses delay buffers of its chain when late, one at a time while
that brings it nearer, and when early has the chain's cells moved to a
slower Vt, one step of one cell at a time, with a delay buffer only once
no step is left.

Before r21, the change was tried on a copy of r20's routed database
(``8_route.odb``, ECO round 1 alone, 6 threads, in a scratch folder). Its
lines in ``eco_summary.rpt``::

   sram clock: flops' median 303.0 ps, target 223.0 ps, aim within 5.0 ps
   sram clock: u_terms.u_sram.ram: 210.7 ps to 222.1 ps; clkbuf_macro_delay_0_0_0 BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, clkbuf_macro_delay_0_0_0 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   sram clock: g_lane\[3\].u_lane.u_chan.ram: 215.2 ps to 219.4 ps; clkbuf_macro_feed_3 BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L
   sram clock: g_lane\[2\].u_lane.u_chan.ram: 241.6 ps to 222.0 ps; removed clkbuf_macro_delay_5_2_0 (20.8 ps)
   round 1: 5 clock buffers; 96 cells new, resized or moved; 199 nets routed again; detailed routing left 0 violations
   after: setup -4.3 ps, hold -5.1 ps, 46 slew and 0 capacitance violations

The other seven SRAMs were kept. ``scripts/check_clock.tcl`` on that
round's database and extraction passed::

   pass insertion delay 334.8 ps (at most 350), register skew 54.9 ps (at most 80), SRAMs within 10 ps of 223.2 ps

with the earliest SRAM at 219.7 ps. Lane 2's residual SRAM stays 9.9 ps
late on the ECO's reading, because removing its last delay buffer
(20.8 ps) would leave it further off, and no cell of its chain can be made
faster. Rounds 2 and 3 were not run on the copy, to keep memory free for
r21.

Repeatability
-------------

a0b38ce leaves the inputs of stages 1 to 5 as they were at 3b3d9d3, and
r21's synthesis, floorplan, grid, scan and global placement are byte for
byte r19's. Its placement stage is not: ``optimize_mirroring`` mirrored
57,460 cells where r19's mirrored 57,459 (``5_place.log``, HPWL 805,381.1
against 805,380.7 um), at the same thread count. r18 and r19 had given
the same placement. The cause was not traced. From there the stages differ
slightly, as the global route shows (``grt_summary.rpt``, worst setup
before repair -46.39 ps against -56.31 ps, after repair -32.68 ps in both,
hold 8.85 against 8.96 ps).
