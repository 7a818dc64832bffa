Linlithgow-MUD integration
==========================

The detector is one flat ASAP7 hard macro, ``mud_top``, with ten SRAM
macros inside, clocked by ``clk`` at 1.0 GHz. Its outline is 278.64 by
185.76 um, the long side horizontal, so that the chip's 24 copies stand in a
row. Every figure below comes from run r29 (``runs/r29-carry-trees.rst``,
the flow of eb39d59 on the RTL of 8151484) or from its sign-off run at
53349a1, whose figures are recorded in ``runs/signoff.csv``. r29 signed off
with ``SIGNOFF PASS`` (29 passed), and the block's own checks pass on it
(``make check-floorplan``, ``check-clock``, ``check-vt``, ``scan-shift`` and
``xcheck``). ``make check-floorplan`` reads a utilization of 53.25% at the
floorplan, within 2 points of the 53% target.

Views
-----

``make views`` writes every view from the final database
(``build/mud/final.odb``), and first runs ``make final``, which writes the
database, its DEF and the GDS. The Liberty models come from one OpenROAD
session for each corner, because with both corners loaded the fast model
takes the slow clock-to-output. They are written from the functional
constraints without ``set_driving_cell``, since a driver on ``clk`` would be
counted into every arc. The generated files name their generator but no
run, so that a rebuild from the same sources gives the same files; the
committed copies in ``views/`` were written from run r29's final database
(``runs/r29-carry-trees.rst``), which ran the flow of eb39d59 on the RTL of
8151484.

.. table:: Views

   ======================  =============================  ===========================  ===========
   view                    built file                     committed copy               make target
   ======================  =============================  ===========================  ===========
   layout                  ``build/mud/final.gds``        none                         ``final``
   abstract                ``build/mud/final.lef``        ``views/mud_top.lef``        ``views``
   netlist                 ``build/mud/final.v``          none                         ``views``
   parasitics              ``build/mud/final.spef``       none                         ``views``
   timing model at SS      ``build/mud/final_ss.lib``     ``views/mud_top_ss.lib``     ``views``
   timing model at FF      ``build/mud/final_ff.lib``     ``views/mud_top_ff.lib``     ``views``
   constraints, ``func``   ``build/mud/final_func.sdc``   ``views/mud_top_func.sdc``   ``views``
   constraints, ``shift``  ``build/mud/final_shift.sdc``  ``views/mud_top_shift.sdc``  ``views``
   Vt mix and leakage      ``build/mud/final_vt.rpt``     none                         ``views``
   ======================  =============================  ===========================  ===========

The netlist leaves out taps, fill and decap cells. The kit's extraction
rules hold one RC model, so there is one SPEF. The models are libraries
``mud_top_ss`` and ``mud_top_ff`` with one cell, ``mud_top``, and carry the
arcs of ``func`` only. ``scan_en`` and ``test_mode`` are held at 0 there and
have no arcs.

The two SDC files are the block's own constraints (``constraints/func.sdc``
and ``constraints/shift.sdc``), drivers and loads included, for timing the
netlist with its SPEF. They read no other file. The block's constraints
count the port budgets from the register nearest the mean clock arrival,
which they look up when they are read, and the hand-off files name a
register in its place. In ``func`` it is the one that sign-off uses at SS,
``u_ingress.symbol_half[41]$_SDFF_PP0_``. In ``shift`` it is
``u_demap.u_weight.valid_q[1]$_SDFF_PP0_``, the register nearest the mean
among those that no clock gate drives, because OpenSTA with the kit's clock
gate passes no edge through a gate that ``scan_en`` holds open. Registers
behind a gate are therefore untimed in ``shift`` in OpenSTA, and the
block's sign-off times them.

Sign-off compares the committed copies with the files that ``make views``
builds (``[[rebuilt]]`` in ``signoff/mud.toml``), and Liberty figures must
agree within 1%.

Pins
----

Signal pins are 24 nm wide and lie on the die edge, 0.48 um apart, in bit
order. The table gives the centre of each pin along its edge, counted from
the southwest corner.

.. table:: Pins

   ==================================  =====  =====  ===================================
   ports                               edge   layer  place (um)
   ==================================  =====  =====  ===================================
   ``clk``                             south  M5     x = 3.18, 0.4 um deep
   ``packet_error``                    south  M5     x = 30.972
   ``rst_n``                           south  M5     x = 31.452
   ``scan_in[0]`` to ``[19]``          south  M5     x = 82.812 + 0.48 i
   ``scan_en``                         south  M5     x = 135.612
   ``test_mode``                       south  M5     x = 139.452
   ``scan_out[0]`` to ``[19]``         south  M5     x = 175.452 + 0.48 i
   ``s_axis_tdata[0]`` to ``[63]``     west   M4     y = 86.172 + 0.48 i
   ``s_axis_tvalid``                   west   M4     y = 116.892
   ``s_axis_tlast``                    west   M4     y = 117.372
   ``s_axis_tready``                   west   M4     y = 117.852
   ``m_axis_tdata[0]`` to ``[63]``     east   M4     y = 67.932 + 0.48 i
   ``m_axis_tvalid``                   east   M4     y = 98.652
   ``m_axis_tlast``                    east   M4     y = 99.132
   ``m_axis_tready``                   east   M4     y = 99.612
   ``VDD``, ``VSS``                    top    M9     straps over the core, see Power
   ==================================  =====  =====  ===================================

The north edge has no pin. The ingress pins face the channel estimator,
which abuts on the west, and the LLR pins face the decoder on the east. The
abstract obstructs every layer from M1 to M9 over the whole outline, so the
top routes nothing across the block.

Clock
-----

The clock enters at ``clk`` near the southwest corner and runs on a trunk
to the root buffer near the die centre. The top's tree must take the
block's clock pin as a sink with the insertion delay of the block's
registers, so that its own registers at the block's ports are clocked with
the block's.

.. table:: Clock insertion delay of r29

   ======  =================  ==================================
   corner  mean at registers  earliest and latest sink, model
   ======  =================  ==================================
   SS      298.0 ps           203.3 ps, 336.9 ps
   TT      241.3 ps           (no TT model)
   FF      212.9 ps           143.7 ps, 243.5 ps
   ======  =================  ==================================

The means are those of r29's sign-off run, with a ``BUFx4`` driving ``clk``.
The earliest and latest sinks are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge, without a driver. The ``clk`` pin
loads the top with 2.62 fF at SS and 3.11 fF at FF. The figures of this
section and of the port timing tables are printed by
``scripts/port_timing.py`` from the committed models, with the means as
arguments.

The ten SRAMs are clocked about 80 ps ahead of the flops' median arrival,
because their inputs need 50 ps of hold. ``make check-clock`` on r29's final
database and SPEF at SS reads a register skew of 67.8 ps and a latest
arrival of 338.1 ps (``g_lane[2].u_lane.command_kind_q[0]``), with a mean of
298.0 ps, within the specification's 80 ps and 350 ps, and the check passes.
All ten SRAMs are within 10 ps of their target of 218.3 ps, and the earliest
is the term SRAM (``u_terms``) at 215.3 ps. The check prints no figure for
an SRAM within 10 ps of its target. The ECO's first round set the SRAMs
against a target of 218.1 ps (``eco_summary.rpt`` of r29). It moved lane
2's residual SRAM from 236.0 to 216.4 ps by removing one delay buffer and
the term SRAM from 211.4 to 215.1 ps by changing its delay buffer from SLVT
to LVT, and left the latest, lane 1's residual SRAM, at 226.6 ps.

The least hold slack inside the block in r29's sign-off run is 3.1 ps at FF,
with the constraints' ``BUFx4`` driving ``clk``. ``make clock-driver``
(``scripts/clock_driver.tcl``, run r33) timed r29's final database and
SPEF in ``func`` with four drivers on ``clk``, one session each, and moves
the mean arrival but none of the worst slacks inside the block:

.. table:: r29 with other drivers on ``clk`` (run r33)

   ==========  ===============  ===============  =================  ================
   driver      mean, SS and FF  setup at SS      hold at FF         hold under 5 ps
   ==========  ===============  ===============  =================  ================
   BUFx2       302.8, 215.2 ps  3.24 ps          3.06 ps            18 endpoints
   BUFx4       298.0, 212.9 ps  3.24 ps          3.06 ps            18 endpoints
   BUFx8       294.7, 211.3 ps  3.24 ps          3.06 ps            18 endpoints
   BUFx24      292.7, 210.4 ps  3.24 ps          3.06 ps            18 endpoints
   ==========  ===============  ===============  =================  ================

Hold at SS is 24.95 ps with each driver, and setup at FF 264.2 to 265.6 ps.
The worst hold path at FF runs from ``u_demap.u_weight.item_q[224]``
through one inverter to ``item_q[348]``, whose clock comes through another
leaf buffer and clock gate and arrives 36 ps later. The ``clk`` pin drives
one trunk buffer, so a driver changes that buffer's delay and every branch
alike. The top's flat timing adds its own extraction and coupling
near the block's edge, which this run does not show, so the 3.1 ps should
still be checked there with the block's netlist and SPEF.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It passes a two-flop
synchronizer, takes effect at the third rising edge of ``clk`` after it
falls and ends at the third after it rises. It must be held low for at
least four cycles with the clock running. A reset discards every packet and
LLR in flight, including beats accepted in the three cycles before it takes
effect, and unloads every slot (Linlithgow-MUD interface, section Reset).
In ``test_mode`` the raw ``rst_n`` replaces the synchronized reset.

.. table:: Ports in reset

   ===================================  ==========================================================
   port                                 while the reset is in effect
   ===================================  ==========================================================
   ``s_axis_tready``                    Low. It rises no earlier than the first cycle after the
                                        reset ends, in which a beat may be transferred.
   ``s_axis_tdata``, ``tvalid``,        No beat is accepted.
   ``tlast``
   ``m_axis_tvalid``                    Low. It rises no earlier than the first cycle after the
                                        reset ends.
   ``m_axis_tdata``, ``tlast``          No beat is given.
   ``m_axis_tready``                    Ignored.
   ``packet_error``                     Cleared, and low by the third rising edge after ``rst_n``
                                        rises.
   ===================================  ==========================================================

The LLR sink must be reset with the detector, because an AXI4-Stream
interface has one reset for both of its ends. A source that is not reset
may finish the packet that the reset cut, and the detector drops the
fragment and sets ``packet_error``. The constraints bound the wire from
``rst_n`` to the synchronizer's first stage at 1,500 ps and set no hold
check on it.

Scan
----

Every one of the 18,040 flops is on one of 20 chains, from ``scan_in[i]``
to ``scan_out[i]``. ``scan_en`` high shifts the chains and opens every
clock gate, and ``test_mode`` high passes the raw ``rst_n`` to the units.
Both must be held low in functional operation. Shift runs at 100 MHz, with
4,000 ps of input and output budget at every port, as ``constraints/shift.sdc``
gives. The chains invert through ``SDFH`` cells, so a chain with an odd
number of flops gives out the complement of what it was given.

.. table:: Scan chains

   ==========  =====  =========
   chains      flops  inverting
   ==========  =====  =========
   0 to 19     902    no
   ==========  =====  =========

The chain lengths are those of ``make check-floorplan`` and ``make
scan-shift`` on r29's final netlist, which shifted every chain in 966
cycles. Chain ``i`` takes the ``i``-th of 20 vertical strips of flops from
the west (Linlithgow-MUD detector specification, section Floorplan).

Power
-----

The block's supply pins are vertical M9 straps, 0.8 um wide, that run from
about y = 2.1 to 183.6 um. Each net has a strap every 2.6 um, and VDD and
VSS alternate 1.3 um apart with 0.5 um between them. The 106 VSS straps have
their left edges from x = 2.76 to 275.76 um, and the 105 VDD straps from
x = 4.06 to 274.46 um. The top's supply reaches the block only through them,
from above through V9. Inside, M1 and M2 rails on every row reach each strap
through via stacks at most two cuts wide, and horizontal M8 straps (0.144 um
wide, 2.7 um pitch for each net) cross the whole core under M9 and join it
at every crossing, so that M8 and M9 form one mesh; over each SRAM, M5
straps join its supply stripes to that mesh (Linlithgow-MUD detector
specification, section Floorplan). Signals use M2 to M7, and M8 and M9 over
the block carry only the supplies. The figures are those of r29's abstract
(``views/mud_top.lef``).

Sign-off's static drop on r29, on the workload's power at TT with ideal
supplies at the M9 straps, is 1.11% (7.74 mV) on VDD and 1.10% (7.67 mV) on
VSS, against 3% per rail, both at the lanes' residual SRAMs. These are
estimates, because the SRAM views are typical only. In the chip the drop of
the top from its bumps to these straps adds to the block's, so the top must
keep its own drop within the same 3% less the block's, which is 1.89% on
VDD and 1.90% on VSS with r29's figures.

Port timing
-----------

The requirements give the ingress 400 ps of input delay and the LLR
output 500 ps of output delay, counted from the mean clock arrival at the
registers. ``s_axis_tready`` has 400 ps and ``m_axis_tready`` 500 ps. The
margins in the table assume that the top's registers at these ports are
clocked at the block's mean arrival (298.0 ps at SS, 212.9 ps at FF after
the edge at ``clk``). Setup margin is 1,000 ps less the model's setup, the
mean arrival, the budget and 30 ps of uncertainty. Output setup margin is
1,000 ps plus the mean arrival, less the budget, 30 ps and the model's
clock-to-output. Hold margin at FF is the mean arrival less the model's hold
and 10 ps for inputs, and the model's clock-to-output less the mean arrival
and 10 ps for outputs. Model figures are the worst bit and edge, and
clock-to-output is taken at the constraints' loads (10 fF on
``m_axis_tdata``, ``tvalid`` and ``tlast``, 4 fF elsewhere).

.. table:: Port timing of r29 at the models' pins (ps)

   =================  ======  =========  =======  ==============  =======  ===============
   ports              budget  SS setup   margin   FF hold         margin   sign-off slack,
                                                                           setup / hold
   =================  ======  =========  =======  ==============  =======  ===============
   ``s_axis_tdata``   400     63.6       208.4    142.7           60.2     156.1 / 26.2
   ``s_axis_tvalid``  400     118.5      153.5    133.7           69.2     202.2 / 35.5
   ``s_axis_tlast``   400     -61.7      333.7    150.3           52.6     288.4 / 18.9
   ``m_axis_tready``  500     33.7       138.3    126.0           76.9     88.6 / 42.4
   =================  ======  =========  =======  ==============  =======  ===============

.. table:: Clock-to-output of r29 at the models' pins (ps)

   =================  ======  ==========  =======  ==========  =======  ===============
   ports              budget  SS, worst   margin   FF, least   margin   sign-off slack,
                                                                        setup / hold
   =================  ======  ==========  =======  ==========  =======  ===============
   ``m_axis_tdata``   500     512.9       255.1    293.3       70.4     267.2 / 51.1
   ``m_axis_tvalid``  500     507.2       260.8    319.0       96.1     276.4 / 73.5
   ``m_axis_tlast``   500     493.0       275.0    311.7       88.8     291.1 / 66.0
   ``s_axis_tready``  400     428.8       439.2    281.9       59.0     441.8 / 45.4
   =================  ======  ==========  =======  ==========  =======  ===============

Every port meets its budget in the models and in sign-off. The sign-off
slacks come from flat timing of the netlist with its SPEF (setup at SS, hold
at FF, ``func``), with a ``BUFx4`` driving every input and ``clk`` and with
5% derates on cells and wires. The models carry neither, so their input
margins are larger: 45 to 52 ps at setup on ``s_axis_tdata``,
``s_axis_tlast`` and ``m_axis_tready``, and 33.7 to 34.5 ps at hold on every
input. The top should therefore time the input ports with the netlist and
SPEF and not with the models alone. At ``s_axis_tvalid`` the sign-off setup
slack is 48.7 ps above the model's margin. The timing tables keep only the
worst path to each endpoint, so a port's paths to endpoints whose worst path
starts elsewhere are not in its figure, and the two were not compared path
by path. The sign-off slacks are the least of each port group in the timing
tables of r29's sign-off run (``build/signoff/mud/timing/func``), and the
model figures come from ``python3 scripts/port_timing.py --mean-ss 298.0
--mean-ff 212.9``.

Area, power and leakage
-----------------------

.. table:: Area and power of r29

   ==================================  ============  ================
   figure                              one copy      24 copies
   ==================================  ============  ================
   outline                             51,760 um2    1.242 mm2
   standard cell area                  22,617 um2    0.543 mm2
   SRAM area                           5,511 um2     0.132 mm2
   placed cells, taps and fill aside   164,741       3,953,784
   power at TT on the workload         105.3 mW      2.53 W
   of which SRAMs                      63.7 mW       1.53 W
   leakage at TT                       1.63 mW       39.2 mW
   ==================================  ============  ================

Power is that of r29's sign-off run, at 1.0 GHz on the activity of the
bench's sustained workload. Leakage is that of r29's leakage stage, with
SRAMs and taps included (``build/mud/final_vt.rpt``). Both are estimates,
because the SRAM views are typical only.

Leakage recovery follows the ECO in the same database and moved 17,458
cells from SLVT to LVT. The specification's limits are at most 28% SLVT and
at least 30% RVT by cell count, and ``make check-vt`` passes on r29's final
database.

.. table:: Vt mix and leakage at TT of r29

   ========  ===============  ===============  =============
   flavour   before           after            leakage after
   ========  ===============  ===============  =============
   LVT       22,910 (13.9%)   40,368 (24.5%)   70.9 uW
   RVT       102,040 (61.9%)  102,040 (61.9%)  7.9 uW
   SLVT      39,791 (24.2%)   22,333 (13.6%)   264.3 uW
   cells     164,741          164,741          343.0 uW
   ========  ===============  ===============  =============

Leakage of the standard cells fell from 485.9 to 343.0 uW, and with SRAMs
and taps from 1,774.5 to 1,631.7 uW (``leakage_before.rpt`` and
``leakage_after.rpt`` of r29). The 24 copies leak 8.2 mW in their
standard cells and 39.2 mW in all.
