# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

## Verdict

Run r27 carries the term queue (RTL 8151484), which takes Gram and
configuration jobs out of the groups' job order, so that a job waiting for
the term unit no longer stops the lanes or the input. The sign-off command
passes on it:

    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

`make final views NUM_THREADS=8 ROUTE_THREADS=14` ran from a fresh clone of
8151484 into an empty build folder (22:04 to 00:05 UTC, 2 hours), its views
were committed as 814e0cf, and `make signoff` at 814e0cf ran the sign-off
step with the own checks beside it (00:20 to 01:21, 61 minutes). The record
is `runs/r27-term-queue.rst`.

Two own checks fail, so `make signoff` exits with status 2 and r27 is not
a release:

- `check-floorplan`: utilization 55.64% at the floorplan, against 53% within
  2 points (r26: 54.99%). The outline is fixed at the die-area goal.
- `check-clock`: the latest register is clocked 375.6 ps from the pin (bar
  350 ps) and register skew is 91.3 ps (bar 80 ps), behind two clock
  buffers that the routed ECO put in series in front of one leaf clock gate.

`check-vt`, `scan-shift` and `xcheck` pass. `signoff/pending` is empty.
Release 1.2 (tag `v1.2`, r26) remains the last release; release 1.1 (tag
`v1.1`, 44de380) was r21's and release 1.0 (tag `v1.0`) r20's.

![placed layout](runs/layout.png)

The picture is r27's final database, drawn by `scripts/layout_png.py` from `build/mud/final.def` (`make picture`): the ten SRAMs, the standard cells coloured by unit and the clock trunk. Registers carry their unit in their names; the cells that synthesis flattened take the unit of most of their neighbours, so their colour is an inference.

## Targets and results

Every figure comes from run r27 (`runs/r27-term-queue.rst`): the flow from
a fresh clone of 8151484 and the sign-off run at 814e0cf, unless the row
names another run. Runs are listed in `runs/README.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| bit-exact LLRs against the model | all bench runs | bench passes on the RTL, 15 of 15 items (12 runs); the extra bench `case=config_first` passes in coverage | 814e0cf, r27 sign-off run |
| gate simulation | bench on the final netlist | gatesim passes on the synthesized and final netlists, 24 of 24 items; equivalence to the synthesized netlist proved (6 of 6) | 814e0cf, r27 sign-off run |
| RTL proof | final netlist equal to the RTL | passes, 7 of 7 items; 2,637 of 55,848 compare points (the lanes' accumulators) rest on 20,000 random cycles and are not proved | 814e0cf, r27 sign-off run |
| sustained throughput | at most 261 cycles a subcarrier-symbol | 253.18 in time order (`case=workload`), 253.18 with each configuration after its channel packet and three blocks' headers together (`case=burst`), 253.18 with three blocks' configurations first (`case=config_first`) | 814e0cf, r27 sign-off run |
| throughput in other arrival orders | a Gram frame costs 64 cycles, a configuration none | 1,034.7 to 1,056.0 cycles a group with channel or configuration packets of other slots between groups, 992.0 with configurations alone; 252.96 to 253.18 cycles a subcarrier-symbol with the headers of 1 to 6 blocks together; 254.32 to 261.30 with 8, where headers wait for slots still in use | 8151484, `python3 scripts/arrival_orders.py --bench` |
| line and branch coverage | 90% | 99.6% and 98.7% | 814e0cf, r27 sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (three survivors, see below) | 814e0cf, r27 sign-off run |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup met by 3.76 ps at SS, 172.8 ps at TT, 245.7 ps at FF (`func`); TNS 0 | 814e0cf, r27 sign-off run |
| hold | no violation | met by 3.5 ps at FF, 10.5 ps at TT, 10.1 ps at SS, in `func` and `shift` | 814e0cf, r27 sign-off run |
| shift mode | 100 MHz | setup met by 5,120 ps at SS; hold as above | 814e0cf, r27 sign-off run |
| slew, capacitance, fanout | 320 ps at SS | passes, 13 of 13 items; worst 281.9 ps at `_264066_/B`, capacitance 15.8 of 23.0 fF | 814e0cf, r27 sign-off run |
| clock slew | 60 ps at TT | 47.09 ps at worst (`u_solver.estimate_q[2][20]`), 0 of 18,040 register clock pins over, in `func` and `shift`; port registers within 20.4 ps of the mean arrival | 814e0cf, r27 sign-off run |
| skew and insertion delay | 80 ps and 350 ps at SS | **fails**: register skew 91.3 ps, latest register 375.6 ps (`g_lane[0].u_lane.delta_q[3][23]`; `make check-clock` on the extraction) | 8151484, r27 `make check-clock` |
| SRAM clock advance | 80 ps ahead of the flops' median, within 10 ps | 10 of 10 within 10 ps of their target | 8151484, r27 `make check-clock` |
| clock trunk | M6 and M7 | the trunk's nets on M6 and M7 but for 0.46 to 2.53 um a net of pin access on M3 to M5; the other 57 clock nets that clock no register carry up to 8.17 um a net below M6 | 8151484, r27, `python3 scripts/clock_layers.py build/mud/final.def` |
| cells | about 50,000 planned, sign-off setting 150,000 | 166,859 synthesized (18,040 flops), 160,100 placed buffers and ties aside; size passes | 814e0cf, r27 sign-off run |
| outline | 3:2, long side horizontal, 53% at start; die at most 51,760.2 um2 | 278.64 x 185.76 um (51,760.2 um2); **55.64% at the floorplan, outside 53% within 2 points**; 59% after global route | 8151484, r27 `make check-floorplan` |
| scan | 20 balanced chains | 20 chains of 902 flops, all 18,040 flops on a chain (`make check-floorplan`); every chain shifts, 966 cycles (`make scan-shift`) | 8151484, r27 `make check-floorplan`, `make scan-shift` |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 11.49%, LVT 27.02%, RVT 61.48% in the signed database (`make check-vt`) | 8151484, r27 leakage stage and `make check-vt` |
| leakage at TT | reported before and after recovery | standard cells 532.1 uW before, 333.8 uW after; 1,820.8 and 1,622.5 uW with SRAMs and taps (estimates: typical-only SRAM views) | 8151484, r27 leakage stage |
| power | reported | 107.5 mW at TT on the workload; an estimate, the SRAM views being typical only | 814e0cf, r27 sign-off run |
| power grid | M8 and M9 | one mesh of M8 and M9 straps over the whole core, the SRAM grids joined to it; grid check passes, 7 of 7 items | 814e0cf, r27 sign-off run |
| static IR drop | 3% per rail | VDD 1.11% (7.74 mV), VSS 1.10% (7.67 mV), static on the workload's power, at the lane residual SRAMs; estimates | 814e0cf, r27 sign-off run |
| routing | no overflow, no violation | global route 0 overflow; detailed route and each ECO round end with 0 violations; sign-off's routing check passes (6 of 6 items: 0 violations, 0 of 179,862 signal nets open, no short), 996,691 um of signal wire and 1,876,707 vias | 8151484, r27 (route and ECO) and sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items, the kit deck on 107 of 532 windows); LVS passes (7 of 7 items, metal and vias traced, the kit having no LVS deck); no antenna rules in the kit | 814e0cf, r27 sign-off run |
| four-state check | no control output unknown after reset | all four cases pass on the synthesized netlist (`make xcheck`): `malformed` 5,843 cycles, `reset` 808, `noise_change` 4,022, `short_groups` 2,403; the same on r27's final netlist, run outside `make signoff` (`make xcheck NETLIST=build/mud/final.v` and its simulation, one case to a process) | 8151484, r27 `make xcheck` |
| hand-off views | built by `make views`, equal to the committed copies | `rebuilt` passes, 5 of 5 | 814e0cf, r27 sign-off run |
| release run | `signoff run --release` passes on the signed-off build | not run on r27, whose own checks fail; release 1.2 (r26) passed it, 30 passed | r26 |
| CI | passes from a fresh clone, aims at 20 minutes | **fails**: 5 of 6 steps pass in 554 s with 4 threads and an empty HOME; the floorplan and scan step fails on the utilization (55.64%) | d259303, `.ci/run` |
| `make signoff` | one command from a clean checkout, at most 6 hours | r27 in two parts, 2 hours to the views and 61 minutes of sign-off; the last one-command run is r26's (4 hours 10 minutes) | 8151484 and 814e0cf, r27 |

## Closed and open

Closed by r27 (`runs/r27-term-queue.rst`):

- **Throughput across arrival orders:** Gram and configuration jobs wait
  in a term queue of their own (7110a01, chosen by age and by the next
  group's slot since 8151484), and a channel or configuration header waits
  only for its slot's groups. The bench's `case=burst` went from 318.33
  (bench of a7654b8) to 253.18 cycles a subcarrier-symbol (r27 sign-off
  run at 814e0cf) and the extra bench `case=config_first` from 288.67 to
  253.18 (bench of a7654b8, and r27's coverage run). With
  `scripts/arrival_orders.py` on the benches of a7654b8 and 8151484, two
  channel packets between groups cost 1,056.0 cycles a group, down from
  1,609.4, and the headers of 1 to 6 blocks sent together give 252.96 to
  253.18. Eight blocks' headers together still reach 254.32 to 261.30,
  because their headers wait for slots in use (listed below).
- **Interface timings:** the interface specification gives when
  `s_axis_tready` falls behind a waiting header (the header and at most
  four more beats), when `packet_error` rises (at most 68 cycles after the
  beat that shows the drop, once the packets ahead are taken) and the LLR
  latency (1,028 cycles from a group's start, 44 from the last beat to the
  start when the lanes are idle); the specification gives the lengths of
  the term unit's jobs and when `term_ready[0]` rises (60 cycles after
  `term_start` for a Gram job, 41 for a configuration job). These figures
  were measured on 8151484 with an instrumented copy of the bench, in a
  scratch folder and not committed, over the bench's cases, and the bounds
  were read from the RTL.

Closed before and met again in r27, with r27's figures above: the RTL
proof, setup, hold and electrical in both modes at every corner, clock
slew, the SRAM clock advance, the M8 and M9 power grid, the Vt mix, the
four-state check and the views. Byte repeatability of the stages (r22 to
r26) was not checked again in r27, which had no earlier build of the same
sources to compare with.

Open:

- **Utilization at the floorplan** (failing own check): 55.64% against 53%
  within 2 points. The term queue adds 45 um2 by a synthesis of the
  sequencer alone; the flat mapping put the rest of the 321.6 um2 on
  SLVT and LVT cells in the datapaths. The outline is at the die-area
  goal, and no logic was removed for the band. CI's floorplan step fails
  on it too.
- **Clock insertion and skew** (failing own check): 375.6 ps and 91.3 ps.
  The routed ECO's clock-slew step put `clkbuf_eco_110781` (round 1) and
  `clkbuf_eco2_010863` (round 2) in series in front of the leaf clock gate
  `_310587__leaf11` on `clknet_leaf_21_clk`, whose CLK pins were at up to
  97.1 ps at SS; the two add 58.6 ps to `g_lane[0].u_lane.delta_q`. r26
  had one such buffer (346.8 ps). The step needs to split a slow leaf net
  without stacking buffers across rounds, which is a change of
  `flow/eco.tcl` and a new run from the routed ECO on.
- **Hold margin for the top:** the least hold slack inside the block is
  3.5 ps at FF, timed only with the constraints' `BUFx4` on `clk`; the top's
  flat timing must check it (`doc/integration.rst`, section Clock).
- **RTL proof:** 2,637 of 55,848 compare points, in the lanes'
  accumulators, rest on 20,000 random cycles and are not proved.
- **Mutants:** three survive (`g_lane[1].u_lane.command_antenna_q[2]`
  inverted, the reset value of `u_demap.level_valid_q` inverted, and
  `u_demap.dm_valid` inverted as the enable of `held_pair_q`). The bars
  of 26 of 30 and 14 of 20 are met, and `tests/README.rst` gives for each
  the reason no input exposes it, without a proof from the tool.
- **First attempt of r27:** `make final views` from a fresh clone of
  7110a01 ran from 21:50 to 22:04 UTC and was stopped in its placement
  stage when the review found the in-order term queue's fault; its build
  was removed and it gave no figures.
- **Term queue cases without a bench run:** a full job queue behind a
  group that cannot start (design review finding 23) and a second
  configuration of a slot while its first job runs (finding 24) have no
  case of their own. Eight blocks' headers sent together reach 261.30
  cycles a subcarrier-symbol, because their headers wait for slots still
  in use, as the interface allows.
- **Documented bounds rest on measurement and reading:** the term unit's
  job lengths and the 68-cycle bound of `packet_error` come from the
  bench's cases and a reading of the RTL, not from a proof.
- **Lane 2's residual SRAM, ECO slew step, non-leaf clock nets:** the ECO's
  SRAM retiming and slew step ran on a new routed database in r27; the
  non-leaf clock nets other than the trunk carry up to 8.17 um of wire
  below M6 (`clknet_3_7_0_clk_split1`; r26: 6.5 um).
- **Incremental global routing** stopped twice with GRT-0229 in r14; global
  route repairs in one round with a fresh route instead, and the cause is
  not found.
- **The packed-array rename** of the lanes' two-element registers stands in
  the final stage, not in synthesis.
- **Not run or only partly run:** Sign-off's DRC judges 107 of the die's
  532 windows, as configured. The port timing of the models and of sign-off were
  compared by port group, not path by path. Power and IR drop are
  estimates, the SRAM views being typical only. No release run was made on
  r27. `scripts/clock_layers.py` would leave out, without a message, wire
  in a form it does not parse (a `RECT` or a virtual segment).

No ECO script or metal patch of an earlier layout stands in the tree: the
routed ECO is the flow's own stage (`flow/eco.tcl`), which ran on r27's
route.

## Run time of `make signoff`

r27 ran in two parts on this machine (15 cores, 47 GB): `make final views`
from a fresh clone of 8151484 from 22:04:06 to 00:04:55 UTC (2 hours, with
CI, a coverage and mutants run and a four-state check of its synthesized
netlist beside it), then `make signoff` at 814e0cf from 00:19:59 to 01:21:15 (61
minutes, the sign-off run with the own checks beside it): 3 hours 1 minute
of run time, within the 6-hour target. Stage times are in
`runs/r27-term-queue.rst`. The last one-command run is r26, from a fresh
clone of d8a7351: 4 hours 10 minutes (`runs/r26-clean-run.rst`); r21 and
r24 to r26 are recorded in `runs/`.

## CI

CI (`.ci/run`) installs what it uses, runs the sources' sign-off (lock,
design, bench, coverage, mutants) beside the flow through global
placement, then the early sign-off on a legalized copy of that database and
the floorplan and scan check side by side. From a fresh clone of d259303
(r27's RTL), with an empty HOME, a bare environment but for `FLOW_HOME` and
4 threads, five of its six steps passed and the floorplan and scan step
failed on the utilization at the floorplan, 55.64% against 53% within 2
points, in 554 s in all; its other checks passed. From a fresh clone of
331f9a5 (r26's RTL),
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
| `python3 scripts/arrival_orders.py --bench BINARY` | writes the throughput probe's arrival orders under `build/orders` and runs a bench binary on each |
| `python3 scripts/port_timing.py --mean-ss 310.7 --mean-ff 224.5` | port timing and clock figures of the integration notes, from the committed Liberty models |
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
