# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Placed layout of run 07: staging banks in the north centre with their logic in the 40 um channels, record pairs along the south edge, slot and warp-state banks at the north-east end](runs/07_place_layout.png)

## Targets and results

The block is **not signed off**. The RTL is frozen at commit 4580876, and
the outline with it (core 492.210 x 123.120 um, die 494.370 x 125.280 um, at
47% starting utilization). Its layout (run 07 in runs/) has a clock tree and
a global route that still overflows, and its first detailed-route pass left
408,848 violations, so no detailed route was written. The first whole
sign-off run was made on the globally routed layout, with fill and GDS, and
the checks that need signal wires fail there; every such miss stands in
signoff/pending. The figures below come from the frozen RTL and the runs named
in the table. Timing figures through a macro are estimates, because the
macros have only a typical timing view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 54,281 instances at synthesis | run 07 |
| Starting utilization | 47% | sized at 47.0%, 49% placed, 52% after the tree | run 07 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 07 |
| Setup at SS, 5% OCV | within about 5% of the period at placement, none negative at sign-off | -52.4 ps placed (ideal clocks), -2.7 ps after the tree | run 07 |
| Hold at SS and FF | no negative slack | +34.9 ps SS, +8.3 ps FF after the tree | run 07 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 50.7 ps SS, 41.7 ps FF | run 07, clock tree |
| Global-route overflow | none | 162,666 after 3 passes | run 07 |
| Detailed route | no violation | 408,848 after one pass; not written | run 07 |
| Sign-off, whole run on the global route | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, goals); routing and lvs fail (no signal wires); timing, power and IR cannot run without parasitics; drc fails on 509 M6 width and 127 V7 enclosure errors in the grid's via stacks; structure fails on 19 constant outputs and 8 unread inputs not yet listed | `signoff run`, run 07 |
| Utilization and SLVT share on the final database | 47% at start, SLVT at most 25% | 47.00% at start, 51.78% final, SLVT 3.23% of 77,250 instances | scripts/checks utilization_slvt, run 07 |
| Scan shift | every chain | 32 chains, 13,666 flops, 64 bits through each | scripts/checks scan_shift, run 07 final netlist |
| SLVT share | at most 25% of instances | 0% at synthesis; not read after repair | run 07 synthesis |
| Static IR drop | at most 2.5% | not run | |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | not run | |
| Global-route WNS against sign-off | within 25 ps | not run | |
| Testbench | every run passes | 11 of 11 | `signoff run --only bench` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Control outputs after reset | none unknown | 15 outputs known at every sample in 200 cycles | scripts/checks reset_x, synthesis of run 07 |
| Early sign-off on the placement | lock, placement, exceptions, constrained, sdc | all pass | `signoff run --early`, run 07 |
| Floorplan and scan targets | every item | 9 of 9 | scripts/check_floorplan.tcl, run 07 |

Open, in order: the horizontal global-route overflow in the centre (review
R9, run 07), which keeps the detailed route from converging; the port-register
clock window at SS (R10, 4 ps over); the [[allow]] entries for the constant
outputs and reserved inputs; then a detailed route, ECO and a whole sign-off
run with parasitics in both modes, with the IR drop (R14), the hand-off
views and the own checks that need routed nets (RC correlation, global-route
against sign-off slack, clock-pin slew on extracted nets). CI takes about 50 minutes (21 of them global
placement), over its 20-minute aim.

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
| `bash .ci/run` | the test command (about 50 minutes, 21 of them global placement, against an aim of 20): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through detailed placement with its checks; early sign-off; floorplan and scan check |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml` and the project's own checks |
