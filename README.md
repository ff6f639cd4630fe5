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

No layout of the current RTL has finished. The last finished layout is
run 19 (runs/19_mouth_keepout.rst), `make signoff` from a clean clone of
commit 3277cf4, brought to 9a4d808 before its placement. Its RTL is that
before commit 2730809, which loses packets that pkt_in accepted before
rst_fe_n fell (a SET_BASE or CONFIG taken in the clk_fe cycles before the
fall, or waiting behind a running save; Interface Specification, section
2.2, rules 3 and 6), and its hold repair used the HB cells. Its sign-off
run gave **SIGNOFF FAIL**: routing, LVS and DRC clean, setup met at every
corner (+23.6 ps at SS), the port registers within 36.3 ps of the mean
clock arrival; hold -1.8 ps at TT and -5.5 ps at FF (8 endpoints from
scan_in ports), 18 clock pins over 60 ps of slew at TT, 48 signal pins
over 0.32 ns at SS and scan_en without a port buffer open.

`make signoff` from a clean checkout stops in the ECO's detailed route: at
commit 49171eb the stage ended with 159 violations and make exited with
status 2, so no 5_3_eco.odb, GDS, hand-off views or sign-off of the current
RTL exist. The cause of the router's DRT-1231 stops there is found (open
item 2), and the stage now clears the nets that cause them before each
attempt, each attempt in an OpenROAD session of its own
(flow/sukkur_pre/eco_route.tcl); in that form it has not ended on the
block's route.

Run 25 (runs/25_hold_swap_eco.rst), `make` from an empty build folder at
commit 322fa56, built the current RTL through the detailed route: hold met
at global route with BUFx2 and BUFx3 alone (+20.9 ps at SS and +9.6 ps at
FF with 13,248 hold buffers; setup -45.7 ps at SS; no overflow), and the
detailed route ended its 41 passes with one violation, as run 23's did,
after 5 hours 16 minutes. Its ECO repair, on the route's extraction, took
setup at SS from -23.5 to +15.3 ps with two threshold swaps and hold from
-12.2 to +2.7 ps at SS and from -7.4 to -3.5 ps at FF with 26 hold swaps to
RVT, then placed 11 hold buffers, so that 31 nets lost their wires (1,389
on run 23); its route stopped twice on DRT-1231 and did not end in the
session. Run 26 (runs/26_eco_route_sessions.rst) builds the current RTL
again from an empty build folder, for the ECO's route in its new form: it
repeats run 25 through the repair at global route, the detailed route (one
violation after 41 passes) and the ECO's repair; its ECO route had passed
the points of both stops when the session's work landed. The table gives run 19's figures for the
last finished layout and, for the current RTL, those of runs 25 and 23,
whose builds are the same through the detailed route.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full save | at most 4,600 cycles | 4,536 (4,540 in the sign-off bench) | bench run workload |
| Replay rate | one a cycle | 100% with credits back after 10 cycles | bench run replay |
| Standard cells | about 50,000 | 55,484 at synthesis on the current RTL (runs 20, 21 and 25); 55,330 on run 19 | synthesis, run 25; `signoff run`, run 19 |
| Starting utilization | 47% | 47.44% in the frozen outline (8,664 um2 of cells and 20,088 um2 of macros over 60,601 um2), within the own check's half point; 47.79% on run 14 | scripts/checks utilization_slvt, run 19 |
| Outline | 4:1, fixed at RTL freeze | core 492.210 x 123.120 um, frozen | run 14 |
| SLVT share | at most 25% of instances | 2.01% of 77,781 instances; final utilization 52.43% (run 19) | scripts/checks utilization_slvt, run 19 |
| Setup at SS, 5% OCV | none negative at sign-off | run 19: +23.6 ps at SS, met at every corner in both modes; current RTL (run 23): -45.7 ps after repair at global route (run 25 the same), -23.5 ps on the route's OpenRCX extraction and +15.3 ps after the ECO's two threshold swaps, before its routed repair, which did not route | `signoff run`, run 19; eco.rpt, run 23 |
| Hold at SS and FF | no negative slack | run 19 (HB cells in hold repair): +4.4 ps SS, -1.8 ps TT (2 endpoints), -5.5 ps FF (6 endpoints), from scan_in[7] and scan_in[8] to SI pins of u_streamer.rsp_data_q registers; current RTL, HB cells barred (run 23): +20.9 ps SS and +9.6 ps FF after repair at global route (13,248 hold buffers; run 25 the same), -12.2 ps SS and -7.4 ps FF on the route's extraction (run 25 the same), +5.0 ps FF on the ECO's estimate with 368 more buffers, not routed; run 25's ECO: +2.7 ps SS and -3.5 ps FF after 26 hold swaps to RVT, then 11 hold buffers, route not ended | `signoff run`, run 19; stage reports and eco.rpt, run 23 |
| Port registers from the mean clock arrival | 5% of the period (46.9 ps) | run 19: 36.3 ps SS, 28.2 ps TT, 25.4 ps FF at sign-off, none of 4,128 over; run 23: 69.3 ps ahead at SS on the route (87 registers over), 42.7 ps after the ECO's 64 chain buffers, not routed; run 25: the same 69.3 ps ahead at SS (87 over) and 38.8 ps at FF, measured by the ECO, no chains | `signoff run`, run 19; eco_port_window.txt, run 23 |
| Clock-pin slew | 80 ps (SDC), 60 ps at TT (sign-off) | sign-off: 18 of 14,218 clock pins over 60 ps at TT, worst 69.9 ps; own check: 30 pin slews over 80 ps in six mode-corner runs, worst 155.3 ps at SS at a macro clock buffer's input (clkbuf_macro_539429/A) (run 19); run 14: 786, 260.8 ps | `signoff run` and scripts/checks clock_slew, run 19 |
| Global-route overflow | none | 0 after the repair at global route on the current RTL (run 25, 2 before it); 0 after the tree (run 19); 13 on run 18, 1,627 on run 14 | global route, runs 25, 19, 18 and 14 |
| Detailed route | no violation | run 19: 0 after 30 passes; current RTL: run 23 1 after 41 passes (74,411 after the first), then 10,143 after the twelfth pass of the ECO's route of its 1,389 changed nets, stopped; run 25 1 after 41 passes, the same counts as run 23's at every pass, then its ECO's route of 31 nets stopped twice on DRT-1231; from a clean checkout of 49171eb the ECO's route ended with 159 violations | `signoff run` routing, run 19; route and ECO logs, runs 23 and 25 |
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
| Whole sign-off | SIGNOFF PASS | none on the current RTL; SIGNOFF FAIL on run 19: 22 checks pass; routing, drc and lvs clean but failed on run 14's stale pending rows; slack (hold TT and FF), clocks (clock-pin slew at TT) and electrical (slew at SS, scan_en port buffer) open; run 14: SIGNOFF FAIL, 19 pass | `signoff run signoff/sukkur_pre.toml --record`, runs 19 and 14 |

Open, in order:

1. A routed layout of the current RTL, through the ECO, the views and
   sign-off. The flow as it stands repairs hold at global route with BUFx2
   and BUFx3, stops the detailed route after its 40th pass (DRT_ITERATIONS
   in flow/lib/backend.mk, a stage input since commit a88d578), and in the
   ECO first swaps the LVT and SLVT logic cells on paths short of the hold
   margin to RVT, each swap taken back where it leaves setup at SS short
   of its margin (commit 5ecb592). The ECO then measures the port-register
   window and adds no chains to it unless ECO_PORT_ROUNDS is set, places
   hold buffers for what the swaps leave unless ECO_HOLD_BUFFERS=0 (commit
   097ec79), and routes the nets that it changed and those of the
   violations that the route left. On run 25's route the repair made 2
   setup swaps and 26 hold swaps (hold at FF -7.4 to -3.5 ps on the
   extraction) and 11 hold buffers; the route of the 31 nets that lost
   their wires is open item 2. On run 25's global
   route (scripts/analysis/hold_swap_probe.tcl, a 20 ps margin) the hold
   swaps took hold at SS from +23.3 to +42.2 ps and at FF only from +9.2
   to +9.8 ps: the worst paths at FF, into a macro's address pins and from
   pkt_in ports, hold no LVT or SLVT cell, so the ECO's hold buffers stay
   on. The port window's chains ran in the ECO at commit 33ac21f (run 23)
   and in the repair at global route at commit d6397c0 (run 24), and
   neither route converged behind the rf\_ data pins of slice 0
   (runs/23_port_window_eco.rst, runs/24_grt_port_window.rst). Where the
   port registers are to be brought into the window is open; a layout that
   misses it lists the miss with its figure. Hold without the HB cells
   stays a listed miss in signoff/pending until a layout is signed off.
2. The ECO's detailed route has not ended clean on the current RTL's
   route, so `make signoff` stops there; at commit 49171eb the stage ended
   with 159 violations. Its stops were DRT-1231 (no access point) on run
   25's route (run 23's again) at slot_line_data[149]_reg/SE in the first
   pass and, once that net had lost its wires, at
   u_scoreboard.g_chan[1].g_bank[0].wdata[235]_reg/SE in the second. The
   cause, read on run 26's route with scripts/analysis/pin_contacts.tcl,
   pin_access_db.tcl and pin_access_points.py: the route's wires meet each
   of these pins' M2 strips at a point that is not an access point of the
   pin (x = 131.670 um, 9 nm past the nearest; x = 122.550 um, 3 nm from
   it), and each point lies on a line of the global-route grid (lines 231
   and 215 of 0.570 um), where the router's windows end: every seventh
   line in the first pass, and those two lines back in the second. The
   router, reading the route back, takes the pin into the window beyond
   the line, keeps only the pin's access points inside that window (read
   off the disassembled router, FlexDRWorker::initNet_term), finds none,
   and stops. On that route 348 nets meet a pin of theirs off its access
   points on a grid line or with one between the contact and the pin's
   nearest access point (410 contacts, both pins among them; eco_pins.tcl,
   contacts_off_access, after pin_access). The ECO's route now clears those
   nets' wires before each attempt and runs each attempt in a session of
   its own (flow/sukkur_pre/eco_route.tcl, eco_route_step.tcl,
   eco_pins.tcl). On a test block of 2,048 scan flops outside the
   repository the same stop happened without the clearing, at a contact on
   a grid line. On run 26's route, with 348 nets cleared, the ECO route's
   first attempt ended its first four passes with 5,479, 754, 567 and 161
   violations and no DRT-1231; whether it ends clean is not in this
   repository.
3. On run 19, 18 clock pins over 60 ps at TT and 48 signal pins over 0.32
   ns at SS; the ECO's clock-driver upsizing (commit 897f986) and the
   flow's 270 ps slew target (commit fd2724a) are for them, and neither
   has been judged on a routed layout. scan_en has a port buffer since run
   20, on no routed layout yet.
4. The capacitance table is to be fitted on a converged route and judged
   on another (review C7); only run 19 has routed clean so far.
5. The hand-off views of run 19 have not been read back. The Sukkur-PRE
   Integration Notes give the figures of run 14, the layout of record
   before run 19.
6. The staging write enables stuck at 1 (mutants 11 and 106) are not equal
   at the ports: a reset in a save loads a stale word into rf_wr_data with
   rf_wr_en low, which the Interface Specification gives no value, so no
   test can show them and they stay listed (Sukkur-PRE Verification Plan,
   section 8.2).
7. Run times. CI misses its 20-minute aim at times: 34 minutes 11 seconds
   on commit 35dc9a7 at a lower priority beside a detailed route's first
   pass and another flow, 28 minutes 1 second on
   commit 7704789 beside the late passes of a detailed route, 25 minutes 7
   seconds on 322fa56 at a lower priority beside make's floorplan and
   placement, 16 minutes 25 seconds on 7009cf2 alone on the machine;
   timing-driven global placement alone takes 9 to 27 minutes. A whole
   `make signoff` from a clean checkout takes longer than one working
   session on a machine of 15 cores at 2.0 GHz: run 25 took 1 hour 13
   minutes from synthesis to the end of the repair at global route and 5
   hours 16 minutes for its detailed route, and on run 19 the ECO, views
   and sign-off took about 1.5 hours more. Each stage reruns only when the
   content of its inputs changes, so a build folder kept from an earlier
   session goes on from its last stage.

The scripts in scripts/analysis are outside the build and CI, and each
says in its header what it reads. The probes of the port window and of
the whole route of the repair (port_window_probe.tcl,
eco_full_route_probe.tcl) run at commit 33ac21f on the databases that run
23's record names. The steps that the flow no longer runs stay in the
tree outside make: scripts/retired/grt_before_hold.tcl is the block's
step at global route of commit d6397c0 (run 24), and the port window's
chains in flow/sukkur_pre/port_window.tcl ran in the ECO by default at
commit 33ac21f (run 23) and run now only with ECO_PORT_ROUNDS set.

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
| `bash .ci/run` | the test command (on commit 35dc9a7, 34 minutes 11 seconds at a lower priority beside a detailed route; on 7704789, 28 minutes 1 second beside a detailed route; on 322fa56, 25 minutes 7 seconds at a lower priority beside make's placement; on 7009cf2, 16 minutes 25 seconds alone on the machine; the aim is 20 minutes): sign-off of lock, design, bench, coverage and mutants; reference-model tests; own-check self-tests; flow through global placement and scan stitching, with its checks on a copy legalised without repair; early sign-off on the global placement; floorplan and scan check on the legalised copy |
| `make bench` | every testbench run |
| `make model` | the Murphi models (outside CI) |
| `make synth place` | synthesis and placement |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run signoff/sukkur_pre.toml --record` (its figures into runs/signoff.csv) and the project's own checks; from a clean checkout at 49171eb it stopped in the ECO's detailed route, and with the ECO route of commit 71aaed9 it has not yet run through (open item 2). runs/signoff.csv holds run 19's figures, the last sign-off run, on the RTL before commit 2730809 |
