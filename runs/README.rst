.. ----------------------------------------------------------------------------
.. README.rst : table of Sukkur-PRE runs
.. ----------------------------------------------------------------------------

===============
Sukkur-PRE Runs
===============

Each run that decided something has a record in this folder. The table
lists every such run in order. Slack figures are at the slow corner (SS) in
mode func unless a record says otherwise, and every figure through a macro
is an estimate, since the macros have only a typical timing view.

The records name the flow scripts by their paths at the time of the run.
Every record up to run 15 was written before the flow was split into its
library (flow/lib/) and the block's own folder (flow/sukkur_pre/), so
flow/cts.tcl there is now flow/sukkur_pre/cts.tcl and flow/route.tcl is
flow/lib/route.tcl. The Sukkur-PRE Clock Tree, Routing and Views, section
9, lists the files of each folder.

.. list-table::
   :header-rows: 1
   :widths: 6 18 16 10 10 10 12 8 10

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - First synthesis, default ABC script
     - synthesis
     - -130 (ideal)
     - n/a
     - -21 (ideal)
     - n/a
     - n/a
     - 26,306
   * - 02
     - Synthesis mapped for delay
     - synthesis
     - 0 (ideal)
     - 0
     - not read
     - n/a
     - n/a
     - 26,413
   * - 03
     - First trial placement, outline 478 x 120 um
     - global route
     - -690 (placer estimate)
     - not read
     - not read
     - 236,223
     - not run
     - 26,413 before placement

   * - 04
     - Trial placement with one line bus a half
     - detailed placement
     - -609.2
     - -349.8
     - -5.3 (ideal)
     - 206,610
     - not run
     - 28,369 before placement

   * - 05
     - Clock-tree trials A to C on run 04
     - clock tree, stopped before repair
     - -1040 (C, before repair)
     - not read
     - -96 (C, FF)
     - not run
     - not run
     - as run 04

   * - 06
     - rf\_ pins over the channels, density 0.45, trial backend (RTL of run 04)
     - global route; detailed route stopped
     - -313.2 (clock tree)
     - -202.8
     - -9.2 (FF)
     - 247,153
     - not run
     - 32,044 after the tree
   * - 07
     - Frozen RTL, 40 um staging channels, timing-driven placement
     - one detailed-route pass, 408,848 violations, not written
     - -52.4 placed, -2.7 clock tree
     - -0.06 placed
     - 8.3 (FF, clock tree)
     - 162,666
     - not run
     - 31,555 after the tree
   * - 08
     - Response and held-line copies, rf\_ pins over the channels,
       layer adjustments; whole sign-off run
     - one detailed-route pass, 207,856 violations, fill, GDS, sign-off
     - +30.2 placed, -1.6 clock tree, -525.1 sign-off
     - -590.9 sign-off
     - -139.4 (FF, sign-off)
     - 28,201
     - 207,856 (router)
     - 32,128 after the tree
   * - 09
     - M6 straps cut over the banks, three M9 straps a bump column, flow
       constraints with scan_en free, fitted capacitance, macro clocks
       beside the clock gates; whole sign-off run
     - one detailed-route pass, 171,632 violations; ECO stopped in its
       router; fill, GDS, sign-off
     - -15.9 placed, -96.4 clock tree, -310.6 global route, -350.0
       sign-off
     - -274.6 sign-off
     - -58.7 (FF, sign-off)
     - 15,346
     - 171,632 (router)
     - 32,813 after the tree
   * - 10
     - Staging row 41.904 um east of the centre, 50 um staging channels,
       north keep-out in global placement; whole sign-off run
     - one detailed-route pass, 108,980 violations; fill, GDS, sign-off
     - -59.4 placed, -125.5 clock tree, -390.6 global route, -384.4
       sign-off
     - -245.7 sign-off
     - -58.7 (FF, sign-off)
     - 1,110
     - 108,980 (router)
     - 32,796 after the tree
   * - 11
     - Latency balance of the tree by the STA's arrivals, estimates scaled
       by 1.2 from the tree on, repair at global route on an overflowing
       route (run 10's placement)
     - global route with repair in a session of its own and a second
       route; no detailed route
     - -194.5 clock tree (scaled estimates), -342.5 global route, -135.3
       after setup repair, -246.5 after the second route
     - -41.4 after the second route
     - -53.8 (FF, after the second route)
     - 1,373 after the second route
     - n/a
     - see record
   * - 12
     - Scan chains stitched again by clock leaf after the tree (run 10's
       placement); the stitching moved port buffers with functional loads
     - one detailed-route pass, sign-off without ECO; ECO repaired but its
       incremental route did not end
     - -193.9 clock tree (scaled estimates), -235.2 global route, -218.5
       after repair and the second route, -232.7 sign-off
     - -36.5 sign-off
     - -64.1 (FF, sign-off)
     - 1,395 after the second route
     - 125,161 (router)
     - see record
   * - 13
     - Every stage by make from a clean checkout, with the corrected
       stitching; the ECO's swaps took 3,564 nets' wires away
     - whole sign-off in both modes; the corrected ECO on the same route
       with sign-off of parasitics, LVS and slack
     - -185.5 clock tree (scaled estimates), -291.4 global route, -274.2
       after repair and the second route, -152.2 sign-off (3,564 nets
       without wires), -223.7 sign-off with the corrected ECO
     - -46.3 sign-off (corrected ECO)
     - -38.2 (FF, sign-off, corrected ECO)
     - 1,336 after the second route
     - 133,166 (router)
     - see record
   * - 14
     - Make from a clean checkout with repair at global route by sizing
       and the ECO's swaps written in a session of its own; layout of
       record
     - whole sign-off in both modes (audit again alone)
     - -185.5 clock tree (scaled estimates), -291.4 global route, -324.4
       after repair and the second route, -317.9 before and after the ECO
       (OpenRCX), -318.4 sign-off
     - -51.6 sign-off
     - -39.1 (FF, sign-off)
     - 1,627 after the second route
     - 141,940 (router)
     - 13,125 cells
   * - 15
     - Clock wires over 50 um buffered before the latency balance (run
       14's placement, outside make)
     - ECO, finish, GDS; sign-off of parasitics, LVS, slack and
       electrical (clocks stopped unfinished)
     - -184.5 clock tree (scaled estimates), -239.6 global route, -227.3
       after repair and the second route, -251.1 after the ECO (OpenRCX),
       -251.2 sign-off
     - -22.1 sign-off
     - -43.1 (FF, sign-off)
     - 1,345 after the second route
     - 124,174 (router)
     - see record
   * - 16
     - Datapath slices by L1 bit range, first form of the RTL change
       (outside make)
     - detailed route, stopped at the landing (see record)
     - -10.2 placement, -50.0 clock tree, -20.4 global route, -14.4 after
       repair and the second route
     - -0.03 after the second route
     - -0.0 (FF, after the second route)
     - 2 on the placement, 12 after the tree, 5 after the second route
     - 915 after ten passes (router), stopped at the landing
     - 32,104 after the repair at global route
   * - 16b
     - The slices with the RTL and pins of commit 6f82153 (outside make)
     - repair at global route (stopped)
     - +41.7 placement, -87.3 clock tree, -82.0 global route
     - -0.92 global route
     - -8.7 (FF, global route)
     - 11 after the tree
     - not routed
     - see record
   * - 16c
     - Run 16b's floorplan, global placement not driven by timing
     - placement
     - -78.6 placement
     - not read
     - not read
     - not run
     - not routed
     - see record
   * - 16d
     - Run 16b's placement, late clock gates lifted in the tree
     - repair at global route and second route
     - -87.3 clock tree, -3.7 global route, -25.0 after repair and the
       second route
     - -0.13 after the second route
     - -8.7 (FF, after the second route)
     - 9 after the tree
     - not routed
     - see record
   * - 16e
     - Run 16d's tree, global-route derating 0.45, 0.35, 0.25 on M2 to M4
     - global route
     - -200.6 global route
     - -17.4 global route
     - -56.4 (FF, global route)
     - 216
     - not routed
     - see record
   * - 17
     - ``make signoff`` from a clean clone on the slices (5e80163, brought
       to 25e4768 before the global route)
     - detailed route, pass 14 at the landing (see record)
     - -25.9 placement, -87.3 clock tree, -3.7 global route, +21.2 after
       repair and the incremental reroute
     - 0 after repair
     - +10.0 (FF, after repair)
     - 9 after the tree
     - 279 after 14 passes (router), not ended at the landing
     - see record
   * - 17g
     - Run 16d's route, repair with an incremental reroute (outside make)
     - repair at global route
     - +21.2 after repair
     - 0 after repair
     - +10.0 (FF, after repair)
     - 9 (first route)
     - not routed
     - see run 17's record
   * - 17h
     - Run 17's placement, tree lift timed at each level (outside make)
     - repair at global route
     - -86.9 clock tree, -3.4 global route, +10.2 after repair
     - 0 after repair
     - +9.9 (FF, after repair)
     - 13 after the tree
     - not routed
     - see run 17's record
   * - 18
     - make from a clean clone of ce59809 (timed lift, shift constraints)
       through the repair at global route, then its detailed route
     - detailed route, stopped in pass 6
     - -25.9 placement, -86.9 clock tree, -3.4 global route, +10.2 after
       repair
     - 0 after repair
     - +9.9 (FF, after repair)
     - 13 after the tree
     - 1,826 after 6 passes (router), stopped
     - see record
   * - 19a
     - Run 18's tree, global router kept off M2 and M3 and off the mouth of
       staging channel 0 (outside make)
     - global route
     - -161.1 global route
     - -8.0 global route
     - -66.0 (FF, global route)
     - 1,824 after the tree
     - not routed
     - see run 19's record
   * - 19
     - make from a clean clone of 3277cf4, brought to 9a4d808 before the
       placement stage: the placer kept out of the mouth of staging
       channel 0
     - sign-off (``--record``): SIGNOFF FAIL, 22 checks pass; layout of
       record
     - +18.1 placement, -52.5 clock tree, -7.6 global route, +2.4 after
       repair, +23.6 sign-off
     - 0 at sign-off
     - -5.5 (FF, sign-off), -1.8 (TT)
     - 0 after the tree
     - 0 after 30 passes (router); sign-off routing, LVS and DRC clean
     - see record
   * - 20
     - make from a clean clone of fd2724a, brought to 897f986 before the
       detailed route: command FIFO kept under rst_fe_n, hold repair
       without the HB cells (15,122 BUFx2 after the tree)
     - four detailed-route passes, 35,442 violations, stopped
     - +13.0 placement, -133.1 clock tree, -121.2 after repair at global
       route
     - not read
     - +10.0 (FF, global route)
     - 15 after the tree
     - 35,442 (router, pass 3)
     - 54% utilization after the tree
   * - 20a
     - Run 20's placement, tree stage alone with the lift bounded by clock
       pin slew (outside make)
     - global route and its repair
     - -88.5 clock tree
     - not read
     - not read
     - 23 before repair, 0 after
     - not routed
     - see run 20's record
   * - 21
     - make from a clean clone of 2b07eca, brought to 14ca824 for the
       tree: input-port registers clocked 25 ps ahead of the mean, hold
       repair without the HB cells (12,004 BUFx2 after the tree)
     - detailed route, 636 violations after fifteen passes, not ended
     - -75.5 clock tree, -9.1 after repair at global route
     - -0.009 after repair at global route
     - +8.4 (FF, global route)
     - 0 after the tree
     - 636 (router, pass 14)
     - 53% utilization after the tree
   * - 22a
     - make from a clean clone of 76d3e85: global placement keeps the
       block centre at most 25% dense
     - first detailed-route pass, 92,403 violations, stopped
     - +5.0 placement, -154.3 clock tree, -47.0 after repair at global
       route
     - -0.052 after repair at global route
     - +9.5 (FF, global route)
     - 35 before repair (after the tree)
     - 92,403 (router, pass 0)
     - 54% utilization after the tree
   * - 22
     - run 22a's placement, tree stage of 84d605a (late gates try the
       nearest earlier tree nets), make from the detailed route on
     - detailed route, 1 violation after 51 passes, not ended when
       recorded
     - -157.4 clock tree, -45.7 after repair at global route
     - -0.046 after repair at global route
     - +9.6 (FF, global route)
     - 2 before repair, 0 after
     - 1 (router, pass 50)
     - 54% utilization after the tree
   * - 23
     - run 22's build from the detailed route on, make at 33ac21f: route
       bound at 40 passes, port-window chains and hold repair in the ECO
     - ECO's detailed route, 10,143 violations after 12 passes, stopped
     - -23.5 route (OpenRCX), +15.3 after the ECO's swaps
     - 0 after the ECO's swaps
     - +5.0 (FF, ECO estimate before its route)
     - 0 in the ECO's incremental global route
     - 1 (router, pass 40); 10,143 (ECO route, pass 11)
     - 54% utilization after the tree
   * - 24
     - run 23's clone, make from the global route on at fd4dba9 (a78ee1f
       from the ECO on): port window at global route, before hold repair
     - detailed route, 56,830 violations after four passes
     - -45.7 after repair at global route
     - -0.054 after repair at global route
     - +2.6 (FF, global route)
     - 0 after repair (13,601 nets rerouted)
     - 56,830 (router, pass 3)
     - 54% utilization after repair
   * - 25
     - make from an empty build folder at 322fa56: current RTL, hold-swap
       ECO
     - ECO, started at the end of the session
     - -45.7 after repair at global route
     - -0.046 after repair at global route
     - +9.6 (FF, global route)
     - 0 after repair (2 before)
     - 1 (router, pass 40)
     - not read
   * - 26
     - make from an empty build folder at 49171eb: current RTL, the ECO's
       route in sessions of its own
     - ECO route, fifth pass of its first attempt when the session's work
       landed
     - -45.7 after repair at global route
     - -0.046 after repair at global route
     - +9.6 (FF, global route)
     - 0 after repair (2 before)
     - 1 (router, pass 40); 161 (ECO route, pass 3)
     - not read

Run records: `26, the ECO's route in sessions of its own <26_eco_route_sessions.rst>`_,
`25, the current RTL from a clean checkout <25_hold_swap_eco.rst>`_,
`24, port window at global route <24_grt_port_window.rst>`_,
`23, route bound and port-window ECO <23_port_window_eco.rst>`_,
`22, centre keep-out and nearby tree nets <22_centre_keepout.rst>`_,
`21, input-port registers ahead of the mean <21_input_port_lead.rst>`_,
`20, hold repair without the delay cells <20_hold_without_delay_cells.rst>`_,
`19, the south mouth of staging channel 0 <19_mouth_keepout.rst>`_,
`18, make with the timed lift and shift constraints <18_make_timed_lift.rst>`_,
`17, make signoff on the datapath slices <17_make_signoff_slices.rst>`_,
`16, datapath slices by L1 bit range <16_datapath_slices.rst>`_,
`15, clock wires buffered before the balance <15_clock_wire_reach.rst>`_,
`14, make from a clean checkout with the corrected ECO <14_make_corrected_eco.rst>`_,
`14, hand-off views read back <14_views_readback.rst>`_,
`13, every stage by make from a clean checkout <13_make_from_clean_checkout.rst>`_,
`12, scan chains stitched by clock leaf <12_scan_by_clock_leaf.rst>`_,
`11, tree latency balance and repair at global route <11_latency_balance_grt_repair.rst>`_,
`10, staging row shifted east <10_staging_shift_route.rst>`_,
`09, grid cut over the banks and second route <09_grid_hookup_route.rst>`_,
`08, register copies and first route <08_copies_pins_route.rst>`_,
`07, frozen RTL <07_frozen_rtl_placement.rst>`_,
`06, pins and density trial <06_pins_density_trial.rst>`_,
`05, clock-tree trials <05_clock_tree_trials.rst>`_,
`04, trial placement with line buses <04_second_placement.rst>`_,
`01 and 02, first synthesis <01_first_synthesis.rst>`_,
`03, first trial placement <03_first_placement.rst>`_.
