# Kakisa-WSU

Kakisa-WSU is the burst warm-start unit of a coherent optical receiver. At each
slot start its four lanes restore the clock phase, 2x2 equalizer taps and
carrier phase last learned for the scheduled source, refine them on the burst
preamble in three replay passes, and write them back to a 256-source state
library. It is built in ASAP7 for a 1.4 GHz core clock as four identical lane
partitions (`wsu_lane`) and a shared top (`kakisa_wsu`), with 46 SRAMs.

Status: trial netlist in progress. Nothing is signed off.

## Targets and measured results

Figures are filled in as runs produce them; each names its commit and run.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, SS, setup | 714 ps | not measured | |

## Building and testing

The test command is `make test`. It runs the model's tests, the sign-off
command's function checks on both levels, synthesis and the layout flow at full
size as far as each level goes, the early constraint checks, the floorplan and
scan checks, and equivalence of the last netlist with the RTL.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, Python 3 with NumPy and pytest, and the installed
`signoff` command. The synthesis, layout, simulation and equivalence tools are
named in `tools/README.rst`, which also says which tool runs each step.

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
