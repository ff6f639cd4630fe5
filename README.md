# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Run 09 after its first detailed-route pass: M4 (blue), M6 (red) and M7 (green) drawn over the other layers. M4 fills the centre, where the route still overflows; over the banks M6 holds signals only, since its power straps are cut there](runs/09_route_layers.png)

## Targets and results

The block is **not signed off**. The RTL was frozen at commit 4580876, and
the outline with it (core 492.210 x 123.120 um, die 494.370 x 125.280 um, at
47% starting utilization). Two RTL changes were made since, each with a
reason from run 07's global route (Sukkur-PRE Block Specification, section
6.3), and the netlist now starts at 47.8% in the frozen outline. The layout
of record is run 09 (runs/09_grid_hookup_route.rst). Its power grid leaves
M6 to signals over the staging and record banks, and its global route
overflows by 15,346 after eight passes, against 28,201 on run 08. Its first
detailed-route pass left 171,632 violations, most of them in the centre.
The ECO stage repaired setup from -350 to -177 ps on extracted parasitics,
but its router stopped on a pin without access, so the routed database was
filled and streamed to GDS as it stood. The whole sign-off run was made on
it in both modes at every corner with extracted parasitics
(runs/signoff.csv). Every miss stands in signoff/pending. Timing figures
through a macro are estimates, because the macros have only a typical
timing view, and every timing figure of run 09 is taken on a route with
shorts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,556 instances at synthesis | run 08 and run 09 |
| Starting utilization | 47% | 47.79% in the frozen outline (missed by 0.79 points), 53.85% final | scripts/checks utilization_slvt, run 09 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 09 |
| SLVT share | at most 25% of instances | 2.11% of 81,706 instances | scripts/checks utilization_slvt, run 09 |
| Setup at SS, 5% OCV | none negative at sign-off | -350.0 ps (3,302 endpoints); -15.9 ps placed, -96.4 ps after the tree, -310.6 ps at global route | `signoff run`, run 09 |
| Hold at SS and FF | no negative slack | -32.4 ps SS (118 endpoints), -58.7 ps FF (1,244 endpoints, scan inputs the worst); +15.3 and -11.3 ps after the tree | `signoff run`, run 09 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 64.0 ps SS, 70.7 ps FF after the tree | run 09, clock tree |
| Clock-pin slew | 80 ps (SDC) | 1,064 pins over in 6 mode-corner runs, worst 273.5 ps | scripts/checks clock_slew, run 09 |
| Global-route overflow | none | 15,346 after 8 passes (28,201 on run 08) | run 09 |
| Detailed route | no violation | 171,632 after the first pass (207,856 on run 08) | run 09 |
| DRC | none beyond a stock block's | 25 rules in 130 of 650 windows (M4 spacing and bends most, 3,462 at most), mostly in the overflowing centre | `signoff run`, run 09 |
| LVS | clean | 2,540 shorts | `signoff run`, run 09 |
| Static IR drop | at most 2.5% | VDD 2.25%, VSS 1.92% | `signoff run`, run 09 |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | 51% to 78% of nets within 10% on each layer, with the capacitance fitted to run 08 | scripts/checks rc_correlation, run 09 |
| Global-route WNS against sign-off | within 25 ps | -310.6 ps at global route against -350.0 ps, 39.4 ps apart (120.2 ps on run 08) | scripts/checks grt_vs_signoff, run 09 |
| Scan shift | every chain | 32 chains, 14,690 flops | scripts/checks scan_shift, run 09 final netlist |
| Control outputs after reset | none unknown | 15 outputs known at every sample in 200 cycles | scripts/checks reset_x, run 09 synthesis |
| Testbench | every run passes | 11 of 11 | `signoff run`, run 08 |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff run`, run 09 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run`, run 09 |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Floorplan and scan targets | every item | 9 of 9 | scripts/check_floorplan.tcl, CI clone of commit 3c7276e |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 09: Liberty at SS, TT and FF, SPEF at SS and FF, SDC of modes func and shift | flow/views.tcl, run 09 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass (ir, power and grid among them); routing, drc, lvs, slack and electrical open; clocks, sdc, constrained and exceptions open, their timing audit not finished within 60 minutes on the route with shorts; ir failed only on its pending row, now removed; power 121.8 mW | `signoff run signoff/sukkur_pre.toml`, run 09 |

Open, in order: the centre's routing (review R9). With the M6 straps cut
over the banks, run 09's overflow lies in two columns, x = 140 to 180 um
over the full height, where the west staging bank stands over the inner
west record bank, and x = 200 to 240 um. The horizontal layers there carry
more than they hold, while M7 is a tenth used, so the next step is to take
horizontal demand out of those columns (logic that placement puts west of
the staging row, the 512-bit selects and enables of the centre) rather than
more router passes. Then an ECO stage that completes (DRT-1231 is met by
destroying the wires of the nets at the pin and routing again), which the
slack, DRC, LVS and slew figures wait on; the port-register clock window
(R10); and the capacitance table, which no per-layer value can bring within
10% on 90% of nets. CI takes about 44 minutes (21 of them global
placement), over its 20-minute aim.

## Repository

| Folder | Contents |
|---|---|
| doc/ | block specification, interface, microarchitecture, floorplan, constraints, verification plan, protocol models, review table |
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the four fakeram macros |
| tb/ | self-checking top-level testbench and the models of the blocks around the engine |
| model/ | Python reference model and its trace checker; Murphi protocol models in model/murphi/ |
| constraints/ | SDC for the modes func and shift, and the flow's own repair constraints |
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
| `bash .ci/run` | the test command (about 44 minutes, 21 of them global placement, against an aim of 20): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through detailed placement with its checks; early sign-off; floorplan and scan check |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml` and the project's own checks |
