Run r12: the router's patches kept, and a whole sign-off run
============================================================

r12 takes r11's routed database (``build/mud/8_route.odb``, scripts of
3bb15bb) through the ECO, leakage and final stages again with the flow of
bc4612a, and was judged by a whole sign-off run
(``signoff run signoff/mud.toml -j 14 --record``) with the pending list of
83111d3. Synthesis, placement, the tree and both routing stages were not
run again: their stamps were unchanged.

What r11 had lost
-----------------

``flow/eco.tcl`` extracted parasitics in its own session before its
swaps, and ``extract_parasitics`` removes the router's patches (the small
rectangles that bring a via's pad up to the layer's minimum area) from the
database in memory. The ECO database, and the leakage and final ones after
it, were written without them. ``write_def`` of ``8_route.odb`` gives
276,088 ``RECT`` entries in the nets; r11's ``final.def`` has 190, all of
them the trunk's tapered ends. The router's checker (``drt::check_drc``,
OpenROAD, 4 threads) on the box from (0, 0) to (30, 30) um::

   8_route.odb of r11   0 markers
   final.odb of r11     21,643 markers: 8,774 Rect Only, 5,747 Short,
                        3,828 Min Area (2,881 on M2), 1,449 Metal Spacing,
                        851 end-of-line keep-out, 675 end-of-line spacing,
                        274 Corner Spacing, 45 enclosure

This is the cause of r11's routing markers (Min Area on bare M2 pads of
28 by 18 nm) and of its V1.M2.EN.2 markers. r11's record read the latter
as the deck taking an end-cap of exactly 5 nm as none; that reading was
wrong: with the patch beside it, the pad's M2 reaches further. The kit
deck (the sign-off run's ``deck.drc``, KLayout) on a clip of 24 by 28 um
(x 172 to 196, y 58 to 86 um) of two GDS files, counts of the rules that
sign-off judges::

   rule          r11 final.gds    GDS of 8_route.odb (with patches)
   V1.M2.EN.2    2,414            6, all on the clip's edge
   M3.S.6        318              0
   M2.S.6        50               0
   V1.S.3        2                0

The first ECO version, which routed the nets of new cells again (see the
comment in ``flow/eco.tcl``), met two million markers in its first
detailed-routing pass, most likely for the same reason; it was not run
again to show it.

Fix (bc4612a): extraction runs in a session of its own
(``flow/extract.tcl``), which reads the database and writes only the SPEF.
``flow/views.tcl`` also extracts, but writes no database.

The stream
----------

KLayout's DEF reader joined 25 wires whose first or last segment is
shorter than the wire's width (``Joining path (or parts of it) because of
short-edged begin or end segments``), and dropped 27 M2 stubs of 6 by 18
nm, which drc and lvs had found missing from r11's GDS. ``flow/stream.py``
now gives the reader each segment of such a wire also as a ``RECT`` of the
shape the database holds, in a copy of the DEF. On r11's ``final.def`` this
added 44,016 rectangles; a KLayout comparison of the merged wires of both
DEFs, layer by layer, found 27 new polygons, all on M2 at the places that
sign-off listed (for example 128.811 to 128.817 by 28.494 to 28.512 um),
and no lost shape. On r12's DEF it added 42,467, and the reader joined
none (no warning in ``build/mud/logs/final.log``).

Stages
------

The ECO (``build/mud/reports/eco_summary.rpt``) and leakage recovery gave
the same figures as in r11, since the swaps and the timing are the same::

   before: setup -34.2 ps, hold -0.4 ps, 8 slew and capacitance violations
   506 cells swapped to SLVT for setup, 1 drivers to SLVT for slew and capacitance, 0 to a slower flavour for hold
   after: setup -11.8 ps, hold -0.5 ps, 6 slew and capacitance violations

   after leakage  LVT 43656 25.48%  RVT 104032 60.71%  SLVT 23657 13.81%
                  cells 493.136 uW; macros and taps included 1781.680 uW

(leakage at TT, estimates: the SRAM views are typical only). The final
stage took 3 minutes. The router's checker on the new ``final.odb`` finds
0 markers in the box above, and 6 and 16 in two boxes (x 172 to 196, y 58
to 86; x 120 to 150, y 100 to 130 um), the same 6 and 16 as on
``8_route.odb``, whose router run ended with none. They were not traced.

Sign-off
--------

The whole run, ``signoff run signoff/mud.toml -j 14 --record --out
build/signoff/mud``, started at the end of the final stage and took 3 hours
12 minutes (the routing check last, at 10,644 s). Its last line::

   SIGNOFF OPEN mud (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its 17 recorded figures (power 108.39 mW at TT
on the workload, wire length 952,752 um, setup slack -0.011614 ns, hold
slack -0.000465 ns, among others).

.. table:: Sign-off results of r12

   ===========  ====================================================================
   check        result
   ===========  ====================================================================
   passing      lock, design, bench (13 of 13), coverage, size, structure, mutants,
                equiv, gatesim (20 of 20), crossings, grid, placement, macros,
                power, ir, corners, parasitics, exceptions, constrained, sdc,
                goals, and now drc, lvs and routing
   N/A          antenna (no rules in the kit), frozen, rebuilt, levels, faults,
                record (written, not compared, with --record)
   drc          passes, 3 of 3 items: the kit deck on 107 of 532 windows finds no
                marker in the rules that stock blocks keep, and the GDS holds
                every wire, via and pin of the database; 120,902 markers lie in
                20 rules that stock blocks break too and are not judged
   lvs          passes, 7 of 7 items (every pin and port on its net; the kit has
                no LVS deck, so metal and vias are traced and no device is
                extracted)
   routing      passes, 6 of 6 items: no marker of the router's checker that
                both of its tilings find, 0 of 170,965 signal nets open, no
                short, nothing outside the die, no signal above M7
   power        108.4 mW at TT on the workload (internal 62.9, switching 19.2,
                leakage 1.8, of which the SRAMs 63.7); an estimate, the SRAM
                views being typical only
   ir           VDD 1.71% (12.0 mV), VSS 1.48% (10.4 mV), static, at
                g_lane[0].u_lane.u_resid.ram; estimates
   rtl          open: 6,658 of 17,640 registers differ or are unmatched, 21 SRAM
                inputs differ (as in r11)
   slack        open: setup at SS in func -11.6 ps at 1 of 35,252 endpoints;
                hold at FF -0.47 ps at 1 endpoint in func and shift
   electrical   open: 14 pins over 320 ps of slew at SS in func and shift, worst
                358.5 ps at _243217_/A
   clocks       open: clock slew at TT over 60 ps at 18 of 17,167 register clock
                pins in func and shift, worst 136.25 ps at
                u_reset_sync.reset_sync
   ===========  ====================================================================

Worst slack by mode and corner, from the run's ``setup.rpt`` and
``hold.rpt`` (ps), the same as r11's to the tenth of a picosecond:

.. table:: Slack of r12 in sign-off

   =====  ======  ===========  ==========
   mode   corner  setup        hold
   =====  ======  ===========  ==========
   func   SS      -11.6        +9.6
   func   TT      +160.5       +8.4
   func   FF      +225.4       -0.47
   shift  SS      +5,060.5     +9.6
   shift  TT      +5,279.7     +8.4
   shift  FF      +5,400.5     -0.47
   =====  ======  ===========  ==========

Setup TNS at SS in func is -11.6 ps (one endpoint), hold TNS at FF -0.47
ps in each mode. The routing check ran the router's checker in strips of
two tilings: the first (17 um) found 64, 20, 17, 32, 19 and 25 markers in
its six strips, the second (21 um) 9, 2, 13, 1, 0 and 0; none was found by
both, and the check left them out as the checker's false markers at its
tiles' edges.

The project's own checks on r12's final database after ``make views``:
``make check-clock`` gives the figures of r11 (register skew 95.4 ps,
insertion 416.1 ps, ``g_lane[1].u_lane.u_chan.ram`` at 285.2 ps against
295.3 ps) and fails, as listed in ``signoff/pending``; ``make scan-shift``
passes (``PASS all 20 chains shift, 923 cycles``).

Routed ECO trial
----------------

These trials are run r13 in ``runs/README.rst``.
``flow/reroute.tcl`` (not in the stage chain) repairs the last misses
with new and resized cells on ``10_leakage.odb``, places them among the
fixed cells and routes their nets again. It was run as a trial in a
scratch folder, four times beside the sign-off run and again after it:

- Repair, the same in each: slew and capacitance with 15% in hand (69
  buffers in 43 nets, 3 cells resized), setup with 3 ps (63 cells resized,
  1 cloned; -11.6 to +3.0 ps on the flow's extraction), hold with 3 ps (1
  buffer; -0.47 to +3.3 ps); in the second and third, 8 clock buffers for
  the 41 register clock pins over 55 ps at SS, among them the reset
  synchronizer's. Legalisation moved no fixed cell: 141 cells new,
  resized or moved, 314 nets to route again.
- The first stopped in detailed routing, 20% into its first pass, with::

     [ERROR DRT-1231] Pin u_egress.entry_q\[50\]\[0\]$_DFF_P_/SE does not have access point

  on the scan enable, a net that the ECO does not touch.
- The second stopped on a script error (a variable left unsubstituted in
  the router's command), fixed in the script.
- The third was stopped by hand 35 minutes into the router's pin access,
  to leave the machine to the sign-off run, whose pace it turned out not
  to set (one sign-off job ran at a time then, with or without it).
- The fourth met DRT-1231 at the same pin, and was stopped by the memory
  guard of the trial (5 GB left while the sign-off run went on) before
  the retry that the script now makes (the pin's net loses its wires and
  the route starts again). Its pin access took about 30 minutes with 8
  threads, and the router held 25 GB.

- The fifth, after the sign-off run, with 12 threads (pin access 20
  minutes), met DRT-1231 at the same pin again, and the retry stopped on
  the script: it looked the pin up with the log's escapes removed, while
  the database's names keep them. Fixed in the script.

- The sixth, with the fix and 14 threads: the first attempt met DRT-1231
  at the same pin after 20 minutes of pin access; the retry, with that
  pin's net (``net1718``, the scan enable) stripped of its wires, passed it
  and met DRT-1231 30% into its first pass at another scan-enable pin,
  ``g_lane[2].u_lane.partial_high_q[0][40]/SE``, with 658 markers at that
  point. It was still running when this was written. Both pins are the SE
  pin of a scan flop on the scan-enable tree, which the ECO does not
  touch; whether neighbouring new cells take their access points was not
  checked.

No routed ECO database exists yet, and none of its figures is a result.
