# Kakisa-WSU

Kakisa-WSU is the burst warm-start unit of a coherent optical receiver behind
a nanosecond optical circuit switch. At each slot start its four lanes restore
the clock phase, 2x2 equalizer taps and carrier phase last learned for the
scheduled source, refine them on the captured burst preamble in three replay
passes, and write them back to a 256-source state library. It is built in
ASAP7 for a 1.4 GHz core clock as four identical lane partitions (`wsu_lane`)
and a shared top (`kakisa_wsu`), with 46 SRAMs.

![The top after placement: four lanes around the spine, library at the centre](runs/kakisa_wsu_placed.png)

## Status

Nothing is signed off, and the design is not at RTL freeze.

- Closed: the RTL of both levels at full size, the specification, the
  reference model and the protocol models, both testbenches (all runs pass on
  the RTL), the constraints for the four modes, and the lane's layout through
  detailed routing, which meets setup and hold at both corners with no router
  violation and is proved equal to the RTL.
- Open: the top's global route overflows in the spine (finding DR-1), so the
  top is not routed and misses setup after its global route. The lane's
  mutants are at 25 of 30 against a bar of 26. The lane synthesizes to
  100,509 cells against a plan of 68,000 (within the size limit of 136,050).
  No GDS, abstract hand-off, full sign-off run, power or IR-drop figure exists
  yet. Every miss is listed in `signoff/pending`, and the review findings and
  their status are in `doc/design_review.rst`.

## Targets and measured results

Figures are from commit 05ab8a5 in a clean CI run of `make test` unless the
row names another run. Records of the runs are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup at SS and FF after routing | 714 ps | +14.0 ps worst slack | CI `route-lane` |
| Hold, lane, after routing | 0 ps | +7.8 ps worst slack | CI `route-lane` |
| Router violations, lane | 0 | 0 | CI `route-lane` |
| Core clock, top, setup at SS | 714 ps | -325.5 ps after the tree, -411.6 ps after global route | CI `cts-top`, `grt-top` (`runs/ci_05ab8a5.rst`) |
| Top global route overflow | 0 | 633,939 tracks, around the library | CI `grt-top` |
| Port budgets in the constraints | limits file | early sign-off passes, lane and top | CI `early-lane`, `early-top` |
| Partition utilization | 63% | 58.1% after placement (routed design area 59%) | CI `check-floorplan-lane`, `wsu_lane_route` |
| Top channels | at most 12 um | 10.008 um | CI `check-floorplan-top` |
| Scan chains per level | at most 600 flops, within 2% | lane 40 of 449 to 450, top 28 of 471 to 472 | CI `check-floorplan-lane`, `-top` |
| Core skew through the hierarchy | 120 ps | not measured flat; the top's registers arrive 610 to 660 ps and the lane clock pins 222 to 224 ps | CI `cts-top` |
| SLVT share | at most 28% of cells | lane 6.4% at synthesis | CI `synth-lane` |
| Hold buffers | under 7% of cell area | not measured | |
| Scan wiring | under 4% of signal wirelength | not measured after routing | |
| Static IR drop | 3% per rail | not measured | |
| Lane cells | plan 68,000, limit 136,050 | 100,509 synthesized, 17,963 registers | CI `synth-lane`, `lane_size_reduction` |
| Top cells | plan 30,000, limit 60,000 | 42,081 synthesized | CI `synth-top` |
| Slot, start to last write-back | at most 2,100 cycles | 1,509 | CI `function-lane`, `+test=worst` |
| Capture samples per cycle, worst lane | at least 20 | 20 | CI `function-top`, `+test=workload` |
| Overrun slots at the 2 us slot | 0 | 0 | CI `function-top`, `+test=workload` |
| MBIST of 46 macros through the TAP | within 50,000 cycles | 6,078 cycles on the RTL (no gate-level run yet) | CI `function-top`, `+test=mbist_tap` |
| Restore latency on a prefetch hit | 4 cycles | 3 cycles in a unit bench of the library that is not committed; the top bench checks only that no restore needs a demand fetch | CI `function-top`, `+test=slots` |
| Mutants, lane | 26 of 30, 14 of 20 in control | 25 of 30, control passes | CI `mutants-lane` |
| Equivalence of the last netlist | proved | lane (routed) and top (global-routed) equivalent | CI `equiv-lane`, `equiv-top` |

## Building and testing

The test command is `make test`. It runs the model's tests, the sign-off
command's function checks and the lane's mutants, synthesis and the layout
flow at full size (the lane through detailed routing, the top through global
routing), the early constraint checks, the floorplan and scan checks, the
check of each level's last slack and router violations against
`signoff/pending`, and equivalence of each level's last netlist with the RTL.
It prints one line per step and a closing count. `make model` runs the
library's protocol models, and `make checks` the four-state reset and scan
shift simulations and the target checks, outside CI.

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
