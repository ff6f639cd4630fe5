# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Run 10 after its detailed-route pass: M4 (blue), M6 (red) and M7 (green) drawn over the other layers. The staging row stands 41.9 um east of the centre, so that only its east bank stands over a record bank; M4 fills the centre, and over the banks M6 holds signals only](runs/10_route_layers.png)

## Targets and results

The block is **not signed off**. The RTL was frozen at commit 4580876, and
the outline with it (core 492.210 x 123.120 um, die 494.370 x 125.280 um, at
47% starting utilization). Two RTL changes were made since, each with a
reason from run 07's global route (Sukkur-PRE Block Specification, section
6.3), and the netlist now starts at 47.8% in the frozen outline. The layout
of record is run 10 (runs/10_staging_shift_route.rst). Its staging row
stands 41.904 um east of the core centre with 50 um channels, so that only
one staging bank stands over a record bank, and global placement keeps the
north row west of the staging banks free. Its global route overflows by
1,110 after eight passes (run 09: 15,346), and its detailed-route pass left
108,980 violations (run 09: 171,632). No ECO was run on it, and the routed
database was filled and streamed to GDS as it stood. The whole sign-off run
was made on it in both modes at every corner with extracted parasitics
(runs/signoff.csv). Every miss stands in signoff/pending. Timing figures
through a macro are estimates, because the macros have only a typical
timing view, and every timing figure of run 10 is taken on a route with
shorts.

Runs 11 and 12 took run 10's placement through a clock tree balanced by
the STA's own arrivals and a global route whose repair runs in a session
of its own, followed by a second whole route. Run 12
(runs/12_scan_by_clock_leaf.rst) also stitches the scan chains again by
clock leaf after the tree, and equivalence failed on it: the stitching had
moved a port buffer that also drives functional loads. The flow is
corrected (commit 6844c35).

Run 13 (runs/13_make_from_clean_checkout.rst) is the first layout that
`make signoff` built alone, from a clean checkout through GDS, views and
the whole sign-off run in both modes at every corner, with the corrected
stitching: equivalence, gate simulation, the RTL comparison, crossings,
power and IR drop pass on it. Its ECO stage left 3,564 nets without
wires: the threshold swaps that repair_timing made in that session took
away the wires of the nets at the swapped cells, while the same swap made
directly on the database keeps them. LVS reports them as opens and the
parasitics check as nets without parasitics, so run 13's timing figures
are optimistic and it is not a layout of record. The ECO stage now writes its swaps into the
routed database in a session of its own, and run again on run 13's route
it left every wire in place (build folder eco_t15). runs/signoff.csv keeps
run 10's figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,556 instances at synthesis | runs 08 to 10 |
| Starting utilization | 47% | 47.79% in the frozen outline (missed by 0.79 points), 53.83% final | scripts/checks utilization_slvt, run 10 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 10 |
| SLVT share | at most 25% of instances | 1.85% of 82,277 instances | scripts/checks utilization_slvt, run 10 |
| Setup at SS, 5% OCV | none negative at sign-off | -384.4 ps (3,299 endpoints); -59.4 ps placed, -125.5 ps after the tree, -390.6 ps at global route; run 12 (stitching fault, no ECO): -232.7 ps at sign-off (993 endpoints), -218.5 ps at global route after repair and a second route; run 13 with the corrected ECO: -223.7 ps at sign-off (958 endpoints), -274.2 ps at global route after repair and a second route | `signoff run`, runs 10, 12 and 13 (`--only parasitics,lvs,slack` for 13's corrected ECO) |
| Hold at SS and FF | no negative slack | -31.9 ps SS (9 endpoints), -58.7 ps FF (764 endpoints, scan inputs the worst); +31.3 and +5.2 ps after the tree; run 12: -4.5 ps SS, -64.1 ps FF (932 endpoints, rf_rd_data inputs the worst); run 13 with the corrected ECO: -11.3 ps SS (1 endpoint), -38.2 ps FF (192 endpoints, rf_rd_data inputs the worst) | `signoff run`, runs 10, 12 and 13 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 104.9 ps SS, 98.3 ps TT, 94.9 ps FF at sign-off (612 of 4,635 over at SS); 70.6 ps SS and 62.3 ps FF after the tree, 9 registers over; run 11: 76.5 ps SS and 62.0 ps FF after the tree on estimates scaled by 1.2; run 12: 120.5 ps SS at sign-off (1,416 over); run 13: 108.7 ps SS at sign-off (872 over) | `signoff run` and clock tree, run 10; clock tree, run 11; `signoff run`, runs 12 and 13 |
| Clock-pin slew | 80 ps (SDC) | 1,054 pins over in 6 mode-corner runs, worst 309.0 ps; run 12: 744, worst 268.8 ps; run 13: 662, worst 305.5 ps | scripts/checks clock_slew, runs 10, 12 and 13 |
| Global-route overflow | none | 1,110 after 8 passes (15,346 on run 09), 524 after 30 passes; run 11: 1,269 after 8; run 12: 1,284, and 1,395 after repair and a second route; run 13: 1,281 and 1,336 | runs 10 to 13 |
| Detailed route | no violation | 108,980 after the first pass (171,632 on run 09); run 12: 125,161; run 13: 133,166 | runs 10, 12 and 13 |
| DRC | none beyond a stock block's | 23 rules in 130 of 650 windows (M4 bends and spacing most, 2,364 at most), in the centre | `signoff run`, run 10 |
| LVS | clean | 3,050 shorts; run 12: 3,342; run 13: 3,248 shorts and 3,564 opens (ECO fault), 3,319 shorts and no open with the corrected ECO | `signoff run`, runs 10, 12 and 13 |
| Static IR drop | at most 2.5% | VDD 2.33%, VSS 1.85% | `signoff run`, run 10 |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | 55% to 82% of nets within 10% on each layer, with the capacitance fitted to run 08 | scripts/checks rc_correlation, run 10 |
| Global-route WNS against sign-off | within 25 ps | -390.6 ps at global route against -384.4 ps, 6.2 ps apart (39.4 ps on run 09) | scripts/checks grt_vs_signoff, run 10 |
| Scan shift | every chain | 32 chains, 14,690 flops (run 12 too, chains by clock leaf) | scripts/checks scan_shift, run 10 and run 12 final netlists |
| Control outputs after reset | none unknown | 15 outputs known at every sample in 200 cycles | scripts/checks reset_x, run 10 synthesis |
| Testbench | every run passes | 15 of 15 items | `signoff run`, run 10 |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff run`, run 10 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run`, run 10 |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Floorplan and scan targets | every item | 9 of 9 | scripts/check_floorplan.tcl, CI clone of commit 5305e75 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 10: Liberty at SS, TT and FF, SPEF at SS and FF, SDC of modes func and shift, LEF and netlist | flow/views.tcl, run 10 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass (ir, power, gate simulation, equivalence and crossings among them); routing, drc, lvs, slack, clocks and electrical open; sdc, constrained and exceptions pass every item and fail only on their pending rows, now removed; power 122.8 mW; run 12: SIGNOFF FAIL, 17 pass, equivalence, gate simulation and the RTL comparison fail on the stitching fault, power and IR drop cannot run on it; run 13: SIGNOFF FAIL, 21 pass (equivalence, gate simulation, crossings, power 124.32 mW and IR among them), parasitics fails on the 3,564 nets that its ECO left without wires | `signoff run signoff/sukkur_pre.toml`, runs 10, 12 and 13 |

Open, in order: the centre's routing (review R9). The global route
overflows by 1,110 to 1,395 after eight passes on runs 10 to 13, most of
it on M6 at x = 240 to 340 um, and neither more passes, another router nor
a lower placement density does better (run 11's trials); the detailed
router's one pass leaves 109,000 to 133,000 violations and about 3,000
LVS shorts. The second whole route after repair at global route undoes
much of the repair (run 13: -200.2 to -274.2 ps); repair there now sizes
and swaps thresholds only, which on run 12's route lost 22 ps on the
second route against 95 ps, and no layout has been built with it yet. The
port-register clock window (R10): the rf_rd_data registers are clocked
late once the clock nets are routed, so the hold delay of their inputs
sets the worst setup misses at SS and the worst hold misses at FF. The
ECO stage now ends on a routed database with threshold swaps, written in
a session of its own; its routed repair (ECO_REROUTE=1) routes its nets
globally in minutes, but its detailed router stopped with DRT-1231 on
pins of nets that it had not changed. Next is `make signoff` again from a
clean checkout, to build and judge a layout with the corrected ECO and
the repair by sizing, and the capacitance table, which no per-layer value
can bring within 10% on 90% of nets. CI passed in 2,096 s on commit
c8cda43 beside a sign-off run, over its 20-minute aim.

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
| `bash .ci/run` | the test command (33 to 40 minutes with four make jobs, about 20 of them global placement, against an aim of 20): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through detailed placement with its checks; early sign-off; floorplan and scan check |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml --record` (its figures into runs/signoff.csv) and the project's own checks |
