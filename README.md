# Kakisa-WSU

Kakisa-WSU is the burst warm-start unit of a coherent optical receiver behind
a nanosecond optical circuit switch. At each slot start its four lanes restore
the clock phase, 2x2 equalizer taps and carrier phase last learned for the
scheduled source, refine them on the captured burst preamble in three replay
passes, and write them back to a 256-source state library. It is built in
ASAP7 for a 1.4 GHz core clock as four identical lane partitions (`wsu_lane`)
and a shared top (`kakisa_wsu`), with 46 SRAMs.

![The routed unit of 546bfa0: the four lanes at the corners and the spine between them, 599.640 x 399.800 um](runs/kakisa_wsu_final.png)

## Status

The lane is signed off on the repaired RTL; the top is not. The RTL is
frozen at commit 98168b2, and since then each change has come from a report,
a review finding or a failing test, as its commit message says. The last
changes repair faults at the ports: 6f646ce (lane) and 57b49de (top) make a
schedule write refetch the unstrobed prefetch buffers, a `slot_start` in the
cycle in which a slot decides its load drop that slot, an MBIST start during
a run set `rejected`, `STATUS.done` never read set with `busy`, and the lane
ignore a `wb_ready` while `wb_valid` is low; f4cdabb (top) makes a `CMD`
write taken in the cycle in which the command before it completes clear
`done`. Each has a test in the testbenches that fails on the RTL before the
repair.

- Closed: the RTL of both levels at full size, the specification, the
  reference model and the protocol models, and both testbenches, which pass
  on the RTL. The lane of the repaired RTL goes to GDS with no router
  violation, meets setup (+7.2 ps) and hold (+8.5 ps) by the flow, and its
  whole sign-off run gives SIGNOFF PASS with 29 checks (setup +3.6 ps, hold
  +8.8 ps), on a rebuild from a clean build folder whose GDS has its time
  fields at zero, so that a rebuild gives the same GDS; that run is kept in
  `runs/`, and the top's `levels` check passes from it. Its SLVT share, hold
  buffers and scan wiring (3.84%) meet their targets. The top of f4cdabb's
  RTL (layout of 546bfa0) goes to GDS with no router or antenna violation;
  in its whole sign-off run, lock, size, structure, placement, design,
  crossings, equivalence, RTL, grid, the bench (17 of 17), power, gate-level
  simulation, coverage, LVS, macros, routing, mutants, DRC, parasitics and
  corners pass, and so do exceptions, constrained, sdc and goals, and the clocks' tree
  and port-register items. Every port that meets top logic has a buffer, `rst_n`
  reaches every lane in time, and the top's drop by the project's check is
  1.825% (limit 2.0%). `make signoff` runs the sign-off command on both
  levels and every project check of the sign-off, and fails when one fails.
- Open: the top is not signed off. Its whole run, with the pending list of
  48e204c, from 23:14 UTC on 2026-12-27 to 05:07 UTC, ended
  SIGNOFF FAIL on clocks and levels, with slack and electrical open on their
  pending rows (`runs/kakisa_wsu_signoff.rst`). Timing: the port budgets count, in the
  flow as at sign-off, from the registers' mean clock arrival after the
  useful skew (`runs/kakisa_wsu_port_skew.rst`). The soft-bit bus inputs'
  first registers then come 21 ps before the mean at SS and at the mean at
  FF, so their data paths have no room between setup at SS and hold at FF:
  the flow ends at -33.3 ps setup (SS) and -8.5 ps hold (FF), and sign-off
  reads setup -39.7 ps at SS in func and mbist (1,305 bus and capture
  inputs) and hold -8.3 ps at FF in every mode (452 bus inputs). Flat timing
  reads -50.6 ps and -22.9 ps. Clocks: the useful-skew chains end in `BUFx2` cells that drive 14 to 24
  register clock pins each, and the clock-pin slew reads 79.4 ps at TT
  against 60 ps (1,328 pins); the two rows for port registers that the run
  found within their limit (34.5 ps against 35.7 ps) are removed, so that
  run failed clocks on them. Three trials that clock
  the west port registers from a chain of their own were not kept
  (`runs/kakisa_wsu_west_branch.rst`). The useful skew puts the skew through
  the hierarchy at 211.0 ps against 120 ps, hold buffers are 7.15% of cell
  area against 7%, and scan wiring misses at the top (7.60%). `levels` failed because the lane's kept run
  named a GDS with other time fields; since the GDS's time fields are zeroed
  and a new lane run is kept, a partial run of `levels` passes, but no whole
  top run has yet been made with it, and the run's power (59.5 mW) left the
  lanes out. The
  port-buffer and drop items of sign-off stay on `tool:` rows with the
  project's checks standing in. Every miss is listed in `signoff/pending`,
  and the review findings and their status are in `doc/design_review.rst`.

## Targets and measured results

The lane's flow figures come from its local build of cb26aa2 (from
synthesis, four pinned layout threads), which builds from a clean folder on
b5f47e0 and on 1433a33 reproduced exactly, and its sign-off figures from the
whole run on the lane rebuilt at 1433a33 (`runs/wsu_lane_signoff.rst`). The
top's flow figures come from its local build of 546bfa0 (from synthesis of
f4cdabb's RTL, four pinned layout threads), which the same clean builds
reproduced exactly, and its sign-off figures from the whole run on the top
rebuilt at 1433a33 (`runs/kakisa_wsu_signoff.rst`). Gate-level, drop, flat
timing and target figures of the top come from `make signoff`'s project
steps, run together on the same rebuilt databases, where they repeated the
figures of 546bfa0's own build. Coverage and mutant figures come from the
run named in each row. Every figure here is of the layouts of cb26aa2
(lane) and 546bfa0 (top); the flow of the last commit builds the same
layouts, with the GDS's time fields at zero.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup after routing | 714 ps | +7.2 ps (SS), +182.6 ps (FF) | `final-lane` stage report on cb26aa2 |
| Hold, lane, after routing | 0 ps | +8.5 ps (FF), +16.9 ps (SS) | `final-lane` stage report on cb26aa2 |
| Router and antenna violations, lane | 0 | 0 and 0 | `final-lane` final check on cb26aa2 |
| Lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +3.6 ps, hold +8.8 ps, 52.8 mW, bench 15 of 15 with all twelve lane runs | whole run on the lane rebuilt at 1433a33 (the inputs of cb26aa2) with the GDS's time fields zeroed, 2026-12-28 01:46 UTC, `runs/wsu_lane_signoff.rst`, kept as `runs/wsu_lane_signoff.json` for the top's `levels` check |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; clocks fails on two port-register rows that matched nothing (removed) besides its listed clock-pin slew, and levels on the lane GDS's time fields (a partial `levels` run passes with the new lane run); slack and electrical open on their rows | whole run on the top of 546bfa0 rebuilt at 1433a33, 2026-12-27 23:14 to 2026-12-28 05:07 UTC, pending list of 48e204c, `runs/kakisa_wsu_signoff.rst` |
| Top sign-off timing | 0 ps | setup -39.7 ps at SS in func (1,305 endpoints: 498 bus inputs, 797 capture inputs at the lanes' pins and 10 others, 12,139 ps in all) and mbist (1,303), +84.1 ps at TT and +115.8 ps at FF; shift and capture +335.1 ps at SS; hold -8.3 ps at FF in every mode (452 bus inputs, 1,395 ps in all), +14.7 ps at SS and +9.2 ps at TT | the whole run on the top rebuilt at 1433a33, `runs/kakisa_wsu_signoff.rst`; the same figures in the slack and electrical run on 546bfa0 and the partial run on the rebuild at b5f47e0 |
| Top electrical | pass | no pin over a slew, capacitance or fanout limit in any mode or corner; the port-buffer item is a `tool:` row (its stand-in below) | the whole run on the rebuilt top, `runs/kakisa_wsu_signoff.rst` |
| Top clocks | clock-pin slew 60 ps at TT; port registers within 35.7 ps of the mean | slew 79.4 ps at TT (1,328 of 15,590 pins, behind the useful-skew chains' `BUFx2` ends), a miss; port registers of `clk` within 34.5 ps at SS, 27.2 ps at TT, 24.6 ps at FF; `hclk` within 15.9 ps | the whole run on the rebuilt top, `runs/kakisa_wsu_signoff.rst` |
| Core clock, top, setup after routing | 714 ps | -33.3 ps (SS), +107.2 ps (FF); -51.4 ps after the routed repair, before the last ECO stage | `final-top` stage report on 546bfa0 |
| Hold, top, after routing | 0 ps | -8.5 ps (FF, 400 bus inputs under the ECO's 2.5 ps margin), +14.9 ps (SS) | `final-top` stage report on 546bfa0 |
| Router and antenna violations, top | 0 | 0 and 0 | `final-top` final check on 546bfa0 |
| Top global route overflow | 0 | 29,033 tracks | `final-top` global route on 546bfa0 |
| Static IR drop, top | 2.0% | by the project's `ir-top`: 1.825% VDD, 1.769% VSS, and 0.811% and 0.822% with the lane's own drop (limit 2.4%); its fault run fails; sign-off's `ir`, with each lane at its run's 52.79 mW, reads 2.93% VDD and 2.77% VSS at the centre of `u_lane2`, where it feeds each lane's current into one node, and stays a `tool:` row | `ir-top`, `ir-top-fault` on the rebuilt top; sign-off `ir` in a partial run of power and drop on the top rebuilt at 1433a33 with the new lane run |
| Port budgets in the constraints | limits file | early sign-off passes, lane and top | CI `early-lane`, `early-top` |
| Partition utilization | 63% | lane 64% of its core after routing (21,184 um2) | `final-lane` stage report on cb26aa2 |
| Top channels | at most 12 um | 10.008 um | CI `check-floorplan-top` |
| Scan chains per level | at most 600 flops, within 2% | lane 40 of 449 to 450, top 28 of 556 to 557 | `scan_chains.txt` of cb26aa2 and 546bfa0 |
| Core skew through the hierarchy | 120 ps | 211.0 ps by the target check (279.0 ps with derates), a miss made by the useful skew; 174.5 ps at SS and 98.7 ps at FF flat | `check-targets-top`, `flat-timing` on 546bfa0 |
| Flat timing across the hierarchy | 0 ps | setup -50.6 ps at SS in func and mbist (bus stage 3 to `sbus_out_data`, -28.2 ps between registers, -12.1 ps across the lane boundary); hold -22.9 ps at FF in every mode (`sbus_in_data` into bus stage 1); shift and capture meet setup; `rst_n` reaches every lane in time | `flat-timing` on 546bfa0 |
| SLVT share | at most 28% of cells | lane 7.4%, top 21.0%, after routing | `check-targets` on cb26aa2 (lane) and 546bfa0 (top) |
| Hold buffers | under 7% of cell area | lane 6.26%, top 7.15%, a miss | `check-targets` on cb26aa2 and 546bfa0 |
| Scan wiring | under 4% of signal wirelength | lane 3.84% (scan-enable tree beside it 5.43%), top 7.60% (0.85%), a miss | `check-targets` on cb26aa2 and 546bfa0 |
| Ports that meet top logic buffered | all | all; 2,568 lane-only ports of 2,568 buffered inside the lane | `check-port-buffers-top` on 546bfa0 |
| Lane cells | plan 68,000, limit 136,050 | 100,978 synthesized | `synth-lane`, sign-off `size` |
| Top cells | plan 30,000, limit 60,000 | 44,769 synthesized | `synth-top` |
| Slot, start to last write-back | at most 2,100 cycles | 1,509 | `function-lane`, `+test=worst` |
| Capture samples per cycle, worst lane | at least 20 | 20 | `function-top`, `+test=workload` |
| Overrun slots at the 2 us slot | 0 | 0 | `function-top`, `+test=workload` |
| MBIST of 46 macros through the TAP | within 50,000 cycles | 6,078 cycles on the RTL and on the final netlists of 546bfa0, from reset and from three random register and memory states; planted faults name macros 23 and 42 | `function-top`, `mbist-sim`, `mbist-sim-random`, `mbist-sim-fault` |
| MBIST of 46 macros through AHB | within 50,000 cycles | 2,642 cycles on the same netlists; planted faults name macros 23 and 42 | `mbist-sim-ahb`, `mbist-sim-ahb-fault` |
| Scan shift through every chain | all chains | 40 lane chains and 188 top chains (the lanes' through the top's pins) | `shift-sim` on the final netlists of 546bfa0 |
| Four-state reset | no control output unknown | passes on the RTL and the final netlists of both levels | `reset-sim` on 546bfa0 |
| Coverage, lines and branches | 90% | lane 98.65% and 98.23%, top 98.09% and 97.24% | lane and top whole runs on the rebuilds at 1433a33 |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 of 30 and 19 of 20 (the control survivor is equivalent, `runs/wsu_lane_signoff.rst`); top 28 of 30 and 15 of 20 | lane and top whole runs on the rebuilds at 1433a33 (the same survivors as CI on cb718d7) |
| Equivalence of the last netlist | proved | lane and top, final netlists | `equiv-lane` on cb26aa2, `equiv-top` on 546bfa0 |

## Building and testing

The test command is `make test`. It runs the model's tests, the cases that
the flow-slack and tool-row checks must pass and fail, the sign-off
command's function, coverage and mutant checks of both levels, and beside
them synthesis and the layout flow at full size (both levels to GDS, with the
top's route repair, timing repair and threshold-voltage timing ECO on its routed database), the early
constraint checks, the floorplan and scan checks, the
check of each level's last slack and router violations against
`signoff/pending`, and equivalence of each level's last netlist with the RTL.
It prints one line per step and a closing count. `make model` runs the
library's protocol models and `make model-mutants` checks that each model
fails with each of its rules switched off, `make checks` the four-state reset and scan
shift simulations and the target checks, and `make mbist-sim` and
`make flat-timing` the gate-level MBIST run and flat timing, outside CI.
`make signoff` builds both levels to GDS, ECOs included, runs the sign-off
command on each level, one after the other, and then the project's own
sign-off checks on the same databases: the hand-off views (`make handoff`,
with the STIL test protocols of `make handoff-test`), gate-level MBIST
through the TAP and AHB with their planted faults, the scan shift and
four-state reset simulations, flat timing, the target checks, the port-buffer
and drop stand-ins with their fault cases, and the flow's slack against
`signoff/pending`. Every step runs even when one before it failed, the run
fails when any failed, and a `tool:` row of the pending list stands only
when the stand-in that it names passed in the same run. `make ir-top` is the
top's own static drop check, and `make spine-count` counts the spine's wires
against its tracks.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, Python 3 with NumPy and pytest, rumur for the protocol
models, and the installed `signoff` command, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are in `tools/README.rst`. `build/` holds every result and
is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | testbenches and macro simulation models |
| `model/` | reference model and its tests |
| `formal/` | protocol models of the state library |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow settings and hooks by level |
| `tools/` | tool-specific make includes, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/` | test cases written here (`cases/`) and taken from elsewhere (`fixtures/`) |
