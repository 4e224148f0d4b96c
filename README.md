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
Since the freeze the RTL has changed twice: c124851 feeds the fabric's busy
synchronizer from one register (the crossings check), and de5f73a adds an
assertion only, on which the read-data timing exception rests (the top's
setup report).

- Closed: the RTL of both levels at full size, the specification, the
  reference model and the protocol models (each within five minutes on one
  thread), and both testbenches, which pass on the RTL and reach the
  coverage and mutant bars at both levels. Both levels go to GDS with no
  router or antenna violation. The lane meets setup and hold at both
  corners, and its whole sign-off run passes. The top meets hold at both
  corners and its skew target, and its netlist checks (structure,
  crossings, equivalence, RTL comparison, gate-level bench) pass on the
  layout of 45487e9. The top's whole sign-off run passes DRC, LVS and every other
  check but the pending ones. MBIST of all 46
  macros through the TAP passes on the layout netlists.
- Open: the top misses setup at SS by 143.1 ps in the flow and 135.7 ps
  in sign-off after routing, on the configuration wires to the west lanes
  and the soft-bit bus's first span (finding DR-1: long wires round the
  library). It meets setup at TT and FF and hold everywhere. Its whole
  sign-off run, on the layout of 45487e9, is recorded in
  `runs/kakisa_wsu_signoff.rst`. The top's static drop reads 2.87% against
  2.0%, where the check places each lane's current at the lane's centre (a
  `tool:` row). Sign-off counts 2,585 ports as unbuffered: 2,568 meet only
  lane pins, which the lanes buffer (the project's `check-port-buffers-top`
  stands in), and 17 fabric and TAP ports are open. The scan wiring share
  misses at both levels, and review faults X-4 and X-6 are open. Every miss is listed in `signoff/pending`,
  and the review findings and their status are in `doc/design_review.rst`.

## Targets and measured results

Lane flow figures come from a clean CI run of `make test` on commit 253f74e
(the lane's inputs have not changed since). Top flow figures come from a
local build of commit 19c6dd7 from its synthesis on four pinned layout
threads (`runs/kakisa_wsu_repair_margins.rst`), which a clean CI run
reproduced. The top's whole sign-off run read the earlier layout of 45487e9
(`runs/kakisa_wsu_signoff.rst`). Sign-off, gate-level and coverage figures
come from the runs and records named in each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup after routing | 714 ps | +8.7 ps (SS), +179.2 ps (FF) | `final-lane` stage report, `runs/wsu_lane_signoff.rst` |
| Hold, lane, after routing | 0 ps | +3.4 ps (FF), +6.5 ps (SS) | `final-lane` stage report |
| Router and antenna violations, lane | 0 | 0 and 0 | `final-lane` final check |
| Lane sign-off timing, `func` | 0 ps | setup +13.0 ps (SS), hold +4.1 ps (FF) | lane sign-off by group, `runs/wsu_lane_signoff.rst` |
| Static IR drop, lane | 0.4% | 0.27% (1.71 mV) | lane sign-off `ir` |
| Lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, levels, faults and record not applicable, in 5 h 18 min | whole run from 16:53 UTC on the final lane of 253f74e, `runs/wsu_lane_signoff.rst`, `runs/signoff.csv` |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, DRC, LVS and the constraint audits among them; open only on pending rows (ir, slack, electrical); 2 h 44 min | whole run from 06:26 UTC on the layout of 45487e9, `runs/kakisa_wsu_signoff.rst`, `runs/signoff.csv` |
| Top sign-off timing, final layout | 0 ps | setup -135.7 ps in func and mbist at SS (195 endpoints), met at TT and FF; hold +2.4 ps (FF), met everywhere; 11 pins over the slew limit at SS | `--only slack,electrical` on 19c6dd7, `runs/kakisa_wsu_repair_margins.rst` |
| Static IR drop, top | 2.0% | 2.87% VDD, 2.72% VSS with each lane at its own run's 51.9 mW, which the check feeds in at the lane's centre; no project check stands in (a scratch solution with the lane's current spread along its straps gave 0.72%) | top sign-off `ir` on 45487e9, `runs/kakisa_wsu_ir.rst` |
| Core clock, top, setup after routing | 714 ps | -143.1 ps (SS), +92.6 ps (FF) | `final-top` stage report, `runs/kakisa_wsu_repair_margins.rst` |
| Hold, top, after routing | 0 ps | +12.5 ps (SS), +3.0 ps (FF) | `final-top` stage report |
| Top global route overflow | 0 | 25,511 tracks | `grt-top`, `runs/kakisa_wsu_repair_margins.rst` |
| Router and antenna violations, top | 0 | 0 and 0 | `final-top` final check |
| Port budgets in the constraints | limits file | early sign-off passes, lane and top | CI `early-lane`, `early-top` |
| Partition utilization | 63% | lane 62.4% of its core after routing (20,618 of 33,043 um2) | `final-lane` stage report |
| Top channels | at most 12 um | 10.008 um | CI `check-floorplan-top` |
| Scan chains per level | at most 600 flops, within 2% | lane 40 of 449 to 450, top 28 of 473 to 474 | `shift-sim`, `runs/gate_checks.rst` |
| Core skew through the hierarchy | 120 ps | 65.9 ps by the target check (126.2 ps with derates), 45.1 ps flat at SS | `check-targets-top` and `flat-timing` on 19c6dd7 |
| Flat timing across the hierarchy | 0 ps | setup -144.8 ps in func and mbist at SS (`u_host.cfg_gains` into lane 0), met at FF and in shift and capture; hold +3.0 ps (FF), every mode | `flat-timing` on 19c6dd7, `runs/gate_checks.rst` |
| SLVT share | at most 28% of cells | lane 9.5%, top 25.4%, after routing | `check-targets-lane`, `check-targets-top` on 19c6dd7 |
| Hold buffers | under 7% of cell area | lane 5.41%, top 4.73% | `check-targets-lane`, `check-targets-top` on 19c6dd7 |
| Scan wiring | under 4% of signal wirelength | lane 9.95% (scan enable tree alone 5.2%), top 9.64% | `check-targets-lane`, `check-targets-top` on 19c6dd7 |
| Lane-only top ports buffered inside the lane | all | 2,568 of 2,568 | CI `check-port-buffers-top` |
| Lane cells | plan 68,000, limit 136,050 | 100,499 synthesized | `synth-lane` |
| Top cells | plan 30,000, limit 60,000 | 37,651 synthesized | `synth-top`, sign-off `size` |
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
