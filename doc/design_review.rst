Design review
=============

The plan was reviewed against the requirements before design work began.
Each reviewer worked concrete cases through one class of failure: ordinary
operation, limits, errors and mode changes, and the budgets. Every finding is
listed with its failing case, the fix now in the specification, and the
testbench run or flow run that covers it. Findings 8 to 10 come from a
second review of the plan.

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
     - Bench run ``case=reset``: reset in mid-packet on both streams, an assertion that no handshake occurs while the reset is in effect, and a transfer on each port in the first cycle after it ends.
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
