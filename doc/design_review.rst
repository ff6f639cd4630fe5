.. ----------------------------------------------------------------------------
.. design_review.rst : review findings on the Sukkur-PRE plan
.. ----------------------------------------------------------------------------

========================
Sukkur-PRE Design Review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below was
shown with a failing case. A second reading of the plan against the
requirements gave findings S1 to S6. Every fix is carried in the Sukkur-PRE
Interface Specification and the Sukkur-PRE Block Specification, and each
finding names the test or run that covers it. A covering entry marked "open"
has not been run yet or has not yet passed. Every bench run named below
passes on the RTL of commit 4472316.

1 Findings
==========

The findings are listed in the table. Severity is S (serious) or M (minor).

.. list-table::
   :header-rows: 1
   :widths: 5 33 4 30 28

   * - ID
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R1
     - The save counted beats, not source cycles. Run in series it took
       4,740 cycles, over the 4,600 limit before the tail.
     - S
     - Slot, warp-state and unpaired record beats are assembled in the
       background and slipped into the register-file stream. The tail is
       bounded by a 32-cycle acknowledgement. The budget is recomputed for
       448, 512 and 640 entries.
     - Bench run workload (FIGURE save_cycles); Block Specification 6.1 for
       the bound at 640
   * - R2
     - Tag 17 at cycle t and a new record 17 at t+1. The record path was a
       stage shorter, so the old tag marked the new load returned and it was
       never replayed.
     - S
     - Records reach the state at the tag's stage. A record beats a
       same-entry tag there. An issue beats a same-cycle completion of its
       slot.
     - Pipeline protocol model; bench run reuse
   * - R3
     - No common cut of the register file, bitmap and warp state. A return
       applied at F-1 had its data written after the first row read.
     - S
     - iss_stop_ack waits for non-memory write-back. The load-store unit
       writes applied returns within 8 cycles. The cut follows at least
       CUT_DELAY cycles after the freeze point. A later completion is an
       error.
     - Bench run reuse
   * - R4
     - An aborted save left the old valid header, and a restore loaded a
       mixed context.
     - S
     - The first write of every save invalidates the header. Body writes
       wait for its acknowledgement.
     - Bench run abort
   * - R5
     - A reset of clk_cu alone was undefined at ports without a ready.
     - S
     - rst_cu_n resets the issue stage, load-store unit and L1 port too.
       iss_ready and lsu_ready hold the senders off.
     - Bench run cu_reset
   * - R6
     - Commands and the base were not ordered against a running command. A
       back-to-back switch wrote the rest of save A into area B.
     - S
     - Packets run in arrival order, one at a time. The base is latched at a
       command's start. A refused command gets an error event. STATUS
       recovers the state after a front-end reset.
     - Bench run commands
   * - R7
     - With a registered ready the replay port duplicated a replay or ran at
       one every two cycles.
     - S
     - The replay port is credit-based.
     - Bench run replay
   * - R8
     - A 12 um staging channel could not hold its cells and hold buffers.
     - S
     - Staging channels of at least 24 um, port registers at the channel
       mouths, shared write-data flops a record pair, hold cells budgeted.
       The channels are 40 um, since a pair's port, write-data and holding
       flops take about 1,000 um2.
     - Trial placements of runs 03 to 07; run 07 fills the staging channels
       to 55% and 57% with the rf\_ registers in them
   * - R9
     - Long-axis wiring overflowed the spine with the staging banks at the
       west end.
     - S
     - Staging pairs in the north centre above the L1 mux and the mem\_ pins.
     - Global routes of runs 03, 04 and 06 to 08 and the long-axis cut
       reports; run 07 overflowed by 162,666 between x = 160 and 320 um;
       with the register copies and channel pins of run 08 the overflow
       of two passes on the placement halved, and 28,201 are left after
       the tree and eight passes, most between x = 140 and 180 um; with
       the M6 straps cut over the banks (run 09) 15,346 are left, over the
       inner west record bank and at x = 200 to 240 um; with the staging
       row 41.904 um east of the centre, 50 um staging channels and a
       north keep-out in global placement (run 10) 1,110 are left, most on
       M6 at x = 240 to 340 um; thirty passes leave 524, and run 11's tree
       1,269 after eight; run 12's (scan chains by clock leaf) 1,284, and
       1,395 after repair and a second route, with 125,161 violations
       after one detailed-route pass; run 13's (make from a clean
       checkout) 1,281, 1,336 after repair and a second route, and
       133,166 violations after one pass; run 14's 1,281, 1,627 after
       repair by sizing and a second route, and 141,940 violations after
       one pass, 86% of them between x = 160 and 360 um. On run 13's tree
       each bank of staging pair 1 sends 512 of its read-data loads more
       than 50 um west, to the multiplexers that choose between the pairs
       for the held line's copies and for mem\_req\_data, which stand
       beside pair 0 (x = 150 to 250 um); pair 0 sends 10 to 30 so
       (scripts/analysis/stage_read_sinks.tcl) (open)
   * - R10
     - A west-fed clock trunk spread port-register arrivals by 200 ps.
     - S
     - Unbranched run to the block centre, balanced tree from there, unit
       clock gates at equal depth.
     - Clock trees of runs 05 to 08; in run 07 the port registers lay
       within 50.7 ps (SS) and 41.7 ps (FF) of the mean, in run 08 within
       73.9 and 61.1 ps, and 52.4 and 52.6 ps on run 08's placement with
       gate clones split by strips of x, in run 09 (fitted wire
       capacitance, macros beside the clock gates) 64.0 and 70.7 ps, in
       run 10 70.6 and 62.3 ps after the tree and 104.9 and 94.9 ps at
       sign-off; in run 11, with the latency balance on estimates scaled
       to the routes, 76.5 and 62.0 ps after the tree, the late end of the
       ungated tree the widest; in run 12 76.2 and 61.8 ps after the tree
       and 120.5 ps (SS) at sign-off, 1,416 registers over; in run 13
       76.2 and 61.8 ps after the tree and 108.7 ps (SS) at sign-off,
       872 over, with an rf_rd_data register clocked 146 ps after the
       mean at FF on the routed database, so that the hold delay of its
       input misses setup at SS by up to 223.7 ps. The rf_rd_data
       registers stood 0.8 ps after the mean on average after run 13's
       tree, 47.1 ps on the global route and 41.8 ps at sign-off (118.0
       ps at most): the gate of pair 1's rf data took its clock over a
       118 um wire from a leaf buffer at the centre, one of 29 clock nets
       with a load over 60 um from the driver (probes
       register_arrivals.tcl, arrival_shift.py and clock_wire_reach.tcl
       in scripts/analysis).
       With every clock wire over 50 um buffered before the balance (run
       15) the port registers lay within 36.1 ps (SS) and 27.1 ps (FF)
       after the tree, and up to 98.5 ps on the global route (78.9 ps
       without). Run 14 (the layout of record, without the step): 110.2
       ps at SS at sign-off, 1,625 of 4,635 over; against 46.9 ps (open)
   * - R11
     - A synchronous reset behind a closed clock gate leaves the state
       random.
     - M
     - Every gate enable is forced on in reset.
     - Four-state reset simulation (reset_x, on the synthesized netlist)
   * - R12
     - Scan stitching could make a synchroniser's first stage feed another
       chain flop.
     - M
     - Stage 1 feeds stage 2 on the chain, and no chain ends on a first
       stage.
     - Floorplan and scan check of runs 04 and 07 (18 first stages
       followed on their chains); the crossings check after layout passes
       on run 10 and on runs 12 to 14, whose chains are stitched again by
       clock leaf with each synchroniser's stages kept in order
   * - R13
     - The 620 ps figure after a macro left out OCV.
     - M
     - The figure is about 590 ps, and macro-path figures are estimates.
     - Block Specification 6.2
   * - R14
     - M6 and M8 both run horizontally, and a feed over every strap shows
       little drop.
     - M
     - Via stacks of eight rows join M5 to M8 in the gap between M6
       pairs, so M7 holds only their pads. Each bump is modelled as its
       pad area on M9, over three M9 straps a bump column (run 09).
     - IR-drop run with stated sources (open); DRC of the grid alone with
       the platform deck's M4 to V9 rules, clean on the bounded stacks
   * - R15
     - A packet accepted in the clk_fe cycles after rst_cu_n falls is lost.
     - M
     - Replaced by S5.
     - Bench run pkt_reset
   * - R16
     - The engine's share of the credit loop was not stated.
     - M
     - MEM_CREDITS covers an L1 credit return of 26 cycles.
     - Bench run workload, L1 model at 26 cycles
   * - R17
     - At 448 or 576 entries one record bank has no partner.
     - M
     - The unpaired bank is read in the background.
     - Block Specification 6.1 (SB_ENTRIES is 512, so no bank is unpaired)
   * - R18
     - Low halves returned back to back stall the register-file writer.
     - M
     - Response writes take priority, and the writer reads whichever pair is
       free into a holding register.
     - Bench run restore_order
   * - S1
     - Sixty-four returns at four a cycle need 32 completion cycles at two a
       cycle, so completions arrive after the cut and restored warps hang.
     - S
     - The cut also waits for iss_cmpl_idle, which the issue stage holds low
       while a completion of an applied return is unreported.
     - Bench run completion_burst
   * - S2
     - A load outstanding at the freeze is replayed after a younger store of
       its warp to the same word has completed, and reads the new value.
     - S
     - The load-store unit holds a store behind older loads to the same
       words, cancels a held store at the stop, and the slot is issued again
       after the restore (Interface Specification 8, item 3).
     - Bench run ordering
   * - S3
     - A load spanning two lines completes after the first replay, before
       the second line returns.
     - S
     - The load-store unit counts replayed loads by warp and register
       (Interface Specification 8, item 4).
     - Bench run ordering
   * - S4
     - A preempt queued behind a restore takes the old iss_stop_ack as its
       own.
     - S
     - Four-phase handshake. A restore ends only once iss_stop_ack is seen
       low, and iss_stop_req rises only while it is low.
     - Message protocol model; bench run ordering
   * - S5
     - The packet port accepts packets while the clk_cu logic is in reset.
     - M
     - The clk_cu logic enters reset only after pkt_in_ready has been low for
       two clk_fe cycles.
     - Bench run pkt_reset
   * - S6
     - Eight replay credits sustain only 0.67 replays a cycle with a 6-cycle
       credit return.
     - M
     - LSU_RPL_CREDITS is 16, and the load-store unit returns a credit
       within 10 cycles.
     - Bench run replay

2 Findings on the first full pass
=================================

The layout of record of the first full pass (run 14) and its documents were
read again against the requirements, with no flow run for the reading.
Findings C1 to C9 are listed in the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 4 30 28

   * - ID
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - C1
     - The logic crowds the centre. Run 14's placement filled the columns
       between x = 200 and 400 um to 46% to 50% of their rows and the
       column from 50 to 100 um to 2.1%, since every wide bus entered
       within the middle 200 um (2,048 rf\_ data pins over x = 205 to
       372 um, 1,663 lsu\_ and mem\_ pins over 173 to 321 um). Its global
       route overflowed by 1,627 after repair and 86% of its 141,940
       detailed-route violations lay between x = 160 and 360 um.
     - S
     - Datapath slices by L1 bit range (Sukkur-PRE Floorplan, section 10):
       each slice holds its staging channel, two record channels, its L1
       gap and the rf\_ and mem\_ data pins of its bits.
     - Run 16's placement: at most 47.9% of a 50 um column's rows and 2,801
       nets across the busiest cut (4,092 on run 14); a global route on the
       placement overflowing by 2 (column_area.tcl, nets_across.tcl,
       congestion stage). Routed layout: open
   * - C2
     - The staging banks were paired by register-file half, so every
       512-bit choice between the pairs (the held line, mem_req_data) took
       one input from about 117 um away; run 13's probe found 512
       read-data loads over 50 um from each bank of pair 1.
     - S
     - Bank b of both staging pairs faces across channel b, and bank b of
       record pairs 2g and 2g+1 across record channel (g, b). A record
       pair's save line is already its two banks side by side, so the
       save-area layout and the Interface Specification stay as they are.
       RTL: per-bank staging controls, write data per record channel,
       address per record bank (Block Specification, section 6.3).
     - Bench 15 of 15 on the changed RTL (save_cycles 4,540, as before);
       cut_estimate.py; run 16's placement and global route
   * - C3
     - Clock nets routed from M4 up with the default rule, through the
       most crowded layer of the centre. Port registers were 36.1 ps from
       the mean after run 15's tree, 98.5 ps on its global route and
       110.2 ps at run 14's sign-off, against 46.9 ps.
     - S
     - The crowding was the cause. On the slices the clock routes from M4
       up with the default rule, and a late clock gate moves up the tree
       as a late macro buffer does (commit 5c77b84), one level at a time
       and timed after each move (commit 93467a6). M5 to M7 with double
       width and spacing on all 1,744 clock nets made the global router
       drop the rule net by net and start its passes again (run 16's
       trial, stopped). No balance on global-route parasitics was built.
     - Run 16: port registers within 16.2 ps of the mean after the tree
       and 35.3 ps on the global route; run 17 (make, estimated lift):
       54.2 ps after the tree, and on the global route every functional
       port register within 39.3 ps and two scan-chain ends at 67.2 and
       67.3 ps, under the record write-data gate of channel (0, 0), which
       its lift made later; run 17h (timed lift, on run 17's placement):
       48.9 ps after the tree and every port register within 33.0 ps on
       the global route (register_arrivals.tcl). Run 19 (make, timed
       lift): 59.6 ps after the tree, one port register 50.7 ps after the
       mean on the global route, and at sign-off 36.3 ps (SS), 28.2 ps (TT)
       and 25.4 ps (FF), none over 46.9 ps (runs/19_mouth_keepout.rst):
       the window is met. Clock-pin slew at TT: 18 pins over 60 ps, worst
       69.9 ps, open
   * - C4
     - Hold cells drive the port wires. Run 14's worst setup path
       (rf_rd_data[923]) passes three HB4xp67 cells, one of which drives
       23.6 fF at 549 ps of slew and 356 ps of delay at SS.
     - S
     - The hold delay that each endpoint group needs is derived in the
       Sukkur-PRE Constraints and Technology Set-up, section 3.1, and
       compared with run 14's hold cells by group (hold_cells.tcl). In the
       slices the port registers stand at their pins.
     - Run 14: 9,129 hold cells, 3,710 at input-port registers, 3,086 at
       macro inputs, 1,102 at scan inputs. Run 19 (routed slices): 5,368
       hold buffers in the tree stage and 85 at global route; at sign-off
       no cell over its capacitance limit (worst 11.5 fF against 23.0 fF
       at SS), setup met (+23.6 ps), hold -5.5 ps at FF on 6 scan_in
       paths; the hold cells were not counted by group on run 19. Open
       for hold
   * - C5
     - Detailed routing has never run to its end: one pass on runs 09 to
       14 (49 minutes at 41.7 GB on 12 threads), on global routes that
       overflowed.
     - S
     - The router runs to its own pass limit (drt_iterations 64) now that
       the global route has no overflow, and global placement keeps the
       south mouth of staging channel 0 at most 35% dense (place_keepouts;
       Sukkur-PRE Floorplan, section 10.1).
     - Run 16: 56,480 violations after the first pass, 4,999 after the
       fourth and 915 after the tenth, in 3 hours 10 minutes at 12 threads
       and 37.5 GB, stopped before its end; most lie at the mouth of
       staging channel 0 and in the south centre, on M2 to M4. Run 17
       (make): 62,026 after the first pass, 603 after the tenth and 279
       after the fourteenth, 487 of the tenth pass's markers in one 25 um
       square at the mouth of staging channel 0, where cells fill 53.3% of
       the area; not ended at the landing. Run 19 (make, the placer kept
       to 35% in that mouth, where the record and staging rows both end
       at x = 171.08 um and every flow from channel 0 to the centre turns
       below M6): no global-route overflow, 58,513 violations after the
       first pass, 61 after the tenth, none after the thirtieth, in 2 hours
       7.5 minutes at 12 threads and 39.5 GB (runs/19_mouth_keepout.rst).
       Closed for the detailed route; LVS and DRC in run 19's sign-off
   * - C6
     - Starting utilization 47.79% after the RTL changes since the freeze.
     - M
     - The second response copy is withdrawn (512 flops), since both copies
       stand in one slice. The other copies stay: their destinations are
       still apart (state and slots in the centre, records in the slices).
     - Run 16b's floorplan check: 47.44% at the start, within the own
       check's half point; run 19 (routed): utilization_slvt PASS, 47.44%
       at the start, 52.43% final, SLVT 2.01%. The 0.44 points over 47%
       stay, with their cause (the copies above). Closed
   * - C7
     - RC correlation fitted to run 08 and measured on routes with tens of
       thousands of shorts.
     - M
     - To be fitted on a converged route of the slices and judged on
       another run.
     - Run 19, the first converged route, still on run 08's fit: 45.0%
       (M6) to 67.1% (M4) of nets over 20 um within 10%, median error
       +3.5% to +11.1% (scripts/checks rc_correlation). No second
       converged run to judge a fit on yet. Open
   * - C8
     - Two mutant survivors argued unobservable from the RTL alone.
     - M
     - The refused PREEMPT that latches the base (mutant 101 of the draw on
       commit 6f82153) is proved equal at the ports with mem_req_addr
       compared while mem_req_valid is high, by abc pdr with aigsmt z3
       (``make mutant-proofs``). The staging write enables stuck at 1
       (mutants 11 and 106) are not equal at the ports: a k-induction on
       smtbmc with z3 proves that outside a reset the engine never reads a
       staging word twice without writing it and takes a bank's read data
       only in the cycle after the read, but a rst_cu_n in a save loads the
       mutant's stale read data into rf_wr_data with rf_wr_en low (the abort
       and cu_reset runs, 5,319 and 5,171 cycles). The Interface
       Specification gives rf_wr_data no value while rf_wr_en is low, so no
       test can check it, and both stay listed.
     - Sukkur-PRE Verification Plan, section 8; mutants 11 and 106 open
   * - C9
     - CI took 31 to 49 minutes against the 20-minute aim, most of it
       global placement and the repairs after it.
     - M
     - CI ends at global placement and the scan stitching; its early
       sign-off reads that database and its flow and floorplan checks a
       copy legalised without repair. Timing-driven global placement stays:
       without it global placement took 164 s against 1,604 s, but setup at
       SS after the placement repairs was -78.6 ps against +41.7 ps (runs
       16c and 16b on one netlist).
     - CI on commit 26e35cf with the change: 2,620 s, 1,696 s of it global
       placement beside another placement; the 20-minute aim is missed

3 Findings on the datapath slices
=================================

The slice proposal (Sukkur-PRE Floorplan, sections 2 to 4 and 10, the RTL
rows of the Block Specification, section 6.3, and the estimator) was
reviewed by a reader who had no part in it and worked only from the
requirements and the specification. Findings D1 to D11 are listed in the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 4 30 28

   * - ID
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - D1
     - The estimator's peak (2,144 nets at x = 150 to 200 um, 39% of the
       tracks) is a lower bound, and run 14's placed counts were 2.3 to 2.9
       times its model, which read so would exceed the tracks.
     - S
     - Placement and a global route of the slices before the plan is
       adopted.
     - Run 16: 1,731 to 2,801 nets across x = 150 to 300 um (27% to 48% of
       the tracks), a global route on the placement overflowing by 2
   * - D2
     - Both copies of the response register stand in one slice and feed
       one channel: 512 flops that serve nothing.
     - M
     - One response register.
     - Synthesis of commit 6f82153 (512 response flops); bench 15 of 15
   * - D3
     - The slot and warp-state save lines go to the group 1 line register
       in the inner record channel and come back to the read register,
       448 nets a slice for the detour.
     - M
     - None. The global route on run 16's placement has the tracks
       (overflow 2), and moving the choice into the read register would
       hold the assembly registers one stage longer.
     - Run 16 global route on the placement
   * - D4
     - The estimator places each region at a point, so the 4.5% at
       x = 250 um is an artifact, and it misses the outstanding bits of the
       replay scan and the second response copy.
     - M
     - The placed counts (nets_across.tcl) are the figures of record; the
       estimator's table stays as the estimate made before layout.
     - Run 16 cut counts (Sukkur-PRE Floorplan, section 10)
   * - D5
     - A staging channel holds 2,320 flops with the held line, about
       1,127 um2, 87% of its rows at 0.60.
     - M
     - None needed: the channels filled to 51% to 55% on run 16.
     - Run 16 channel report
   * - D6
     - Synthesis merges registers with equal inputs, and the keep attribute
       did not stop it for the per-bank staging address (an unpacked array
       in a generate loop).
     - M
     - The staging address copies are one packed register, which synthesis
       keeps (12 flops a pair). Of the reset copies, the seven unit copies
       are merged into one in the netlist and the eight slice copies kept:
       listed as a weakness.
     - Netlist of commit 6f82153
   * - D7
     - About 167 iss\_ pins stood over the slot banks.
     - M
     - The issue-stage pins take the gap east of the warp-state bank and
       the slot channel, none over a bank, and the floorplan check fails a
       north or south pin over a bank.
     - Floorplan check on run 16 (fails, 423 pins over the slot bank) and
       its self-test case pin_over_bank
   * - D8
     - About 28 M4 scan pins face the M1 to M4 obstruction of the west
       record bank, 1.08 um away.
     - M
     - Scan ports on M6.
     - Floorplan of commit 6f82153
   * - D9
     - The floorplan check's rules (each pair facing, staging over the
       centre, slot banks east) contradict the slices.
     - M
     - The check and Sukkur-PRE Floorplan, section 8, give the rules by
       slice.
     - Floorplan check on run 16 (macros pass)
   * - D10
     - Stale text in the Microarchitecture, the Floorplan and the Interface
       Specification.
     - M
     - Updated with the slices.
     - Documents of this change
   * - D11
     - Text errors in the proposal (pin count, bank names, the L1 gap "below
       the channel", pin shares quoted for 40 um).
     - M
     - Corrected.
     - Sukkur-PRE Floorplan, sections 2 to 4
