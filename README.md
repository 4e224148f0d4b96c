# Kakisa-WSU

Kakisa-WSU is the burst warm-start unit of a coherent optical receiver behind
a nanosecond optical circuit switch. At each slot start its four lanes restore
the clock phase, 2x2 equalizer taps and carrier phase last learned for the
scheduled source, refine them on the captured burst preamble in three replay
passes, and write them back to a 256-source state library. It is built in
ASAP7 for a 1.4 GHz core clock as four identical lane partitions (`wsu_lane`)
and a shared top (`kakisa_wsu`), with 46 SRAMs.

![The routed unit of f3c2fe1: the four lanes at the corners and the spine between them, 599.640 x 399.800 um](runs/kakisa_wsu_final.png)

## Status

The lane is signed off on the repaired RTL; the top is not. The RTL is
frozen at commit 98168b2, and since then each change has come from a report,
a review finding or a failing test, as its commit message says. The last
changes, 6f646ce (lane) and 57b49de (top), repair five faults at the ports:
a schedule write now refetches the unstrobed prefetch buffers, a
`slot_start` in the cycle in which a slot decides its load drops that slot,
an MBIST start during a run sets `rejected`, `STATUS.done` never reads set
with `busy`, and the lane ignores a `wb_ready` while `wb_valid` is low. Each
has a test in the testbenches that fails on the RTL before the repair.

- Closed: the RTL of both levels at full size, the specification, the
  reference model and the protocol models, and both testbenches, which pass
  on the RTL. The lane of the repaired RTL goes to GDS with no router
  violation, meets setup (+7.2 ps) and hold (+8.5 ps) by the flow, and its
  whole sign-off run gives SIGNOFF PASS with 28 checks (setup +3.6 ps, hold
  +8.8 ps); its SLVT share, hold buffers and scan wiring (3.84%) meet their
  targets. The top of the repaired RTL (f3c2fe1) goes to GDS with no router
  or antenna violation and meets setup (+6.3 ps at SS) and hold (+4.8 ps at
  FF) by the flow. It closes because the prefetch buffers' data registers and
  the host read registers are clocked later on purpose, by up to about
  150 ps, so that their paths across the library meet setup
  (`runs/kakisa_wsu_useful_skew.rst`). Flat timing across the hierarchy
  meets setup and hold on every register path, every port that meets top
  logic has a buffer, and the final netlists of both levels are proved
  equivalent to the RTL. `make signoff` runs the sign-off command on both
  levels and every project check of the sign-off, and fails when one fails.
- Open: The top has no finished whole sign-off run on this layout. A whole
  run was started on it; by the time this was written it had passed lock,
  size, structure, design, placement, crossings, equivalence, RTL, grid and
  coverage, and its timing sessions read setup at SS -25.0 ps in func and
  mbist on 498 soft-bit bus inputs into stage 1, whose input budget counts
  from a prefetch buffer register that the useful skew clocks late, 2 pins
  over the slew limit at SS (1 at TT and FF), and hold met in every mode
  (+2.0 ps at worst). The useful skew puts the skew through the hierarchy at
  191.3 ps against 120 ps. The asynchronous `rst_n` misses its 714 ps bound
  into a lane's reset synchronizer by 120.3 ps in flat timing, which the
  top's flow, timing the lane by its view, does not see. The top's own drop
  by the project's check is 2.10% on VSS against 2.0%. Scan wiring misses at
  the top (7.71%, of which the lane chains' wires from the east pins are
  most), and the top's global route ends with overflow (17,253 tracks).
  Every miss is listed in `signoff/pending`, and the review findings and
  their status are in `doc/design_review.rst`.

## Targets and measured results

The lane's flow figures come from its local build of cb26aa2 (from
synthesis, four pinned layout threads), and its sign-off figures from its
whole run on that layout (`runs/wsu_lane_signoff.rst`); the lane's inputs
are unchanged since. The top's flow figures come from its local build of
f3c2fe1 (`runs/kakisa_wsu_useful_skew.rst`), which CI's layout steps
reproduced on bd70cea (a run stopped before its function steps ended) and on
9dd5de2 (28 of 28 steps), and its sign-off figures from the timing sessions
of the whole run under way on it, read before it ended
(`runs/kakisa_wsu_useful_skew.rst`). Gate-level, drop, flat timing and
target figures of the top come from `make signoff`'s project steps, run one
by one on the same databases. Coverage, mutant and equivalence figures come
from the CI run named in each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup after routing | 714 ps | +7.2 ps (SS), +182.6 ps (FF) | `final-lane` stage report on cb26aa2 |
| Hold, lane, after routing | 0 ps | +8.5 ps (FF), +16.9 ps (SS) | `final-lane` stage report on cb26aa2 |
| Router and antenna violations, lane | 0 | 0 and 0 | `final-lane` final check on cb26aa2 |
| Lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +3.6 ps, hold +8.8 ps, 52.8 mW; its bench ran the nine lane runs listed before the three new ones | whole run on the final lane of cb26aa2, `runs/wsu_lane_signoff.rst`, `runs/signoff.csv` |
| Top whole sign-off run | SIGNOFF PASS | not finished; the run started at 00:51 UTC on 2026-12-27 had passed lock, size, structure, design, placement, crossings, equiv, rtl, grid and coverage when it was read | whole run on the top of f3c2fe1, read before it ended, `runs/kakisa_wsu_useful_skew.rst` |
| Top sign-off timing | 0 ps | setup -25.0 ps at SS in func and mbist (498 endpoints each, `sbus_in_data` into bus stage 1, 4,587 ps in all), +82.2 ps at TT and +101.1 ps at FF; shift and capture +227.7 ps at SS; hold met in every mode and corner, +2.0 ps at worst (shift, FF) | whole run on the top of f3c2fe1, read before it ended, `runs/kakisa_wsu_useful_skew.rst` |
| Top electrical | pass | slew: 2 pins over the 320 ps limit at SS (`_073672_/A` 508.3 ps, `_073685_/A` 331.1 ps) and 1 at TT and FF, in every mode; the check's other items had not reported | whole run on the top of f3c2fe1, read before it ended, `runs/kakisa_wsu_useful_skew.rst` |
| Core clock, top, setup after routing | 714 ps | +6.3 ps (SS), +77.6 ps (FF); +1.5 ps after the routed repair, before the last ECO stage | `final-top` stage report on f3c2fe1 |
| Hold, top, after routing | 0 ps | +4.8 ps (FF), +10.8 ps (SS) | `final-top` stage report on f3c2fe1 |
| Router and antenna violations, top | 0 | 0 and 0 | `final-top` final check on f3c2fe1 |
| Top global route overflow | 0 | 17,253 tracks | `final-top` global route on f3c2fe1 |
| Static IR drop, top | 2.0% | by the project's `ir-top`: 1.83% VDD, 2.10% VSS (a miss, at the row ends beside the first macro gap), 0.81% and 0.82% with the lane's own drop (limit 2.4%), and its fault run fails; sign-off's `ir` had not reported on f3c2fe1 (`tool:` row) | `ir-top`, `ir-top-fault` on f3c2fe1 |
| Port budgets in the constraints | limits file | early sign-off passes, lane and top | CI `early-lane`, `early-top` |
| Partition utilization | 63% | lane 64% of its core after routing (21,184 um2) | `final-lane` stage report on cb26aa2 |
| Top channels | at most 12 um | 10.008 um | CI `check-floorplan-top` |
| Scan chains per level | at most 600 flops, within 2% | lane 40 of 449 to 450, top 28 of 556 to 557 | `scan_chains.txt` of cb26aa2 and f3c2fe1 |
| Core skew through the hierarchy | 120 ps | 191.3 ps by the target check (258.9 ps with derates), a miss made by the useful skew; 171.8 ps at SS and 107.9 ps at FF flat | `check-targets-top`, `flat-timing` on f3c2fe1 |
| Flat timing across the hierarchy | 0 ps | every register path meets setup and hold in every mode (func at SS: +6.4 ps between registers, +6.5 ps across the lane boundary; hold +2.1 ps at FF); `rst_n` into `u_lane1`'s reset synchronizer misses its 714 ps bound by 120.3 ps at SS in every mode | `flat-timing` on f3c2fe1 |
| SLVT share | at most 28% of cells | lane 7.4%, top 19.1%, after routing | `check-targets` on cb26aa2 (lane) and f3c2fe1 (top) |
| Hold buffers | under 7% of cell area | lane 6.26%, top 6.80% | `check-targets` on cb26aa2 and f3c2fe1 |
| Scan wiring | under 4% of signal wirelength | lane 3.84% (scan-enable tree beside it 5.43%), top 7.71% (0.92%), a miss | `check-targets` on cb26aa2 and f3c2fe1 |
| Ports that meet top logic buffered | all | all; 2,568 lane-only ports of 2,568 buffered inside the lane | `check-port-buffers-top` on f3c2fe1 |
| Lane cells | plan 68,000, limit 136,050 | 100,978 synthesized | `synth-lane`, sign-off `size` |
| Top cells | plan 30,000, limit 60,000 | 44,769 synthesized | `synth-top` |
| Slot, start to last write-back | at most 2,100 cycles | 1,509 | `function-lane`, `+test=worst` |
| Capture samples per cycle, worst lane | at least 20 | 20 | `function-top`, `+test=workload` |
| Overrun slots at the 2 us slot | 0 | 0 | `function-top`, `+test=workload` |
| MBIST of 46 macros through the TAP | within 50,000 cycles | 6,078 cycles on the RTL and on the final netlists of f3c2fe1, from reset and from three random register and memory states; planted faults name macros 23 and 42 | `function-top`, `mbist-sim`, `mbist-sim-random`, `mbist-sim-fault` |
| MBIST of 46 macros through AHB | within 50,000 cycles | 2,642 cycles on the same netlists; planted faults name macros 23 and 42 | `mbist-sim-ahb`, `mbist-sim-ahb-fault` |
| Scan shift through every chain | all chains | 40 lane chains and 188 top chains (the lanes' through the top's pins) | `shift-sim` on the same netlists |
| Four-state reset | no control output unknown | passes on the RTL and the final netlists of both levels | `reset-sim` on f3c2fe1 |
| Coverage, lines and branches | 90% | lane 98.65% and 98.23%, top 98.09% and 97.24% | lane whole run on cb26aa2, CI `coverage-top` on 9dd5de2 |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 of 30 and 19 of 20 (the control survivor is equivalent, `runs/wsu_lane_signoff.rst`); top 28 of 30 and 15 of 20 | lane whole run on cb26aa2, CI `mutants-top` on 9dd5de2 |
| Equivalence of the last netlist | proved | lane and top, final netlists | `equiv-lane` on cb26aa2, `equiv-top` on f3c2fe1 (CI on bd70cea) |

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
