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
reasons in the Sukkur-PRE Block Specification, section 6.3; the last of
them (commit 2730809) keeps the command FIFO running under rst_fe_n, so
that every packet accepted before its fall is executed. Hold repair keeps
the HB delay cells barred in every stage and uses BUFx2 and BUFx3, as the
set-up's cell lists say (commit fd2724a).

The layout of record is run 19 (runs/19_mouth_keepout.rst), `make
signoff` from a clean clone of 3277cf4, brought to 9a4d808 before its
placement. It is of the RTL before commit 2730809, and its hold repair
used the HB cells. Its sign-off run gave **SIGNOFF FAIL**: routing, LVS
and DRC clean, setup met at every corner (+23.6 ps at SS), the port
registers within 36.3 ps of the mean clock arrival; hold -1.8 ps at TT and
-5.5 ps at FF (8 endpoints from scan_in ports), 18 clock pins over 60 ps of
slew at TT, 48 signal pins over 0.32 ns at SS and scan_en without a port
buffer open.

No layout of the current RTL and hold repair has been signed off. The
latest, run 23 (runs/23_port_window_eco.rst, built by make in the clone
of run 22 from its detailed route on, at commit 33ac21f), met hold at
global route with 13,248 hold buffers (+9.6 ps at FF),
and its detailed route ended its 40 passes with one violation. Its ECO
met setup (+15.3 ps at SS after two threshold swaps), took the port
registers from 69.3 ps ahead of the mean clock arrival at SS to 42.7 ps
ahead with 64 chain buffers, and met hold on its own estimate (+5.0 ps at
FF) with 368 more hold buffers, the HB cells barred. The ECO's detailed
route of the 1,389 nets that it changed did not converge (16,379
violations after its first pass, 10,143 after its twelfth) and was
stopped: most of the violations lie behind the rf\_ data pins of slice 0,
where the chains and the hold buffers that they called for went. With
the chains and those hold buffers placed at global route instead, run
24's detailed route did not converge (56,830 violations after four
passes), and the flow went back to run 23's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,484 at synthesis on the current RTL (runs 20 and 21); 55,330 on run 19 | synthesis, run 21; `signoff run`, run 19 |
| Starting utilization | 47% | 47.44% in the frozen outline (8,664 um2 of cells and 20,088 um2 of macros over 60,601 um2), within the own check's half point; 47.79% on run 14 | scripts/checks utilization_slvt, run 19 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 14 |
| SLVT share | at most 25% of instances | 2.01% of 77,781 instances; final utilization 52.43% (run 19) | scripts/checks utilization_slvt, run 19 |
| Setup at SS, 5% OCV | none negative at sign-off | run 19: +23.6 ps at SS, met at every corner in both modes; current RTL (run 23): -45.7 ps after repair at global route, -23.5 ps on the route's OpenRCX extraction and +15.3 ps after the ECO's two threshold swaps, before its routed repair, which did not route | `signoff run`, run 19; eco.rpt, run 23 |
| Hold at SS and FF | no negative slack | run 19 (HB cells in hold repair): +4.4 ps SS, -1.8 ps TT (2 endpoints), -5.5 ps FF (6 endpoints), from scan_in[7] and scan_in[8] to SI pins of u_streamer.rsp_data_q registers; current RTL, HB cells barred (run 23): +20.9 ps SS and +9.6 ps FF after repair at global route (13,248 hold buffers), -12.2 ps SS and -7.4 ps FF on the route's extraction, +5.0 ps FF on the ECO's estimate with 368 more buffers, not routed | `signoff run`, run 19; stage reports and eco.rpt, run 23 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | run 19: 36.3 ps SS, 28.2 ps TT, 25.4 ps FF at sign-off, none of 4,128 over; run 23: 69.3 ps ahead at SS on the route (87 registers over), 42.7 ps after the ECO's 64 chain buffers, not routed | `signoff run`, run 19; eco_port_window.txt, run 23 |
| Clock-pin slew | 80 ps (SDC), 60 ps at TT (sign-off) | sign-off: 18 of 14,218 clock pins over 60 ps at TT, worst 69.9 ps; own check: 30 pin slews over 80 ps in six mode-corner runs, worst 155.3 ps at SS at a macro clock buffer's input (clkbuf_macro_539429/A) (run 19); run 14: 786, 260.8 ps | `signoff run` and scripts/checks clock_slew, run 19 |
| Global-route overflow | none | 0 after the tree (run 19); 13 on run 18, 1,627 on run 14 | global route, runs 19, 18 and 14 |
| Detailed route | no violation | run 19: 0 after 30 passes; run 23 (current RTL): 1 after 40 passes (74,411 after the first), then 10,143 after the twelfth pass of the ECO's route of its 1,389 changed nets, stopped | `signoff run` routing, run 19; route and ECO logs, run 23 |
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
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for run 19 by make (Liberty at SS, TT and FF in one session a corner, SPEF, SDC of modes func and shift, LEF and netlist), not read back; run 14's views read back (runs/14_views_readback.rst); none for the current RTL | flow/lib/views.tcl, run 19 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 19: 22 checks pass; routing, drc and lvs clean but failed on run 14's stale pending rows; slack (hold TT and FF), clocks (clock-pin slew at TT) and electrical (slew at SS, scan_en port buffer) open; run 14: SIGNOFF FAIL, 19 pass | `signoff run signoff/sukkur_pre.toml --record`, runs 19 and 14 |

Open, in order:

1. A routed layout of the current RTL, with hold met by BUFx2 and BUFx3
   alone, through the ECO, the views and sign-off. On run 23 the ECO's
   routed repair placed its port-window chains and 368 hold buffers
   mostly behind the rf\_ pins of slice 0, and its route of the changed
   nets among the fixed wires of the rest did not converge. Run 24
   (runs/24_grt_port_window.rst, make from the global route on at commit
   fd4dba9) placed the chains and the hold buffers that they call for in
   the repair at global route instead (commit d6397c0): it met the window
   there with 72 chain buffers and 1,135 hold buffers, no overflow and
   hold +2.6 ps at FF, but its detailed route did not converge (118,411
   violations after the first pass, 56,830 after the fourth, against
   74,411 and 6,291 on run 23), and that step was taken out again, so
   that the flow is run 23's. A larger hold margin at
   global route (25 ps, run 23d) cost 2,813 buffers and -269.1 ps of
   setup, and was rejected. A whole-design route of run 23's repaired
   database (run 23b) ended its first pass at 77,792 violations and was
   stopped. What the repair at global route and the ECO should do with
   the port registers and the input hold buffers behind the rf\_ pins of
   slice 0 is open.
   Hold without the HB cells stays a listed miss in signoff/pending until
   a layout is signed off.
2. The ECO's detailed route stopped twice with DRT-1231 (no access
   point) on SE pins of scan flops on scan-enable nets that it had not
   changed (run 23); the stage clears those nets' wires and routes again,
   within five attempts in all (three on run 23).
3. On run 19, 18 clock pins over 60 ps at TT and 48 signal pins over 0.32
   ns at SS; the ECO's clock-driver upsizing (commit 897f986) and the
   flow's 270 ps slew target (commit fd2724a) are for them, and neither
   has been judged on a routed layout. scan_en has a port buffer since
   run 20, on no routed layout yet.
4. The capacitance table is to be fitted on a converged route and judged
   on another (review C7); only run 19 has routed clean so far.
5. The hand-off views of run 19 have not been read back. The Sukkur-PRE
   Integration Notes give the figures of run 14, the layout of record
   before run 19.
6. The staging write enables stuck at 1 (mutants 11 and 106) are not
   equal at the ports: a reset in a save loads a stale word into
   rf_wr_data with rf_wr_en low, which the Interface Specification gives
   no value, so no test can show them and they stay listed (Sukkur-PRE
   Verification Plan, section 8.2).
7. The detailed route's pass limit is DRT_ITERATIONS in
   flow/lib/backend.mk (40), which make passes to the route and the ECO;
   flow/sukkur_pre/settings.tcl still sets drt_iterations to 64 with the
   reason that the router runs to its end, which no longer holds for make,
   and is left as it is since that file is an input of every stage.
   DRT_ITERATIONS is not among the stage inputs that decide a rerun.
8. CI misses its 20-minute aim at times: 16 minutes 25 seconds on commit
   7009cf2 alone on the machine, 18 minutes 42 seconds on 6c89501 at a
   lower priority beside a detailed route, 31 minutes on f0e57af;
   timing-driven global placement alone takes 9 to 27 minutes.
   A whole `make signoff` from a clean checkout takes five hours or more:
   floorplan to global route about 1.5 hours and the detailed route 2
   hours 51 minutes (run 23), the ECO's repair 10 minutes and its route
   (not yet ended on the current RTL), views and sign-off about 1.5
   hours (run 19).

The scripts in scripts/analysis are outside the build and CI, and each
says in its header what it reads. The probes of the port window and of
the whole route of the repair (port_window_probe.tcl,
eco_full_route_probe.tcl) run at commit 33ac21f on the databases that run
23's record names.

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
| `bash .ci/run` | the test command (on commit 7009cf2, 16 minutes 25 seconds alone on the machine, against an aim of 20 minutes): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through global placement and scan stitching, with its checks on a copy legalised without repair; early sign-off on the global placement; floorplan and scan check on the legalised copy |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml --record` (its figures into runs/signoff.csv) and the project's own checks |
