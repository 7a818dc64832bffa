# Linlithgow-MUD

Linlithgow-MUD is a 32-antenna, 8-user massive-MIMO uplink soft-output
detector. It equalizes by MMSE two-coordinate descent (four iterations of
four user pairs, each pair solved through the adjugate of its regularized
2x2 sub-Gram matrix) and writes 6-bit max-log LLRs for QPSK, 16-QAM and
64-QAM. It is one flat ASAP7 hard macro (level `mud`, top `mud_top`) with
ten SRAM macros, clocked at 1.0 GHz, with 64-bit AXI4-Stream ports for
channel estimates, samples and configuration in, and LLRs out.

![placed layout](runs/layout.png)

The picture is the final database of run r12, drawn by `scripts/layout_png.py` from `build/mud/final.def`: the ten SRAMs, with M1 to M5 over the cells.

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
| cells | about 50,000 planned, sign-off setting 150,000 | 152,639 synthesized, 154,389 placed, 171,345 after the tree and repair (taps and fill aside) | 3bb15bb, r11 |
| outline | 3:2, long side horizontal, 53% at start | 278.64 x 185.76 um, 53.1% at the floorplan, 53% placed, 58% after global route | f752268, r02; 3bb15bb, r11 |
| scan | 20 balanced chains | 20 chains of 858 or 859 flops, all 17,167 flops on a chain (`make check-floorplan`) | 3bb15bb, r11 |
| skew and insertion delay | 80 ps and 350 ps | registers 95.4 ps, insertion 416.1 ps; SRAMs 80 ps ahead, one of ten 10.1 ps off (`make check-clock`) | bc4612a, r12 (r11's tree) |
| routing | no overflow, no violation | 0 overflow at global route (24.1% of resources), detailed route ends with no violation after 8 iterations (3bb15bb, r11); sign-off's routing check passes, 952,752 um of signal wire | 83111d3, r12 sign-off run |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 13.81%, LVT 25.48%, RVT 60.71% (leakage recovery's report) | bc4612a, r12 |
| leakage at TT | reported | 493.1 uW in standard cells (665.1 before leakage recovery), 1,782 uW with SRAMs and taps (estimates: the SRAM views are typical only) | bc4612a, r12 |
| scan shift | every chain | 20 chains of the final netlist shift, 923 cycles (`make scan-shift`) | bc4612a, r12 |
| static IR drop | 3% per rail | VDD 1.71% (12.0 mV), VSS 1.48% (10.4 mV) on the workload's power; an estimate, the SRAM views being typical only | 83111d3, r12 sign-off run |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items; the kit deck on 107 of 532 windows, the GDS holding every shape of the database); LVS passes (7 of 7 items: every pin and port on its net, traced through metal and vias, since the kit has no LVS deck); no antenna rules in the kit | 83111d3, r12 sign-off run |
| RTL proof | final netlist equal to the RTL | fails: 6,658 of 17,640 registers differ or have no partner | 83111d3, r12 sign-off run |
| four-state check | no control output unknown after reset | `reset` passes; `malformed`, `noise_change`, `short_groups` fail when the first result drains (`make xcheck`) | cbe55cd, synthesized netlist of r11 |
| clock slew | 60 ps at TT | 18 of 17,167 register clock pins over, worst 136.25 ps | 83111d3, r12 sign-off run |
| slew | 320 ps at SS | 14 pins over, worst 358.5 ps | 83111d3, r12 sign-off run |
| power | reported | 108.4 mW at TT on the workload, 63.7 of it in the SRAMs (estimate: typical-only SRAM views) | 83111d3, r12 sign-off run |
| CI | passes from a fresh clone | 6 of 6 steps, 2,801 s with 4 threads (the landing of d244f04 then passed in 2,835 s) | de3d975, `.ci/run` |


## Status

The design is not signed off. The whole sign-off run on run r12
(`runs/r12-router-patches.rst`, commit 83111d3) ended with

    SIGNOFF OPEN mud (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote `runs/signoff.csv`. r12 is r11's routed database taken through
the ECO, leakage and final stages again after two flow fixes of bc4612a:
the ECO's parasitic extraction had removed the router's patches from the
database (276,088 of them), which was behind r11's routing markers and its
V1.M2.EN.2 and corner-spacing DRC markers; and KLayout's DEF reader had
dropped 27 short M2 stubs from the GDS. With both fixed, routing, drc and
lvs pass.

- **Timing (sign-off):** setup at SS misses by 11.6 ps at one endpoint in
  the solver's partial products, whose cells are all SLVT; hold at FF
  misses by 0.47 ps at one scan flop behind two RVT cells. Both need new
  cells and wires, which the ECO, limited to flavour swaps, does not make.
- **Electrical:** 14 pins over the 320 ps slew limit at SS, the worst at
  358.5 ps; clock slew at TT over 60 ps at 18 register clock pins, the
  reset synchronizer worst (136.25 ps, on a net of the tree's second
  level).
- **Routed ECO:** `flow/reroute.tcl`, not yet in the stage chain, repairs
  these with new cells (on the flow's extraction: setup +3.0 ps, hold
  +3.3 ps, 8 clock buffers for 41 slow clock pins; these are estimates
  before routing, not results), but in three of six trials (r13 in
  `runs/README.rst`) its detailed route stopped with DRT-1231 on the SE
  pin of a scan flop that the ECO does not touch; the retry, which routes
  that pin's net again, passed the first such pin and stopped at another.
  It has not produced a database.
- **RTL proof:** the proof of the netlist against the RTL fails already
  on the synthesized netlist, with thousands of registers unmatched or
  differing; cause not found.
- **Clock tree:** it misses its own targets, with 95.4 ps of register skew
  and 416.1 ps of insertion delay.
- **Four-state check:** the case `reset` passes; three cases fail once the
  first result drains, from four-state pessimism at one egress counter.

Closed, with the figures above: bit-exact LLRs and throughput on the
bench, coverage and mutants, gate simulation and equivalence of the final
netlist, structure and clock-domain crossings, scan chains and scan shift,
placement, macros, power grid connectivity, IR drop, power, the
constraints' checks (sdc, constrained, exceptions, corners, parasitics),
routing (congestion and sign-off's routing check), DRC, LVS, the Vt mix,
and CI.

Open, each a row of `signoff/pending` with its figure and cause: the RTL
proof, slack, clock slew, electrical, register skew, insertion delay, the
clock trunk's layers, the plan's M8 and M9 grid and the four-state check.

The synthesized design is three times the planned 50,000 cells. At the
first full-size synthesis its 149,567 logic cells stood just below the
sign-off size bar of 150,000 (r02; r11's netlist of 152,639 cells passes
the size check), and the outline was sized from that synthesis, so the die is 278.64 x 185.76 um and
not the planned 190 x 127 um (`runs/r02-first-placement.rst`).

The RTL was frozen at commit 979f5fb. It has changed once since, at
commit de3d975, for a failing test: the four-state check (`make xcheck`)
showed `s_axis_tready` unknown after a configuration packet for a slot
without a channel, which started a terms job on Gram words never written.
Such a packet now only stores the slot's noise field and modulations
(`doc/specification.rst`, Gram frame; `doc/interface.rst`, outcomes).
The same commit synthesizes state machines in their RTL encoding. The
outline in use is unchanged: die 278.64 x 185.76 um, core 274.32 x
181.44 um, 53.1% utilization at the floorplan. A later RTL change needs a
reason from a report, a review or a failing test.

CI (`.ci/run`) took 2,801 s from a fresh clone of de3d975 with an empty
build folder and 4 threads, beside the back end of r11, with all six steps
passing. CI does not run the back end. `make signoff` was not timed as one
command. In r11 its parts ran from an empty build folder as `make place`,
`make final views` and the sign-off run: synthesis 6 minutes, floorplan to
placement 28, clock tree 60, global route 18, detailed route 72 with 14
threads, ECO 7, leakage recovery 36, fill and GDS 4, views 11, about 4 hours
before the sign-off run. The whole sign-off run on r12 took 3 hours 12
minutes with `-j 14`, its routing check the last to end.

The design is one flat level, so the requirements' flat timing across a
hierarchy does not apply.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | algorithm, schedule, number formats, memories, unit boundaries, reset, scan, floorplan |
| `doc/interface.rst` | ports, packet formats, LLR output, ordering and hazards, reset |
| `doc/design_review.rst` | review findings and the runs that cover them |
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
| `make place` | synthesis, floorplan, power grid, scan replacement and placement into `build/mud/` |
| `make cts grt route eco leakage final views` | the back-end stages in order, each from the one before: clock tree, global route with hold repair, detailed route, ECO on extracted parasitics, leakage recovery, fill with the final database, DEF and GDS, and the abstract and timing views |
| `make signoff` | everything to GDS and views, then `signoff run signoff/mud.toml` and the project's own checks |
| `make own-checks` | `check-floorplan`, `check-clock` (skew, insertion delay, SRAM clock advance), `check-vt` (Vt mix and leakage at TT), `scan-shift` (every chain of the final netlist) and `xcheck` (four-state simulation of the synthesized netlist) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make -f ci.mk model-check check-cases` | model self-test, widths against floating-point descent, vectors up to date |
| `make -f ci.mk ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | what CI runs |

`build/` is a link to a folder under `/var/cache`, made by hand (or by
`make build`), so that results survive a new checkout. Every stage records
the checksums of its inputs and reruns only when they change.
