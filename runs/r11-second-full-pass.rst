Run r11: second full pass, from an empty build folder
=====================================================

The build folder of r10 was gone at the start of this run, so every
stage ran again, from synthesis to the views, with the scripts of commit
3bb15bb (8 threads, 14 for detailed routing). The leakage stage was
stopped once and run again after the fix of 3bb15bb (see below); no other
stage was rerun. Commits de3d975 to 3bb15bb changed, against r10:

- ``rtl/mud_ingress.sv``: a configuration packet for a slot that is not
  loaded only stores the noise field and modulations, and starts no terms
  job. In r10 the four-state check failed there: the job read Gram words
  never written since reset, and the divider's early exit made
  ``s_axis_tready`` depend on them.
- ``flow/synth.tcl``: ``synth -nofsm``. With one-hot recoding, the term
  unit's operation register took its reset only through the transition
  logic, and stayed unknown through reset in the four-state simulation.
- ``flow/backend_settings.tcl``: leaf clusters of 24 sinks within 50 um
  (30 and 60 in r10), for the 38 register clock pins over 60 ps of slew at
  TT in r10; hold repaired with 15 ps in hand at global route (10 in r10,
  which ended at -1.5 ps after extraction); slew and capacitance repaired
  there with 20% in hand (57 pins over their limits after extraction in
  r10).
- ``flow/eco.tcl``: the hold swaps go one flavour slower (SLVT to LVT, LVT
  to RVT; the map of r10 took RVT to LVT, a faster flavour, and had no
  entry for LVT), and the drivers of nets with slew or capacitance misses
  go to SLVT.
- ``flow/leakage.tcl``: after the Vt limits are met, SLVT cells with more
  than 40 ps of slack go to LVT. Each swapped cell keeps 10 ps of slack,
  and the design's worst slack may not fall below the start's. The first
  version (eed35dc) let a swapped cell fall to the start's worst slack,
  which, with setup missed at the start, could make new failing
  endpoints; it was stopped in its first batches and replaced.

Synthesis
---------

152,639 cells (156,248 in r10), 17,167 flip-flops. The bench passes 13 of
13 items on the new RTL, coverage is 99.6% of lines and 98.7% of
branches, and 28 of 30 and 19 of 20 control mutants are caught
(``signoff run --only design,bench`` and ``--only coverage,mutants``).

The four-state check (``make xcheck``) now runs four cases of 600 beats.
``reset`` passes. ``malformed``, ``noise_change`` and ``short_groups`` fail
when the first result drains (1,282 to 1,322 ns), with ``m_axis_tvalid``
and ``m_axis_tlast`` unknown. A trace through a dump of the netlist
simulation found the egress register ``drain_sub_q[1]``, unknown from
power-up through reset, and its next state while reset is high::

   D = AOI21(A1 = q, A2 = 1, B = NOR2(q, 0)) = NOT(q OR NOT q)

which is 0 for either value of ``q`` and unknown for an unknown one. Gate
simulation from random starts and from all ones passes every bench run,
so this is taken as four-state pessimism. It is listed as ``xcheck``.

The sign-off ``rtl`` check was run alone on the synthesized netlist
(database of the floorplan stage): it fails as in r10, with 6,655 of
17,641 registers' next states differing, 21 SRAM inputs, 1,221 RTL
registers and 264 netlist registers without a partner. Among the latter
are the delay registers of lanes 0, 2 and 3, which synthesis merged with
those of lane 1. A trial synthesis that renamed the registers after the
last optimization that makes new ones (``opt -nodffe -nosdff``) left 263
netlist registers without a partner and 6,832 registers differing, so it
was not kept. The cause is not found.

Back end
--------

.. table:: Stages, SS setup and FF hold (the flow's own timing)

   ===================================  ============  ============  ==========  ==========  ===========
   point                                setup WNS     setup TNS     hold WNS    hold TNS    area (um2)
   ===================================  ============  ============  ==========  ==========  ===========
   placed, ideal clocks                 -2.86         -3.35         \-          \-          26,477
   tree built                           -119.36       -15,102       -56.42      -44,328     \-
   tree repaired                        +5.71         0             -8.74       -21.50      28,425
   global route, before repair          -82.02        -3,821        -21.47      -272.16     28,425
   global route, repaired               -66.59        -3,780        -6.04       -19.69      28,841
   detailed route, extracted            -34.2         \-            -0.4        \-          \-
   after the ECO                        -11.8         \-            -0.45       \-          \-
   ===================================  ============  ============  ==========  ==========  ===========

The tree: flops clocked between 340.8 and 433.2 ps at SS (92 ps; 5% to
95% from 375.3 to 424.3 ps), against 343.7 to 426.0 ps in r10. Latency
balancing put a chain of seven BUFx24 delay buffers ahead of the root of
the ungated registers' subtree. Hold repair after the tree inserted 1,466
cells (9,198 in r10) and ended at -8.74 ps; repair at global route added
308 buffers for slew and capacitance and 115 for hold.

Global routing found no overflow, with 24.1% of the resources used and
1,211,964 um of wire. The worst path at global route (-66.6 ps) runs from
a control flop in the ungated subtree, clocked at 433 ps, through a buffer
tree of fan-out 10 to lane 2's operand register, clocked at 333 ps behind
a clock gate: 100 ps of the miss is skew.

Detailed routing took 72 minutes with 14 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 44212.
   [INFO DRT-0199]   Number of violations = 8669.
   [INFO DRT-0199]   Number of violations = 6735.
   [INFO DRT-0199]   Number of violations = 314.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The third iteration left 6,735 markers (267 in r10), most of them shorts
and spacing on M3 (1,937 and 1,188), before the later iterations cleared
them.

The ECO, from ``build/mud/reports/eco_summary.rpt``::

   before: setup -34.2 ps, hold -0.4 ps, 8 slew and capacitance violations
   506 cells swapped to SLVT for setup, 1 drivers to SLVT for slew and capacitance, 0 to a slower flavour for hold
   after: setup -11.8 ps, hold -0.5 ps, 6 slew and capacitance violations

The setup miss is in the solver's partial products
(``u_solver.gs_op_chunk_q[3][3]`` to ``gs_pp_q[3][33]``), all SLVT after
the swaps. The hold miss is at one scan flop behind an RVT NOR2 and AO21,
which have no slower flavour. Both need new cells and wires.

Leakage recovery moved 21,221 SLVT cells to LVT (30,674 had more than
40 ps of slack; the rest went back to keep 10 ps). From
``build/mud/reports/leakage_before.rpt`` and ``leakage_after.rpt``, at TT::

   before  LVT 22435 13.09%  53.923 uW   RVT 104032 60.71% 7.562 uW   SLVT 44878 26.19% 603.572 uW
           cells 665.057 uW; macros and taps included 1953.576 uW
   after   LVT 43656 25.48%  72.722 uW   RVT 104032 60.71% 7.562 uW   SLVT 23657 13.81% 412.852 uW
           cells 493.136 uW; macros and taps included 1781.680 uW

Setup went from -11.8 to -11.6 ps and hold stayed at -0.5 ps. The
leakage figures rest on the SRAMs' typical-only views and are estimates.

Fill, the final database, the DEF and the GDS took 4 minutes, and the
views 11. The picture ``runs/layout.png`` is drawn from
``build/mud/final.def``.

Clock slew at TT was estimated before sign-off with OpenROAD on the ECO
database, TT Liberty and the extracted parasitics: 18 of 17,474 clock
pins over 60 ps, the reset synchronizer's two flops the worst (136.2 and
101.6 ps), then two ``u_seq.fill_addr_q`` flops (84.9 ps) and 14 of lane
2's ``buffer_q`` (up to 68.2 ps). r10 had 38 pins up to 88.5 ps.

DRC in one window
-----------------

The kit deck's rules V1.M2.EN.2, M2.S.6 and M3.S.6 were run alone by
KLayout on a 15 by 15 um window of ``final.gds`` (x 130 to 145, y 90 to
105 um): 753 V1.M2.EN.2, 65 M3.S.6 and 4 M2.S.6 markers. The shapes under
the first V1.M2.EN.2 marker, read from the GDS::

   V1  143.316 102.366 143.334 102.384  VIA_VIA12
   M2  143.311 102.366 143.339 102.384  VIA_VIA12 and VIA_VIA23
   V2  143.316 102.366 143.334 102.384  VIA_VIA23
   M3  143.316 101.664 143.334 102.384  routed wire

It is a pin access stacked from M1 to M3, whose M2 is only the vias' pad:
it encloses V1 by exactly 5 nm on two sides and by 0 on the others. The
deck forms the M2 beside V1 within 5 nm plus 2 database units, shrinks it
by 2.5 nm and grows it back, which removes a strip exactly 5 nm wide, so
an end-cap of exactly 5 nm counts as none. The router's rules take 5 nm
as enough. Whether stock blocks avoid such stacks, or have no pad of
exactly 5 nm, was not checked.

Sign-off
--------

``signoff run signoff/mud.toml -j 14 --record --out build/signoff/mud``
was started on r11's final database and GDS at the end of the back end.
The checks that had ended when this was written:

.. table:: Sign-off results of r11

   ===========  ====================================================================
   check        result
   ===========  ====================================================================
   passing      lock, design, bench (13 of 13), coverage, size, structure, mutants,
                equiv, gatesim (20 of 20), crossings, grid, placement, power, ir,
                corners, parasitics, exceptions, constrained, sdc, macros
   N/A          antenna (no rules in the kit), frozen, rebuilt
   drc          in 107 of 532 windows: V1.M2.EN.2 35,952, M3.S.6 3,322, M2.S.6 347,
                V1.S.3 17, M2.S.2 1; 23 M2 shapes of the database missing from
                the GDS; 120,143 markers in 22 rules that stock blocks break too,
                not judged
   rtl          6,658 of 17,640 registers differ or are unmatched, 21 SRAM inputs
                differ
   lvs          6 of 7 items pass, every pin and port on its net; the 23 M2 shapes
                missing from the GDS fail the seventh
   power        passes (its figure is written to the report at the run's end)
   ir           passes: VDD 1.71% (12.0 mV), VSS 1.48% (10.4 mV), static, fed over
                the M9 pin shapes; estimates, the SRAM views being typical only
   corners      passes; parasitics passes
   slack        setup at SS in func -11.6 ps at 1 of 35,252 endpoints; hold at FF
                -0.47 ps at 1 endpoint in func and shift
   electrical   14 pins over 320 ps of slew at SS in func and shift, worst 358.5 ps
   clocks       clock slew at TT over 60 ps at 18 of 17,167 register clock pins in
                func and shift, worst 136.25 ps at u_reset_sync.reset_sync
   ===========  ====================================================================

Worst slack by mode and corner, from the run's ``setup.rpt`` and
``hold.rpt`` (ps):

.. table:: Slack of r11 in sign-off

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
ps in each mode.

The 23 missing shapes are M2 stubs 3 nm long with no extension that the
router wrote into the DEF, for example on net ``_007102_``::

   VIA23 ( * 126477 ) VIA23 ( 128820 * ) ( 128817 * 0 )

KLayout's DEF reader joins such paths away when ``flow/stream.py`` makes
the GDS, and ``build/mud/logs/final.log`` has 25 warnings of the kind::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 515556,505908) (line=1552210, cell=, file=final.def)

The routing check re-reads the nets from DEF and runs the router's
checker strip by strip. Its first strip of r11's final database reports
10,000 Min Area markers (the report's cap), 8,830 of them on M2, each a
pad of 28 by 18 nm (504 nm2, the minimum area) at a pin access stacked
from M1 to M3, the same pads that break V1.M2.EN.2; and 2,741 Corner
Spacing, 39 end-of-line keep-out, 10 metal spacing and 2 end-of-line
spacing markers. The router's own run ended with none. The check was
still working through the strips when this was written, the last check
of the run before goals and record, so the run has no verdict and wrote
no ``runs/signoff.csv``.
