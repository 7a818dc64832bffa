Design review
=============

The plan was reviewed against the requirements before design work began.
Each reviewer worked concrete cases through one class of failure: ordinary
operation, limits, errors and mode changes, and the budgets. Every finding is
listed with its failing case, the fix now in the specification, and the
testbench run or flow run that covers it. Findings 8 to 11 come from a
second review of the plan. Findings 12 to 21 come from a review of the
specification's sections on clock gating and the clock tree as built for
run r14, by a reviewer who had only the requirements and those sections.
Findings 22 to 28 come from a review of the term queue, which took Gram and
configuration jobs out of the groups' job order, against the
specification's sections Throughput, Gram frame and Units and the interface
specification, by a reviewer who had only the requirements and those
documents.
Where a finding is still open, the last column says which run will settle
it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 3 30 8 30 29

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Configuration (noise 100), channel and three groups of one slot, then noise 500. Only the reciprocal and gains were recomputed, so with g11 = g22 = 1000 and g12 = 0 the solver formed z/2045 instead of z/1500 and the LLRs lost bit-exactness.
     - high
     - The terms SRAM keeps only the bare Gram entries. The solver adds the slot's noise to the diagonal when it loads a pair, off the loop. A configuration recomputes the reciprocal and the demapper factors from the stored entries.
     - Bench run ``case=noise_change``: configuration, channel, three groups, new noise, three groups, and a slot whose configuration follows its channel, bit-exact to the model.
   * - 2
     - Nine detectors carry 12 resource blocks. In time order, 12 blocks rotate through 8 channel slots and need a Gram frame each symbol, 261.3 cycles a subcarrier-symbol, breaking the plan's 256 and its 261.
     - high
     - The last step's update passes carry the next group's first inner products, so a group takes 992 cycles. The budget is derived for the busiest detector (at most 12 data symbols a slot, 289 cycles allowed). The plan needs 253.3, and the goal is 261.
     - Bench run ``case=workload``: 12 blocks in time order with channel reloads and configurations, ``FIGURE cycles_per_re`` against 261 and the cycles a slot against 500,000.
   * - 3
     - Two symbol packets of slot 2, then a configuration of slot 2. The configuration waits for the open group, which only a fourth packet or another slot could close, so ``s_axis_tready`` stays low until reset.
     - high
     - Any header that is not a symbol packet of the open group's slot and symbol closes the group before it is judged. A symbol packet carries a close flag for the last packet before a pause.
     - Bench run ``case=short_groups``: two packets, a configuration and two more of one slot, and a stream that ends on a three-packet group, with a bound on the time to its last ``tlast``.
   * - 4
     - Clock-gate insertion turns ``if (reset) error <= 0; else if (bad) error <= 1;`` into a gate on ``bad``, so ``packet_error`` survives a reset. The gates' test enables are tied low, so gated registers would not shift.
     - high
     - The enable of a gate in front of registers with a synchronous reset includes that reset. The flow connects every gate's test enable to ``scan_en``.
     - Gate simulation of every bench run on the synthesized and final netlists (``case=reset`` among them), the four-state reset simulation and the scan shift simulation.
   * - 5
     - ``rst_n`` falls before edge 1. The ports accept beats until edge 4, and those beats are then lost. A pulse shorter than a clock period is never seen.
     - medium
     - The port handshake registers take the unit reset of the logic behind them. The specification gives the three-cycle latency, a minimum low time of four cycles, and that a reset discards everything in flight.
     - Bench run ``case=reset``: reset in mid-packet on both streams, an assertion that no handshake occurs while the reset is in effect, and a transfer on each port in the first cycle after it ends. Bench run ``case=reset_window +reset_traffic=1``: three beats are taken after ``rst_n`` falls at each of three resets, completing a channel packet, a symbol packet that closes a group and a configuration packet, and none of them has an effect after the reset.
   * - 6
     - At two lanes a lane holds 16 antennas, so eight slots need 512 channel words in a 256-word macro and the residual needs 128 words in a 64-word macro.
     - medium
     - LANES = 4 is the only size built. Two lanes would need 496 cycles a subcarrier-symbol against 289.
     - The first full-size synthesis at LANES = 4, whose cell count is in ``runs/``.
   * - 7
     - ``cells = 100000`` lets the synthesized netlist reach 150,000 cells, which would not fit an outline sized for 50,000.
     - medium
     - The setting is corrected to ``cells = 150000``, the size of the first full-size synthesis. At 100,000 the bar of 1.5 times the setting stood only 433 cells above the synthesized 149,567 logic cells, so a fix that keeps per-lane registers or adds reset gates would have failed the size check. The outline is set from the first full-size synthesis at 53% utilization and is a goal (``die_area_um2`` at most 51,760.2 um2).
     - The placed cell count in ``runs/`` and the utilization check of the floorplan script in CI.
   * - 8
     - Slot 2 is configured, loaded and has given LLRs. A channel packet for slot 2 ends with ``s_axis_tlast`` after 64 of its 128 payload beats, so pairs 0 and 1 of the channel store hold new words while the terms SRAM holds the old Gram entries. A group of slot 2 would use both.
     - medium
     - No change to the design. A malformed channel packet already leaves its slot unloaded, and only a whole packet loads it again. The interface now says that this holds for a slot loaded before, and that the slot keeps its configuration.
     - Bench run ``case=malformed``, also with ``+stall=1 +seed=2``: the cut packet for loaded slot 2, three symbol packets of slot 2 dropped, a whole packet, and a group bit-exact under the kept configuration. The same run has an overlong packet for loaded slot 0.
   * - 9
     - The detector alone is reset in the middle of a packet, and the source goes on sending it. The ingress takes the next beat as a header. A channel packet cut two beats before its end, with type 1 in bits [63:62] of the first of them, can be taken as a configuration packet and changes the noise field and modulations of a slot.
     - medium
     - Fixed in the interface format, with no change to the RTL. Every payload beat carries 0 in bits [63:62], which the detector does not check, so the first beat of a continued fragment is a type 0 header and the fragment is dropped up to its ``s_axis_tlast`` with ``packet_error`` set. The sink must still be reset with the detector, because an AXI4-Stream interface has one ``ARESETn`` for both ends.
     - Bench run ``case=reset``: the third reset cuts a channel packet of slot 6 after 64 of its 128 payload beats, and the source sends the other 64 after the reset, with random values in their ignored bits. They are dropped, ``packet_error`` is 1 at the end of the run, and the configuration, channel and groups of slot 6 that follow are bit-exact to the model. The first two resets cut symbol packets, with 4 of 64 LLR beats out at the first.
   * - 10
     - Slot 6 is loaded and gets symbol packets, but no configuration packet has arrived for it since reset.
     - low
     - No change. The interface gives the reset defaults, noise field 0 and QPSK for every user, and the specification gives the terms for a zero noise field (``R = 65535``, and ``gn`` clamped to 1 where it is not positive).
     - Bench run ``case=noise_change``: one group of slot 6 on the reset defaults before its configuration, bit-exact to the model, with QPSK on every beat.
   * - 11
     - Slot 3 carries an unused layer: user 5's channel column is all zero, and the slot's noise field is 0. In pair 2 (users 4 and 5), ``g22 = g12 = 0`` and ``sr = 0``, so ``A11 = 0``, ``B = 0`` and ``gn = 0``. The reciprocal ``m`` would divide by zero, as would ``R`` for every user of the slot and ``F`` for user 5.
     - none
     - No change. The second review worked this case through the plan, which already covers it: ``gn`` is clamped to 1 where it is not positive, ``R = 65535`` where ``sr = 0`` and ``F = 65535`` where ``g_uu = 0``, so both users of the pair get a zero estimate and every LLR is defined.
     - Bench run ``case=extremes``: slot 3 with user 5's column zero, a group of tags 20 and 21 on noise field 0 and one of tags 22 and 23 after a configuration with a nonzero noise field, bit-exact to the model. The same case runs slots 7, 2, 6 and 5 on noise field 0 with full-scale, equal or weak channels, and slot 0 on weak channels with noise field 1 and then 0.
   * - 12
     - The sections do not say what the port budgets count from. Counted from the clock pin, an LLR output with 500 ps of budget would leave the launching register, clocked up to 350 ps late, about 120 ps at SS.
     - high
     - Fixed in the specification (Clock tree): the budgets count from the mean clock arrival at the registers, as ``constraints/func.sdc`` sets them, so the insertion delay is not charged to the ports.
     - r21's sign-off run: every port path met in both modes at SS, TT and FF; the least port slacks are 27.1 ps at setup (``m_axis_tready``) and 26.9 ps at hold (``s_axis_tdata`` and ``s_axis_tlast``), ``doc/integration.rst``.
   * - 13
     - "Fed from the net of the nearest leaf gate" can be read as the gate's output, which would clock ungated registers through an unrelated enable.
     - high
     - Fixed in the wording: the leaf buffers of the ungated registers take the clock input net of the nearest leaf gate, as ``flow/cts.tcl`` connects them.
     - r21's sign-off run: equivalence of the final netlist to the synthesized one (6 of 6 items), gate simulation of every bench run (22 of 22) and the RTL proof (7 of 7).
   * - 14
     - Skew is held only by an equal number of stages, and the leaf gates fed a level higher, the repeaters and clones of the slew repair and the SRAM feeds each break that balance without a measure.
     - high
     - Open. The tree stage reports the spread of the flops' clock latency (r14: 313.4 to 365.3 ps at SS on the placement estimate), but not for each kind of exception.
     - ``make check-clock`` on r21's final database and SPEF at SS: register skew 51.2 ps against 80 ps, latest register 331.3 ps. The kinds of exception are not measured apart.
   * - 15
     - The integrator gets skew and insertion delay at SS only, with no FF figure, no statement of the stage at which they are measured, and no exact pin location.
     - medium
     - Partly answered in ``doc/integration.rst`` (insertion delay per corner from the r12 models, the pin's place and layer). The section itself still gives SS figures only.
     - ``make check-clock`` on r21 (SS) and r21's Liberty views at SS and FF, whose figures ``doc/integration.rst`` gives with sign-off's mean arrival at SS, TT and FF.
   * - 16
     - The SRAMs' 80 ps advance is set and checked at SS only, while hold is checked at FF, and the hold lost on the SRAM outputs is not discussed.
     - medium
     - The advance is placed at SS by the tree stage and set again on the extraction by the routed ECO's first round (``flow/sram_clock.tcl``); hold at FF on the SRAMs' inputs and outputs is part of sign-off's slack check. The SRAM views are typical only, so these figures are estimates.
     - r21's sign-off run: hold met at FF in both modes by 3.0 ps. ``make check-clock`` on r21 finds all ten SRAMs within 10 ps of their target (5.0 ps early to 6.6 ps late). r20 had two of ten outside.
   * - 17
     - Chains are stitched by location with no lock-up latches, so a hop between leaf clusters carries their skew into a Q-to-SI path at FF, and the chains' inversion and the SRAMs' behaviour in shift are not stated.
     - medium
     - No change to the structure. Shift-mode hold at FF is in sign-off's slack check, and ``scripts/scan_chains.tcl`` traces each chain's inversion for the shift simulation. The SRAMs' behaviour in shift is not yet stated in the section.
     - r21's sign-off run (hold in ``shift`` at FF met by 3.0 ps) and ``make scan-shift`` on r21's final netlist (every chain shifts, 963 cycles). The SRAMs' behaviour in shift is still not stated.
   * - 18
     - One enable net now drives every clone of its gate, and the clock-gating check at a leaf gate is a stage tighter than a register path; the section gives no buffering rule for the enable nets.
     - medium
     - No change. The enable nets are buffered by the repair after the tree, which times the clock gates' enables; in the tree trial on r11's placement the worst paths after the tree were clone enables, repaired within its first iterations.
     - r21's sign-off run: setup met at SS by 2.28 ps and hold at FF by 3.0 ps over every endpoint, the clock gates' enables included.
   * - 19
     - The 60 ps clock slew bar at TT and its 65 ps counterpart at SS rest on a conversion, and the 65 ps is held on the placement estimate only.
     - medium
     - No change. The 60 ps at TT is the sign-off command's clocks check; after routing the ECO stage buffers every register clock pin over 55 ps at SS.
     - r21's sign-off run, clocks check: 40.05 ps at worst at TT, no register clock pin of 17,975 over 60 ps, in both modes.
   * - 20
     - The trunk's buffers are spaced along the diagonal, so the routed wire between two can be up to 1.4 times the spacing, with no rule for crossing an SRAM, and most non-leaf clock nets carry minimum width and spacing.
     - medium
     - Open. The trunk carries the ``clock_trunk`` rule (three times the width on M7, the minimum on M6, double spacing), the other non-leaf nets the tree builder's own rule.
     - A probe of r21's ``final.odb``: the trunk's nets lie on M6 and M7 but for 0.3 to 0.9 um a net of pin access on M3 to M5; the other non-leaf clock nets carry up to 8.1 um a net below M6. On r26's ``final.def``, ``scripts/clock_layers.py`` reads 0.17 to 0.77 um for the trunk and port nets and up to 6.5 um for the other 51. Wire lengths against the buffers' spacing were not measured.
   * - 21
     - The section does not say whether the SLVT clock cells count in the 28% SLVT limit or whether leakage recovery may swap them after the tree is closed.
     - low
     - Fixed in the specification: leakage recovery leaves the clock cells SLVT (``flow/leakage.tcl`` skips the clock network), and they count in the Vt mix.
     - r21's ``leakage_after.rpt`` and ``make check-vt``: SLVT 11.55% with the clock cells counted.
   * - 22
     - Three blocks in time order, sent as the configurations of slots a, b and c, then their channel packets, then their groups. The configuration job of a runs at once, so the Gram job of a queues behind those of b and c, which merged into the older configuration jobs and kept their places. The lanes wait for the Gram job of a, and over the workload's loads the figure rises above 261 (261.74 on that queue).
     - high
     - The next term job is chosen by age, a merged job taking the age of the later one, and the job of the slot of the group that starts next goes first (RTL 8151484).
     - Extra bench run ``case=config_first``: this order over the workload's loads, 253.18 cycles a subcarrier-symbol, against 261.74 on the in-order queue.
   * - 23
     - A group that cannot start (output buffer full) holds the job queue, and configuration packets of other slots, now taken without waiting, add jobs behind it until the queue is full. The documents gave no outcome for this.
     - medium
     - No change to the design. A single group that cannot start waits in the sequencer, which takes later Gram and configuration jobs past it, so the queue fills only behind a second group. The interface's Outcomes table gives that case: the packet that adds a job waits after its last beat until the waiting group starts.
     - Extra bench run ``case=full_queue +output_hold=1000``: the output is held until an input beat has waited 1,000 cycles (cycle 7,879, beat 1,738), and every LLR matches the model. A configuration pushed into a full queue fails it at output beat 128. A first version of the case, with one waiting group, did not fill the queue and failed on its own hold condition.
   * - 24
     - A second configuration of one slot starts a job while ``term_ready`` still shows the first job's pair 0, and a waiting group of the slot could start on the first job's terms.
     - medium
     - The sequencer ignores ``term_ready`` in the three cycles from ``term_start``, and the specification's Pass control says so.
     - Extra bench run ``case=config_twice``: two configurations of one slot with 0, 40 and 150 idle cycles between them, and a group of the slot right behind them, whose LLRs follow the second. A sequencer that takes ``term_ready`` in the three cycles after ``term_start`` stops it on the RTL assertion that no term of a slot is read before its job stores it, and built without assertions fails it at output beat 67. Only pair 0's terms of the first pass are stale in that design, so the LLR check alone is weak.
   * - 25
     - The 64-cycle cost of a Gram frame holds only if the first group of the slot can follow its frame, and the documents did not say when ``term_ready[0]`` rises after a Gram job starts.
     - medium
     - The specification's Gram frame section gives it, at most 60 cycles after ``term_start``, within the frame, with the lengths of both jobs.
     - Bench runs ``case=workload`` and ``case=burst``: 253.18 cycles a subcarrier-symbol, the 3,040 cycles a block and symbol of the budget.
   * - 26
     - The order in which waiting term jobs start could be read two ways, and a configuration that passes a waiting Gram job makes it miss a frame end.
     - low
     - The specification states the choice: the waiting job of the slot of the next group, or else the oldest.
     - Bench runs ``case=burst`` and ``case=config_first``.
   * - 27
     - "Every arrival order" does not hold for a channel or configuration packet of a slot that still has groups running, which waits for their last LLR.
     - low
     - The Throughput section names time order the worst only among the orders in which no channel or configuration packet waits for its slot.
     - ``scripts/arrival_orders.py`` with the bench of 8151484: with the headers of eight blocks sent together, every slot is sent again while the groups of the batch before still run, and the figure is 254.32 to 261.30 cycles a subcarrier-symbol; with three or six blocks it is 252.96 to 253.18.
   * - 28
     - The Throughput section subtracted 128 multiplies for the last update, where it is 64, and 2,048 less 128 does not give 992 cycles a group.
     - low
     - Corrected to 64: 1,984 multiplies at 8 a cycle, 248 cycles a subcarrier-symbol.
     - None needed.
   * - 29
     - The ingress job store holds 16 words but takes a job only while it holds fewer than 15. The allowance covers a job in the pending register, which is needed only if two jobs can be closed in consecutive cycles.
     - low
     - No change. The parser is in its HEADER state with no group open in the cycle after each job. In that state it pushes a job only to close an open group, and the CONFIG, CHANNEL_DONE and CLOSE states that push the others are at least one cycle away, so two jobs are at least two cycles apart and the store never holds more than 15. Its pointers wrap at 16, so every word is written in turn. The queue holds the 16 jobs that the interface gives, counting the head register. A 15-word ring would save 15 flops and need pointers that wrap at 15.
     - A probe of a scratch bench build (RTL of 8151484) over the bench's cases: jobs at least 2 cycles apart, at most 15 words held (``case=full_queue``) and all 16 words written (``burst``, ``config_first``, ``full_queue``, ``workload``).
