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
47% starting utilization). Two RTL changes were made since, each with a
reason from run 07's global route (Sukkur-PRE Block Specification, section
6.3), and the netlist now starts at 47.8% in the frozen outline.

The layout of record is run 14 (runs/14_make_corrected_eco.rst), which
`make signoff` built from a clean checkout of commit 4720ea2: run 10's
floorplan and placement (the staging row 41.904 um east of the core centre
with 50 um channels), a tree balanced by the STA's own arrivals with the
scan chains stitched again by clock leaf, repair at global route by sizing
and threshold swaps followed by a second whole route, one detailed-route
pass, and an ECO of threshold swaps written into the routed database in a
session of its own. The whole sign-off run was made on it in both modes at
every corner with extracted parasitics (runs/signoff.csv). Its constraint
audit ran past its time-out beside another run, so sdc, constrained,
exceptions and clocks were run again on the same layout by themselves,
with every time-out doubled; the first three pass. Every miss
stands in signoff/pending. Timing figures through a macro are estimates,
because the macros have only a typical timing view, and every timing
figure of run 14 is taken on a route with shorts: the global route
overflows by 1,627 after the second route, and the detailed-route pass
left 141,940 violations.

Runs 10 to 13 led there: run 10 (runs/10_staging_shift_route.rst) was the
first layout with the whole sign-off run, without an ECO; runs 11 and 12
balanced the tree and stitched the chains by leaf, and run 12's stitching
broke equivalence (corrected in commit 6844c35); run 13, the first built by
make alone, lost the wires of 3,564 nets in its ECO, which now writes its
swaps in a session of its own. Run 15 (runs/15_clock_wire_reach.rst), on
the same placement outside make, buffers every clock wire over 50 um before
the latency balance, which the flow now does: after repair and the second
route its setup at SS was -227.3 ps against run 14's -324.4 ps, and -251.2
ps against -318.4 ps at sign-off (slack, LVS, parasitics and electrical
only).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,556 instances at synthesis | runs 08 to 10 |
| Starting utilization | 47% | 47.79% in the frozen outline (missed by 0.79 points), 54.81% final | scripts/checks utilization_slvt, run 14 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 14 |
| SLVT share | at most 25% of instances | 5.64% of 85,856 instances | scripts/checks utilization_slvt, run 14 |
| Setup at SS, 5% OCV | none negative at sign-off | -318.4 ps (688 endpoints, TNS -51.6 ns), rf_rd_data inputs through their hold cells the worst; -185.5 ps after the tree, -291.4 ps at global route, -324.4 ps after repair and a second route; run 10: -384.4 ps; run 15 (tree with buffered clock wires, outside make): -227.3 ps after repair and a second route, -251.2 ps (606 endpoints, TNS -22.1 ns) in a sign-off run of parasitics, LVS, slack and electrical | `signoff run`, run 14; route stage reports, runs 14 and 15 |
| Hold at SS and FF | no negative slack | -15.4 ps SS, -28.5 ps TT, -39.1 ps FF (533 endpoints, mem_rsp_data inputs the worst); run 10: -31.9 and -58.7 ps | `signoff run`, run 14 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 110.2 ps SS, 98.6 ps TT, 92.2 ps FF at sign-off (1,625 of 4,635 over at SS); 76.2 ps SS and 61.8 ps FF after the tree; run 10: 104.9 ps SS (612 over); run 15 (clock wires buffered before the balance): 36.1 ps SS and 27.1 ps FF after the tree, 98.5 ps SS on the global route | `signoff run` (clocks run again alone) and clock tree, run 14; clock tree and global route, run 15 |
| Clock-pin slew | 80 ps (SDC) | 786 pins over in 6 mode-corner runs, worst 260.8 ps (run 10: 1,054, 309.0 ps) | scripts/checks clock_slew, run 14 |
| Global-route overflow | none | 1,281 after 8 passes, 1,627 after repair and a second route (run 10: 1,110; run 15: 1,342 and 1,345) | runs 10, 14 and 15 |
| Detailed route | no violation | 141,940 after the first pass, 86% of them between x = 160 and 360 um (run 10: 108,980) | run 14 |
| DRC | none beyond a stock block's | 23 rules in 130 of 650 windows (M4 bends and spacing most, 2,744 at most), in the centre | `signoff run`, run 14 |
| LVS | clean | 3,231 shorts, no open (run 10: 3,050 shorts) | `signoff run`, run 14 |
| Static IR drop | at most 2.5% | VDD 2.35%, VSS 1.90% | `signoff run`, run 14 |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | 39% (M7) to 83% (M4) of nets within 10% on each layer, with the capacitance fitted to run 08 | scripts/checks rc_correlation, run 14 |
| Global-route WNS against sign-off | within 25 ps | -324.4 ps after the second global route against -318.4 ps, 6.0 ps apart | scripts/checks grt_vs_signoff, run 14 |
| Scan shift | every chain | 32 chains, 14,690 flops | scripts/checks scan_shift, run 14 final netlist |
| Control outputs after reset | none unknown | 15 outputs known at every sample in 200 cycles | scripts/checks reset_x, run 14 |
| Testbench | every run passes | 15 of 15 items | `signoff run`, run 14 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches | `signoff run`, run 14 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run`, run 14 |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Floorplan and scan targets | every item | 9 of 9 | scripts/check_floorplan.tcl, CI clone of commit 5305e75 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 14 by make: Liberty at SS, TT and FF (one session a corner), SPEF at SS and FF, SDC of modes func and shift, LEF and netlist | flow/lib/views.tcl, run 14 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 14: 19 checks pass (equivalence, gate simulation, the RTL comparison, crossings, parasitics, power 125.86 mW and IR drop among them); routing, drc, lvs, slack, clocks and electrical open; sdc, constrained and exceptions failed on the audit's time-out beside another run, and pass every item when run again alone with clocks (72 minutes); run 10: SIGNOFF FAIL, 19 pass; run 13: SIGNOFF FAIL, 21 pass, parasitics failed on the ECO's lost wires | `signoff run signoff/sukkur_pre.toml`, runs 10, 13 and 14 |

Open, in order: the centre's routing (review R9). The global route
overflows by 1,110 to 1,627 on runs 10 to 15, most of it on M6 at x = 240
to 340 um, and neither more passes, another router nor a lower placement
density does better (run 11's trials); the detailed router's one pass
leaves 109,000 to 142,000 violations and about 3,000 LVS shorts. On run
13's tree each bank of staging pair 1 sends 512 read-data loads more than
50 um west, to the multiplexers that choose between the pairs, beside pair
0. The second whole route after repair at global route undoes much of the
repair (run 14: -179.0 to -324.4 ps). The port-register clock window
(R10): the rf_rd_data registers are clocked late once the clock nets are
routed, so the hold delay of their inputs sets the worst setup misses at
SS; buffering the long clock wires before the balance (run 15, now in the
flow) holds the window after the tree but not on the global route, and
gained 97 ps of setup after the second route. The ECO stage ends on a
routed database with threshold swaps, written in a session of its own;
its routed repair (ECO_REROUTE=1) is off, since its detailed router
stopped with DRT-1231 on pins of nets that it had not changed. Next is
`make signoff` from a clean checkout of the landing commit, which builds
the tree with buffered clock wires and buffered scan inputs, and the
capacitance table, which no per-layer value can bring within 10% on 90% of
nets. CI now stops at global placement and passed in 2,620 s on commit
26e35cf plus this change, over its 20-minute aim, because global placement
alone took 1,696 s of it.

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
| `bash .ci/run` | the test command (2,620 s on commit 26e35cf plus this change with four make jobs, 1,696 s of them global placement beside another placement run, against an aim of 20 minutes): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through global placement and scan stitching, with its checks on a copy legalised without repair; early sign-off on the global placement; floorplan and scan check on the legalised copy |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml --record` (its figures into runs/signoff.csv) and the project's own checks |
