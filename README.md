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

Nothing is signed off. The RTL is frozen at commit 98168b2: from there on an
RTL change needs a reason from a report, a review finding or a failing test.

- Closed: the RTL of both levels at full size, the specification, the
  reference model and the protocol models, and both testbenches, which pass
  on the RTL and reach the coverage and mutant bars at both levels. The lane
  goes to GDS with no router or antenna violation and meets setup and hold at
  both corners; its sign-off checks that reported on the final layout pass.
  MBIST of all 46 macros through the TAP passes on the layout netlists.
- Open: the top's detailed route ends with router violations over the middle
  library pair (finding DR-1: three shorts are left, where 634,000 tracks of
  global-route overflow stood before), so the top has no GDS, no extraction and no
  sign-off run. The lane's whole sign-off runs were stopped by the machine's
  memory limit, and seven of its checks have not reported on the final
  layout. Flat timing across the hierarchy misses on port paths, the scan
  wiring share misses at both levels, and review faults X-4 and X-6 are open.
  Every miss is listed in `signoff/pending`, and the review findings and
  their status are in `doc/design_review.rst`.

## Targets and measured results

Flow figures come from a clean CI run of `make test` on commit 253f74e (23
steps passed, 0 failed, in 54 minutes), which a local build with the same
four pinned layout threads gave identically. Lane sign-off, gate-level and
coverage figures come from the runs and records named in each row. Records
of the runs are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup after routing | 714 ps | +8.7 ps (SS), +179.2 ps (FF) | `final-lane` stage report, `runs/wsu_lane_signoff.rst` |
| Hold, lane, after routing | 0 ps | +3.4 ps (FF), +6.5 ps (SS) | `final-lane` stage report |
| Router and antenna violations, lane | 0 | 0 and 0 | `final-lane` final check |
| Lane sign-off timing, `func` | 0 ps | setup +13.0 ps (SS), hold +4.1 ps (FF) | lane sign-off by group, `runs/wsu_lane_signoff.rst` |
| Static IR drop, lane | 0.4% | 0.27% (1.71 mV) | lane sign-off `ir` |
| Core clock, top, setup after the tree | 714 ps | -2.8 ps on 27 endpoints (SS), +145.4 ps (FF) | `cts-top` stage report |
| Hold, top, after the tree | 0 ps | +22.9 ps (SS), +3.1 ps (FF) | `cts-top` stage report |
| Top global route overflow | 0 | 33,553 tracks | `grt-top`, `runs/kakisa_wsu_spine.rst` |
| Router violations, top | 0 | 3 shorts on M6 at the middle library pair's pin edge (86 after the first routing call) | `route-top`, `runs/kakisa_wsu_spine.rst` |
| Port budgets in the constraints | limits file | early sign-off passes, lane and top | CI `early-lane`, `early-top` |
| Partition utilization | 63% | lane 62.4% of its core after routing (20,618 of 33,043 um2) | `final-lane` stage report |
| Top channels | at most 12 um | 10.008 um | CI `check-floorplan-top` |
| Scan chains per level | at most 600 flops, within 2% | lane 40 of 449 to 450, top 28 of 473 to 474 | `shift-sim`, `runs/gate_checks.rst` |
| Core skew through the hierarchy | 120 ps | 40.5 ps max, 11.2 ps from 5% to 95% | `flat-timing` after the top's tree, `runs/gate_checks.rst` |
| Flat timing across the hierarchy | 0 ps | setup -605.9 ps between registers, port paths to -814.3 ps | `flat-timing`, `runs/gate_checks.rst` |
| SLVT share | at most 28% of cells | lane 9.5% after routing, top 0.1% at synthesis | `check-targets-lane`, `synth-top` |
| Hold buffers | under 7% of cell area | lane 5.41%; top not measured | `check-targets-lane` |
| Scan wiring | under 4% of signal wirelength | lane 9.95% (scan enable tree alone 5.2%); top not measured | `check-targets-lane` |
| Lane cells | plan 68,000, limit 136,050 | 100,499 synthesized | `synth-lane` |
| Top cells | plan 30,000, limit 60,000 | 37,667 synthesized | `synth-top` |
| Slot, start to last write-back | at most 2,100 cycles | 1,509 | `function-lane`, `+test=worst` |
| Capture samples per cycle, worst lane | at least 20 | 20 | `function-top`, `+test=workload` |
| Overrun slots at the 2 us slot | 0 | 0 | `function-top`, `+test=workload` |
| MBIST of 46 macros through the TAP | within 50,000 cycles | 6,078 cycles on the RTL and on the layout netlists | `function-top`, `mbist-sim`, `runs/gate_checks.rst` |
| Coverage, lines and branches | 90% | lane 98.4% and 97.9%, top 97.9% and 97.0% | `coverage-lane`, `coverage-top`, `runs/lane_coverage.rst`, `runs/top_coverage.rst` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top 28 and 15 | `mutants-lane`, `mutants-top` |
| Equivalence of the last netlist | proved | lane (final) and top (routed) | CI `equiv-lane`, `equiv-top` |

## Building and testing

The test command is `make test`. It runs the model's tests, the sign-off
command's function, coverage and mutant checks of both levels, and beside
them synthesis and the layout flow at full size (the lane to GDS, the top
through detailed routing), the early constraint checks, the floorplan and scan checks, the
check of each level's last slack and router violations against
`signoff/pending`, and equivalence of each level's last netlist with the RTL.
It prints one line per step and a closing count. `make model` runs the
library's protocol models, `make checks` the four-state reset and scan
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
