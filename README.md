# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

![placed layout](runs/layout.png)

The picture is the final database of run r12, drawn by `scripts/layout_png.py` from `build/mud/final.def` (`make picture`): the ten SRAMs, the standard cells coloured by unit and the clock trunk. Registers carry their unit in their names; the cells that synthesis flattened take the unit of most of their neighbours, so their colour is an inference.

## Targets and results

Figures come from the commit and run named in each row (runs are listed
in `runs/README.rst`). Timing before the clock tree uses ideal clocks.

| target | required | measured | commit, run |
|---|---|---|---|
| bit-exact LLRs against the model | all bench runs | 10 of 10 runs pass on the RTL (13 of 13 items) | 83111d3, r12 sign-off run |
| gate simulation | bench on the final netlist | 20 of 20 runs pass, from random starts and all ones; equivalence to the synthesized netlist proved | 83111d3, r12 sign-off run |
| sustained throughput | at most 261 cycles a subcarrier-symbol | 253.18 (bench `case=workload`) | 83111d3, r12 sign-off run |
| line and branch coverage | 90% | 99.6% and 98.7% | de3d975, `signoff run --only coverage,mutants` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (passes) | de3d975, `signoff run --only coverage,mutants` |
| clock | 1.0 GHz at SS, 0.63 V, 100 C | missed by 11.6 ps at SS in func, 1 of 35,252 endpoints | 83111d3, r12 sign-off run |
| hold at FF | no violation | -0.47 ps at 1 endpoint in func and shift | 83111d3, r12 sign-off run |
| cells | about 50,000 planned, sign-off setting 150,000 | 160,430 synthesized (17,991 flops), 162,165 placed (taps aside), 28,716 um2 after the tree and repair | 2ce9c05 and 59208a9, r14 |
| outline | 3:2, long side horizontal, 53% at start; die at most 51,760.2 um2 | 278.64 x 185.76 um (51,760.2 um2); 55.0% at the floorplan with the netlist of 19e6bf5 (within 2 points of 53%, `make check-floorplan` in CI); 55% placed and 58% after the tree in r14 | f752268, r02; 01715ff, CI; 2ce9c05, r14 |
| scan | 20 balanced chains | 20 chains of 858 or 859 flops, all 17,167 flops on a chain (`make check-floorplan`) | 3bb15bb, r11 |
| skew and insertion delay | 80 ps and 350 ps | registers 95.4 ps, insertion 416.1 ps; SRAMs 80 ps ahead, one of ten 10.1 ps off (`make check-clock`, bc4612a, r12 on r11's tree). The rebuilt tree of r14: flops from 313.4 to 365.3 ps at SS, a spread of 51.9 ps, on the tree stage's placement estimate, not extracted | 7be0144, r14 |
| routing | no overflow, no violation | 0 overflow at global route (24.1% of resources), detailed route ends with no violation after 8 iterations (3bb15bb, r11); sign-off's routing check passes, 952,752 um of signal wire | 83111d3, r12 sign-off run |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 13.81%, LVT 25.48%, RVT 60.71% (leakage recovery's report) | bc4612a, r12 |
| leakage at TT | reported | 493.1 uW in standard cells (665.1 before leakage recovery), 1,782 uW with SRAMs and taps (estimates: the SRAM views are typical only) | bc4612a, r12 |
| scan shift | every chain | 20 chains of the final netlist shift, 923 cycles (`make scan-shift`) | bc4612a, r12 |
| static IR drop | 3% per rail | VDD 1.71% (12.0 mV), VSS 1.48% (10.4 mV) on the workload's power; an estimate, the SRAM views being typical only | 83111d3, r12 sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items; the kit deck on 107 of 532 windows, the GDS holding every shape of the database); LVS passes (7 of 7 items: every pin and port on its net, traced through metal and vias, since the kit has no LVS deck); no antenna rules in the kit | 83111d3, r12 sign-off run |
| RTL proof | final netlist equal to the RTL | r12's final netlist fails: 6,658 of 17,640 registers differ or have no partner (83111d3, r12 sign-off run). The synthesized netlist of 19e6bf5 passes `signoff run --only rtl` (r15); no layout of it yet | 19e6bf5, r15 |
| four-state check | no control output unknown after reset | all four cases pass with no control output unknown: `malformed` over 5,843 cycles after reset, `noise_change` 4,022, `short_groups` 2,403 and `reset` 808 (`make xcheck`, one case a run, side by side) | 2ce9c05, synthesized netlist of r14 |
| clock slew | 60 ps at TT | 18 of 17,167 register clock pins over, worst 136.25 ps | 83111d3, r12 sign-off run |
| slew | 320 ps at SS | 14 pins over, worst 358.5 ps | 83111d3, r12 sign-off run |
| power | reported | 108.4 mW at TT on the workload, 63.7 of it in the SRAMs (estimate: typical-only SRAM views) | 83111d3, r12 sign-off run |
| power grid | M8 and M9 | one mesh of horizontal M8 and vertical M9 straps over the whole core, the SRAM grids joining it (`check_power_grid` clean); static drop not yet measured on it by a whole sign-off run | 603e76c, r14 |
| CI | passes from a fresh clone, aims at 20 minutes | 6 of 6 steps, 1,436 s with 8 threads from a fresh clone on a shared machine, the flow through global placement (1,842 s with 4 threads at 1192e8d; 3,765 s before, through detailed placement) | 01715ff, `.ci/run` |
| `make signoff` | one command from a clean checkout, at most 6 hours | not run as one command; its parts are timed below (about 8 hours in all) | 83111d3, r12 sign-off run; 2ce9c05 to c533385, r14 |


## Status

The design is not signed off. The last whole sign-off run is the one on
run r12 (`runs/r12-router-patches.rst`, commit 83111d3), which ended with

    SIGNOFF OPEN mud (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote `runs/signoff.csv`. Its misses stand in `signoff/pending` with
their figures: setup at SS by 11.6 ps at one endpoint of the solver's
partial products, hold at FF by 0.47 ps at one scan flop, 14 pins over
the slew limit, 18 register clock pins over the clock slew bar, and the
RTL proof.

Run r14 (`runs/r14-new-tree.rst`) takes the flow's fixes since then
through a full run from synthesis. It reached global route, where the
router stopped twice inside the incremental repair session (GRT-0229, an
edge's usage wrapping below zero); repaired without that session, it
routed with no overflow, setup at -27.4 ps and hold at +5.3 ps on the
routes' estimate. It was not routed in detail nor judged by sign-off.

- **Synthesis (3686faf, r14):** synchronous resets are mapped apart from
  the rest of the logic, so that the four-state check no longer meets a
  reset folded into reconvergent logic (all four cases pass on r14's
  synthesized netlist, 2ce9c05), and every lane keeps its own registers
  (816 delay bits of three lanes had been merged into lane 1's).
- **Power grid (603e76c, r14):** one mesh of M8 and M9 straps over the
  whole core, with the SRAM grids joined to it, as planned;
  `check_power_grid` clean on both nets.
- **Clock tree (7be0144, r14):** every clock gate is cloned for each leaf
  cluster of its registers, and the ungated registers take leaf buffers
  at the same level, so that every register lies the same number of
  stages from the pin and no delay buffers balance one branch against
  another. The tree stage holds every clock pin to 65 ps at SS. On its
  placement estimate the flops' clock latency spreads over 51.9 ps
  (r11: 92.4 ps), the latest at 365.3 ps. The merged stage (cac8795) on
  r14's placement in a scratch folder: 46.0 ps, latest 350.6 ps, no
  clock pin over 65 ps.
- **Repair at global route (c533385, r14):** setup, hold, slew and
  capacitance are repaired on the global routes' estimate, in one round
  followed by a fresh route, since the incremental session failed on
  r14: setup -74.7 ps before, -27.4 ps after, hold +5.3 ps. The
  incremental version reached -0.15 ps on r11's tree (860b345, r13; r11's
  stage: -66.6 ps).
- **Routed ECO (536b500, r13):** stage `9_eco` repairs the routed
  database with new cells and routes their nets again. The DRT-1231 stops
  of the earlier trials came from wires that end exactly on the edge of a
  tile of the router's first pass on top of a pin, with every access
  point beyond it; such nets now lose their wires first
  (`runs/r13-routed-eco.rst`). A trial on r11's route ended with no
  routing violation and setup at +0.9 ps, but hold at -20.4 ps from a
  stale extracted load; the fix is in the stage and has not been routed.
- **Leakage recovery (5d5c709, r17):** a batch goes back whole only if
  the worst slack falls by more than 0.5 ps; a trial on r12's ECO
  database ended at 11.06% SLVT (13.81% in r12) with setup unchanged at
  -11.6 ps, in 34 minutes (`runs/r17-leakage-batches.rst`).

Closed this round, each with the figure above: the four-state check, the
lanes' own registers, the plan's M8/M9 grid, the DRT-1231 stops of the
routed ECO, the RTL proof on the synthesized netlist (19e6bf5, r15), the
hand-off views and integration notes (r12's database), the fresh review
of the clocking sections (`doc/design_review.rst`, rows 12 to 21), and
CI through global placement only. Closed earlier and not judged again
since r12: bench, gate simulation, equivalence, coverage and mutants,
crossings, placement, macros, IR drop, power, the constraints' checks,
routing, DRC and LVS, the Vt mix.

Still open, besides the sign-off misses above:

- **RTL proof (19e6bf5, r15):** the flat proof failed because synthesis merged
  registers of different units, packed register arrays and trimmed bits
  in its memory passes, and renamed flops in a cleanup, so that flops no
  longer bore their RTL registers' names. The synthesis of 19e6bf5 keeps
  them apart and named, and its netlist passes the rtl check, the
  four-state check, size and gate simulation (`runs/r15-rtl-proof.rst`);
  it adds 3,189 cells (2%). No layout of it has been made.
- **Setup structure (f08b5c3, r16):** the product registers of lane 3's multiplier sat
  73 um from the gates that drive them, beside the accumulator, which
  caused the worst setup path whatever the cells' flavour. Global
  placement now moves a register onto its D driver when the path into it
  is short of slack and the path out has 100 ps more (f08b5c3). In a
  trial to the tree (r16) those registers' median distance fell from 33
  to 0.7 um and their worst slack from -16.2 to -3.7 ps, but the tree
  stage's TNS went from -6,693 to -7,949 ps, which one tree per placement
  cannot split between the move and the tree's clustering. Not routed.
- **Clock targets (r14):** insertion delay and skew after routing, the SRAMs'
  advance (six of ten more than 10 ps late in r14's tree stage) and the
  trunk's layers are not yet measured on r14.
- **Scan enable after the tree (2116976, r14):** the cloned leaf gates' test enables
  hang on the `scan_en` nets, which the functional case analysis hides
  from repair; r14's global route read 423 of them over the slew limit,
  at up to 782 ps. The tree stage now buffers those nets with the case
  analysis lifted; the same commands on r14's tree database took its
  slew violations from 739 to 0 on the placement estimate, but no stage
  has run with them yet.
- **Views (e52dd7b, r12):** the committed views are r12's, so `rebuilt` fails until the
  closing run's views are committed.
- **Incremental global routing (r14):** the router's GRT-0229 at one edge
  near (68, 63.5) um stopped the repair inside the incremental session
  twice; its cause is not found, and the non-incremental repair leaves
  detailed routing to start about 27 ps short.
- **Run time of `make signoff`:** about 8 hours in parts, below.

The rows of `signoff/pending` are `mud:rtl`, `mud:slack`, `mud:clocks`,
`mud:electrical` and `mud:rebuilt` (sign-off checks) and `clock_skew`,
`insertion_delay` and `clock_trunk` (own checks), each with its figure
and cause; the rows for the power grid and the four-state check were
removed, since nothing under them fails.

`make signoff` was not run as one command. Its parts, from r14 on a
machine shared with other runs (NUM_THREADS=8, 14 routing threads):
synthesis 10 minutes, floorplan 1, power grid 7, scan 1, placement 29,
tree 20 and its repair 22, global route 20 with one repair round. From trials: the routed ECO about
85 minutes with 6 threads when it changes cells, leakage recovery 34,
fill and GDS 5, views 17. The whole sign-off run on r12 took 3 hours 12
minutes at `-j 14`, its six timing sessions running one after another.
The sum is about 8 hours, more than the 6-hour target and more than a
session, so the closing run needs the flow's time cut further: the
detailed route and the routed ECO's second pin-access pass are the
largest parts.

The synthesized design is three times the planned 50,000 cells; the
specification's size setting is corrected to 150,000, and the outline,
sized from the first full-size synthesis, is 278.64 x 185.76 um
(`runs/r02-first-placement.rst`). The RTL was frozen at commit 979f5fb and
has changed once since, at de3d975, for a failing four-state test.

CI (`.ci/run`) runs the sources' sign-off (lock, design, bench, coverage,
mutants) beside the flow through global placement, then the early
sign-off on a legalized copy of that database and the floorplan and scan
check side by side. From an empty build folder with 4 threads on a shared
machine it took 1,842 s with 4 threads (1192e8d) and 1,436 s with 8 from a
fresh clone of 01715ff, all six steps passing; synthesis, the power grid
stage and the early sign-off are most of it.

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
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
