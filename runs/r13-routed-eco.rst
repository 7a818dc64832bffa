Run r13, continued: repair at global route and the routed ECO
=============================================================

These trials continue r13 in a scratch folder; they are not a full run. The global
route stage of commit 860b345 ran on r11's tree (``6_cts.odb``) with 4
threads, and the routed ECO of flow/eco.tcl ran on r12's routed database
(``8_route.odb``, the database of r11's route) with 6 threads. Neither
result went on to the leakage, final or sign-off stages.

Repair at global route
----------------------

Setup, hold, slew and capacitance are now repaired on the global routes'
estimate, between ``global_route -start_incremental`` and
``-end_incremental``, with 5 ps of setup margin and 10 ps of hold margin.
Each change reroutes only its own nets, and ``repair_timing`` takes only
the failing endpoints, so the repair that r09 stopped after 20 minutes
without a pass now ends::

   [INFO RSZ-0094] Found 328 endpoints with setup violations.
          0* | ... |  -66.126 |    -5551.4 |    -3606.5 |    328 | g_lane\[2\].u_lane.operand_x_q\[1\]\[14\]$_DFF_P_/D
       final | ... |    5.038 |    -1775.5 |        0.0 |      0 | u_solver.gs_pp_q\[3\]\[37\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 737 instances: 225 up, 0 up match, 0 down, 512 VT
   [INFO RSZ-0046] Found 436 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 305 hold buffers.

.. table:: Global route of r11's tree, SS setup and FF hold on the routes' estimate

   ================================  ==========  ==========  ==========  ==========  ===========  ==========
   point                             setup WNS   setup TNS   hold WNS    hold TNS    slew, cap    area (um2)
   ================================  ==========  ==========  ==========  ==========  ===========  ==========
   before repair                     -82.02      -3,821      -21.47      -272.16     196, 15      28,425
   r11, hold repaired on placement   -66.59      -3,780      -6.04       -19.69      0            28,841
   trial, repaired on the routes     -0.15       -0.15       +9.44       0           0            28,525
   ================================  ==========  ==========  ==========  ==========  ===========  ==========

Global routing found no overflow after the incremental route (24.05% of
the resources). The stage took 52 minutes with 4 threads, against 18 with
8 threads for r11's version. The one endpoint left is again a product
register of lane 3 (see below).

DRT-1231 in the routed ECO
--------------------------

The earlier trials' routed ECO stopped twice with DRT-1231 on the scan-enable pin of a
flop that the ECO had not touched. Neither net was among the 314 that the
ECO routed again, and the nearest new or moved cell lay 47 um from
``u_egress.entry_q[50][0]`` and 16 um from
``g_lane[2].u_lane.partial_high_q[0][40]``, so legalisation next to the
flops is not the cause.

Both pins lie across a line of the tiles in which the router's first pass
works (7 global-routing cells of 570 nm, from the die's origin, so every
3.99 um), and in both the existing wire ends exactly on that line on top
of the pin's M2 strap, while every access point of the pin lies on the
other side. On ``10_leakage.odb``, for ``partial_high_q[0][40]`` (net
``net1591``, line at x = 139.650 um)::

   SE pin M2 strap       139.639 to 140.657 um
   preferred access      M1 at x = 139.653 um
   wire of net1591       M2 139.536 to 139.650 um, on the strap's row

and for ``entry_q[50][0]`` (``net1718``, line at x = 263.340 um) the wire
runs from 263.340 um to the right over the strap's last 5 nm, with the
access point at 262.341 um. The first pass of a detailed route on a
routed database works through every tile and takes up the nets in it
again (r10's first ECO met two million markers that way). The tile beyond
the line then holds the end of the wire and a sliver of the pin, but no
access point, and the router stops. A scan of the whole database for
wires that end on a tile line on a pin of their own net, on the pin's
layer, finds nine nets in 40 s: the two above, ``_032163_`` at
``_226861_/A``, and six SRAM inputs. Looser patterns are far more common
and did not stop the earlier trials in the part of the first pass that they
reached: 2,448 pins where a wire end only touches the pin's outline, and
560 nets whose M2 wire crosses a line over a pin. The wire's end on the
line is therefore taken as the trigger.

Fix: before its detailed route the ECO finds those nets and destroys
their wires, so that they are routed afresh from their guides. The retry
on DRT-1231 stays, at up to three attempts, for a case that the scan
does not cover.

The routed ECO as a stage
-------------------------

``flow/eco.tcl`` is now the routed ECO, and ``flow/reroute.tcl`` is gone.
It reads ``8_route.odb``, extracts in a session of its own, repairs slew,
capacitance, setup and hold with new and resized cells and gives slow
register clock pins their own buffer (as reroute.tcl did), places the
changed cells among the locked rest, destroys the wires of their nets and
of the nets found above, routes, writes ``9_eco.odb`` and extracts
``9_eco.spef`` in another session of its own. ``10_leakage`` reads both as
before and stays the last stage that changes timing. The stage runs with
the router's threads (``ROUTE_THREADS``, in its stamp).

The trial ran the stage on r12's ``8_route.odb`` with 6 threads
(``build/trials/stage`` in the scratch folder). Before the route, the
repair gave 8 clock buffers for 41 register clock pins, 69 buffers for
43 slew misses, 142 resized cells and one clone for setup (-34.1 ps at 94
endpoints to +3.0 ps) and one hold buffer: 214 cells new, resized or
moved, and 519 nets to route again, nine of them from the scan above.
The router's first pass went through every tile without DRT-1231, and the
route ended clean::

   [INFO DRT-0199]   Number of violations = 2926.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Pin access took 34 minutes, the first pass 25, the second 23 and the rest
3 (peak 29.6 GB). The stage took 2 hours 29
minutes, 34 of them spent waiting for memory before the router started.

.. table:: Routed ECO on r12's route, timing on the flow's extraction

   ========================  ===========  ==========  ===========  ===================
   point                     setup (ps)   hold (ps)   slew, cap    routing violations
   ========================  ===========  ==========  ===========  ===================
   8_route, extracted        -34.2        -0.4        8, 0         0
   r12's flavour-swap ECO    -11.8        -0.5        6 together   0
   routed ECO, extracted     +0.9         -20.4       0, 0         0
   ========================  ===========  ==========  ===========  ===================

The setup path left is ``gs_op_chunk_q[3][3]`` to ``gs_pp_q[3][33]``
again. The hold miss is new and comes from the repair, not from the
route: a slew buffer took two far loads off the net from
``u_reduce.capture_i1_q[1][29]`` to the scan input of
``u_egress.modulation_q[14][0]``, and the session went on timing that net
with its old extracted load, which read +17.3 ps of hold at the scan
input. Routed and extracted, the short net gives -20.4 ps. The stage now
sets the estimate module's source to placement after reading the SPEF
(``est::set_parasitics_src``), so that the nets the repair changes are
estimated again while all others keep their extracted values. The same
repair in a session with that setting (not routed) read -26.8 ps at that
input after the slew repair, found 26 hold endpoints in place of 1 and
inserted 18 hold buffers, ending at +3.1 ps of setup and hold on its own
estimate; the setup repair saw 117 failing endpoints at -43.2 ps in place
of 94 at -34.1 ps. This version has not been routed.

Lane 3's product registers
--------------------------

The setup path ``u_solver.gs_op_chunk_q[3][3]`` to ``gs_pp_q[3][33]``
(-11.6 ps in r12's sign-off) ends in a NAND2x2 that drives 21.8 fF over a
long wire: 31.9 ps of wire delay, 158 ps of slew at D and 44.4 ps of
setup time. In ``8_route.odb`` the lane's multiplier (3,472 cells in the
fan-in of the product registers) sits at the left edge of the solver,
centred at (36, 171) um, while its 39 product registers sit beside the
accumulator, centred at (100, 157) um, next to the 48 ``gs_acc_q[3]``
registers at (109, 153) um:

.. table:: Distance from the gate that drives D to the product register

   ====  =================  ==============  ===========
   lane  median (um)        largest (um)    over 40 um
   ====  =================  ==============  ===========
   0     2.5                21.0            0 of 39
   1     28.4               59.4            12 of 39
   2     29.3               69.9            8 of 39
   3     73.4               85.1            39 of 39
   ====  =================  ==============  ===========

A product register has one input from the multiplier and drives six
loads beside the accumulator (five adder inputs and a hold buffer of the
scan chain), so the wire-length driven placer puts it there. Why the
placer put lane 3's multiplier at the solver's edge was not traced. On
the placement estimate after
the trial's global-route repair, lane 3's accumulator inputs have 134.9 ps of
setup slack and its product inputs 37.0 ps, so the long wire belongs on
the accumulator's side. The fix lies in ``flow/place.tcl``, which this
work does not change: after global placement, move each product register
of lanes 1 to 3 onto the gate that drives its D before legalisation, or
keep each lane's multiplier and product registers in a placement region
with its accumulator. Repair at global route already brings the path to
-0.15 ps on the routes' estimate.

Not run
-------

No full run was made with either change, so no sign-off figure exists
for them. The global-route stage was not followed by a detailed route.
The routed ECO ran on r12's route, which did not have the new global-route
repair, and its output went through neither the leakage stage nor
sign-off; the clock slew of the 41 buffered register clock pins was not
checked at TT. The ECO with the placement estimate for changed nets was
run only up to its hold repair. The tile scan rests on two stopped routes
and one clean one; the router's source was not read. The placement fix
for lane 3 was not tried.
