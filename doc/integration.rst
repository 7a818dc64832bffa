Linlithgow-MUD integration
==========================

The detector is one flat ASAP7 hard macro, ``mud_top``, with ten SRAM
macros inside, clocked by ``clk`` at 1.0 GHz. Its outline is 278.64 by
185.76 um, the long side horizontal, so that the chip's 24 copies stand in a
row. Every figure below comes from run r35 (``runs/r35-hold-margin.rst``,
the flow of 071e29a on the RTL of 8151484) or from its sign-off run at
5209036, whose figures are recorded in ``runs/signoff.csv``. r35 signed off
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
constraints without ``set_driving_cell`` and ``set_load``, because a driver
on ``clk`` would be counted into every arc and an output's load would be
added to the load that indexes its clock-to-output table. The generated
files name their generator but no run, so that a rebuild from the same
sources gives the same files. The committed copies in ``views/`` were
written from r35's final database by ``flow/views.tcl`` of 0263169.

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
``g_lane[0].u_lane.delta_q[1][31]$_DFF_P_``. In ``shift`` it is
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

.. table:: Clock insertion delay of r35

   ======  =================  ==================================
   corner  mean at registers  earliest and latest sink, model
   ======  =================  ==================================
   SS      298.1 ps           203.4 ps, 337.0 ps
   TT      241.3 ps           (no TT model)
   FF      212.9 ps           143.7 ps, 243.4 ps
   ======  =================  ==================================

The means are those of r35's sign-off run, with a ``BUFx4`` driving ``clk``.
The earliest and latest sinks are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge, without a driver. The ``clk`` pin
loads the top with 2.62 fF at SS and 3.11 fF at FF. The sinks and pin
loads are printed from the committed models by ``scripts/port_timing.py``
(see Port timing).

The ten SRAMs are clocked about 80 ps ahead of the flops' median arrival,
because their inputs need 50 ps of hold. ``make check-clock`` on r35's final
database and SPEF at SS reads a register skew of 67.7 ps and a latest
arrival of 338.1 ps (``g_lane[2].u_lane.command_kind_q[0]``), within the
specification's 80 ps and 350 ps, and the check passes. All ten SRAMs are
within 10 ps of their target of 218.3 ps, and the earliest is the term SRAM
(``u_terms``) at 215.3 ps. The check prints no figure for an SRAM within
10 ps of its target. The ECO's first round set the SRAMs against a target
of 218.1 ps (``eco_summary.rpt``). It moved lane 2's residual SRAM from
236.0 to 216.4 ps by removing one delay buffer and the term SRAM from 211.4
to 215.1 ps by changing its delay buffer from SLVT to LVT, and left the
latest, lane 1's residual SRAM, at 226.6 ps.

The least hold slack inside the block in r35's sign-off run is 9.8 ps at FF,
with the constraints' ``BUFx4`` driving ``clk``. Run r36 (``make
clock-driver``, ``scripts/clock_driver.tcl``) timed r35's final database and
SPEF in ``func`` with four drivers on ``clk``, one session each. The driver
moves the mean arrival but none of the worst slacks inside the block:

.. table:: r35 with other drivers on ``clk`` (run r36)

   ==========  ===============  ===============  =================  ================
   driver      mean, SS and FF  setup at SS      hold at FF         hold under 5 ps
   ==========  ===============  ===============  =================  ================
   BUFx2       302.8, 215.2 ps  3.66 ps          9.81 ps            0 endpoints
   BUFx4       298.1, 212.9 ps  3.66 ps          9.81 ps            0 endpoints
   BUFx8       294.7, 211.3 ps  3.66 ps          9.81 ps            0 endpoints
   BUFx24      292.7, 210.4 ps  3.66 ps          9.81 ps            0 endpoints
   ==========  ===============  ===============  =================  ================

Hold at SS is 27.49 ps with each driver, and setup at FF 264.3 to 265.8 ps.
The worst hold path at FF, here and in sign-off, is a scan connection from
``g_lane[1].u_lane.pending_data_q[18]`` straight to the scan input of
``u_terms.operand_q[43]``, whose clock passes another leaf buffer and clock
gate and arrives 28 ps later. The ``clk`` pin drives one trunk buffer, so a
driver changes that buffer's delay and every branch alike. The top's flat
timing adds its own extraction and coupling near the block's edge, which
this run does not show, so the block's hold should still be checked there
with its netlist and SPEF.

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
scan-shift`` on r35's final netlist, which shifted every chain in 966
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
at every crossing, so that M8 and M9 form one mesh. Over each SRAM, M5
straps join its supply stripes to that mesh (Linlithgow-MUD detector
specification, section Floorplan). Signals use M2 to M7, and M8 and M9 over
the block carry only the supplies. The figures are those of r35's abstract
(``views/mud_top.lef``).

Sign-off's static drop on r35, on the workload's power at TT with ideal
supplies at the M9 straps, is 1.11% (7.74 mV) on VDD and 1.10% (7.67 mV) on
VSS, against 3% per rail, both at the lanes' residual SRAMs. These are
estimates, because the SRAM views are typical only. In the chip the drop of
the top from its bumps to these straps adds to the block's, so the top must
keep its own drop within the same 3% less the block's, which is 1.89% on
VDD and 1.90% on VSS with r35's figures.

Port timing
-----------

The requirements give the ingress 400 ps of input delay and the LLR
output 500 ps of output delay, counted from the mean clock arrival at the
registers. ``s_axis_tready`` has 400 ps and ``m_axis_tready`` 500 ps. The
margins in the tables assume that the top's registers at these ports are
clocked at the block's mean arrival at SS and FF (see Clock). Input setup
margin is 1,000 ps less the model's setup, the mean arrival, the budget and
30 ps of uncertainty. Output setup margin is 1,000 ps plus the mean arrival,
less the budget, 30 ps and the model's clock-to-output. Hold margin at FF is
the mean arrival less the model's hold and 10 ps for inputs, and the model's
clock-to-output less the mean arrival and 10 ps for outputs. Model figures
are the worst bit and edge, and clock-to-output is taken at the
constraints' loads (10 fF on ``m_axis_tdata``, ``tvalid`` and ``tlast``,
4 fF elsewhere).

.. table:: Port timing of r35 at the models' pins (ps)

   =================  ======  =========  =======  ==============  =======  ===============
   ports              budget  SS setup   margin   FF hold         margin   sign-off slack,
                                                                           setup / hold
   =================  ======  =========  =======  ==============  =======  ===============
   ``s_axis_tdata``   400     63.4       208.5    142.7           60.2     156.1 / 26.2
   ``s_axis_tvalid``  400     118.3      153.6    133.8           69.1     201.9 / 35.5
   ``s_axis_tlast``   400     -61.7      333.6    150.3           52.6     288.2 / 18.9
   ``m_axis_tready``  500     33.6       138.3    126.1           76.8     88.5 / 42.4
   =================  ======  =========  =======  ==============  =======  ===============

.. table:: Clock-to-output of r35 at the models' pins (ps)

   =================  ======  ==========  =======  ==========  =======  ===============
   ports              budget  SS, worst   margin   FF, least   margin   sign-off slack,
                                                                        setup / hold
   =================  ======  ==========  =======  ==========  =======  ===============
   ``m_axis_tdata``   500     487.2       280.9    281.4       58.5     268.5 / 51.1
   ``m_axis_tvalid``  500     479.5       288.6    306.8       83.9     276.4 / 73.5
   ``m_axis_tlast``   500     465.2       302.9    299.3       76.4     291.4 / 66.0
   ``s_axis_tready``  400     417.1       451.0    276.3       53.4     442.1 / 45.4
   =================  ======  ==========  =======  ==========  =======  ===============

Every port meets its budget in the models and in sign-off. The model
figures come from ``python3 scripts/port_timing.py --mean-ss 298.1
--mean-ff 212.9``. The sign-off slacks are the least of each port group in
the timing tables of r35's sign-off run (``build/signoff/mud/timing/func``),
which time the netlist flat with its SPEF (setup at SS, hold at FF,
``func``).

With ``--signoff build/signoff/mud`` the script also compares the two bit
by bit. For every bit of the stream ports and of ``packet_error`` (500 ps,
4 fF) it takes sign-off's slack less the model's margin. An output's slack
is that of its own endpoint. An input's is the least among the endpoints
whose worst path starts at it, because the tables keep only the worst path
to each endpoint. The script stops with an error when a file, a bit or a
needed line of the tables is missing or cannot be read, or when the tables'
clock, budgets or loads differ from the margins'. The scan ports carry data
only in ``shift``, which has no model, and ``rst_n`` is asynchronous, so
both are left out.

.. table:: Sign-off slack less model margin of r35 (ps)

   =================  ============================  ============================
   ports              setup at SS                   hold at FF
   =================  ============================  ============================
   ``s_axis_tdata``   -52.4 (bit 26) to 92.7 (1)    -35.5 (bit 31) to -33.8 (4)
   ``s_axis_tvalid``  48.3                          -33.7
   ``s_axis_tlast``   -45.5                         -33.7
   ``m_axis_tready``  -49.8                         -34.4
   ``m_axis_tdata``   -12.4 (bit 38) to -9.5 (35)   -8.7 (bit 53) to -6.9 (10)
   ``m_axis_tvalid``  -12.2                         -10.3
   ``m_axis_tlast``   -11.5                         -10.4
   ``s_axis_tready``  -8.9                          -8.0
   ``packet_error``   -15.4                         -11.8
   =================  ============================  ============================

At setup the tables hold no worst path of ``s_axis_tvalid`` or of 31
``s_axis_tdata`` bits (0 to 22, 25, 56, 57 and 59 to 63). Their worst paths
end at ``u_ingress.input_store`` registers whose own worst paths start
elsewhere, so their positive differences compare the model with a path
that has more slack than the bit's worst. A
separate timing of r35's final database in OpenROAD, outside the sign-off
command, with sign-off's parasitics and applied constraints
(``parasitics/SS.spef`` and ``FF.spef``, ``effective.sdc`` of each corner),
found these worst paths. Their differences are -49.9 to -54.8 ps, like
those of the other inputs, and the worst setup slack of ``s_axis_tvalid`` is
98.8 ps. The same timing, repeated with the derates set to 1 and without
driving cells, sized the causes:

.. table:: Causes of the differences of r35 (ps)

   ====================================  ==============  ==============  ==============  ==============
   cause                                 inputs, setup   inputs, hold    outputs, setup  outputs, hold
   ====================================  ==============  ==============  ==============  ==============
   sign-off's 5% derate                  -39.4 to -48.3  -24.8 to -26.9  -6.1 to -12.6   -2.9 to -6.2
   ``BUFx4`` on every input and ``clk``  -8.1 to -8.6    1.0 to 1.4      none            none
   reference register, not the mean      2.1             -9.9            -2.1            9.9
   models' clock-to-output               none            none            -0.7 to -1.0    -12.9 to -16.3
   ====================================  ==============  ==============  ==============  ==============

The last two rows are measured without derates and drivers. Sign-off
derates cells and wires late on the data path and on the reference
register's clock and early on the capturing register's clock. At the inputs
it gives no credit for their common clock path, because an input delay is
not launched by a register. The models carry no derate and no driver. At
the outputs the driver on ``clk`` moves the launching register and the
reference register alike. Sign-off counts each budget from the reference
register's own clock arrival, the late one at setup and the early one at
hold, while the margins count from the mean. The models' clock-to-output at
FF is the late arrival, not the early one.

The models leave out the constraints' output loads (see Views), and the
load that r29's models counted twice is gone. At the constraints' loads the
models' clock-to-output at SS agrees with the netlist's to within the last
row's figure, and the output differences now come from the derate, the
reference register and the late clock-to-output at FF alone. Every
difference is negative except those of the bits whose worst path the
tables do not hold. The models therefore overstate the margin of every port
at setup and at hold, and the top must time these ports with the netlist
and SPEF and not with the models alone.

Area, power and leakage
-----------------------

.. table:: Area and power of r35

   ==================================  ============  ================
   figure                              one copy      24 copies
   ==================================  ============  ================
   outline                             51,760 um2    1.242 mm2
   standard cell area                  22,659 um2    0.544 mm2
   SRAM area                           5,511 um2     0.132 mm2
   placed cells, taps and fill aside   165,170       3,964,080
   power at TT on the workload         105.3 mW      2.53 W
   of which SRAMs                      63.7 mW       1.53 W
   ==================================  ============  ================

Power is that of r35's sign-off run, at 1.0 GHz on the activity of the
bench's sustained workload. It is an estimate, because the SRAM views are
typical only, and so is the leakage below.

Leakage recovery follows the ECO in the same database and moved 17,512
cells from SLVT to LVT. The specification's limits are at most 28% SLVT and
at least 30% RVT by cell count, and ``make check-vt`` passes on r35's final
database.

.. table:: Vt mix and leakage at TT of r35

   ========  ===============  ===============  =============
   flavour   before           after            leakage after
   ========  ===============  ===============  =============
   LVT       22,912 (13.9%)   40,424 (24.5%)   70.9 uW
   RVT       102,471 (62.0%)  102,471 (62.0%)  7.9 uW
   SLVT      39,787 (24.1%)   22,275 (13.5%)   263.5 uW
   cells     165,170          165,170          342.3 uW
   ========  ===============  ===============  =============

Before recovery the standard cells leaked 485.8 uW. With SRAMs and taps,
leakage fell from 1,774.5 to 1,631.0 uW (``leakage_before.rpt`` and
``leakage_after.rpt``). The 24 copies leak 8.2 mW in their standard cells
and 39.1 mW in all.
