# ----------------------------------------------------------------------------
# settings.tcl : Sukkur-PRE layout settings by stage
# ----------------------------------------------------------------------------
set design_name        sukkur_pre
set threads            8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization        0.47
set aspect_ratio       4.0

# Core outline, fixed at RTL freeze (commit 4580876) from the utilization
# and aspect ratio above. Later netlists are placed in it unchanged.
set frozen_core        {492.210 123.120}
set core_margin        1.08
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054

# Macros by master and hierarchy
set record_master      fakeram7_64x256
set record_scope       *scoreboard*
set staging_master     fakeram7_64x256
set staging_scope      *streamer*
set slot_low_master    fakeram_256x64
set slot_high_master   fakeram7_256x32
set warp_master        fakeram7_128x64
set record_banks       8
set staging_banks      4

# Channels between the pin faces of a facing pair. A staging channel holds
# its pair's 2,048 port, write-data and holding flops, their multiplexers
# and the hold cells of its macro inputs, about 1,000 um2, at the placement
# density of 0.60. At 40 um part of the west pair's datapath was placed west
# of its first bank and crossed it on M6 (run 10's trials); 50 um leaves the
# cells room in the channel.
set staging_channel    50.0
if {[info exists ::env(STAGING_CHANNEL)]} {
    set staging_channel $::env(STAGING_CHANNEL)
}
set record_channel     18.5
set slot_channel       18.5

# L1 gap of each datapath slice, between its two record channels and under
# its staging channel. It takes the slice's 512 mem_ data pins on M5 and M7
# (30% and 40% of the tracks over 41 um) and their registers.
set l1_gap             45.0

# Macro halo, both as the row cut and the power-grid halo.
set macro_halo         2.0

# Rows shorter than this beside a macro receive no tap, so every channel and
# end strip must be at least this wide plus both halos.
set tap_row_min        14.0

# Pins. The rf_ data pins of a staging pair stand over its channel only, on
# three layers, so that none turns over a bank on M6 (run 07's global route).
# 342 pins a layer use 31% of the M3 tracks and 55% of the M7 tracks there.
set rf_pin_reach       0.0
set rf_layers          {M3 M5 M7}
set north_layers       {M5 M7}
set south_layers       {M5 M7}
set west_layers        {M4 M6}
set pin_length         0.240

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.540
set m5_width           0.120
set m5_pitch           5.400
set m5_offset          0.300
set m6_width           0.288
set m6_pitch           5.400
set m6_offset          0.513
set m8_width           1.600
set m8_pitch           10.800
set m8_offset          {VDD 2.749 VSS 8.149}
set m9_width           1.800
set m9_pitch           50.000
set m9_offset          {VDD 11.700 VSS 36.700}
set m9_bundle          {-6.0 0.0 6.0}
set stack_cut_pitch    0.078
set v8_cut_pitch       0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A trial at 0.70 on run 08's grid database halved the overflow of the
# placement's west strip, but after the tree and eight global passes it
# overflowed by 52,227 against 28,201 at 0.60, with a new hot spot at the
# east staging channel, and setup at SS after the tree fell to -74.2 ps.
set place_density      0.60
if {[info exists ::env(PLACE_DENSITY)]} {
    set place_density $::env(PLACE_DENSITY)
}
set place_pad          1

# Partial placement blockages of global placement: box in um (x0 y0 x1 y1)
# and the most cell density that the placer leaves in it, in percent. The
# legaliser and the later stages see none of them (place.tcl).
#
# The south mouth of staging channel 0, where the record row (to y = 47.88
# um) and the staging row (from y = 77.38 um) both end at x = 171.08 um, is
# the only passage below M6 between the channel and the centre: the flows
# from the channel and the west record banks to the centre turn there. On
# run 17's detailed route 487 of the 603 violations after the tenth pass lay
# in x = 150 to 175, y = 50 to 75 um, most in x = 162.5 to 175 (end-of-line
# keep-out and shorts on M2 to M4), where the cells filled 53.3% of the
# area, and on run 18's global route 371 M2, 422 M4 and 289 M6 guides
# crossed x = 170 um in that band, 49%, 69% and 63% of the tracks. Keeping
# the global router off M2 to M4 there instead, or off M2 and M3 across the
# block (adjustments 0.45 and 0.30), overflowed by 1,824 at x = 160 to 180
# um on run 18's tree (run 19a). The cells leave the passage to the flows.
#
# The block centre, where the flows between the west and east halves cross
# the logic that joins them, holds the most routing demand of the block: on
# run 21's global route the guides in x = 244 to 252, y = 48 to 52 um
# covered more M2 and M3 than anywhere else (639 M2 and 429 M3 guide
# crossings in a 4 um bin, against 577 and 383 at the 99th percentile), and
# 1,043 of the 1,119 violations after the tenth pass of its detailed route
# lay in x = 220 to 280, y = 20 to 80 um, 885 of them in x = 240 to 255,
# y = 45 to 55 um, where each late pass then took 15 minutes with little more than
# one thread at work. The cells filled 37% to 44% of that box after global placement
# and 40% to 61% once repair, the tree and hold repair had added theirs, so
# global placement leaves it at 25% and the repair cells land in the room.
set place_keepouts {
    {158.0 47.9 178.0 77.4} 35
    {236.0 40.0 262.0 60.0} 25
}
set min_route_layer    M2
set max_route_layer    M7

# Clock nets route from M4 up with the default rule. On the datapath slices
# the port registers lay within 35.3 ps of the mean on the global route
# after the tree (run 16), against 98.5 ps on run 15's centred floorplan.
# M5 to M7 with double width and spacing on all 1,744 clock nets made the
# global router start its overflow passes again (run 16's trial).
set min_clock_layer    M4

# Wire RC of the estimates from the clock tree on, as factors on the
# set-up's per-um values. On run 10's global-route database, the global
# routes gave 1.19 times the placement estimate's wire capacitance on the
# clock nets (median; 5% to 95% of nets 1.05 to 1.48) and 1.24 times on
# the signal nets over 5 um (sum), since routes detour round the macros and
# each other where the Steiner estimate runs straight. Repair after the tree
# and the latency balance then time the wires that the router will build.
# Placement keeps the set-up's values.
set tree_wire_scale    {signal 1.20 clock 1.20}

# Global-route derating by layer. M2 to M4 keep a share for cell-pin access,
# M5 for the macro pins' vias, and M6 and M7 carry no pins. With the stock
# 0.25 on every layer, derating and straps took 27% to 32% of M5 to M7 from
# the global router (run 07).
set route_adjustment   {M2 0.15 M3 0.10 M4 0.10 M5 0.05 M6 0.05 M7 0.05}

# Repair passes of the routers, bounded so that a route that cannot clear
# ends and leaves the rest to the records. On run 07's tree, ten global
# passes took the overflow from 53,551 after two to 24,219.
set grt_iterations     8

# Repair at global route runs when at most this many global cells overflow.
# Run 10's route after the tree left 662 after eight passes (1,110 track
# overflow), and thirty passes left 452 (524) with 6.6% more wire, so the
# passes alone do not clear it. On run 10, with repair allowed at 1,000
# cells, a repair_design without progress lines was stopped after 32
# minutes. On a trial route of run 11's first balanced tree (711 cells,
# setup at SS -479.3 ps on global-route parasitics), repair_design with
# -verbose mended 1,146 nets with 2,470 buffers in 14 minutes (-303.7 ps),
# and repair_timing alone took the slack to -106.7 ps in 9 minutes. The
# overflow is 0.1% of the global cells, while the routes detour by about a
# fifth everywhere, which the placement estimate does not see, so repair
# runs on a route with up to this many congested cells.
set grt_repair_overflow 2000

# Hold repair at global route and in the ECO places at most this share of
# the instance count in buffers. On run 11's route, 2,770 buffers (3%) had
# taken hold TNS at FF from -53.7 to about -1.2 ns, and the worst endpoint
# had not moved since the 140th iteration.
set grt_hold_buffer_percent 3
set eco_hold_buffer_percent 3
set eco_grt_iterations  0

# Last pass of the detailed router, counted from 0, for a session run
# without DRT_ITERATIONS in its environment: the router's own limit, so
# that it runs to its end. make passes DRT_ITERATIONS (flow/lib/backend.mk,
# 40) to the route and the ECO's route, which takes the place of this one.
set drt_iterations     64

# The detailed router runs alone, on more threads than the other stages:
# run 10's first pass kept 7.6 of its 8 threads busy for 53 minutes and
# peaked at 39 GB. The count is pinned, so that a route repeats exactly.
set drt_threads        12

# Global placement reads the functional mode. Repair from detailed placement
# on reads the flow's own constraints, with scan_en free. The hand-off views
# write the constraints of both modes.
set func_sdc_file      constraints/sukkur_pre_func.sdc
set sdc_file           constraints/sukkur_pre_flow.sdc
set shift_sdc_file     constraints/sukkur_pre_shift.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        32
set scan_chain_limit   512
set scan_fe_clock      clk_fe
set scan_cu_clock      clk_cu
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set sync_scopes        {*sync*}
