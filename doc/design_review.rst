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
