Run r18: ``make signoff`` from an empty build folder
====================================================

r18 is ``make signoff VIEW_RUN=r18 NUM_THREADS=8 ROUTE_THREADS=14``,
started at 12:52 UTC from a fresh checkout of 082da00 into an empty build
folder. Two scripts of later stages were changed and committed while the
run was in the stages before them, so that each stage ran the committed
script: ``flow/eco.tcl`` at 05e9799 (during detailed routing) and
``flow/final.tcl`` at 3b3d9d3 (during detailed routing). Every other stage
ran the scripts of 082da00. The stamps of stages 1 to 8 are those of
082da00, which equal those of 3b3d9d3 for those stages, so the run is a
run of 3b3d9d3. The machine ran the probes named below beside it.

The run did not end. The machine was shut down at about 16:10 UTC, in
detailed routing (its log had reached the second of the router's
iterations, with 44,794 violations after the first and 8,417 after the
second), and its build folder was not kept. The figures below are those of
the stages that ended; r19 repeats the whole run from 3b3d9d3.

Stage times
-----------

From the stage files' times (``build/mud``), in minutes:

.. table:: Stage times of r18

   ===============================  =======  ===========================
   stage                            minutes  threads
   ===============================  =======  ===========================
   synthesis                        9.6      1
   floorplan                        1.0      8
   power grid                       6.0      8
   scan replacement                 0.7      8
   global placement, register move  4.5      8
   repair and detailed placement    22.2     8
   clock tree and repair            38.7     8
   global route with repair         25.1     8
   detailed route                   cut      14
   routed ECO                       cut      14
   leakage recovery                 cut      8
   fill, DEF and GDS                cut      8
   views                            cut      8
   ===============================  =======  ===========================

Synthesis and placement
-----------------------

163,619 cells, 17,975 flops and 305 clock gates (``synth_stat.rpt``), the
same netlist as r15's trial d. Global placement moved 157 registers onto
their D drivers (7,950 um of D wire before the move). Placement ended at
56% utilization, 27,754 um2, 165,486 cells without taps, and +0.03 ps of
setup slack at SS with ideal clocks after repair.

Clock tree
----------

The 305 clock gates were cloned into 1,364 leaf gates, and the 415
ungated registers took 76 leaf buffers. Three rounds of slew repair left
no clock pin of 19,595 over 65 ps at SS. On the stage's placement
estimate at SS:

.. table:: Flop clock latency at SS after the tree (placement estimate)

   ===========  =========  =========  =========  =========
   run          earliest   median     latest     spread
   ===========  =========  =========  =========  =========
   r14          313.4      341.0      365.3      51.9
   r18          305.3      332.1      352.0      46.7
   ===========  =========  =========  =========  =========

The SRAMs were clocked from 244.1 to 264.5 ps against a target of 252.1 ps
(the flops' median less 80 ps): eight within 10 ps, ``u_ingress.symbol_sram``
12.4 ps and ``g_lane[0].u_lane.u_resid`` 11.9 ps late.

Before repair: setup -53.8 ps (TNS -4,511 ps), hold -63.4 ps at FF. After
repair: setup +9.35 ps, hold +9.71 ps, 29,059 um2 (58%). Hold repair
inserted 8,154 buffers (+2.9% area).

Hold buffers after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

r14's record left open why hold repair after the tree inserts some 7,000
buffers. A probe on r14's tree database (``6_cts_tree.odb``, before the
repair), with the func constraints, propagated clocks and the placement
estimate at FF, listed every endpoint within the 10 ps hold margin and
grouped them by the pin they end on:

.. table:: Endpoints with less than 10 ps of hold slack at FF, r14's tree

   ==========================  ==============  ===========
   endpoint                    slack < 0       0 to 10 ps
   ==========================  ==============  ===========
   scan input (SI) of a flop   1,229           6,402
   data input (D) of a flop    71              172
   ==========================  ==============  ===========

(384 more came from input ports, whose budgets the probe did not set up
as the stage does.) Nearly all are scan inputs: each chain runs from a
flop's ``QN`` straight to the next flop's ``SI``, and at FF a flop's
clock-to-output is about the SI pin's hold time plus the 10 ps of hold
uncertainty, so most links sit within a few ps of zero. The case analysis
of func holds ``scan_en`` low, but the SI pin's hold check does not depend
on it, and shift needs the same slack. The buffers therefore belong to the
chains and are expected; the hold margin of 10 ps decides how many.

Global route
------------

Before repair: setup -56.3 ps (TNS -8,402 ps), hold +3.8 ps. One round of
repair on the routes' estimate (323 buffers on 159 nets for slew and
capacitance, 735 cells resized, 37 buffers, 48 pin swaps, 347 hold
buffers) reached +5.0 ps on that estimate; after the fresh route the
estimate read setup -32.7 ps (TNS -543 ps) and hold +9.0 ps, with no
overflow (24.8% of the resources), 1,244,973 um of wire and 29,141 um2
(59%).

The electrical report held 28 pins over the 320 ps slew limit, all test
enables of leaf gates, the worst ``_304374__leaf22/SE`` at 385.1 ps. The
tree stage buffers those ``scan_en`` nets with the case analysis lifted,
but global routing repairs with it in force and does not see them. The
routed ECO now lifts it around its ``repair_design`` as well (05e9799,
committed before that stage ran). The global-route stage was not changed,
because that would have restarted the run there.

RTL proof of the tree database
------------------------------

A copy of the tree stage's database was judged by ``signoff run --only
rtl`` with a scratch configuration whose ``files.odb`` names it::

   FAIL  rtl          4 of 6 items passed, 2054 s
     fail registers: 1090 of 16783 registers' next states differ from the RTL: g_lane[0].u_lane.sum_i_q[0], ...
     fail macros: 32 of 1089 macro inputs differ from the RTL: u_ingress.symbol_sram.ram/wd_in[112], ...
     note: 1551 registers of the RTL have no partner: g_lane[0].u_lane.acc_i_q[1][29], ...
     note: 1192 registers of the final netlist have no partner: g_lane[0].u_lane.acc_i_q[0][31], ...

This is the weakness that r15's record names: synthesis packs the two
elements of each lane's two-element register arrays into one word, and
the flops of element 1 carry the names of bits W and up of element 0. The
check had paired them on the synthesized netlist, not on the tree
database. The 1,192 flops without a partner are exactly those upper words
(``operand_h_q``, ``operand_x_q``, ``partial_low_q``, ``partial_high_q``,
``acc_i_q`` and ``acc_q_q`` of the four lanes). Renamed in a copy of the
same database (1,192 flops and 248 nets, ``X[0][W+k]`` to ``X[1][k]``)::

   PASS  rtl          7 of 7 items passed, 1487 s
     note: not a full proof: 2625 of 55653 compare points rest on 20000 random cycles

and ``signoff run --only equiv`` on the renamed copy against the
synthesized netlist::

   PASS  equiv        6 of 6 items passed, 137 s

The final stage now makes that rename (3b3d9d3), and stops if a flop of
those arrays does not fit two elements of the RTL's width. That check was
seen to fail on a database already renamed (``final: ...acc_i_q[1][0]$_DFF_P_
does not fit the packing of acc_i_q, two elements of 31 bits``). The
rename belongs in synthesis; it stands in the final stage because that
stage had not yet run in r18, and a change to synthesis would have
restarted the run.
