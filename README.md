# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Placed layout of run 04: staging banks in the north centre, record pairs along the south edge, slot and warp-state banks at the north-east end](runs/04_place_layout.png)

## Targets and results

The block is **not signed off**. The layout has reached detailed placement
(run 04 in runs/), with no clock tree, routing or GDS yet, and the RTL is not
frozen. The figures below come from the RTL of commit 4472316 and the runs
named in the table. Timing figures through a macro are estimates, because the
macros have only a typical timing view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 54,915 instances at synthesis | run 04 |
| Starting utilization | 47% | sized at 47.00%, 50.34% placed | run 04, check-floorplan |
| Outline | 4:1, fixed at RTL freeze | core 491.3 x 122.9 um, not frozen | run 04 |
| Setup at SS, 5% OCV | no negative slack | -609.2 ps at placement, ideal clocks, before timing repair | run 04 |
| Hold at SS and FF | no negative slack | -5.3 ps at placement, ideal clocks | run 04 |
| SLVT share | at most 25% of instances | 0% (before timing repair) | run 04 synthesis |
| Static IR drop | at most 2.5% | not run | |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | not run | |
| Global-route WNS against sign-off | within 25 ps | not run | |
| Testbench | every run passes | 11 of 11 | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 99.5% lines, 97.2% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Scan shift | every chain | 32 chains pass | scripts/checks, run 03 placement |
| Control outputs after reset | none unknown | none unknown in 200 cycles | scripts/checks reset_x, synthesis of run 02 |

Open, in order: the replay scan, the reset register's fan-out and the other
long paths of run 04, the horizontal global-route overflow of run 04
(206,610), then the clock tree, routing,
ECO, GDS and the whole sign-off run in both modes. The RTL freeze follows
those runs.

## Repository

| Folder | Contents |
|---|---|
| doc/ | block specification, interface, microarchitecture, floorplan, constraints, verification plan, protocol models, review table |
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the four fakeram macros |
| tb/ | self-checking top-level testbench and the models of the blocks around the engine |
| model/ | Python reference model and its trace checker; Murphi protocol models in model/murphi/ |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow library: set-up, synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, finish |
| scripts/ | stage stamps and the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs, run records, layout picture and report excerpts |
| tests/ | reference-model tests and the cases that the project's checks and benches read |

## Use

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python
3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
$FLOW_HOME. build/ holds every result and is not committed.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command (about an hour, 26 minutes of it global placement, against an aim of 20): sign-off of lock, design, bench and mutants; reference-model tests; flow through global placement with its checks; early sign-off; floorplan and scan check |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml` and the project's own checks |
