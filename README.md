# Sukkur-PRE

Sukkur-PRE is the preemption and context-capture engine of a GPU compute unit.
On a preempt packet it stops issue at an instruction boundary, freezes the
outstanding-load scoreboard without draining memory, and writes the load
records, in-flight instructions, warp state and the 256 KB register file to a
save area through L1. On restore it reads the area back, rebuilds that state,
replays the captured loads one a cycle and releases issue. The block is one
flat level, `sukkur_pre`, in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps), with
about 50,000 standard cells and 15 SRAM macros.

![Run 19, the first layout routed with no violation: M4 (blue), M6 (red) and M7 (green) drawn over the other layers, from its GDS. The datapath slices stand at both ends, and the placer kept the south mouth of staging channel 0 (below the second bank from the west in the north row) at most 35% dense](runs/19_route_layers.png)

## Targets and results

The block is **not signed off**. The RTL was frozen at commit 4580876, and
the outline with it (core 492.210 x 123.120 um, die 494.370 x 125.280 um, at
47% starting utilization). The RTL changes since are listed with their
reasons in the Sukkur-PRE Block Specification, section 6.3; with the
datapath slices (commit 6f82153) the netlist starts at 47.4% in the frozen
outline.

The layout of record is run 19, and it is not of the current design. Two
changes came after it. The packet unit now keeps the command FIFO running
under rst_fe_n, so that every packet accepted before its fall is executed
(commit 2730809, a failing case, listed in the Block Specification, section
6.3). Hold repair now keeps the HB delay cells barred and uses BUFx2 and
BUFx3 alone, as the set-up's cell lists say (commit fd2724a). Run 20
(runs/20_hold_without_delay_cells.rst) met hold at global route with 15,122
hold buffers after the tree, 12,193 of them on input-port paths, against
5,368 on run 19; its global route overflowed by 15 and the detailed route
left 35,442 violations after four passes, so it was stopped. Run 21
(runs/21_input_port_lead.rst, `make signoff` from a clean clone of 2b07eca,
brought to 14ca824 for its tree stage) clocks the input-port registers 25 ps
ahead of the mean clock arrival. It met hold at global route with 12,004
buffers after the tree and 188 more at global route (+8.4 ps at FF, setup
-9.1 ps at SS), with no overflow, and its detailed route fell from 75,342
violations after the first pass to 636 after the fifteenth, nearly all at
the block centre, and was ended unfinished. Run 22
(runs/22_centre_keepout.rst, `make signoff` from a clean clone, its
placement at 76d3e85 and its tree and route at 84d605a) keeps global
placement off the block centre (at most 25% dense) and lets a late clock
gate take a nearer earlier net of the tree. It met hold at global route
with 13,120 buffers after the tree and 128 more (+9.6 ps at FF; setup
-45.7 ps at SS on one input path), and its detailed route fell from 74,411
violations after the first pass to one after the 39th, which stayed to
the 51st; the router then wrote nothing for nearly two hours in its 52nd
pass. The ECO and the sign-off had not run when this was written, so
no layout of the current RTL has been signed off, and hold without the HB
cells is listed as open in signoff/pending.

Run 19 (runs/19_mouth_keepout.rst) is `make signoff`
from a clean clone of commit 3277cf4, brought to 9a4d808 before its
placement stage (a wider legaliser reach; the global placement's inputs did
not change), on the floorplan sliced by L1 bit range (Sukkur-PRE Floorplan,
sections 10 and 10.1). Its global route had no overflow, its detailed route
ended with no violation after 30 passes (2 hours 7.5 minutes on 12
threads, 39.5 GB), and the whole sign-off run in both modes at every corner
with extracted parasitics gave **SIGNOFF FAIL** with 22 checks passing:
routing, LVS and DRC are clean and failed only on run 14's stale pending
rows (removed since); setup is met at every corner (+23.6 ps at SS) and the
port registers lie within 36.3 ps of the mean clock arrival (46.9 ps
allowed); what stays open is hold at TT and FF (-1.8 and -5.5 ps, 8
endpoints from scan_in ports), 18 clock pins over the 60 ps slew limit at
TT (69.9 ps) and 48 signal pins over 0.32 ns of slew at SS (0.361 ns), and
scan_en without a port buffer. Run 14, on the centred floorplan of runs 10
to 15, was the layout of record before it; its global route overflowed and
its detailed route had 141,940 violations (review C1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,484 at synthesis on the current RTL (runs 20 and 21); 55,330 on run 19 | synthesis, run 21; `signoff run`, run 19 |
| Starting utilization | 47% | 47.44% in the frozen outline (8,664 um2 of cells and 20,088 um2 of macros over 60,601 um2), within the own check's half point; 47.79% on run 14 | scripts/checks utilization_slvt, run 19 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 14 |
| SLVT share | at most 25% of instances | 2.01% of 77,781 instances; final utilization 52.43% (run 19) | scripts/checks utilization_slvt, run 19 |
| Setup at SS, 5% OCV | none negative at sign-off | +23.6 ps at SS, met at every corner in both modes (run 19); +18.1 ps after placement, -52.5 ps after the tree, -7.6 ps at global route, +2.4 ps after repair at global route, +23.6 ps on the route's OpenRCX extraction in the ECO; run 14: -318.4 ps on a route with shorts | `signoff run`, run 19; stage reports, run 19 |
| Hold at SS and FF | no negative slack | current RTL, HB cells barred: +20.9 ps SS and +9.6 ps FF after repair at global route, 13,248 hold buffers (run 22, sign-off not reached); run 21: +37.8 ps SS and +8.4 ps FF, 12,192 buffers; run 19: +4.4 ps SS, -1.8 ps TT (2 endpoints), -5.5 ps FF (6 endpoints, 15.0 ps in all), from scan_in[7] and scan_in[8] to SI pins of u_streamer.rsp_data_q registers; the ECO's routed repair, on by default since, mended them outside make (run 19g: +2.5 ps at FF on OpenRCX); run 14: -39.1 ps FF | `signoff run`, run 19 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | 36.3 ps SS, 28.2 ps TT, 25.4 ps FF at sign-off, none of 4,128 over (run 19); 59.6 ps SS after the tree and 50.7 ps on the global route after repair (one register over); run 14: 110.2 ps | `signoff run`, run 19; clock tree and scripts/analysis/register_arrivals.tcl, run 19 |
| Clock-pin slew | 80 ps (SDC), 60 ps at TT (sign-off) | sign-off: 18 of 14,218 clock pins over 60 ps at TT, worst 69.9 ps; own check: 30 pin slews over 80 ps in six mode-corner runs, worst 155.3 ps at SS at a macro clock buffer's input (clkbuf_macro_539429/A) (run 19); run 14: 786, 260.8 ps | `signoff run` and scripts/checks clock_slew, run 19 |
| Global-route overflow | none | 0 after the tree (run 19); 13 on run 18, 1,627 on run 14 | global route, runs 19, 18 and 14 |
| Detailed route | no violation | current RTL: 1 after 51 passes, 74,411 after the first, 815 after the tenth (run 22, not ended when recorded); 0 after 30 passes, 58,513 after the first, 61 after the tenth (run 19); run 17 (without the mouth keep-out): 279 after 14 passes, 487 of the tenth pass's 603 at the mouth of staging channel 0 | `signoff run` routing and route stage, run 19; run 17 |
| DRC | none beyond a stock block's | none beyond a stock block's: 75,741 markers in 14 rules that stock blocks break too, in 130 of 650 windows (run 19) | `signoff run`, run 19 |
| LVS | clean | clean: no short, no open of 82,258 nets, every port labelled (run 19; the kit has no LVS deck, so the GDS's metal is traced to the cells' pins) | `signoff run`, run 19 |
| Static IR drop | at most 2.5% | VDD 1.92%, VSS 2.41% (run 19) | `signoff run`, run 19 |
| Estimated against extracted capacitance | within 10% on 90% of nets > 20 um, M2 to M7 | 45% (M6) to 67% (M4) of nets within 10% on each layer, median error +3.5% to +11.1%, with the capacitance still fitted to run 08 (run 19) | scripts/checks rc_correlation, run 19 |
| Global-route WNS against sign-off | within 25 ps | +2.4 ps after repair at global route against +23.6 ps at sign-off, 21.2 ps apart (run 19) | scripts/checks grt_vs_signoff, run 19 |
| Scan shift | every chain | 32 chains, 14,218 flops, longest 448 | scripts/checks scan_shift, run 19 final netlist |
| Control outputs after reset | none unknown | 15 outputs known at all 466 samples in 200 cycles | scripts/checks reset_x, run 19 |
| Testbench | every run passes | 16 of 16 items on the current RTL (twelve runs); 15 of 15 on run 19 | `signoff run --only lock,design,bench,coverage,mutants`; run 19 |
| Coverage | 90% of lines and branches | 99.55% of lines, 97.4% of branches | `signoff run`, run 19 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (run 19); one survivor proved equal at the ports, the other two not equal at the ports only through rf_wr_data while rf_wr_en is low after a reset (Sukkur-PRE Verification Plan, section 8) | `signoff run`, run 19; `make mutant-proofs` |
| Protocol models | no error, no deadlock | pass, seeded faults caught | `make model` |
| Floorplan and scan targets | every item | 9 of 9 on the slices (rules by slice, no pin over a bank) | scripts/check_floorplan.tcl, run 16b's placement |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 19 by make (Liberty at SS, TT and FF in one session a corner, SPEF, SDC of modes func and shift, LEF and netlist), not read back; run 14's views read back (runs/14_views_readback.rst) | flow/lib/views.tcl, run 19 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 19: 22 checks pass; routing, drc and lvs clean but failed on run 14's stale pending rows; slack (hold TT and FF), clocks (clock-pin slew at TT) and electrical (slew at SS, scan_en port buffer) open; run 14: SIGNOFF FAIL, 19 pass | `signoff run signoff/sukkur_pre.toml --record`, runs 19 and 14 |

Open, in order. Run 22's last detailed-route passes (one M3 spacing
marker at (358.0, 116.4) um from the 39th pass on), ECO, views and
sign-off, which carry the current RTL and hold repair without the HB cells;
its port registers stood 78.9 ps from the mean at SS on the global route
(151 early registers over the 46.9 ps window), since the port chains aim
at a mean that the balance raises after them, and moving them later costs
input hold buffers beside the ports (run 22's record). The latency balance no longer lifts a
clock gate onto a net where its clock pin would see more than 80 ps of
slew (commit e740104); on run 20's placement that put the port registers
within 40.5 ps of the mean at SS after the tree, against 80.5 ps (run 20a,
tree stage alone). On run 19 hold missed at TT and FF (8 endpoints from
scan_in ports, at most 5.5 ps), since its ECO ran without the routed
repair; the routed repair, now on by default, mended them on run 19's route
outside make (run 19g), and it has not been through make and sign-off. The
18 clock pins over 60 ps at TT and the 48 signal pins over 0.32 ns at SS
of run 19 are addressed by the ECO's clock-driver upsizing (commit 897f986)
and the flow's 270 ps slew target (commit fd2724a), and neither has been
judged on a routed layout. scan_en now has a port buffer (run 20), not yet
on a signed-off layout. The capacitance table is to be fitted on a
converged route and judged on another (review C7); only run 19 has routed
clean so far. The hand-off views of run 19 have not been read back. The
staging write enables stuck at 1 (mutants 11 and 106) are not equal at the
ports: a reset in a save loads a stale word into rf_wr_data with rf_wr_en
low, which the Interface Specification gives no value, so no test can show
them and they stay listed (Sukkur-PRE Verification Plan, section 8.2). CI
misses its 20-minute aim, since timing-driven global placement alone takes
about 9 to 27 minutes (31 minutes in all on commit f0e57af, beside a
detailed route). A whole `make signoff` from a clean checkout takes about
five hours, by run 19's stage times.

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
| `bash .ci/run` | the test command (on commit f0e57af, 31 minutes 12 seconds at a lower priority beside a detailed route on 12 threads, against an aim of 20 minutes): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through global placement and scan stitching, with its checks on a copy legalised without repair; early sign-off on the global placement; floorplan and scan check on the legalised copy |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml --record` (its figures into runs/signoff.csv) and the project's own checks |
