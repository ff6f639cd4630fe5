# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Run 08 after its first detailed-route pass: M4 (blue), M6 (red) and M7 (green) drawn over the other layers. M4 fills the centre and M6 the tops of the staging banks, where the route still overflows](runs/08_route_layers.png)

## Targets and results

The block is **not signed off**. The RTL was frozen at commit 4580876, and
the outline with it (core 492.210 x 123.120 um, die 494.370 x 125.280 um, at
47% starting utilization). Two RTL changes were made since, each with a
reason from run 07's global route (Sukkur-PRE Block Specification, section
6.3), and the netlist now starts at 47.8% in the frozen outline. The layout
of record is run 08 (runs/08_copies_pins_route.rst). Its global route still
overflows by 28,201 after eight passes, a sixth of run 07's, and its first
detailed-route pass left 207,856 violations, most of them in the centre. It
was written as it stands, filled and streamed to GDS without the ECO stage,
and the whole sign-off run was made on it in both modes at every corner
with extracted parasitics (runs/signoff.csv). Every miss stands in
signoff/pending. Timing figures through a macro are estimates, because the
macros have only a typical timing view, and every timing figure of run 08
is taken on a route with shorts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,556 instances at synthesis | run 08 |
| Starting utilization | 47% | 47.79% in the frozen outline (missed by 0.79 points), 52.72% final | scripts/checks utilization_slvt, run 08 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 08 |
| SLVT share | at most 25% of instances | 1.40% of 79,933 instances | scripts/checks utilization_slvt, run 08 |
| Setup at SS, 5% OCV | none negative at sign-off | -525 ps (4,307 endpoints); +30.2 ps placed, -1.6 ps after the tree | `signoff run`, run 08 |
| Hold at SS and FF | no negative slack | -107 ps SS, -139 ps FF (2,078 endpoints); +15.4 and +10.3 ps after the tree | `signoff run`, run 08 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 73.9 ps SS, 61.1 ps FF after the tree; 52.4 and 52.6 ps in a trial tree with clones by strips | run 08, clock tree |
| Clock-pin slew | 80 ps (SDC) | 1,930 pins over in 6 mode-corner runs, worst 416.3 ps | scripts/checks clock_slew, run 08 |
| Global-route overflow | none | 28,201 after 8 passes | run 08 |
| Detailed route | no violation | 207,856 after the first pass | run 08 |
| DRC | none beyond a stock block's | 12 rules in 130 of 650 windows (M4 spacing and bends most, 4,101 at most), all on signal wires; the grid clean | `signoff run`, run 08 |
| LVS | clean | 2,193 shorts | `signoff run`, run 08 |
| Static IR drop | at most 2.5% | VDD 2.85% at the warp-state bank, VSS 2.50% | `signoff run`, run 08 |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | 52% to 79% of nets within 10% on each layer after the fit to run 08 (9% to 23% before) | scripts/checks rc_correlation, run 08 |
| Global-route WNS against sign-off | within 25 ps | -404.9 ps at global route against -525.1 ps, 120.2 ps apart | scripts/checks grt_vs_signoff, run 08 |
| Scan shift | every chain | 32 chains, 14,690 flops | scripts/checks scan_shift, run 08 final netlist |
| Control outputs after reset | none unknown | 15 outputs known at every sample in 200 cycles | scripts/checks reset_x, run 08 synthesis |
| Testbench | every run passes | 11 of 11 | `signoff run`, run 08 |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff run`, run 08 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run`, run 08 |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Floorplan and scan targets | every item | 9 of 9 | scripts/check_floorplan.tcl, run 08 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 08: Liberty at SS, TT and FF, SPEF at SS and FF, SDC of mode func; no SDC of mode shift | flow/views.tcl, run 08 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass; structure, parasitics, corners, power and record passed but for their pending rows, now removed; routing, ir, drc, lvs, slack, electrical open; clocks, sdc, constrained and exceptions open, their timing audit not finished within 60 minutes on the route with shorts; power 120.9 mW | `signoff run signoff/sukkur_pre.toml`, run 08 |

Open, in order: the centre's routing (review R9). The run 08 record traces
what is left to the strip at x = 140 to 180 um, where the west staging bank
stands over the inner west record bank, and to the logic that placement put
west of the staging row. Then the ECO stage and a converged detailed route,
which the slack, DRC, LVS, slew and correlation figures above wait on; the
port-register clock window (R10); the IR drop on VDD; and the RC
correlation fed back into the set-up. Since run 08 the flow has two changes
that run 08 did not use: clock-gate clones by strips of x, and the grid's
bounded via stacks, which run 08 got on its global-route database. CI
takes about 50 minutes (21 of them global placement), over its 20-minute
aim.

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
