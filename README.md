# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

## Verdict

Run r26 signs off from one command. `make signoff NUM_THREADS=8
ROUTE_THREADS=14` ran from a fresh clone of d8a7351 into an empty build
folder, with no intervention, from 00:31:51 to 04:41:35 UTC on 2026-12-23
(4 hours 10 minutes), and ended with

    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

and exit status 0. The sign-off run (`signoff run signoff/mud.toml -j 14
--record`) wrote `runs/signoff.csv`, and all five own checks passed beside
it (`check-floorplan`, `check-clock`, `check-vt`, `scan-shift`, `xcheck`).
The kit has no antenna rules, the block has no hardened sub-block, and the
configuration freezes nothing and lists no fault runs. `signoff/pending` is
empty. The record is `runs/r26-clean-run.rst`.

Every database of r26, from the synthesized netlist to the final database,
DEF and netlist, is byte for byte r25's, and so are the views; r26's SPEF
and GDS differ from r25's only in their dates. r25 (`runs/r25-signoff-run.rst`)
had made the same build in two parts, with the views committed between
them.

`signoff run signoff/mud.toml --release` then passed on r26's build, 30
passed (`record` among them, 19 of 19 items against `runs/signoff.csv`).
Release 1.2 (tag `v1.2`) is r26's state. Release 1.1 (tag `v1.1`,
44de380) was r21's and release 1.0 (tag `v1.0`) r20's.

![placed layout](runs/layout.png)

The picture is r26's final database, drawn by `scripts/layout_png.py` from `build/mud/final.def` (`make picture`): the ten SRAMs, the standard cells coloured by unit and the clock trunk. Registers carry their unit in their names; the cells that synthesis flattened take the unit of most of their neighbours, so their colour is an inference.

## Targets and results

Every figure comes from the signed-off run r26 (`runs/r26-clean-run.rst`),
one `make signoff` from a fresh clone of d8a7351, unless the row names
another run. Runs are listed in `runs/README.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| bit-exact LLRs against the model | all bench runs | bench passes on the RTL, 14 of 14 items (11 runs, the reset window run among them) | d8a7351, r26 sign-off run |
| gate simulation | bench on the final netlist | gatesim passes on the synthesized and final netlists, 22 of 22 items; equivalence to the synthesized netlist proved (6 of 6) | d8a7351, r26 sign-off run |
| RTL proof | final netlist equal to the RTL | passes, 7 of 7 items; 2,624 of 55,653 compare points (the lanes' accumulators) rest on 20,000 random cycles and are not proved | d8a7351, r26 sign-off run |
| sustained throughput | at most 261 cycles a subcarrier-symbol | 253.18 (bench `case=workload`) | d8a7351, r26 sign-off run |
| line and branch coverage | 90% | 99.6% and 98.7% | d8a7351, r26 sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (three survivors, see below) | d8a7351, r26 sign-off run |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup met by 0.44 ps at SS, 163.6 ps at TT, 237.2 ps at FF (`func`); TNS 0 | d8a7351, r26 sign-off run |
| hold | no violation | met by 3.3 ps at FF, 7.9 ps at TT, 10.0 ps at SS, in `func` and `shift` | d8a7351, r26 sign-off run |
| shift mode | 100 MHz | setup met by 5,130 ps at SS; hold as above | d8a7351, r26 sign-off run |
| slew, capacitance, fanout | 320 ps at SS | passes, 13 of 13 items; worst 270 ps at `_304255_/ENA`, capacitance 15.3 of 23.0 fF | d8a7351, r26 sign-off run |
| clock slew | 60 ps at TT | 39.88 ps at worst (`u_solver.estimate_q[7][61]`), 0 of 17,975 register clock pins over, in `func` and `shift`; port registers within 12.9 ps of the mean arrival | d8a7351, r26 sign-off run |
| skew and insertion delay | 80 ps and 350 ps at SS | register skew 66.6 ps, latest register 346.8 ps (`make check-clock` on the extraction) | d8a7351, r26 `make check-clock` |
| SRAM clock advance | 80 ps ahead of the flops' median, within 10 ps | 10 of 10 within 10 ps of 223.3 ps | d8a7351, r26 `make check-clock` |
| clock trunk | M6 and M7 | the trunk's nets (`clk`, `clknet_trunk_0` to `clknet_trunk_2`) on M6 and M7 but for 0.17 to 0.77 um a net of pin access on M3 to M5; the other 51 clock nets that clock no register carry up to 6.5 um a net below M6 | d8a7351, r26, `python3 scripts/clock_layers.py build/mud/final.def` |
| cells | about 50,000 planned, sign-off setting 150,000 | 163,609 synthesized (17,975 flops), 175,814 in the final database (taps aside); size passes | d8a7351, r26 sign-off run |
| outline | 3:2, long side horizontal, 53% at start; die at most 51,760.2 um2 | 278.64 x 185.76 um (51,760.2 um2); 55.0% at the floorplan, 59% routed | d8a7351, r26 (floorplan to global route) |
| scan | 20 balanced chains | 20 chains of 898 or 899 flops, all 17,975 flops on a chain (`make check-floorplan`); every chain shifts, 963 cycles (`make scan-shift`) | d8a7351, r26 `make check-floorplan`, `make scan-shift` |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 11.43%, LVT 26.74%, RVT 61.83% in the signed database (`make check-vt`) | d8a7351, r26 leakage stage and `make check-vt` |
| leakage at TT | reported before and after recovery | standard cells 518.2 uW before, 324.3 uW after; 1,806.9 and 1,613.0 uW with SRAMs and taps (estimates: typical-only SRAM views) | d8a7351, r26 leakage stage |
| power | reported | 106.8 mW at TT on the workload (internal 60.5, switching 20.2, leakage 1.6; SRAMs 63.7, clock network 8.9); an estimate, the SRAM views being typical only | d8a7351, r26 sign-off run |
| power grid | M8 and M9 | one mesh of M8 and M9 straps over the whole core, the SRAM grids joined to it; grid check passes, 7 of 7 items | d8a7351, r26 sign-off run |
| static IR drop | 3% per rail | VDD 1.11% (7.74 mV), VSS 1.10% (7.67 mV), static on the workload's power, at the lane residual SRAMs; estimates | d8a7351, r26 sign-off run |
| routing | no overflow, no violation | global route 0 overflow; detailed route and each ECO round end with 0 violations; sign-off's routing check passes (6 of 6 items: 0 violations, 0 of 176,597 signal nets open, no short), 977,179 um of signal wire and 1,830,196 vias | d8a7351, r26 (route and ECO) and sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items, the kit deck on 107 of 532 windows); LVS passes (7 of 7 items, metal and vias traced, the kit having no LVS deck); no antenna rules in the kit | d8a7351, r26 sign-off run |
| four-state check | no control output unknown after reset | all four cases pass on the synthesized netlist (`make xcheck`): `malformed` 5,843 cycles, `noise_change` 4,022, `short_groups` 2,403, `reset` 808; the same on r25's final netlist (byte for byte r26's), run once outside `make signoff` | d8a7351, r26 `make xcheck`; r25 for the final netlist |
| hand-off views | built by `make views`, equal to the committed copies | `rebuilt` passes, 5 of 5 | d8a7351, r26 sign-off run |
| release run | `signoff run --release` passes on the signed-off build | 30 passed, `record` 19 of 19 items against `runs/signoff.csv`; tag `v1.2` | d8a7351, r26 build, release run of 03:35 to 04:53 UTC |
| CI | passes from a fresh clone, aims at 20 minutes | 6 of 6 steps, 729 s with 4 threads and an empty HOME | 331f9a5, `.ci/run` |
| `make signoff` | one command from a clean checkout, at most 6 hours | r26: one command from a fresh clone of d8a7351, without intervention, 4 hours 10 minutes (2 h 51 min to the views, 79 min of sign-off run with the own checks beside it) | d8a7351, r26 |

## Closed and open

Closed by r21 (release 1.1) and met again in r25 and r26, each with r26's figure above:

- **SRAM clock advance:** the first round of the routed ECO sets each SRAM
  again on the extraction (`flow/sram_clock.tcl`, a0b38ce), by taking out
  delay buffers of a late SRAM's chain or moving an early one's chain
  cells to a slower Vt. In r20 two SRAMs were 12.3 ps early and 18.7 ps
  late; in r21 all ten are within 6.6 ps.
- **ECO convergence:** a rerouted net of 96 scan-enable pins came out far
  slower than its estimate in r21's third round (48 pins at up to
  358.9 ps); the ECO now runs up to five rounds (2c47b94), and the fourth
  split the net.
- **Reset with input traffic:** the bench takes beats in the three cycles
  before a reset takes effect (`+case=reset_window +reset_traffic=1`), and
  the run passes on the RTL and on both netlists.
- Closed before r21 and met again in it: the RTL proof, setup, hold and
  electrical in both modes at every corner, the clock tree's skew,
  insertion delay and clock slew, the M8 and M9 power grid, the Vt mix, the
  four-state check and the views.

Closed since r21, by runs of the present flow:

- **Placement repeatability** (d166458, r22 to r24): `optimize_mirroring`
  in the session of placement repair gave three sets of orientations from
  byte-identical legal placements; in a session of its own it gave the same
  placement in nine scratch runs, r23 and r24 (`runs/r22-repeatability.rst`,
  `runs/r24-one-command.rst`). r22's tree, global route and detailed route
  were byte for byte r19's.
- **ECO slew on long SE nets** (24e5522, r24): r23's ECO left nine SE pins
  of leaf clock gates at up to 357.5 ps after five rounds; in r24 the new
  step buffered them in round 2 and sign-off's electrical check passed,
  13 of 13 (`runs/r23-deterministic-run.rst`, `runs/r24-one-command.rst`).
- **Run time:** r24 ran `make signoff` from a clean checkout as one
  command in 4 hours 3 minutes, within the 6-hour target.

Closed by r25 (`runs/r25-signoff-run.rst`):

- **Views of the present flow** (bfc05c0): r25's abstract, timing models
  and constraints are the committed copies, and sign-off's `rebuilt`
  passes, 5 of 5 items. The abstract was r21's unchanged.
- **Repeatability after detailed routing, by figures:** every figure that
  r24's record gives for mirroring, global route, detailed route, each
  ECO round, leakage recovery and the views came out the same in r25,
  among them the ECO's SRAM retiming, its two split buffers on
  `net10887`, the Vt counts to the cell and the leakage to the nW.

Closed by r26 (`runs/r26-clean-run.rst`):

- **One clean `make signoff` at the signed-off commit:** r26 ran
  `make signoff` as one command from a fresh clone of d8a7351 into an
  empty build folder and ended with `SIGNOFF PASS` and every own check
  passing, in 4 hours 10 minutes.
- **Byte repeatability after detailed routing:** every database of r26,
  from the synthesized netlist to the final database, and its DEF, netlist
  and views are byte for byte r25's; its SPEF and GDS differ only in their
  dates.
- **Release run:** `signoff run --release` passed on r26's build (30
  passed), so release 1.2 (tag `v1.2`) is r26's state.

Still open:

- **ECO slew step:** it has run on the same routed database three times
  (r24 to r26), where it fixed one net; a net whose split pins stay over the bar
  would be left to the ECO's last round.
- **Clock insertion:** r24's, r25's and r26's latest register is 346.8 ps from
  the pin (bar 350 ps) and register skew 66.6 ps, against r21's 331.3 ps
  and 51.2 ps. Traced on r25's final database (clock path of
  `u_solver.estimate_q[3][18]` at SS): the ECO's first round found the
  CLK pins of three leaf clock gates on `clknet_leaf_11_clk` at 55.0 to
  59.4 ps, over the flow's 55 ps aim (`9_eco.log`), and put
  `clkbuf_eco_110866` (`BUFx12`) in front of them, which adds 36.5 ps to
  the registers behind `_304268__leaf3`, the `estimate_q[3]` registers.
  The step adds a buffer's delay without taking it back elsewhere; r21's
  ECO log was lost with its machine, so whether it buffered the same
  gates is not known. The flow was not changed for it.
- **Lane 2's residual SRAM** is clocked 9.8 ps after its target in r23
  to r26, within `check-clock`'s 10 ps but outside the ECO's aim of
  5 ps.
- **RTL proof:** 2,624 of 55,653 compare points, in the lanes'
  accumulators, rest on 20,000 random cycles and are not proved.
- **Hold margin for the top:** the least hold slack inside the block is
  3.3 ps at FF, timed only with the constraints' `BUFx4` on `clk`. Another
  driver at the top moves the tree's arrivals, and no run has timed the
  block with one, so the top's flat timing must check it
  (`doc/integration.rst`, section Clock).
- **Mutants:** three survive (`g_lane[1].u_lane.command_antenna_q[2]`
  inverted, the reset value of `u_demap.level_valid_q` inverted, and
  `u_demap.dm_valid` inverted as the enable of `held_pair_q`). The bars
  of 26 of 30 and 14 of 20 are met, and `tests/README.rst` gives for each
  the reason no input exposes it, without a proof from the tool.
- **Non-leaf clock nets** other than the trunk carry up to 6.5 um of wire
  below M6 in r26 (`clknet_3_2_0_clk_split6`; 8.1 um in r21), at their
  pins and around the grid's via stacks, where the specification routes
  them on M6 and M7.
- **Incremental global routing** stopped twice with GRT-0229 in r14; global
  route repairs in one round with a fresh route instead, and the cause is
  not found.
- **The packed-array rename** of the lanes' two-element registers stands in
  the final stage, not in synthesis.
- **ECO reroute of large nets:** which of r21's third-round changes took
  the 96-pin scan-enable net `net10914` into the reroute was not traced;
  the extra rounds repair it after the fact.
- **Not run or only partly run:** Sign-off's DRC
  judges 107 of the die's 532 windows, as configured. The own checks run the
  four-state check on the synthesized netlist; it was also run once on
  r25's final netlist (`make xcheck NETLIST=build/mud/final.v`, one case
  to an invocation), where all four cases passed with the synthesized
  netlist's cycle counts, but that run is not part of `make signoff`. The port timing of
  the models and of sign-off were compared by port group, not path by
  path. Power and IR drop are estimates, the SRAM views being typical
  only. A release run on r25's build was stopped by its memory guard
  during r26's detailed route and gave no verdict (`runs/r26-clean-run.rst`).
  `scripts/clock_layers.py` would leave out, without a message, wire in
  a form it does not parse (a `RECT` or a virtual segment).

## Run time of `make signoff`

r21 began as `make signoff NUM_THREADS=8 ROUTE_THREADS=14` from a fresh
clone of a0b38ce into an empty build folder, at 22:59:08 UTC, with no other
run beside its heavy stages. It was stopped at 01:12:41, in leakage
recovery, once the ECO's third round had left 48 pins over the slew bar.
The ECO's fourth and fifth rounds ran by hand with the same script, then
`make views` and `make signoff` ran the rest at the commits named above.
On this machine (15 cores, 47 GB):

| part | minutes | run |
|---|---|---|
| synthesis to detailed routing | 64 | a0b38ce, r21 |
| routed ECO, rounds 1 to 3 | 60 | a0b38ce, r21 |
| routed ECO, rounds 4 and 5 (by hand) | 19 | a0b38ce scripts, r21 |
| leakage recovery, final stage, views | 19 | 2c47b94, r21 |
| sign-off run with the own checks beside it | 76 | 9f9b5b5, r21 |
| total | 238 | r21 |

The sum, 3 hours 58 minutes, is within the 6-hour target; with the 8
minutes of the stopped leakage stage and the gaps between the parts, r21
took 4 hours 13 minutes from its start to its verdict.

r24, `make signoff NUM_THREADS=8 ROUTE_THREADS=14` from a fresh clone of
24e5522, ran as one command without intervention from 14:17:25 to
18:20:00 UTC: 4 hours 3 minutes, within the 6-hour target (2 hours 44
minutes to the views, 79 minutes of sign-off run with the own checks
beside it; stage times in `runs/r24-one-command.rst`). Its verdict failed
only `rebuilt` (above).

r25 ran the same command from a fresh clone of
6d80673 from 18:53:31 to its views at 21:50:18 UTC (2 hours 57 minutes),
and the sign-off step at bfc05c0 from 22:21:35 to 23:56:09 (95 minutes,
with a four-state run on the final netlist beside it at low priority):
4 hours 31 minutes of run time, within the 6-hour target (stage times in
`runs/r25-signoff-run.rst`).

r26 ran the same command from a fresh clone of d8a7351 from 00:31:51 to
04:41:35 UTC on 2026-12-23, without intervention: 4 hours 10 minutes, within the
6-hour target (2 hours 51 minutes to the views, 79 minutes of sign-off run
with the own checks beside it; stage times in `runs/r26-clean-run.rst`).
A release run on r25's build shared the machine at low priority until
detailed routing.

## CI

CI (`.ci/run`) installs what it uses, runs the sources' sign-off (lock,
design, bench, coverage, mutants) beside the flow through global
placement, then the early sign-off on a legalized copy of that database and
the floorplan and scan check side by side. From a fresh clone of 331f9a5,
with an empty HOME, a bare environment but for `FLOW_HOME` and 4 threads,
it passed all six steps in 729 s beside nothing else; from 4fd6b7d, in the
same way, in 687 s. From a fresh clone of 24e5522,
with an empty HOME, a bare environment and 4 threads, it passed all six
steps in 664 s (11.1 minutes; the flow through global placement 529 s, the
sources' sign-off 366 s beside it, the early sign-off 131 s), within the
requirements' 20 minutes. The machine ran r24's flow beside it. Earlier,
894db47 passed in 727 s with 8 threads. The 1,436 s measured at
01715ff ran the same steps on an earlier machine, on which r18's
synthesis of the same netlist took 9.6 minutes against 4.8 here.

The design is one flat level, so the requirements' flat timing across a
hierarchy does not apply.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | algorithm, schedule, number formats, memories, unit boundaries, reset, scan, floorplan |
| `doc/interface.rst` | ports, packet formats, LLR output, ordering and hazards, reset |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | views, pins, clock, reset, scan, power and port timing for the chip top |
| `views/` | committed abstract, timing models and constraints (generated by `make views`) |
| `tests/README.rst`, `tests/cases/README.rst` | testbench runs and vector format |
| `runs/README.rst` | table of runs and a record of each run that decided something |

## Tools

The build needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` signs the design off. The ASAP7
platform is taken from `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make gpl` | synthesis, floorplan, power grid, scan replacement, global placement and scan stitching into `build/mud/` |
| `make place` | the same, then repair and detailed placement |
| `make cts grt route eco leakage final views` | the back-end stages in order, each from the one before: clock tree, global route with repair, detailed route, routed ECO on extracted parasitics, leakage recovery, fill with the final database, DEF and GDS, and the hand-off views |
| `make signoff` | every stage from the sources to the views, then `signoff run signoff/mud.toml -j 14 --record` with `make -k own-checks` beside it |
| `make own-checks` | `check-floorplan`, `check-clock` (skew, insertion delay, SRAM clock advance), `check-vt` (Vt mix and leakage at TT), `scan-shift` (every chain of the final netlist) and `xcheck` (four-state simulation of the synthesized netlist) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make -f ci.mk model-check check-cases` | model self-test, widths against floating-point descent, vectors up to date |
| `make -f ci.mk ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| `python3 scripts/port_timing.py --mean-ss 303.0 --mean-ff 217.3` | port timing and clock figures of the integration notes, from the committed Liberty models |
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
