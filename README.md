# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

## Verdict

Run r35 is the layout of RTL 8151484 with the flow of 071e29a, whose
routed ECO repairs hold to a margin of 10 ps, so that the block leaves the
top room for its flat timing. Its views are written by the views of
0263169, without the constraints' drivers and loads. The sign-off command
passes on it:

    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

`make final views NUM_THREADS=8 ROUTE_THREADS=14` ran from a clone of
071e29a on a copy of r29's build, from the clock tree on (07:52 to 09:26
UTC), and the views were written again with 0263169's script and
committed as 5209036. `make signoff` at 5209036 then ran the sign-off step
with the own checks beside it (09:35 to 10:29, 54 minutes) and exited with
status 0. The record is `runs/r35-hold-margin.rst`.

Every own check passes beside it: `check-floorplan` (utilization 53.25% at
the floorplan, within 2 points of 53%), `check-clock` (latest register
338.1 ps, register skew 67.7 ps), `check-vt`, `scan-shift` and `xcheck`.
`signoff/pending` is empty. `signoff run signoff/mud.toml --release` on
r35's build at 28b5e1a, whose `runs/signoff.csv` holds r35's figures,
passed from 10:29 to 11:25 UTC (`SIGNOFF PASS mud: 30 passed`). It is
release 1.3 (tag `v1.3`). Release 1.2 (tag `v1.2`) was r26's, 1.1 r21's
and 1.0 r20's.

![placed layout](runs/layout.png)

The picture is r35's final database, drawn by `scripts/layout_png.py` from `build/mud/final.def` (`make picture`): the ten SRAMs, the standard cells coloured by unit and the clock trunk. Registers carry their unit in their names; the cells that synthesis flattened take the unit of most of their neighbours, so their colour is an inference.

## Targets and results

Every figure comes from run r35 (`runs/r35-hold-margin.rst`): the flow of
071e29a with the views of 0263169, and the sign-off run at 5209036, unless
the row names another run. Runs are listed in `runs/README.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| bit-exact LLRs against the model | all bench runs | bench passes on the RTL, 15 of 15 items (12 runs); the extra benches `case=config_first`, `case=full_queue` and `case=config_twice` pass in coverage | 5209036, r35 sign-off run |
| gate simulation | bench on the final netlist | gatesim passes on the synthesized and final netlists from four starts, 24 of 24 items; equivalence to the synthesized netlist proved (6 of 6) | 5209036, r35 sign-off run |
| RTL proof | final netlist equal to the RTL | passes, 7 of 7 items; 2,628 of 55,848 compare points (the lanes' accumulators) rest on 20,000 random cycles and are not proved | 5209036, r35 sign-off run |
| sustained throughput | at most 261 cycles a subcarrier-symbol | 253.18 in time order (`case=workload`), 253.18 with each configuration after its channel packet and three blocks' headers together (`case=burst`), 253.18 with three blocks' configurations first (`case=config_first`) | 5209036, r35 sign-off run |
| throughput in other arrival orders | a Gram frame costs 64 cycles, a configuration none | 1,034.7 to 1,056.0 cycles a group with channel or configuration packets of other slots between groups, 992.0 with configurations alone; 252.96 to 253.18 cycles a subcarrier-symbol with the headers of 1 to 6 blocks together; 254.32 to 261.30 with 8, where headers wait for slots still in use | 8151484, `python3 scripts/arrival_orders.py --bench` |
| line and branch coverage | 90% | 99.6% and 98.8% | 5209036, r35 sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (three survivors, see below) | 5209036, r35 sign-off run |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup met by 3.66 ps at SS, 203.7 ps at TT, 265.0 ps at FF (`func`); TNS 0 | 5209036, r35 sign-off run |
| hold | no violation | met by 9.8 ps at FF, 17.2 ps at TT, 27.5 ps at SS, in `func` and `shift` | 5209036, r35 sign-off run |
| shift mode | 100 MHz | setup met by 5,148 ps at SS; hold as above | 5209036, r35 sign-off run |
| slew, capacitance, fanout | 320 ps at SS | passes, 13 of 13 items; worst 312.2 ps at FF at `_281486__leaf2/SE`, capacitance 16.7 of 23.0 fF | 5209036, r35 sign-off run |
| clock slew | 60 ps at TT | 41.15 ps at worst (`g_lane[2].u_lane.operand_kind_q[0]`), 0 of 18,040 register clock pins over, in `func` and `shift`; port registers within 14.5 ps of the mean arrival | 5209036, r35 sign-off run |
| skew and insertion delay | 80 ps and 350 ps at SS | register skew 67.7 ps, latest register 338.1 ps (`g_lane[2].u_lane.command_kind_q[0]`; `make check-clock` on the extraction) | 071e29a, r35 `make check-clock` |
| SRAM clock advance | 80 ps ahead of the flops' median, within 10 ps | 10 of 10 within 10 ps of their target of 218.3 ps | 071e29a, r35 `make check-clock` |
| clock trunk | M6 and M7 | the trunk's nets on M6 and M7 but for 0.53 to 1.42 um a net of pin access on M3 to M5; the other 52 clock nets that clock no register carry up to 8.67 um a net below M6 | 071e29a, r35, `python3 scripts/clock_layers.py build/mud/final.def` |
| cells | about 50,000 planned, sign-off setting 150,000 | 152,320 synthesized (18,040 flops), 145,537 logic cells by sign-off's count; size passes | 5209036, r35 sign-off run |
| outline | 3:2, long side horizontal, 53% at start; die at most 51,760.2 um2 | 278.64 x 185.76 um (51,760.2 um2); 53.25% at the floorplan, 57% after global route | 071e29a, r35 `make check-floorplan` |
| scan | 20 balanced chains | 20 chains of 902 flops, all 18,040 flops on a chain (`make check-floorplan`); every chain shifts, 966 cycles (`make scan-shift`) | 071e29a, r35 `make check-floorplan`, `make scan-shift` |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 13.49%, LVT 24.47%, RVT 62.04% in the signed database (`make check-vt`) | 071e29a, r35 leakage stage and `make check-vt` |
| leakage at TT | reported before and after recovery | standard cells 485.8 uW before, 342.3 uW after; 1,774.5 and 1,631.0 uW with SRAMs and taps (estimates: typical-only SRAM views) | 071e29a, r35 leakage stage |
| power | reported | 105.3 mW at TT on the workload; an estimate, the SRAM views being typical only | 5209036, r35 sign-off run |
| power grid | M8 and M9 | one mesh of M8 and M9 straps over the whole core, the SRAM grids joined to it; grid check passes, 7 of 7 items | 5209036, r35 sign-off run |
| static IR drop | 3% per rail | VDD 1.11% (7.74 mV), VSS 1.10% (7.67 mV), static on the workload's power, at the lane residual SRAMs; estimates | 5209036, r35 sign-off run |
| routing | no overflow, no violation | global route 0 overflow; detailed route and each ECO round end with 0 violations; sign-off's routing check passes (6 of 6 items: 0 of 165,952 signal nets open, no short), 946,304 um of signal wire and 1,747,940 vias | 071e29a, r35 (route and ECO) and sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items, the kit deck on 107 of 532 windows); LVS passes (7 of 7 items, metal and vias traced, the kit having no LVS deck); no antenna rules in the kit | 5209036, r35 sign-off run |
| four-state check | no control output unknown after reset | all four cases pass on the synthesized netlist (`make xcheck`): `malformed` 5,843 cycles, `reset` 808, `noise_change` 4,022, `short_groups` 2,403 (the netlist is r29's, byte for byte); r29's final netlist passed too, outside `make signoff`, and r35's final netlist was not run | 071e29a, r35 `make xcheck` |
| hand-off views | built by `make views`, equal to the committed copies | `rebuilt` passes, 5 of 5 | 5209036, r35 sign-off run |
| release run | `signoff run --release` passes on the signed-off build | passes, 30 passed, `record` 19 of 19 | 28b5e1a, r35 |
| CI | passes from a fresh clone, aims at 20 minutes | passes, 6 of 6 steps in 468 s with 4 threads and an empty HOME | 6ceb39b, `.ci/run` |
| `make signoff` | one command from a clean checkout, at most 6 hours | r35 in parts, 1 hour 34 minutes from the clock tree to the views on r29's earlier stages and 54 minutes of sign-off, `make` exit status 0; the last one-command run is r26's (4 hours 10 minutes) | 071e29a and 5209036, r35 |

## Closed and open

Closed by r35 (`runs/r35-hold-margin.rst`):

- **Hold margin for the top:** 9.8 ps at FF inside the block (r29: 3.1
  ps), so that the 4 to 6 ps by which a top's flat timing can read a
  block's hold worse leave it met. The routed ECO repairs hold to 10 ps
  (071e29a). A scratch repair of r29's final database (r34) needed 66
  hold buffers for 10 ps with setup unchanged, and 2,241 cells for 13 ps.
  In r35 the ECO inserted 68 and then 7 hold buffers, and setup at SS is
  +3.66 ps (5209036, r35 sign-off run).
- **Other drivers on `clk`:** `make clock-driver` times the block with
  `BUFx2`, `BUFx4`, `BUFx8` and `BUFx24` on `clk`. On r29 (r33) they moved
  the mean arrival by up to 10 ps and no worst slack inside the block,
  because `clk` drives one trunk buffer (e0013db). `doc/integration.rst`
  gives r35's table (r36).
- **Clock-to-output of the models:** `flow/views.tcl` writes the models
  without the constraints' output loads, which their tables had added to
  the load that indexes them (0263169; r29's model gave `m_axis_tvalid` 28
  ps too much at 10 fF). `scripts/port_timing.py --signoff` compares the
  models with sign-off bit by bit, and `doc/integration.rst` gives the
  result on r35.
- **Design review finding 29:** jobs leave the ingress parser at least two
  cycles apart, so its 16-word job ring never holds more than 15 and every
  word is written as the pointers wrap (scratch probe over the bench's
  cases, 921510b). No change.
- **Interface timings** (RTL 8151484): a group on idle lanes starts 43
  cycles after its closing beat (7c60a8f). The interface specification
  gives when `s_axis_tready` falls behind a waiting header, when
  `packet_error` rises and the LLR latency, and the specification gives the
  term unit's job lengths and when `term_ready[0]` rises. These figures
  were measured with an instrumented copy of the bench and with a scratch
  case of eight groups of one to four symbol packets on idle lanes, not
  committed, and the bounds were read from the RTL. The Throughput section
  names time order the worst only among orders in which no channel or
  configuration packet waits for its slot.

Closed before and met again in r35, with r35's figures above: utilization
at the floorplan (Han-Carlson carry trees, eb39d59, r29), clock insertion
and skew (ECO clock buffers one cluster at a time, never in series,
eb39d59, r29), the term queue cases `full_queue` and `config_twice`
(design review findings 23 and 24), throughput across arrival orders, the
RTL proof, setup, hold and electrical in both modes at every corner, clock
slew, the SRAM clock advance, the M8 and M9 power grid, the Vt mix, the
four-state check and the views. Repeatability: a clean run of 2cfd264 (r32,
stopped in the clock tree stage) gave r29's databases to placement byte for
byte, and r35's clock tree, global route and detailed route equal r29's.

Open:

- **Hold at the top:** the block's 9.8 ps at FF (5209036, r35 sign-off
  run) has not been timed in a top's flat timing, which only the top can
  run.
- **RTL proof:** 2,628 of 55,848 compare points, in the lanes' accumulators,
  rest on 20,000 random cycles and are not proved, because the sign-off
  command's proof did not settle them (5209036, r35 sign-off run).
- **Mutants:** three survive (`g_lane[1].u_lane.command_antenna_q[2]`
  inverted, the reset value of `u_demap.level_valid_q` inverted, and
  `u_demap.dm_valid` inverted as the enable of `held_pair_q`). The bars of
  26 of 30 and 14 of 20 are met (5209036, r35 sign-off run). The formal
  checks in `tests/mutants/` (7eeb2f0) find the `level_valid_q` mutant not
  equivalent at `u_demap` (a 15-cycle counterexample, which by reading
  gives no wrong beat at the ports) and leave the other two undecided. No
  test that kills them was found, and `tests/mutants/run.sh` fails on all
  three. Each script was run on its own, and the driver was not run end to
  end.
- **Eight blocks' headers together** reach 254.32 to 261.30 cycles a
  subcarrier-symbol (`scripts/arrival_orders.py`, bench of 8151484),
  because their headers wait for slots still in use, as the interface
  allows.
- **The `full_queue` case** was first written with one waiting group, and
  it failed on its own hold condition, because the sequencer holds that
  group and takes term jobs past it. The case now puts a second group at
  the head of the queue (design review finding 23). `config_twice` alone
  checks the LLRs of a slot's second configuration weakly: a group started
  on the first job's terms reads stale terms of pair 0 in the first pass
  only, and the RTL assertion is what stops it. Both cases are those of
  9dc85d5 and pass in r35's sign-off run at 5209036.
- **Documented bounds rest on measurement and reading:** the term unit's
  job lengths and the 68-cycle bound of `packet_error` come from the
  bench's cases and a reading of the RTL, not from a proof (instrumented
  bench on 8151484, not committed), since no formal tool was run on them.
- **Models carry no derate:** the Liberty models have no OCV derate and no
  input driver, so they overstate every port's setup and hold margin
  against sign-off (`doc/integration.rst`, section Port timing;
  `port_timing.py --signoff` of a37f735 on r35's views of 5209036 and its
  sign-off run). OpenROAD's model writer takes no derate, so the top must
  time the ports with the netlist and SPEF.
- **Non-leaf clock nets:** the trunk's nets lie on M6 and M7 but for 0.53
  to 1.42 um a net of pin access on M3 to M5; the other 52 clock nets that
  clock no register carry up to 8.67 um a net below M6
  (`clknet_3_4_0_clk_split15`; r35, `scripts/clock_layers.py`, as r29).
  The flow has no rule for them and the clock checks pass, so no work was
  done on them.
- **An unused setting:** `flow/backend_settings.tcl` sets `setup_margin`,
  which no stage reads (071e29a, found by reading the flow). The file is an
  input of every stage from the clock tree on, so it is left until the
  next layout run.
- **Incremental global routing** stopped twice with GRT-0229 in r14; global
  route repairs in one round with a fresh route instead (071e29a, r35), and
  the cause is not found, since it was not looked at again.
- **The packed-array rename** of the lanes' two-element registers stands in
  the final stage (`flow/final.tcl`, 071e29a, r35), not in synthesis. It
  was not moved, since the stage serves and a move would change the
  netlist that every check reads.
- **Not run or only partly run:** r35 was not built from an empty folder: its stages to placement are r29's, repeated byte for byte
  by r32, and the routed ECO and later stages ran once. Sign-off's DRC
  judges 107 of the die's 532 windows, as configured. Power and IR drop are
  estimates, the SRAM views being typical only. The four-state check ran
  on the synthesized netlist, not on r35's final netlist.
  `scripts/clock_layers.py` would leave out, without a message, wire in a
  form it does not parse (a `RECT` or a virtual segment).

No ECO script or metal patch of an earlier layout stands in the tree: the
routed ECO is the flow's own stage (`flow/eco.tcl`), which ran on r35's
route.

## Run time of `make signoff`

r35 ran in parts on this machine (15 cores, 47 GB). `make final views` from
a clone of 071e29a took a copy of r29's build, whose synthesis to
placement had run in 14 minutes at 8 threads, and ran the clock tree to the
views from 07:52:00 to 09:26:16 UTC (1 hour 34 minutes). The views were
written again in 3 minutes, and `make signoff` at 5209036 ran the sign-off
step with the own checks beside it from 09:34:38 to 10:28:53 (54 minutes).
The stage times of r29 and r35 add up to 2 hours 45 minutes of run time
with sign-off, within the 6-hour target. Stage times are in
`runs/r35-hold-margin.rst` and `runs/r29-carry-trees.rst`. The last
one-command run is r26, from a fresh clone of d8a7351: 4 hours 10 minutes
(`runs/r26-clean-run.rst`).

## CI

CI (`.ci/run`) installs what it uses, runs the sources' sign-off (lock,
design, bench, coverage, mutants) beside the flow through global
placement, then the early sign-off on a legalized copy of that database and
the floorplan and scan check side by side. From a fresh clone of 6ceb39b
(r35's flow and views), with an empty HOME, a bare environment but for
`PATH`, `FLOW_HOME` and 4 threads, it passed all six steps in 468 s (the
flow through global placement 366 s, the sources' sign-off 339 s beside
it, the early sign-off 100 s), with utilization 53.25% at the floorplan,
beside the release run on r35's build. From d08e90d (r29's flow), in the
same way, it had passed in 515 s. d259303 (r27's RTL and
synthesis) had failed the floorplan and scan step on the utilization,
55.64%. From a fresh clone of 331f9a5 (r26's RTL),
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
| `make clock-driver` | times the final database in `func` at SS and FF with other drivers on `clk` (`CLOCK_DRIVERS`), one session each; not a check |
| `make -f ci.mk model-check check-cases` | model self-test, widths against floating-point descent, vectors up to date |
| `make -f ci.mk ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| `python3 scripts/arrival_orders.py --bench BINARY` | writes the throughput probe's arrival orders under `build/orders` and runs a bench binary on each |
| `python3 scripts/port_timing.py --mean-ss 310.7 --mean-ff 224.5` | port timing and clock figures of the integration notes, from the committed Liberty models |
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
