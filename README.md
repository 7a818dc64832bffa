# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

## Verdict and release 1.0

The closing run r20 signs off. Its sign-off run
(`make signoff VIEW_RUN=r20`, which ran `signoff run signoff/mud.toml -j 14
--record` on r20's database at commit 392a93b) ended with

    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote `runs/signoff.csv`. The kit has no antenna rules, the block has
no hardened sub-block, and the configuration freezes nothing and lists no
fault runs. `signoff run signoff/mud.toml --release` on the
same build, which holds the release bars and compares the recorded figures
with `runs/signoff.csv`, ended with `SIGNOFF PASS mud: 30 passed; not
applicable: frozen, antenna, levels, faults` in 3,833 s.

Release 1.0 is this state of the repository, tagged `v1.0`: the RTL, the
flow that built r20, the committed views of r20 (`views/`) and the
integration notes (`doc/integration.rst`).

The project's own checks ran beside it. Four passed (`check-floorplan`,
`check-vt`, `scan-shift`, `xcheck`). `check-clock` passes register skew and
insertion delay but misses the specification's SRAM clock advance at two
of ten SRAMs, which `signoff/pending` lists as `sram_clock_advance`; `make
signoff` therefore exits with a failure although the sign-off command
passes. The other open items are listed below.

![placed layout](runs/layout.png)

The picture is r20's final database, drawn by `scripts/layout_png.py` from `build/mud/final.def` (`make picture`): the ten SRAMs, the standard cells coloured by unit and the clock trunk. Registers carry their unit in their names; the cells that synthesis flattened take the unit of most of their neighbours, so their colour is an inference.

## Targets and results

Every figure comes from the closing run r20 (`runs/r20-closing-run.rst`)
unless the row names another commit or run: its flow at 8249ccb (stages 1
to 8 built by r19 from a fresh checkout of 3b3d9d3, whose inputs 8249ccb
leaves unchanged), its views and sign-off run at 392a93b. Runs are listed
in `runs/README.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| bit-exact LLRs against the model | all bench runs | bench passes on the RTL, 13 of 13 items | 392a93b, r20 sign-off run |
| gate simulation | bench on the final netlist | gatesim passes on the final netlist, 20 of 20 items; equivalence to the synthesized netlist proved (6 of 6) | 392a93b, r20 sign-off run |
| RTL proof | final netlist equal to the RTL | passes, 7 of 7 items; 2,624 of 55,653 compare points rest on 20,000 random cycles, the rest proved | 392a93b, r20 sign-off run |
| sustained throughput | at most 261 cycles a subcarrier-symbol | 253.18 (bench `case=workload`) | 392a93b, r20 sign-off run |
| line and branch coverage | 90% | 99.6% and 98.7% | 392a93b, r20 sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 392a93b, r20 sign-off run |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup met by 2.35 ps at SS, 165.4 ps at TT, 238.2 ps at FF (`func`); TNS 0 | 392a93b, r20 sign-off run |
| hold | no violation | met by 3.65 ps at FF, 10.5 ps at TT, 12.6 ps at SS, in `func` and `shift` | 392a93b, r20 sign-off run |
| shift mode | 100 MHz | setup met by 5,134 ps at SS; hold as above | 392a93b, r20 sign-off run |
| slew, capacitance, fanout | 320 ps at SS | passes, 13 of 13 items; worst 273.0 ps at `_304355__leaf25/SE`, capacitance 15.3 of 23.0 fF | 392a93b, r20 sign-off run |
| clock slew | 60 ps at TT | 39.2 ps at worst (`u_solver.estimate_q[10][62]`), 0 of 17,975 register clock pins over, in `func` and `shift`; port registers within 12.2 ps of the mean arrival | 392a93b, r20 sign-off run |
| skew and insertion delay | 80 ps and 350 ps at SS | register skew 55.2 ps, latest register 334.5 ps (`make check-clock` on the extraction) | 392a93b, r20 `make check-clock` |
| SRAM clock advance | 80 ps ahead of the flops' median, within 10 ps | 8 of 10 within; the terms SRAM 12.3 ps early, lane 2's channel SRAM 18.7 ps late | 392a93b, r20 `make check-clock` |
| clock trunk | M6 and M7 | the trunk's nets on M6 and M7 but for 0.3 to 1.0 um a net of pin access on M3 to M5 | 392a93b, r20, probe of `final.odb` (`runs/r20-closing-run.rst`) |
| cells | about 50,000 planned, sign-off setting 150,000 | 163,619 synthesized (17,975 flops), 175,820 in the final database (taps aside); size passes | 3b3d9d3, r19 (synthesis); 8249ccb, r20 (final database) |
| outline | 3:2, long side horizontal, 53% at start; die at most 51,760.2 um2 | 278.64 x 185.76 um (51,760.2 um2); 55.0% at the floorplan, 56% placed, 59% routed | 3b3d9d3, r19 (floorplan to global route) |
| scan | 20 balanced chains | 20 chains of 898 or 899 flops, all 17,975 flops on a chain (`make check-floorplan`); every chain shifts, 963 cycles (`make scan-shift`) | 392a93b, r20 `make check-floorplan`, `make scan-shift` |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 11.51%, LVT 26.66%, RVT 61.83% in the signed database (`make check-vt`) | 8249ccb, r20 leakage stage; 392a93b, r20 `make check-vt` |
| leakage at TT | reported before and after recovery | standard cells 518.5 uW before, 325.5 uW after; 1,807.2 and 1,614.2 uW with SRAMs and taps (estimates: typical-only SRAM views) | 8249ccb, r20 leakage stage |
| power | reported | 106.8 mW at TT on the workload (internal 60.5, switching 20.2, leakage 1.6; SRAMs 63.7, clock network 8.9); an estimate, the SRAM views being typical only | 392a93b, r20 sign-off run |
| power grid | M8 and M9 | one mesh of M8 and M9 straps over the whole core, the SRAM grids joined to it; grid check passes, 7 of 7 items | 392a93b, r20 sign-off run |
| static IR drop | 3% per rail | VDD 1.11% (7.74 mV), VSS 1.10% (7.67 mV), static on the workload's power, at the lane residual SRAMs; estimates | 392a93b, r20 sign-off run |
| routing | no overflow, no violation | global route 0 overflow (24.8% of resources); detailed route and each ECO round end with 0 violations; sign-off's routing check passes (6 of 6 items: 0 violations, 0 of 176,603 signal nets open, no short), 977,352 um of signal wire and 1,831,669 vias | 3b3d9d3, r19 (global and detailed route); 8249ccb, r20 (ECO); 392a93b, r20 sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items, the kit deck on 107 of 532 windows); LVS passes (7 of 7 items, metal and vias traced, the kit having no LVS deck); no antenna rules in the kit | 392a93b, r20 sign-off run |
| four-state check | no control output unknown after reset | all four cases pass: `malformed` 5,843 cycles, `noise_change` 4,022, `short_groups` 2,403, `reset` 808 (`make xcheck` on the synthesized netlist) | 392a93b, r20 `make xcheck` (netlist of 3b3d9d3, r19) |
| hand-off views | built by `make views`, equal to the committed copies | `rebuilt` passes, 5 of 5 | 392a93b, r20 sign-off run |
| CI | passes from a fresh clone, aims at 20 minutes | 6 of 6 steps, 727 s with 8 threads | 894db47, `.ci/run` |
| `make signoff` | one command from a clean checkout, at most 6 hours | not run as one command to its verdict; its parts add to 4 hours 21 minutes on this machine, below | 3b3d9d3, r19 (stages 1 to 8); 8249ccb and 392a93b, r20 (the rest and the sign-off run) |

## Closed and open

Closed by r20, each with its figure above:

- **RTL proof:** the final netlist passes. Synthesis packs each lane's
  two-element register arrays into one word, so their upper flops bore the
  names of element 0; the final stage now gives those 1,192 flops the RTL's
  names (3b3d9d3, `runs/r18-closing-run.rst`). The rename stands in the
  final stage rather than in synthesis.
- **Setup, hold and electrical:** met in both modes at every corner on
  sign-off's extraction. The routed ECO runs in up to three rounds, each
  repairing on the extraction of the route before (8249ccb): r20 went from
  -28.5 ps of setup and 137 slew violations after detailed routing to
  +2.2 ps and none on the flow's extraction. The ECO's repair now sees the
  scan-enable nets of the cloned clock gates (05e9799), whose routes proved
  far slower than their estimates (`runs/r19-clean-run.rst`).
- **Clock tree:** every register the same number of stages from the pin
  (7be0144): skew 55.2 ps and insertion delay 334.5 ps against 95.4 and
  416.1 ps in r12, clock slew 39.2 ps at TT, and the trunk on M6 and M7.
- **Power grid:** one M8 and M9 mesh over the core (603e76c), with a
  static drop of 1.11% on VDD and 1.10% on VSS.
- **Vt mix and leakage:** measured in the signed database, with leakage at
  TT on both sides of recovery.
- **Four-state check, views, review table, picture and CI time:** as in
  the table.

Still open:

- **SRAM clock advance** (`sram_clock_advance`, own check): two of ten SRAMs
  miss the 80 ps advance by more than 10 ps. The tree stage sets the feeds
  on its placement estimate, and on the extraction the flops' median came
  29 ps earlier than there. Sign-off times every SRAM pin with its real
  clock, and slack passes.
- **`make signoff` as one command:** not run to its verdict as a single
  command from a clean checkout, below.
- **RTL proof:** 2,624 of 55,653 compare points, in the lanes'
  accumulators, rest on 20,000 random cycles and are not proved.
- **Mutants:** three survive (`g_lane[1].u_lane.command_antenna_q[2]`
  inverted, the reset value of `u_demap.level_valid_q` inverted, and
  `u_demap.dm_valid` inverted as the enable of `held_pair_q`). The bars
  of 26 of 30 and 14 of 20 are met, and `tests/README.rst` gives for each
  the reason no input exposes it, without a proof from the tool.
- **Non-leaf clock nets** other than the trunk carry up to 7.8 um of wire
  below M6 at their pins and around the grid's via stacks, where the
  specification routes them on M6 and M7.
- **Incremental global routing** stopped twice with GRT-0229 in r14; global
  route repairs in one round with a fresh route instead, and the cause is
  not found.
- **Not run or only partly run:** CI was last run at 894db47 and not again
  at the release commit, whose later changes lie outside CI's steps (the
  ECO stage, documents, views, `scripts/port_timing.py`). Sign-off's DRC
  judges 107 of the die's 532 windows, as configured. The four-state check
  runs on the synthesized netlist, not the final one. The port timing of
  the models and of sign-off were compared by port group, not path by
  path. Power and IR drop are estimates, the SRAM views being typical
  only.

## Run time of `make signoff`

`make signoff` has not been run as one command from a clean checkout to
its verdict. r19 was that command (fresh checkout of 3b3d9d3, empty build
folder), but its sign-off run was stopped for want of memory when r20's
ECO ran beside it. r20 took r19's stages 1 to 8, whose inputs 8249ccb
leaves unchanged, and ran the rest. Their parts on this machine (15 cores,
47 GB, `NUM_THREADS=8`, 14 routing threads):

| part | minutes | run |
|---|---|---|
| synthesis to detailed routing | 89 | 3b3d9d3, r19 |
| routed ECO, three rounds (the first beside r19's sign-off run) | 82 | 8249ccb, r20 |
| leakage recovery, final stage, views | 21 | 8249ccb, r20 |
| sign-off run with the own checks beside it | 69 | 392a93b, r20 |
| total | 261 | r19, r20 |

The sum, 4 hours 21 minutes, is within the 6-hour target. The ECO's first
round took 35 minutes beside another run, where r19's single round alone
took 26. Earlier machines ran the same stages at about twice these times
(r18: synthesis 9.6 minutes against 4.8 here).

## CI

CI (`.ci/run`) installs what it uses, runs the sources' sign-off (lock,
design, bench, coverage, mutants) beside the flow through global
placement, then the early sign-off on a legalized copy of that database and
the floorplan and scan check side by side. From a fresh clone of 894db47
with an empty HOME and 8 threads it passed all six steps in 727 s (12.1
minutes; the flow through global placement 581 s, the sources' sign-off
254 s beside it, the early sign-off 142 s), within the requirements' 20
minutes. The machine ran r19's flow beside it. The 1,436 s measured at
01715ff ran the same steps on an earlier session's machine, on which r18's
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
| `make signoff` | everything to GDS and views, then `signoff run signoff/mud.toml --record` and the project's own checks side by side |
| `make own-checks` | `check-floorplan`, `check-clock` (skew, insertion delay, SRAM clock advance), `check-vt` (Vt mix and leakage at TT), `scan-shift` (every chain of the final netlist) and `xcheck` (four-state simulation of the synthesized netlist) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make -f ci.mk model-check check-cases` | model self-test, widths against floating-point descent, vectors up to date |
| `make -f ci.mk ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| `python3 scripts/port_timing.py --mean-ss 302.4 --mean-ff 216.7` | port timing and clock figures of the integration notes, from the committed Liberty models |
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
