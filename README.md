# Kakisa-WSU

Kakisa-WSU is the burst warm-start unit of a coherent optical receiver behind
a nanosecond optical circuit switch. At each slot start its four lanes restore
the clock phase, 2x2 equalizer taps and carrier phase last learned for the
scheduled source, refine them on the captured burst preamble in three replay
passes, and write them back to a 256-source state library. It is built in
ASAP7 for a 1.4 GHz core clock as four identical lane partitions (`wsu_lane`)
and a shared top (`kakisa_wsu`), with 46 SRAMs.

![The lane after routing, on its 293.856 x 113.940 um outline](runs/wsu_lane_final.png)

## Status

Nothing is signed off. The lane's whole sign-off run on its final layout
gave SIGNOFF PASS, but its scan wiring share, which the project's own script
measures, still misses. The RTL is frozen at commit 98168b2: from there on an
RTL change needs a reason from a report, a review finding or a failing test.

- Closed: the RTL of both levels at full size, the specification, the
  reference model and the protocol models (each within five minutes on one
  thread), and both testbenches, which pass on the RTL and reach the
  coverage and mutant bars at both levels. Both levels go to GDS with no
  router or antenna violation: the top's last three shorts are cleared by a
  scripted route repair on the routed database. The lane meets setup and
  hold at both corners, and its whole sign-off run passes. MBIST of all 46
  macros through the TAP passes on the layout netlists, and flat timing
  across the hierarchy meets hold in every mode and corner.
- Open: the top misses setup by 334 ps at SS on the library data bus after
  routing (finding DR-1: the bus's long wires around the library), and the
  routed top has pins over slew and load limits. Its sign-off has run by
  groups on the final layout, and its whole run (with DRC) has not.
  Flat setup misses inside the top, across the lane boundary and on the
  lane scan outputs, the scan wiring share misses at both levels, and review
  faults X-4 and X-6 are open. Every miss is listed in `signoff/pending`,
  and the review findings and their status are in `doc/design_review.rst`.

## Targets and measured results

Lane flow figures come from a clean CI run of `make test` on commit 253f74e
(the lane's inputs have not changed since). Top flow figures come from a
local build of commit 6a74101 on the same four pinned layout threads, which
a rebuild from the floorplan on commit 3b0fd78 gave identically, and the
later clean CI runs are recorded in `runs/`. Sign-off, gate-level and
coverage figures come from the runs and records named in each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup after routing | 714 ps | +8.7 ps (SS), +179.2 ps (FF) | `final-lane` stage report, `runs/wsu_lane_signoff.rst` |
| Hold, lane, after routing | 0 ps | +3.4 ps (FF), +6.5 ps (SS) | `final-lane` stage report |
| Router and antenna violations, lane | 0 | 0 and 0 | `final-lane` final check |
| Lane sign-off timing, `func` | 0 ps | setup +13.0 ps (SS), hold +4.1 ps (FF) | lane sign-off by group, `runs/wsu_lane_signoff.rst` |
| Static IR drop, lane | 0.4% | 0.27% (1.71 mV) | lane sign-off `ir` |
| Lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, levels, faults and record not applicable, in 5 h 18 min | whole run from 16:53 UTC on the final lane of 253f74e, `runs/wsu_lane_signoff.rst`, `runs/signoff.csv` |
| Top sign-off by groups, final layout | SIGNOFF PASS | size, placement, grid, macros, routing, corners and parasitics pass; structure, crossings, equivalence and power stop on a clock-trunk net that shares its buffer's name; setup -316.3 ps at SS, 914 pins over the slew limit (before the timing repair); DRC and LVS not run | `runs/kakisa_wsu_signoff.rst` |
| Static IR drop, top | 2.0% | 1.37% VDD, 1.06% VSS with the top's own power; 6.30% with each lane counted at 51.9 mW (not committed configuration) | top sign-off `ir`, `runs/kakisa_wsu_signoff.rst` |
| Core clock, top, setup after routing | 714 ps | -334.4 ps (SS), -36.1 ps (FF) | `final-top` stage report, `runs/kakisa_wsu_route_repair.rst` |
| Hold, top, after routing | 0 ps | +11.7 ps (SS), +5.4 ps (FF) | `final-top` stage report |
| Top global route overflow | 0 | 33,553 tracks | `grt-top`, `runs/kakisa_wsu_spine.rst` |
| Router and antenna violations, top | 0 | 0 and 0 (3 shorts before the route repair) | `final-top` final check, `runs/kakisa_wsu_route_repair.rst` |
| Port budgets in the constraints | limits file | early sign-off passes, lane and top | CI `early-lane`, `early-top` |
| Partition utilization | 63% | lane 62.4% of its core after routing (20,618 of 33,043 um2) | `final-lane` stage report |
| Top channels | at most 12 um | 10.008 um | CI `check-floorplan-top` |
| Scan chains per level | at most 600 flops, within 2% | lane 40 of 449 to 450, top 28 of 473 to 474 | `shift-sim`, `runs/gate_checks.rst` |
| Core skew through the hierarchy | 120 ps | 120.4 ps by the target check, 98.5 ps (SS) and 50.7 ps (FF) by flat timing | `check-targets-top`, `flat-timing` on the final top, `runs/gate_checks.rst` |
| Flat timing across the hierarchy | 0 ps | hold +1.7 ps (FF), every mode; setup -334.4 ps in func at SS (-227.8 ps across the lane boundary), -427.1 ps on lane scan outputs in shift, -4,419.0 ps on capture's scan ports (constraints) | `flat-timing` on the final top, `runs/gate_checks.rst` |
| SLVT share | at most 28% of cells | lane 9.5%, top 13.7%, after routing | `check-targets-lane`, `check-targets-top` |
| Hold buffers | under 7% of cell area | lane 5.41%, top 5.68% | `check-targets-lane`, `check-targets-top` |
| Scan wiring | under 4% of signal wirelength | lane 9.95% (scan enable tree alone 5.2%), top 9.78% | `check-targets-lane`, `check-targets-top` |
| Lane cells | plan 68,000, limit 136,050 | 100,499 synthesized | `synth-lane` |
| Top cells | plan 30,000, limit 60,000 | 37,667 synthesized | `synth-top` |
| Slot, start to last write-back | at most 2,100 cycles | 1,509 | `function-lane`, `+test=worst` |
| Capture samples per cycle, worst lane | at least 20 | 20 | `function-top`, `+test=workload` |
| Overrun slots at the 2 us slot | 0 | 0 | `function-top`, `+test=workload` |
| MBIST of 46 macros through the TAP | within 50,000 cycles | 6,078 cycles on the RTL and on the layout netlists | `function-top`, `mbist-sim`, `runs/gate_checks.rst` |
| Coverage, lines and branches | 90% | lane 98.4% and 97.9%, top 97.9% and 97.0% | `coverage-lane`, `coverage-top`, `runs/lane_coverage.rst`, `runs/top_coverage.rst` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top 28 and 15 | `mutants-lane`, `mutants-top` |
| Equivalence of the last netlist | proved | lane and top, final netlists | CI `equiv-lane`, `equiv-top` |

## Building and testing

The test command is `make test`. It runs the model's tests, the sign-off
command's function, coverage and mutant checks of both levels, and beside
them synthesis and the layout flow at full size (both levels to GDS, with the
top's route repair and timing repair on its routed database), the early
constraint checks, the floorplan and scan checks, the
check of each level's last slack and router violations against
`signoff/pending`, and equivalence of each level's last netlist with the RTL.
It prints one line per step and a closing count. `make model` runs the
library's protocol models and `make model-mutants` checks that each model
fails with each of its rules switched off, `make checks` the four-state reset and scan
shift simulations and the target checks, and `make mbist-sim` and
`make flat-timing` the gate-level MBIST run and flat timing, outside CI.
`make signoff` runs the sign-off command on each level.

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
