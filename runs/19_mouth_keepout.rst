.. ----------------------------------------------------------------------------
.. 19_mouth_keepout.rst : the south mouth of staging channel 0
.. ----------------------------------------------------------------------------

=====================================================
Run 19: the South Mouth of Staging Channel 0
=====================================================

Run 17's detailed route slowed to about 15 minutes a pass with under 300
violations, most of them in one square at the south mouth of staging
channel 0 (runs/17_make_signoff_slices.rst). This record gives what was
read there, one global-route trial that was rejected (run 19a) and the
placement change that followed (run 19).

The mouth
=========

Read with scripts/analysis/drt_markers.py on run 17's report after its
tenth pass (drt_violations.rpt-10, 603 markers): 487 lie in x = 150 to 175,
y = 50 to 75 um, and 451 in x = 160 to 175, y = 60 to 77.5 um, below the
pin edge of staging bank g_stage[1].u_bank0 (x = 171.08 um, from y = 77.38
um). By kind and layer in the first square: end-of-line keep-out on M2
132, shorts on M2 80, end-of-line keep-out on M4 46 and on M3 40,
end-of-line spacing on M2 38, metal spacing on M3 32. The next square of
note holds 36 markers, at x = 240 to 247.5, y = 47.5 to 50 um.

At x = 171.08 um the record row (g_pair[3].u_bank0, to y = 47.88 um) and
the staging row (g_stage[1].u_bank0, from y = 77.38 um) both end, so below
M6 the flows from channel 0 and the west record banks to the centre cross
that line only in the band between the rows, and turn there. Route guides
across vertical cuts in that band on run 18's global route
(scripts/analysis/guide_crossings.py, boxes spanning at least 0.6 um on
each side of the cut, share of the raw tracks):

=========  ==========  ==========  ==========
Cut x um   M2          M4          M6
=========  ==========  ==========  ==========
150        208 (27%)   325 (53%)   167 (36%)
160        264 (35%)   405 (66%)   227 (49%)
170        371 (49%)   422 (69%)   289 (63%)
175        247 (33%)   364 (59%)   255 (55%)
200        310 (41%)   390 (63%)   273 (59%)
340        158 (21%)   311 (51%)   209 (45%)
=========  ==========  ==========  ==========

Cell fill of the square x = 150 to 175, y = 50 to 75 um on run 18
(scripts/analysis/box_fill.tcl, by the centres of the standard cells): 44.3% after global
placement, 51.8% after detailed placement, 54.5% after the repair at global
route; the square x = 200 to 225 um east of it holds 42.3%, 49.2% and 54.3%.
Fill alone does not single the mouth out; the flows across it do.

Run 19a: the global router kept off the mouth
=============================================

A trial of the global route alone, outside make, on run 18's tree
database (4_cts.odb of commit ce59809), with the global router's layer
adjustments raised on M2 and M3 across the block (M2 0.45, M3 0.30, the
rest as in the settings) and raised further in two regions (the mouth,
x = 155 to 178, y = 47.9 to 77.4 um: M2 0.70, M3 0.60, M4 0.40; the square
at x = 236 to 252, y = 42 to 58 um: M2 0.60, M3 0.50). Its aim was to
leave the detailed router M2 and M3 for pin access, which the kit notes
for two other kits report halved the detailed route.

=======================================  ============  ============
Figure                                   Run 18        Run 19a
=======================================  ============  ============
Overflow                                 13            1,824
Overflow on M4, M6                       6, 6          642, 996
Wire length                              1,351,497 um  1,452,529 um
Setup at SS after global route           -3.4 ps       -161.1 ps
Hold at FF after global route            -13.9 ps      -66.0 ps
=======================================  ============  ============

All but about 60 of the overflow lies in x = 160 to 180 um
(scripts/analysis/overflow_columns.py), in all three bands: the flows that
the mouth no longer took climbed to M6 over the banks, which has no room
for them. The block's horizontal tracks at x = 171 um bind, so the global
router cannot be kept off them. The router's resource table also gave M3
11.69% more derated resources than original ones with these settings,
which was not looked into. The change was not kept.

Run 19: the placer kept out of the mouth
========================================

Commit 3277cf4 gives global placement a partial blockage over the mouth,
x = 158 to 178, y = 47.9 to 77.4 um, at a density of at most 35%
(place_keepouts in the settings); place.tcl removes it before legalising,
as before. A test of the placer on run 18's power-grid database (three
blockages of 25 x 25 um, without timing-driven placement) left 1.3% fill
under a full blockage, 12.0% under a 30% partial one and 0.9% under a soft
one, against about 40% in the squares beside them, so the placer honours
all three kinds.

Run 19 is ``make build/flow/5_1_grt.odb`` from a clean clone of commit
3277cf4 in a build folder of its own, beside run 18's detailed route.
Its first ``make`` stopped in detailed placement after placement repair:
repair_design had put a BUFx12f at (76.7, 12.4) um, over the abutting
record banks g_pair[1].u_bank0 and g_pair[2].u_bank0, beyond the
legaliser's default reach of 500 sites and 100 rows from any free site
(DPL-0036). Commit 9a4d808 gives that legalisation the reach of the tree
stage, and make went on from the placement stage, keeping the global
placement, whose inputs had not changed. The clone then stood at commit
9a4d808.

The table gives its figures at SS in mode func from the stage reports,
next to run 18's (same scripts but for the keep-out and the reach). Run 19
shared the machine with run 18's detailed route on 12 threads, at a lower
priority, so its stage times are longer than its own work.

==============================================  ============  ============
Figure                                          Run 18        Run 19
==============================================  ============  ============
Fill of the keep-out box, global placement      39.9%         13.9%
Fill of the keep-out box, detailed placement    47.3%         20.5%
Fill of the keep-out box, after repair at GRT   49.9%         22.9%
Wire length of global placement (HPWL)          937.1 mm      943.7 mm
Setup after placement repair                    +41.7 ps      +48.6 ps
Setup after detailed placement                  -25.9 ps      +18.1 ps
Hold after detailed placement                   -5.3 ps       -5.0 ps
Port registers from the mean, after the tree    48.9 ps       59.6 ps
Port registers, after the tree, FF              37.6 ps       43.1 ps
Setup after the tree and its repair             -86.9 ps      -52.5 ps
Hold buffers of the tree stage                  6,007         5,368
Balance buffers                                 512           442
Global route overflow                           13            0
Setup after global route                        -3.4 ps       -7.6 ps
Setup after repair at global route              +10.2 ps      +2.4 ps
Hold at FF after repair at global route         +9.9 ps       +10.0 ps
Hold buffers of the repair at global route      101           85
==============================================  ============  ============

Route guides across vertical cuts in the mouth's band on run 19's global
route, as in the first table: at x = 160 um M2 381 (50%), M4 421 (69%),
M6 231 (50%); at x = 170 um M2 402 (53%), M4 424 (69%), M6 276 (60%). The
flows are those of run 18; the cells' pins no longer take the tracks.

Port-register window on the global route after repair
(scripts/analysis/register_arrivals.tcl with GRT=1, 13,896 clk_cu
registers, mean 664.8 ps, 4,130 port registers): the earliest port register
lies 44.3 ps before the mean (u_streamer.rsp_data_q[44]_reg), the latest
50.7 ps after it (u_scoreboard.g_chan[0].g_bank[1].wdata[182]_reg, not a
scan-chain end), the next 40.9 ps and 31.6 ps after it (wdata[235] of
channels (0, 0) and (1, 0)). One port register lies outside 46.9 ps.

Detailed route
==============

``make signoff`` in the same clone went on from the repair at global route
at 19:22, alone on the machine but for one CI run (31 minutes at a lower
priority, during the first two passes). The router ran 30 passes on 12
threads and ended with no violation after 2 hours 7.5 minutes (the stage
7,768 s, 39.5 GB peak). Its passes, from the router's log:

======  ====================  ====================  ====================
Pass    Run 17 violations     Run 18 violations     Run 19 violations
        (minutes)             (minutes)             (minutes)
======  ====================  ====================  ====================
0       62,026 (44.1)         59,251 (21.8)         58,513 (22.7)
1       22,934 (42.3)         21,504 (24.2)         20,641 (24.6)
2       20,620 (22.9)         19,219 (17.4)         18,976 (18.8)
3       5,540 (14.7)          5,103 (11.6)          3,891 (12.6)
4       3,342 (7.5)           2,597 (6.2)           1,523 (5.2)
5       2,359 (5.1)           1,826 (4.1)           908 (3.4)
6       1,890 (4.7)           stopped               529 (2.5)
8       1,332 (6.1)                                 255 (3.1)
10      603 (8.7)                                   61 (3.0)
13      279 (14.5)                                  25 (2.1)
14      not ended                                   3 (10.0)
19                                                  1
29                                                  0
======  ====================  ====================  ====================

After the fifth pass 3 of run 19's 908 markers lay in the keep-out box
(x = 158 to 178, y = 47.9 to 77.4 um), against 1,866 of run 17's 2,359;
after the tenth, none of 61, against 521 of 603 (drt_markers.py on the
routers' reports of those passes).
The fullest 5 um squares then were x = 205, y = 60 um (113 markers, below
the south-east corner of staging bank g_stage[1].u_bank0), x = 320, y = 50
um (110, at the north-west corner of record bank g_pair[2].u_bank1) and
x = 240 to 250, y = 40 to 55 um (about 300 together, under the highest pin
density of the placement); the router cleared all of them.

Wire length 1,214,052 um (M2 215,832, M3 303,551, M4 302,168, M5 155,553,
M6 213,865, M7 23,080 um) and 1,100,884 vias.

ECO, finish and views
=====================

The ECO stage (its default, threshold swaps only; the routed repair runs
only with ECO_REROUTE=1) read the route's OpenRCX extraction at setup +23.6
ps at SS, hold +4.3 ps at SS and -5.9 ps at FF, found no swap to make and
wrote the database unchanged (696 s). Fill, the bump feed points, the GDS
(212 cells) and the six view sessions followed (slow 189 s, typical 186 s,
fast 179 s, abstract 13 s, func 115 s, shift 115 s; the views were not read back
in this run). runs/19_route_layers.png is the GDS drawn by
flow/lib/route_picture.py, and runs/19_place_layout.png the placement
picture of the placement stage.

Sign-off
========

``signoff run signoff/sukkur_pre.toml --record``, from make, with
signoff/pending as it stood at commit 9a4d808 (run 14's rows): SIGNOFF FAIL,
22 checks passed; routing, drc and lvs failed only because nothing failed
under their pending rows (routed clean, LVS clean, no DRC rule beyond those
that stock blocks break: 75,741 markers in 14 such rules in 130 of 650
windows); slack, clocks and electrical open:

- slack, 32 of 36 items: setup met at every corner in both modes (+23.6 ps
  at SS); hold -1.8 ps at TT (2 of 31,821 endpoints) and -5.5 ps at FF (6,
  15.0 ps in all), scan_in[7] and scan_in[8] to the SI pins of
  u_streamer.rsp_data_q registers the worst, in func and in shift.
- clocks, 14 of 16 items: port registers within 36.3 ps (SS), 28.2 ps (TT)
  and 25.4 ps (FF) of the mean clock arrival of clk_cu, none of 4,128 over
  46.9 ps; 18 of 14,218 clock pins over the 60 ps slew limit at TT, the
  worst 69.9 ps at u_scoreboard.g_chan[0].g_bank[0].wdata[89]_reg/CLK.
- electrical, 10 of 13 items: 48 pins over the 0.32 ns slew limit at SS in
  each mode, the worst 0.361 ns at _53798_/B; scan_en meets logic with no
  buffer between (port_buffers).

Other figures of the run (runs/signoff.csv): static IR drop 1.92% on VDD
and 2.41% on VSS (limit 2.5%), power 118.64 mW, 55,330 cells at synthesis,
cell area 11,685 um2, wire length 1,214,100 um, 67,938 timed endpoints, 12
exceptions over 388 endpoints. The audit (sdc, constrained, exceptions)
ended after 3,131 s. The bench, coverage, mutants, equivalence, gate
simulation, crossings, parasitics, grid, power and IR checks passed.

Own checks
==========

After the sign-off run, make ran the project's own checks on run 19
(scripts/checks): scan_shift PASS (32 chains, 14,218 flops, longest 448),
reset_x PASS (15 control outputs known at all 466 samples in 200 cycles),
utilization_slvt PASS (starting utilization 47.44%, SLVT 2.01% of 77,781
instances, final utilization 52.43%), grt_vs_signoff PASS (+2.4 ps after
repair at global route against +23.6 ps at sign-off, 21.2 ps apart, limit
25 ps); clock_slew FAIL (30 clock-tree pin slews over 80 ps in six
mode-corner runs, worst 155.3 ps at SS at clkbuf_macro_539429/A) and
rc_correlation FAIL (nets over 20 um within 10%: M2 47.2% of 2,604, M3
58.9% of 4,501, M4 67.1% of 5,841, M5 45.9% of 2,201, M6 45.0% of 3,884,
M7 44.9% of 263; median error +3.5% to +11.1%, with the capacitance table
still fitted to run 08). ``make signoff`` therefore ended with an error
after the checks, as it should with checks failing.

Open after this run
===================

Hold at TT and FF (8 endpoints, at most 5.5 ps): the ECO's routed repair
(ECO_REROUTE=1) is for them, and its two trials below were stopped. The 18 clock pins over 60 ps at TT and the own check's 30 clock
pins over 80 ps, the 48 signal pins over 0.32 ns at SS, scan_en's missing
port buffer, and the capacitance fit (review C7, which wants a second
converged run to judge it on) were not worked on. The hand-off views were
built and not read back.

Stage margins
=============

Worst slack of each stage against sign-off on run 19
(scripts/analysis/stage_margins.py on the flow folder and the sign-off
report; delta is the stage minus sign-off, in ps; the placement's hold at
SS is not in its report):

===============  ==========  =======  =======  =======  =======  =======
Stage            Setup SS    Delta    Hold SS  Delta    Hold FF  Delta
===============  ==========  =======  =======  =======  =======  =======
Placement        +18.1       -5.5     n/a      n/a      -5.0     +0.5
Clock tree       -52.5       -76.1    +19.6    +15.2    +12.5    +18.0
Global route     +2.4        -21.2    +28.3    +23.9    +10.0    +15.5
Detailed route   +23.6       0.0      +4.3     -0.1     -5.9     -0.4
After ECO        +23.6       0.0      +4.3     -0.1     -5.9     -0.4
Sign-off         +23.6       0.0      +4.4     0.0      -5.5     0.0
===============  ==========  =======  =======  =======  =======  =======

The global route read setup 21.2 ps pessimistic and hold at FF 15.5 ps
optimistic against sign-off: the hold margin of the repair at global route
left +10.0 ps at FF, and the detailed route took 15.9 ps of it. This is
one run; the stage margins of the flow library want a second.

Routed ECO trials (runs 19b to 19g)
==================================

Two trials of the ECO stage with its routed repair (ECO_REROUTE=1),
outside make, each on a copy of run 19's 5_route.odb in a folder of its
own, to mend the hold misses. Both repaired hold with 16 new hold buffers
(35 nets lost their wires), and both were stopped in the detailed router's
first pass, which read 2,305,916 (run 19b) and 2,305,926 (run 19c)
violations at 40% to 50% of it, with the machine's 47 GB full and swap in
use:

- run 19b, eco.tcl as it stands: grt::clear_route_guides and a global
  route of the whole design before the detailed route;
- run 19c, global_route -start_incremental before the repair and
  -end_incremental after it (17 nets rerouted, no overflow) in their place.

The detailed router reads about two violations for every wire and via of
the clean route. Three further sessions, each stopped in the first pass,
narrowed the cause:

- run 19d, as run 19c with the guides of the 82,226 nets that keep their
  wires cleared before the detailed route (297 guides left): 2,305,946
  violations at 30% of the first pass, so the guides are not the cause;
- run 19e, a session that reads 5_route.odb, destroys the wires of one net
  and routes it with every other net's guides cleared: no violation at 40%
  of the first pass; the same with extract_parasitics (OpenRCX) before the
  route: 2,306,497 violations at 30%;
- run 19f, eco.tcl with the detailed route moved into a session of its own
  (eco_route.tcl) on the database that the ECO session wrote after its
  extraction: 2,305,926 violations at 30%.

After extract_parasitics, a session's routed wires read as violations to
the detailed router, in that session and in a database written from it.
The ECO's extraction therefore moves into a session of its own
(eco_extract.tcl), which writes the SPEF that the ECO session reads.

Run 19g is eco.tcl with that change (and the detailed route in
eco_route.tcl, the incremental global route of run 19c) on a copy of run
19's 5_route.odb, outside make: 16 hold buffers, 35 nets rerouted, and the
detailed router's first pass over the clean route read 21 violations
instead of 2.3 million, and the route ended with no violation after 4
passes. On the new route's extraction: setup at SS +23.6 ps, hold at SS
+28.5 ps and at FF +2.5 ps, against +4.3 and -5.9 ps before the ECO. The
stage took 38 minutes (extraction session, repair, the detailed route's
session and its extraction). The routed repair is on by default from
commit a9d80d8's successor; its figures at sign-off have not been measured,
since the sign-off run of this record used the ECO without it.
