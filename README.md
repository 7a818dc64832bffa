# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

## Verdict

Run r29 carries the term queue (RTL 8151484), which takes Gram and
configuration jobs out of the groups' job order, so that a job waiting for
the term unit no longer stops the lanes or the input. Its synthesis maps
carry trees as Han-Carlson, and its routed ECO buffers slow clock pins one
cluster at a time and never in series (eb39d59). The sign-off command
passes on it:

    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

`make final views NUM_THREADS=8 ROUTE_THREADS=14` ran from a clone of
eb39d59 on a build whose first stages, synthesis to placement, had run in a
scratch checkout with the same flow files (03:09 to 05:34 UTC, 2 hours 25
minutes). Its views were committed as 53349a1, and `make signoff` at
53349a1 ran the sign-off step with the own checks beside it (05:43 to
06:40, 57 minutes). The record is `runs/r29-carry-trees.rst`.

Every own check passes beside it, and `make signoff` exits with status 0:
`check-floorplan` (utilization 53.25% at the floorplan, within 2 points of
53%), `check-clock` (latest register 338.1 ps, register skew 67.8 ps),
`check-vt`, `scan-shift` and `xcheck`. `signoff/pending` is empty. No
release run was made on r29. Release 1.2 (tag `v1.2`, r26) remains the
last release; release 1.1 (tag `v1.1`, 44de380) was r21's and release 1.0
(tag `v1.0`) r20's.

![placed layout](runs/layout.png)

The picture is r29's final database, drawn by `scripts/layout_png.py` from `build/mud/final.def` (`make picture`): the ten SRAMs, the standard cells coloured by unit and the clock trunk. Registers carry their unit in their names; the cells that synthesis flattened take the unit of most of their neighbours, so their colour is an inference.

## Targets and results

Every figure comes from run r29 (`runs/r29-carry-trees.rst`): the flow of
eb39d59 and the sign-off run at 53349a1, unless the row names another run.
Runs are listed in `runs/README.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| bit-exact LLRs against the model | all bench runs | bench passes on the RTL, 15 of 15 items (12 runs); the extra benches `case=config_first`, `case=full_queue` and `case=config_twice` pass in coverage | 53349a1, r29 sign-off run |
| gate simulation | bench on the final netlist | gatesim passes on the synthesized and final netlists from four starts, 24 of 24 items; equivalence to the synthesized netlist proved (6 of 6) | 53349a1, r29 sign-off run |
| RTL proof | final netlist equal to the RTL | passes, 7 of 7 items; 2,628 of 55,848 compare points (the lanes' accumulators) rest on 20,000 random cycles and are not proved | 53349a1, r29 sign-off run |
| sustained throughput | at most 261 cycles a subcarrier-symbol | 253.18 in time order (`case=workload`), 253.18 with each configuration after its channel packet and three blocks' headers together (`case=burst`), 253.18 with three blocks' configurations first (`case=config_first`) | 53349a1, r29 sign-off run |
| throughput in other arrival orders | a Gram frame costs 64 cycles, a configuration none | 1,034.7 to 1,056.0 cycles a group with channel or configuration packets of other slots between groups, 992.0 with configurations alone; 252.96 to 253.18 cycles a subcarrier-symbol with the headers of 1 to 6 blocks together; 254.32 to 261.30 with 8, where headers wait for slots still in use | 8151484, `python3 scripts/arrival_orders.py --bench` |
| line and branch coverage | 90% | 99.6% and 98.8% | 53349a1, r29 sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (three survivors, see below) | 53349a1, r29 sign-off run |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup met by 3.24 ps at SS, 203.7 ps at TT, 264.9 ps at FF (`func`); TNS 0 | 53349a1, r29 sign-off run |
| hold | no violation | met by 3.1 ps at FF, 13.2 ps at TT, 25.0 ps at SS, in `func` and `shift` | 53349a1, r29 sign-off run |
| shift mode | 100 MHz | setup met by 5,145 ps at SS; hold as above | 53349a1, r29 sign-off run |
| slew, capacitance, fanout | 320 ps at SS | passes, 13 of 13 items; worst 286.4 ps at `_281677__leaf14/SE`, capacitance 16.7 of 23.0 fF | 53349a1, r29 sign-off run |
| clock slew | 60 ps at TT | 41.15 ps at worst (`g_lane[2].u_lane.operand_kind_q[0]`), 0 of 18,040 register clock pins over, in `func` and `shift`; port registers within 14.5 ps of the mean arrival | 53349a1, r29 sign-off run |
| skew and insertion delay | 80 ps and 350 ps at SS | register skew 67.8 ps, latest register 338.1 ps (`g_lane[2].u_lane.command_kind_q[0]`; `make check-clock` on the extraction) | eb39d59, r29 `make check-clock` |
| SRAM clock advance | 80 ps ahead of the flops' median, within 10 ps | 10 of 10 within 10 ps of their target of 218.3 ps | eb39d59, r29 `make check-clock` |
| clock trunk | M6 and M7 | the trunk's nets on M6 and M7 but for 0.53 to 1.42 um a net of pin access on M3 to M5; the other 52 clock nets that clock no register carry up to 8.67 um a net below M6 | eb39d59, r29, `python3 scripts/clock_layers.py build/mud/final.def` |
| cells | about 50,000 planned, sign-off setting 150,000 | 152,330 synthesized (18,040 flops), 145,537 logic cells by sign-off's count; size passes | 53349a1, r29 sign-off run |
| outline | 3:2, long side horizontal, 53% at start; die at most 51,760.2 um2 | 278.64 x 185.76 um (51,760.2 um2); 53.25% at the floorplan, 57% after global route | eb39d59, r29 `make check-floorplan` |
| scan | 20 balanced chains | 20 chains of 902 flops, all 18,040 flops on a chain (`make check-floorplan`); every chain shifts, 966 cycles (`make scan-shift`) | eb39d59, r29 `make check-floorplan`, `make scan-shift` |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 13.56%, LVT 24.50%, RVT 61.94% in the signed database (`make check-vt`) | eb39d59, r29 leakage stage and `make check-vt` |
| leakage at TT | reported before and after recovery | standard cells 485.9 uW before, 343.0 uW after; 1,774.5 and 1,631.7 uW with SRAMs and taps (estimates: typical-only SRAM views) | eb39d59, r29 leakage stage |
| power | reported | 105.3 mW at TT on the workload; an estimate, the SRAM views being typical only | 53349a1, r29 sign-off run |
| power grid | M8 and M9 | one mesh of M8 and M9 straps over the whole core, the SRAM grids joined to it; grid check passes, 7 of 7 items | 53349a1, r29 sign-off run |
| static IR drop | 3% per rail | VDD 1.11% (7.74 mV), VSS 1.10% (7.67 mV), static on the workload's power, at the lane residual SRAMs; estimates | 53349a1, r29 sign-off run |
| routing | no overflow, no violation | global route 0 overflow; detailed route and each ECO round end with 0 violations; sign-off's routing check passes (6 of 6 items: 0 of 165,523 signal nets open, no short), 945,966 um of signal wire and 1,745,766 vias | eb39d59, r29 (route and ECO) and sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items, the kit deck on 107 of 532 windows); LVS passes (7 of 7 items, metal and vias traced, the kit having no LVS deck); no antenna rules in the kit | 53349a1, r29 sign-off run |
| four-state check | no control output unknown after reset | all four cases pass on the synthesized netlist (`make xcheck`): `malformed` 5,843 cycles, `reset` 808, `noise_change` 4,022, `short_groups` 2,403; the same on r29's final netlist, run outside `make signoff` (the recipe of `make xcheck` with `build/mud/final.v`, one case to a process) | eb39d59, r29 `make xcheck` |
| hand-off views | built by `make views`, equal to the committed copies | `rebuilt` passes, 5 of 5 | 53349a1, r29 sign-off run |
| release run | `signoff run --release` passes on the signed-off build | not run on r29; release 1.2 (r26) passed it, 30 passed | r26 |
| CI | passes from a fresh clone, aims at 20 minutes | passes, 6 of 6 steps in 515 s with 4 threads and an empty HOME | d08e90d, `.ci/run` |
| `make signoff` | one command from a clean checkout, at most 6 hours | r29 in parts, 2 hours 25 minutes to the views and 57 minutes of sign-off, `make` exit status 0; the last one-command run is r26's (4 hours 10 minutes) | eb39d59 and 53349a1, r29 |

## Closed and open

Closed by r29 (`runs/r29-carry-trees.rst`):

- **Utilization at the floorplan:** 53.25% against 53% within 2 points
  (r27: 55.64%). Synthesis maps carry trees as Han-Carlson instead of
  Kogge-Stone, which took the netlist from 20,666.6 to 19,473.2 um2 with
  the RTL unchanged (eb39d59, r29 `make check-floorplan`). A Sklansky
  trial (r28, fffabcd with the Sklansky map, placement only) gave 19,143.2
  um2 but needed 979 endpoints repaired at placement, against 741.
- **Clock insertion and skew:** 338.1 ps and 67.8 ps (r27: 375.6 ps and
  91.3 ps). The routed ECO gives each cluster of slow register clock pins
  within 20 um its own buffer, and a later round moves a pin behind an
  earlier ECO buffer back to that buffer's input, so no two stand in
  series. r29's first round gave 17 buffers to 50 pins, and no later round
  found a pin over 55 ps (eb39d59, r29 `make check-clock` and
  `eco_summary.rpt`). The code was first run as a round 3 on r27's routed
  database (r30).
- **Term queue cases:** the extra benches `case=full_queue
  +output_hold=1000` (a full job queue behind a group waiting for an output
  buffer, design review finding 23) and `case=config_twice` (two
  configurations of one slot with a group right behind them, finding 24)
  pass on the RTL. A configuration pushed into a full queue fails the first
  at output beat 128. A sequencer that takes `term_ready` in the three
  cycles after `term_start` stops the second on the RTL assertion, while
  every other run passes it. Both runs passed in r29's sign-off run at
  53349a1 (coverage check); the bad designs ran with the bench built from
  9dc85d5 and were scratch copies of the RTL, not committed.
- **Throughput across arrival orders** (from r27, RTL 8151484): the bench's
  `case=burst` went from 318.33 (bench of a7654b8) to 253.18 cycles a
  subcarrier-symbol and `case=config_first` from 288.67 to 253.18. With
  `scripts/arrival_orders.py` on the benches of a7654b8 and 8151484, two
  channel packets between groups cost 1,056.0 cycles a group, down from
  1,609.4, and the headers of 1 to 6 blocks sent together give 252.96 to
  253.18. r29's sign-off run at 53349a1 gives 253.18 again in all three
  runs.
- **Interface timings** (RTL 8151484): the interface specification gives
  when `s_axis_tready` falls behind a waiting header, when `packet_error`
  rises and the LLR latency, both from a group's start and from its closing
  beat when the lanes are idle. The specification gives the lengths of the
  term unit's jobs and when `term_ready[0]` rises. These figures were
  measured with an instrumented copy of the bench, in a scratch folder and
  not committed, over the bench's cases, and the bounds were read from the
  RTL. The latency from the closing beat was measured with a scratch case
  of its own: on idle lanes, eight groups of one to four symbol packets,
  each after its slot's channel and 1,000 idle cycles, all gave the same
  figures.

Closed before and met again in r29, with r29's figures above: the RTL
proof, setup, hold and electrical in both modes at every corner, clock
slew, the SRAM clock advance, the M8 and M9 power grid, the Vt mix, the
four-state check and the views. A second synthesis, floorplan, power grid
and scan from a fresh clone of fa5d871 (r31) gave r29's databases byte for
byte; later stages were not repeated.

Open:

- **Hold margin for the top:** the least hold slack inside the block is
  3.1 ps at FF, timed only with the constraints' `BUFx4` on `clk`; the
  top's flat timing must check it (`doc/integration.rst`, section Clock).
  It stays open because only the top's timing can close it (53349a1, r29
  sign-off run).
- **RTL proof:** 2,628 of 55,848 compare points, in the lanes' accumulators,
  rest on 20,000 random cycles and are not proved, because the sign-off
  command's proof did not settle them (53349a1, r29 sign-off run).
- **Mutants:** three survive (`g_lane[1].u_lane.command_antenna_q[2]`
  inverted, the reset value of `u_demap.level_valid_q` inverted, and
  `u_demap.dm_valid` inverted as the enable of `held_pair_q`). The bars
  of 26 of 30 and 14 of 20 are met, and `tests/README.rst` gives for each
  the reason no input exposes it, without a proof from the tool
  (53349a1, r29 sign-off run). No test that kills them was found.
- **Eight blocks' headers together** reach 254.32 to 261.30 cycles a
  subcarrier-symbol (`scripts/arrival_orders.py`, bench of 8151484),
  because their headers wait for slots still in use, as the interface
  allows. The Throughput section limits its claim to packets of slots
  without running groups.
- **The `full_queue` case** was first written with one waiting group, and
  it failed on its own hold condition, because the sequencer holds that
  group and takes term jobs past it. The case now puts a second group at
  the head of the queue (design review finding 23). `config_twice` alone
  checks the LLRs of a slot's second configuration weakly: a group started
  on the first job's terms reads stale terms of pair 0 in the first pass
  only, and the RTL assertion is what stops it.
- **Documented bounds rest on measurement and reading:** the term unit's
  job lengths and the 68-cycle bound of `packet_error` come from the
  bench's cases and a reading of the RTL, not from a proof, since no
  formal tool was run on them (instrumented bench on 8151484, not
  committed).
- **Non-leaf clock nets:** the trunk's nets lie on M6 and M7 but for 0.53
  to 1.42 um a net of pin access on M3 to M5; the other 52 clock nets that
  clock no register carry up to 8.67 um a net below M6
  (`clknet_3_4_0_clk_split15`; r27: 8.17 um; eb39d59, r29,
  `scripts/clock_layers.py`). The flow has no rule for them and the clock
  checks pass, so no work was done on them.
- **Incremental global routing** stopped twice with GRT-0229 in r14; global
  route repairs in one round with a fresh route instead, and the cause is
  not found. It was not looked at again, since the fresh route serves.
- **The packed-array rename** of the lanes' two-element registers stands in
  the final stage, not in synthesis. It was not moved, since the stage
  serves and a move would change the netlist that every check reads.
- **Not run or only partly run:** No release run was made on r29: from an
  empty build it takes the whole flow and sign-off, about four hours,
  which did not fit the session after r29. Release 1.2 (r26) remains the
  last release. Sign-off's DRC judges 107 of the die's 532 windows, as
  configured. The port timing of the models and of sign-off were compared
  by port group on r21's views, not path by path, and not on r29's. Power
  and IR drop are estimates, the SRAM views being typical only. No run
  timed the block with a driver on `clk` other than `BUFx4`.
  `scripts/clock_layers.py` would leave out, without a message, wire in a
  form it does not parse (a `RECT` or a virtual segment).

No ECO script or metal patch of an earlier layout stands in the tree: the
routed ECO is the flow's own stage (`flow/eco.tcl`), which ran on r29's
route.

## Run time of `make signoff`

r29 ran in parts on this machine (15 cores, 47 GB). Synthesis to placement
ran as a trial at 8 threads in a scratch checkout, beside a second trial,
from 03:09 to 03:23 UTC. `make final views` from a clone of eb39d59 took
that build and ran from 03:24:16 to 05:34:34 (2 hours 10 minutes, with CI
beside its clock tree and global route). `make signoff` at 53349a1 then
ran the sign-off step with the own checks beside it, from 05:43:02 to
06:39:57 (57 minutes). That is 3 hours 22 minutes of run time, within the
6-hour target. Stage times are in `runs/r29-carry-trees.rst`. The last
one-command run is r26, from a fresh clone of d8a7351: 4 hours 10 minutes
(`runs/r26-clean-run.rst`); r21 and r24 to r26 are recorded in `runs/`.

## CI

CI (`.ci/run`) installs what it uses, runs the sources' sign-off (lock,
design, bench, coverage, mutants) beside the flow through global
placement, then the early sign-off on a legalized copy of that database and
the floorplan and scan check side by side. From a fresh clone of d08e90d
(r29's flow and records), with an empty HOME, a bare environment but for
`FLOW_HOME` and 4 threads, it passed all six steps in 515 s (the flow
through global placement 399 s, the sources' sign-off 361 s beside it, the
early sign-off 114 s), with utilization 53.25% at the floorplan, beside a
four-state simulation of r29's final netlist. d259303 (r27's RTL and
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
| `make -f ci.mk model-check check-cases` | model self-test, widths against floating-point descent, vectors up to date |
| `make -f ci.mk ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| `python3 scripts/arrival_orders.py --bench BINARY` | writes the throughput probe's arrival orders under `build/orders` and runs a bench binary on each |
| `python3 scripts/port_timing.py --mean-ss 310.7 --mean-ff 224.5` | port timing and clock figures of the integration notes, from the committed Liberty models |
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
