.. ----------------------------------------------------------------------------
.. 16_datapath_slices.rst : datapath sliced by L1 bit range
.. ----------------------------------------------------------------------------

=======================================
Run 16: Datapath Slices by L1 Bit Range
=======================================

Run 16 replaces the centred floorplan of runs 03 to 15 with the datapath
slices of the Sukkur-PRE Floorplan, section 10 (review findings C1 and C2).
It ran outside make, stage by stage with the committed stage scripts, in
three build folders: run 16 (flow16a) on the first form of the RTL change,
run 16b (flow16b) on the RTL and pins of commit 6f82153 with the later
floorplan fixes, and run 16c (flow16c), run 16b's floorplan with global
placement not driven by timing.

Cause
=====

On the centred plan every wide bus entered within the middle 200 um, and
run 14's placement filled the columns between x = 200 and 400 um to 46% to
50% of their rows while the column from 50 to 100 um held 2.1%
(scripts/analysis/column_area.tcl on run 14's placement). Its global route
overflowed by 1,281 after the tree and by 1,627 after repair, and the
detailed router's one pass left 141,940 violations, 86% of them between
x = 160 and 360 um.

Change
======

Bank b of every staging and record pair holds L1 bits 256b to 256b+255, so
the channels were formed across pairs by bank index: staging channel b
faces bank b of both staging pairs, record channel (g, b) bank b of record
pairs 2g and 2g+1, and slice b holds both with the rf\_ and mem\_ data pins
of its bits (commit 6f82153). The RTL gained per-bank copies of the staging
controls, write data per record channel and address per record bank, and
lost the second response register. scripts/analysis/cut_estimate.py put
the wide-bus nets across the busiest cut at 2,144 (39% of the tracks)
against 2,976 (54%) on the centred plan, before any layout.

Placement
=========

Global placement is timing-driven at 0.60, as before. The table compares
run 14's placement with runs 16 and 16b (scripts/analysis/nets_across.tcl
for the cuts, column_area.tcl for the fill, the congestion stage for the
global route on the placement).

======================================  ==========  ==========  ==========
Figure                                  Run 14      Run 16      Run 16b
======================================  ==========  ==========  ==========
Nets across x = 200 um                  3,015       2,252       2,295
Nets across x = 250 um                  4,092       2,801       2,310
Nets across x = 300 um                  2,540       2,277       1,932
Fill of the fullest 50 um column        49.5%       47.9%       45.9%
Fill of x = 50 to 100 um                2.1%        4.6%        4.1%
Setup at SS after placement repair      not read    -10.2 ps    +41.7 ps
Overflow, route of the placement        not run     2           not run
======================================  ==========  ==========  ==========

Run 16's global route on the placement (five passes) used 23.5% of the
resource and overflowed by 2, both on one M6 cell over the slot banks:

::

  M4             1249307        472875           37.85%             0 /  0 /  0
  M6             1353878        362756           26.79%             1 /  0 /  2
  Total          8574411       2010693           23.45%             1 /  0 /  2

The layout pictures are runs/16_place_layout.png and
runs/16b_place_layout.png. The cells still fill x = 100 to 400 um, now
spread over both staging channels, both L1 gaps and the south centre, and
the outer ends of the north row stay nearly empty, since the packet unit
is all that belongs there.

Run 16 placed the mem_rsp_data pins in the south centre beside the lsu\_
pins: the pattern that set them apart from the L1 control missed
"mem_rsp". The floorplan check then failed run 16 on 423 pins, among them
the iss\_ pins over the low slot bank (review D7) and the misplaced response
pins. Run 16b has both corrected and passes all nine items of the check.

Clock tree and global route
===========================

The tree stage is unchanged on run 16. Run 16b's tree (the same stage on
run 16b's placement) put the 64 iss_ws_rd_data registers 57.5 ps after the
mean, since their clock gate was 62 ps later than the balance target and
the balance can only add delay. The tree stage now moves a late clock gate
up the tree as it moves a late macro clock buffer (commit 5c77b84); run 16d
is run 16b's placement with that stage. The figures below are the tree
stage's own report (placement parasitics scaled by 1.2) and
scripts/analysis/register_arrivals.tcl on the global route.

=========================================  ==========  ==========  ==========  ==========
Figure, SS                                 Run 14      Run 16      Run 16b     Run 16d
=========================================  ==========  ==========  ==========  ==========
Port registers from the mean, after tree   76.2 ps     16.2 ps     64.2 ps     54.2 ps
Port registers from the mean, route        not read    35.3 ps     not read    67.2 ps
Setup after the tree and its repair        -185.5 ps   -50.0 ps    -87.3 ps    -87.3 ps
Hold buffers of the tree stage             not read    4,062       6,365       6,229
Global route overflow after the tree       1,281       12          11          9
Setup on the global route                  -291.4 ps   -20.4 ps    -82.0 ps    -3.7 ps
Hold at FF on the global route             not read    -33.1 ps    -8.7 ps     -15.6 ps
=========================================  ==========  ==========  ==========  ==========

On run 16d's global route every functional port register lies within
44.5 ps of the mean. The two over 46.9 ps are the first and last flops of
scan chain 1 (67.1 and 67.2 ps), under the record channel's write-data
gate, whose other registers lie near the mean.

Run 16's repair at global route and the second route left setup at SS at
-14.4 ps (TNS -30.0 ps; s4_src to mem_req_data, the L1 request select that
fans out to both slices, the worst) and hold at FF at -0.0 ps, with 68 hold
buffers, and 2 congested global cells (overflow 5). Run 14's stage ended
at -324.4 ps and an overflow of 1,627.

A trial on run 16's tree routed the clock nets on M5 to M7 with double
width and spacing on all 1,744 of them. The global router disabled the
rule on one net after another (GRT-0273, 13 nets in 20 minutes) and
started its overflow passes again after each, as on run 06, and it was
stopped. The clock stays on M4 to M7 with the default rule.

Detailed route
==============

Run 16's detailed route ran with the router's own limit of passes on 12
threads, alone on the route, for the first time since run 09. Its passes:

======  ==========  ==========  =========
Pass    Violations  Minutes     Peak GB
======  ==========  ==========  =========
0       56,480      45.3        34.3
1       20,784      45.4        37.5
2       19,156      29.6        37.5
3       4,999       19.9        37.5
4       3,275       10.7        37.5
5       2,212       7.2         37.5
6       1,814       6.7         37.5
7       1,602       5.8         37.5
8       1,169       7.1         37.5
9       915         12.8        37.5
======  ==========  ==========  =========

The ten passes took 3 hours 10 minutes, and the eleventh had reached 800
violations at half its area when the run was stopped, so the route did not
reach its end. Run 14's one pass left 141,940. After
the fifth pass 1,183 of the 2,212 markers lay between x = 150 and 200 um
(the mouth of staging channel 0 and the L1 gap of slice 0) and 820 between
250 and 300 um (the south centre), 889 of them on M2, 655 on M3 and 350 on
M4 (drt_violations.rpt-5).

The violations lie on M2 to M4 (pin access and end-of-line rules around
the cells) and not on M5 to M7, which the global route fills to 17%, 28%
and 3%. A trial on run 16d's tree (run 16e) raised the global router's
derating to 0.45, 0.35 and 0.25 on M2 to M4 to move wires up: it moved
demand from M2 and M3 to M5 to M7 (M7 from 2.2% to 7.8%), but the route
grew by 7.6% to 1,462,797 um, overflowed by 216 (121 of them on M6, the
one horizontal layer over the banks), and setup at SS on the global route
fell from -3.7 to -200.6 ps (TNS -17.4 ns). The derating stays as it was.

Global placement without timing
===============================

CI spends most of its time in timing-driven global placement (1,604 s on
run 16b). Run 16c placed run 16b's floorplan without timing: global
placement took 164 s, but setup at SS after the placement repairs was
-78.6 ps against run 16b's +41.7 ps, with -647.5 ps before them against
-315.2 ps. Placement stays timing-driven, and CI keeps the flow's placement.

Not run
=======

No `make signoff` built the slices, so no sign-off run exists on them.
Runs 16b and 16d stopped at the repair at global route, since a second
detailed route does not fit in memory beside run 16's (38 GB peak). The
ECO, fill, GDS and the views were not run on any slice layout.
