Run r27: the term queue
=======================

Cause
-----

The term unit computes one job at a time, a Gram job in about 640 cycles
and a configuration job in about 580. The sequencer kept Gram and
configuration jobs in the groups' single in-order job queue and started one
only when the term unit was idle, so a job that waited for the term unit
held every later group of every slot. The ingress also held a channel or
configuration header while its slot had a term job queued or running, so a
configuration sent after its own slot's channel packet stopped the input
until that Gram job was done, behind the groups queued ahead of it.

At a7654b8 (release 1.2) two channel packets between the groups of slot 0
cost 1,609 cycles a group instead of 1,056, and the workload's loads with
each configuration after its channel packet and three blocks' headers sent
together ran at 318.33 cycles a subcarrier-symbol, against 261.

Fix
---

7110a01 takes term jobs out of the groups' order. The sequencer takes a
Gram or configuration job from the job queue as soon as it reaches the
head, into a term queue that holds at most one waiting job a slot. A later
job of the slot merges into the waiting one, since that job reads the noise
field and the channel words only when it starts, and a Gram job covers a
configuration job. A group of a slot with a waiting job does not start, and
a Gram frame goes ahead of a group at a frame end. The ingress holds a
channel or configuration header only while its slot has groups that have
not given their last LLR, and ``term_release`` is gone.

The review of the change (``doc/design_review.rst``, findings 22 to 28)
found that the in-order term queue let a Gram job that merged into an
older configuration job overtake the Gram job of the slot whose group came
next: with three blocks' configurations sent ahead of their channel
packets the lanes stood idle. 8151484 chooses the next job a cycle ahead,
the waiting job of the next group's slot first and otherwise the oldest,
with a merged job taking the age of the later one. A first attempt of r27
from 7110a01, begun at 21:50, was stopped at 22:04 in its placement stage
and started again from 8151484.

Throughput
----------

Bench runs, cycles a subcarrier-symbol (bar 261):

==================================  ========  ========  ========
run                                 a7654b8   7110a01   8151484
==================================  ========  ========  ========
``case=workload`` (time order)      253.18    253.18    253.18
``case=burst``                      318.33    253.18    253.18
``case=config_first`` (extra)       288.67    261.74    253.18
==================================  ========  ========  ========

``python3 scripts/arrival_orders.py --bench BINARY`` with the bench built
from each RTL (``signoff run --only bench`` builds it), cycles a group
(1,056 due with a Gram frame, 992 without):

===================================================  ========  ========
packets between every two groups of slot 0           a7654b8   8151484
===================================================  ========  ========
two channel packets of other slots                   1,609.4   1,056.0
channel and configuration of one other slot          1,656.4   1,056.0
configuration and channel of one other slot          1,222.6   1,056.0
channel of one slot, configuration of a third        1,548.4   1,034.7
configuration of a third slot, then a channel        1,093.9   1,038.9
one channel packet                                   1,056.0   1,056.0
one configuration                                    992.0     992.0
===================================================  ========  ========

and cycles a subcarrier-symbol for the workload's loads with the headers of
several blocks sent together, block by block (configuration then channel,
or channel then configuration) or kind by kind:

=================================  ========  ========  ========  ========
order, 8151484 (a7654b8)           1         3         6         8
=================================  ========  ========  ========  ========
configuration, channel by block    253.18    253.18    252.96    254.32
                                   (253.18)  (303.56)  (311.06)  (308.71)
channel, configuration by block    253.18    253.18    253.18    254.77
                                   (300.16)  (316.92)  (311.87)  (305.85)
all configurations first           253.18    253.18    252.96    261.30
                                   (253.18)  (287.48)  (297.33)  (298.51)
all channel packets first          253.18    253.18    252.96    256.43
                                   (300.16)  (313.96)  (310.41)  (304.79)
=================================  ========  ========  ========  ========

With eight blocks together every slot is sent again while the groups of
the batch before still use it, and that header waits for their last LLR as
the interface's Outcomes table says. The figures above 253.3 come from
those waits, and configurations first with eight blocks reach 261.30. The
specification's Throughput section limits its claim to packets of slots
without running groups.

All twelve bench runs, the extra bench, coverage (99.6% of lines, 98.7% of
branches) and mutants (28 of 30 and 19 of 20, the three survivors of r26)
pass on 8151484 (``signoff run --only lock,design,bench,coverage,mutants``),
and so does the four-state check on r27's synthesized netlist, run early
beside the flow (5,843, 808, 4,022 and 2,403 cycles).

Layout run
----------

r27 is ``make final views NUM_THREADS=8 ROUTE_THREADS=14`` from a fresh
clone of 8151484 into an empty build folder (``/var/cache/mud-r27``), from
22:04:06 to 00:04:55 UTC on 2026-12-23/24, exit status 0. Its views were
committed as 814e0cf, and ``make signoff`` ran in the same checkout pulled
to 814e0cf, where every stage was up to date, so only the sign-off step
ran.

=====================  ========  =======  ===========
stage                  ended     minutes  r26 minutes
=====================  ========  =======  ===========
synthesis              22:07:04  3        3.5
floorplan              22:07:24  0.5      0.5
power grid             22:09:09  2        2
scan                   22:09:24  0.5      0.5
global placement       22:10:48  1.5      2
placement, repair      22:16:09  5.5      6.5
mirroring              22:18:25  2        3.5
clock tree             22:30:16  12       16.5
global route, repair   22:37:19  7        10
detailed route         23:05:03  28       39
routed ECO, round 1    23:24:04  19       21.5
round 2                23:41:26  17.5     21
rounds 3 to 5          23:48:00  6.5      25.5
leakage recovery       23:59:46  11.5     13
final stage            00:00:50  1        1
views                  00:03:46  3        3.5
=====================  ========  =======  ===========

The flow to the views took 2 hours (r26: 2 hours 51 minutes). The routed
ECO found setup at -26.7 ps and hold at -1.5 ps on its first extraction
(``eco_summary.rpt``), with 56 slew violations, and ended its second round
at +3.2 ps and +3.5 ps with none, so rounds 3 to 5 had nothing to repair.
The router left 0 violations after detailed route and after each round.
Placement repair ended at +0.173 ns on its estimate, global route at
+9.84 ps.

Synthesis gave 20,666.6 um2 of cells and 18,040 flops (r26: 20,345.0 and
17,975). The term queue itself adds 45 um2 by a synthesis of the sequencer
alone (224.6 to 269.8 um2); the rest is the flat mapping's spread, which
put more cells on SLVT and LVT in the datapaths (for example 634 more
``XOR2x2_ASAP7_75t_SL`` than at 7110a01, whose netlist had 20,360.1 um2).

Sign-off run
------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=14`` in the checkout at 814e0cf
found every stage up to date and ran the sign-off step alone, from
00:19:59 to 01:21:02 UTC (61 minutes), with ``make -k own-checks`` beside
it. Its last lines (``signoff.log``)::

   PASS  slack        36 of 36 items passed, 2344 s
   PASS  clocks       10 of 10 items passed, 3084 s
   PASS  ir           2 of 2 items passed, 3262 s
   PASS  routing      6 of 6 items passed, 3658 s
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=23801 wire_length_um=9.9669e+05 power_mw=107.47 period_ns=1 setup_slack_ns=0.003756 hold_slack_ns=0.003467 ...

``make`` exited with status 2, because two own checks failed (below).

==============================  ==============  ==============
figure                          r26             r27
==============================  ==============  ==============
setup, SS / TT / FF (ps)        +0.44 / +163.6  +3.76 / +172.8
                                / +237.2        / +245.7
hold, FF / TT / SS (ps)         +3.3 / +7.9     +3.5 / +10.5
                                / +10.0         / +10.1
worst slew (ps, limit 320)      270             281.9
clock slew at TT (ps, 60)       39.88           47.09
port register skew, SS (ps)     12.9            20.4
IR drop VDD / VSS (estimate)    1.11% / 1.10%   1.11% / 1.10%
power at TT (mW, estimate)      106.8           107.5
standard cell area (um2)        23,442          23,801
signal nets, wire (um)          176,597,        179,862,
                                977,179         996,691
cells, buffers and ties aside   \-              160,100
RTL proof, random compare pts   2,624 of        2,637 of
                                55,653          55,848
==============================  ==============  ==============

The least setup slack at SS is ``u_solver.zprime_other_q[0][17]`` to
``u_solver.adj_pp_q[1][22]``, the least hold slack at FF
``g_lane[2].u_lane.delta_q[0][21]`` to the scan input of
``g_lane[2].u_lane.operand_x_q[1][21]``. Gate simulation passed all twelve
runs on both netlists from four starts each, and the equivalence and RTL
proofs passed. ``runs/signoff.csv`` holds the run's 17 figures.

Own checks
----------

- ``check-floorplan``: fails the utilization (below); every macro, pin,
  blockage and scan check passes, 20 chains of 902 flops, 18,040 of
  18,040 flops on a chain.
- ``check-clock``: fails insertion delay and register skew (below); all
  ten SRAMs are within 10 ps of their target.
- ``check-vt``: SLVT 11.49%, LVT 27.02%, RVT 61.48%; cell leakage at TT
  333.8 uW after recovery (532.1 before), 1,622.5 uW with SRAMs and taps
  (estimates).
- ``scan-shift``: all 20 chains shift, 966 cycles.
- ``xcheck``: all four cases pass on the synthesized netlist, in 5,843,
  808, 4,022 and 2,403 cycles. Run afterwards on r27's final netlist
  (``make xcheck NETLIST=build/mud/final.v`` for ``short_groups``, and its
  compiled simulation for the other three cases, one to a process), they
  pass with the same cycle counts.

The layout picture ``runs/layout.png`` is drawn from r27's ``final.def``.
``python3 scripts/clock_layers.py build/mud/final.def`` reads 0.46 to
2.53 um below M6 for the trunk's nets and up to 8.17 um for the other 57
nets that clock no register (``clknet_3_7_0_clk_split1``; r26: 6.5 um).

Utilization at the floorplan
----------------------------

``make check-floorplan`` fails one of its checks::

   FAIL utilization 55.64% at the floorplan, target 53.0% within 2.0 points

r26 had 54.99%, 0.01 points inside the band. The outline is fixed at the
die-area goal (51,760.2 um2), so the band cannot be met by a larger core,
and no logic was removed for it. The placed design reached 59% after
global route and routed with no violation. The check is unchanged, and the
miss is listed in the README. CI runs the same check on its own global
placement and fails it there too.

Clock tree
----------

``make check-clock`` fails both its limits on the extraction at SS::

   latest     375.6 ps  g_lane[0].u_lane.delta_q[3][23]$_DFF_P_/CLK
   skew        91.3 ps, registers alone
   FAIL insertion delay 375.6 ps at g_lane[0].u_lane.delta_q[3][23]$_DFF_P_/CLK, above 350 ps
   FAIL register skew 91.3 ps, above 80 ps

The SRAMs pass, all ten within 10 ps of their target. The clock path of
that register at SS (``report_checks -format full_clock_expanded`` on
``final.odb`` with ``final.spef``) shows two buffers of the routed ECO in
series on ``clknet_leaf_21_clk``, ahead of the leaf clock gate
``_310587__leaf11``::

   1242.8 ^ clkbuf_leaf_21_clk/Y (BUFx24_ASAP7_75t_SL)
   1270.1 ^ clkbuf_eco_110781/Y (BUFx12_ASAP7_75t_SL)
   1301.4 ^ clkbuf_eco2_010863/Y (BUFx12_ASAP7_75t_SL)
   1341.7 ^ _310587__leaf11/GCLK (ICGx5_ASAP7_75t_SL)

The first round's clock-slew step found the CLK pins of the gates on
``clknet_leaf_21_clk`` at up to 97.1 ps at SS (aim 55 ps) and put
``clkbuf_eco_110781`` in front of them; the second round buffered the
branch again. The two add 58.6 ps to the registers behind those gates,
which the step does not take back elsewhere. r26 had the same mechanism
with one buffer (346.8 ps). The flow was not changed for it: a change of
``flow/eco.tcl`` reruns the routed ECO and every stage after it, and with
the sign-off run that did not fit the time left.

What this run does not show
---------------------------

- The interface's LLR latency, the term unit's job lengths and
  ``term_ready[0]`` and the measured
  ``packet_error`` delays come from an instrumented copy of the bench on
  8151484, run in a scratch folder over the bench's cases and not
  committed; the 68-cycle bound of ``packet_error`` and the job-length
  bounds were read from the RTL.
- Byte repeatability was not checked: no earlier build of the same
  sources was on the machine.
- No release run was made, since two own checks fail.
- Sign-off's DRC judged 107 of the die's 532 windows, as configured.

- Findings 23 (a full job queue) and 24 (``term_ready`` in the three cycles
  after ``term_start``) have no case of their own in the bench.
- The job lengths and ``packet_error`` bounds in the documents rest on
  measurements in the bench's cases and on reading the RTL, not on a proof.
- No run timed the block with a driver on ``clk`` other than the
  constraints' ``BUFx4``.
- The model and sign-off port timing were compared by port group only, on
  r21's views; r27's views were not compared.
