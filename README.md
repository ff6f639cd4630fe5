# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Run 14 after its detailed-route pass and ECO: M4 (blue), M6 (red) and M7 (green) drawn over the other layers. The staging row stands 41.9 um east of the centre, so that only its east bank stands over a record bank; M4 fills the centre, and over the banks M6 holds signals only](runs/14_route_layers.png)

## Targets and results

The block is **not signed off**. The RTL was frozen at commit 4580876, and
the outline with it (core 492.210 x 123.120 um, die 494.370 x 125.280 um, at
47% starting utilization). The RTL changes since are listed with their
reasons in the Sukkur-PRE Block Specification, section 6.3; with the
datapath slices (commit 6f82153) the netlist starts at 47.4% in the frozen
outline.

The layout of record is still run 14 (runs/14_make_corrected_eco.rst), which
`make signoff` built from a clean checkout of commit 4720ea2 on the centred
floorplan of runs 10 to 15: the whole sign-off run in both modes at every
corner with extracted parasitics (runs/signoff.csv), every miss in
signoff/pending. Every timing figure of run 14 is taken on a route with
shorts: its global route overflowed by 1,627 after the second route, and
its one detailed-route pass left 141,940 violations, 86% of them in the
centre, where every wide bus entered (review C1).

The floorplan is now sliced by L1 bit range (Sukkur-PRE Floorplan, section
10; runs/16_datapath_slices.rst): bank b of both staging pairs faces across
staging channel b, bank b of the record pairs across the record channels of
slice b, and each slice holds the rf\_ and mem\_ data pins of its bits.
Run 16, on the slices outside make, placed with 2,801 nets across the
busiest cut (4,092 on run 14), its global route on the placement
overflowed by 2, and after the tree by 12 (1,281 on run 14); the port
registers lay within 16.2 ps of the mean clock arrival after the tree and
35.3 ps on the global route (98.5 ps on run 15), and setup at SS after
repair and a second route was -14.4 ps (TNS -30 ps), against -324.4 ps.
Run 17 (runs/17_make_signoff_slices.rst) is the first `make signoff` on
the slices, from a clean clone of commit 5e80163 brought to 25e4768 before
its global route. Its global route overflowed by 9, setup at SS after
repair and an incremental reroute was +21.2 ps and hold at FF +10.0 ps, and
its detailed route had 279 violations after 14 passes when this was
written, most of them in one 25 um square at the mouth of staging channel
0. Run 18 (runs/18_make_timed_lift.rst), from a clean clone of commit
ce59809 with the timed tree lift and the shift constraints, stands at the
repair at global route (+10.2 ps, hold at FF +9.9 ps) and has not been
routed. Run 14 stays the layout of record until a sign-off run exists on
the slices.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,556 instances at synthesis | runs 08 to 10 |
| Starting utilization | 47% | 47.79% in the frozen outline on run 14 (missed by 0.79 points), 54.81% final; 47.44% for the netlist of commit 6f82153 (one response register) | scripts/checks utilization_slvt, run 14; floorplan check, run 16b |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 14 |
| SLVT share | at most 25% of instances | 5.64% of 85,856 instances | scripts/checks utilization_slvt, run 14 |
| Setup at SS, 5% OCV | none negative at sign-off | -318.4 ps (688 endpoints, TNS -51.6 ns), rf_rd_data inputs through their hold cells the worst; -185.5 ps after the tree, -291.4 ps at global route, -324.4 ps after repair and a second route; run 10: -384.4 ps; run 15 (tree with buffered clock wires, outside make): -227.3 ps after repair and a second route, -251.2 ps (606 endpoints, TNS -22.1 ns) in a sign-off run of parasitics, LVS, slack and electrical; run 16 (slices, outside make): -50.0 ps after the tree, -20.4 ps at global route, -14.4 ps (TNS -30 ps) after repair and a second route; run 16d: -3.7 ps at global route, -25.0 ps after repair and a second route; run 17 (make, repair with an incremental reroute): -87.3 ps after the tree, -3.7 ps at global route, +21.2 ps after repair; run 18 (timed tree lift): +10.2 ps after repair | `signoff run`, run 14; route stage reports, runs 14 and 15; route stage reports, runs 16, 16d, 17 and 18 |
| Hold at SS and FF | no negative slack | -15.4 ps SS, -28.5 ps TT, -39.1 ps FF (533 endpoints, mem_rsp_data inputs the worst); run 10: -31.9 and -58.7 ps | `signoff run`, run 14 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 110.2 ps SS, 98.6 ps TT, 92.2 ps FF at sign-off (1,625 of 4,635 over at SS); 76.2 ps SS and 61.8 ps FF after the tree; run 10: 104.9 ps SS (612 over); run 15 (clock wires buffered before the balance): 36.1 ps SS and 27.1 ps FF after the tree, 98.5 ps SS on the global route; run 16 (slices): 16.2 ps SS after the tree, 35.3 ps on the global route; run 17 (make, estimated gate lift): 54.2 ps after the tree, on the global route every functional port register within 39.3 ps and two scan-chain ends at 67.3 ps; run 17h (lift timed at each level, outside make): 48.9 ps after the tree, every port register within 33.0 ps on the global route | `signoff run` (clocks run again alone) and clock tree, run 14; clock tree and global route, run 15; clock tree and global route, runs 16, 17 and 17h |
| Clock-pin slew | 80 ps (SDC) | 786 pins over in 6 mode-corner runs, worst 260.8 ps (run 10: 1,054, 309.0 ps) | scripts/checks clock_slew, run 14 |
| Global-route overflow | none | 1,281 after 8 passes, 1,627 after repair and a second route (run 10: 1,110; run 15: 1,342 and 1,345); on the slices 2 on the placement, 12 after the tree and 5 after repair and a second route (run 16), 9 after the tree (runs 16d and 17), 13 with the timed lift (runs 17h and 18) | runs 10, 14, 15, 16, 16d, 17 and 18 |
| Detailed route | no violation | 141,940 after the first pass, 86% of them between x = 160 and 360 um (run 10: 108,980); on the slices (run 16, with the router's own pass limit): 56,480 after the first pass, 4,999 after the fourth, 915 after the tenth, most at the mouth of staging channel 0 and in the south centre, stopped before its end; run 17 (make): 62,026 after the first pass, 603 after the tenth, 279 after the fourteenth, 487 of the tenth pass's 603 in one 25 um square at the mouth of staging channel 0, not ended at the landing | run 14; route stage, runs 16 and 17 |
| DRC | none beyond a stock block's | 23 rules in 130 of 650 windows (M4 bends and spacing most, 2,744 at most), in the centre | `signoff run`, run 14 |
| LVS | clean | 3,231 shorts, no open (run 10: 3,050 shorts) | `signoff run`, run 14 |
| Static IR drop | at most 2.5% | VDD 2.35%, VSS 1.90% | `signoff run`, run 14 |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | 39% (M7) to 83% (M4) of nets within 10% on each layer, with the capacitance fitted to run 08 | scripts/checks rc_correlation, run 14 |
| Global-route WNS against sign-off | within 25 ps | -324.4 ps after the second global route against -318.4 ps, 6.0 ps apart | scripts/checks grt_vs_signoff, run 14 |
| Scan shift | every chain | 32 chains, 14,690 flops | scripts/checks scan_shift, run 14 final netlist |
| Control outputs after reset | none unknown | 15 outputs known at every sample in 200 cycles | scripts/checks reset_x, run 14 |
| Testbench | every run passes | 15 of 15 items | `signoff run`, run 14 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches | `signoff run`, run 14 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 on run 14; 29 of 30, 18 of 20 on commit 6f82153, one survivor proved equal at the ports, the other two not equal at the ports only through rf_wr_data while rf_wr_en is low after a reset (Sukkur-PRE Verification Plan, section 8) | `signoff run`, run 14 and commit 6f82153; `make mutant-proofs` |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Floorplan and scan targets | every item | 9 of 9 on the slices (rules by slice, no pin over a bank) | scripts/check_floorplan.tcl, run 16b's placement |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 14 by make: Liberty at SS, TT and FF (one session a corner), SPEF at SS and FF, SDC of modes func and shift, LEF and netlist | flow/lib/views.tcl, run 14 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 14: 19 checks pass (equivalence, gate simulation, the RTL comparison, crossings, parasitics, power 125.86 mW and IR drop among them); routing, drc, lvs, slack, clocks and electrical open; sdc, constrained and exceptions failed on the audit's time-out beside another run, and pass every item when run again alone with clocks (72 minutes); run 10: SIGNOFF FAIL, 19 pass; run 13: SIGNOFF FAIL, 21 pass, parasitics failed on the ECO's lost wires | `signoff run signoff/sukkur_pre.toml`, runs 10, 13 and 14 |

Open, in order: a sign-off run on the slices, which makes the next layout
of record; until then every figure of the table above is run 14's unless
it names another run. Run 17's detailed route had not ended at the
landing, and its passes had slowed to about 15 minutes with under 300
violations, most of them where the cells fill 53.3% of the area at the
mouth of staging channel 0. It had run 3 hours 40 minutes at 12 threads
and 38 GB without ending, so a whole `make signoff` takes eight hours or
more, and two detailed routes do not fit in memory side by side. Run 17 has the estimated tree lift, which left two scan-chain ends
67 ps after the mean clock arrival on its global route; run 18 has the
timed lift (every port register within 33.0 ps on run 17h's global route)
but no route yet. The shift constraints' fix for the hand-off views has
not been through `make views`. The capacitance table is to be fitted on a
converged route of the slices and judged on another (review C7). The
staging write enables stuck at 1 (mutants 11 and 106) are not equal at the
ports: a reset in a save loads a stale word into rf_wr_data with rf_wr_en
low, which the Interface Specification gives no value, so no test can show
them and they stay listed (Sukkur-PRE Verification Plan, section 8.2). CI
misses its 20-minute aim, since timing-driven global placement alone takes
about 20 to 27 minutes.

## Repository

| Folder | Contents |
|---|---|
| doc/ | block specification, interface, microarchitecture, floorplan, constraints, verification plan, protocol models, integration notes (doc/integration.rst), review table |
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the four fakeram macros |
| tb/ | self-checking top-level testbench and the models of the blocks around the engine |
| model/ | Python reference model and its trace checker; Murphi protocol models in model/murphi/ |
| constraints/ | SDC for the modes func and shift, and the flow's own repair constraints |
| flow/lib/ | flow library for the compute-unit blocks: technology set-up, synthesis, scan, placement, routing, fill, GDS, views and their make rules |
| flow/sukkur_pre/ | the block's own flow files: settings, macros, floorplan, power grid, bumps, clock tree, ECO |
| scripts/ | the project's own checks, view read-back and analysis scripts |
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
| `bash .ci/run` | the test command (on commit 5c77b84, in two parts beside a detailed route on 12 threads: sign-off of the RTL, reference-model tests and self-tests 329 s with four make jobs, the flow part 2,540 s, 1,671 s of it global placement, against an aim of 20 minutes): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through global placement and scan stitching, with its checks on a copy legalised without repair; early sign-off on the global placement; floorplan and scan check on the legalised copy |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml --record` (its figures into runs/signoff.csv) and the project's own checks |
