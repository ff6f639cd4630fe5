.. ----------------------------------------------------------------------------
.. 21_input_port_lead.rst : input-port registers clocked ahead of the mean
.. ----------------------------------------------------------------------------

=====================================================
Run 21: Input-Port Registers Ahead of the Mean
=====================================================

Run 20 repaired hold without the HB delay cells and did not route: 15,122
BUFx2 after the tree, 12,193 of them on input-port paths, an overflow of 15
at global route and 35,442 violations after four detailed-route passes
(runs/20_hold_without_delay_cells.rst). Run 21 is ``make signoff`` from a
clean clone of commit 2b07eca, with the tree stage of commit 14ca824
copied in before the tree and the clone brought to that commit after it
(the stage's script is the same file, so make's content stamps match). It
carries the RTL and constraints of run 20.

Input hold
==========

An input is constrained with a minimum delay of 0 from the clock arrival
at a reference register near the mean (at_mean_arrival), and the STA gives
that register and the capturing one no common-path credit. The 5% OCV of
both whole clock paths therefore falls on input hold. One path of run 20a's
tree at FF before repair, read with report_checks:

========================================  ==========
Item                                      ps
========================================  ==========
Reference register clock, early           340.5
Input external delay                      0.0
Port, input buffer (BUFx2)                15.6
Data arrival                              356.1
Capture register clock, late              393.0
Hold uncertainty                          8.0
Library hold time (SDFHx1)                2.8
Slack                                     -47.7
========================================  ==========

The path is rf_rd_data[100] into u_streamer.rf_rd_data_q[100]_reg. The
capture clock is 52.5 ps after the reference, about 17 ps of it because
the balance had raised the rf_rd_data gate to the 90th-percentile target
above the mean, and the rest from the derates on two paths of about
370 ps. Over the whole tree, 2,494 endpoints missed hold at FF before
repair. The largest groups captured inputs at their D pins: rf_rd_data
(1,024 endpoints, median -51.7 ps), mem_rsp_data (506, -53.4 ps) and
lsu_rec_data (256, -51.0 ps).

Fix
===

The tree stage now finds the registers that capture an input at their D
pin and those that launch a path to an output other than scan_out. A
balance point whose registers are at least half input captures, with no
output launch among them, is a port point. Its chain aims 25 ps ahead of
the mean register arrival of the balance pass at SS, in place of the
target, and a port gate then moves up the tree to the level nearest that
bound, under the same 80 ps slew limit as the late lifts. Run 21's tree had
22 port points, among them both rf_rd_data gates and both mem_rsp_data
gates.

A first version (outside make, on the same placement) gave the port leaf
buffers no chain at all. The rf_rd_data median hold slack at FF before
repair rose to about -4 ps, and hold repair placed 10,563 buffers, but the
port leaves then stood 127.8 ps before the mean at SS. Its output set also
counted the scan-chain ends, which kept the rf_rd_data gates out.

Tree and global route
=====================

=============================================  ============  ============
Figure                                         Run 20a       Run 21
=============================================  ============  ============
Port registers from the mean after the tree    40.5 ps SS    51.1 ps SS
                                               26.0 ps FF    31.9 ps FF
Hold buffers of the tree stage                 14,640        12,004
Setup after the tree and its repair, SS        -88.5 ps      -75.5 ps
Utilization after the tree                     54%           53%
Global-route overflow, before repair           23            0
Global-route wire                              1,469,598 um  1,410,025 um
Setup after repair at global route, SS         not read      -9.1 ps
Hold after repair at global route, FF          not read      +8.4 ps
Hold buffers of the global-route repair        111           188
=============================================  ============  ============

Run 20 itself read -121.2 ps of setup after repair at global route, with
an overflow of 15. The port window after the tree is over 46.9 ps, because
the port leaves aim at the mean of the second pass (644.7 ps at SS), which
the second pass itself then raised to 664.5 ps. On run 19 the same figure
fell from 59.6 ps after the tree to 36.3 ps at sign-off.

Detailed route
==============

The table gives the router's count after each pass (run 20 was stopped
in its fifth pass).

==========================  ============  ============  ============
Pass                        Run 19        Run 20        Run 21
==========================  ============  ============  ============
0                           58,513        104,685       75,342
1                           20,641        57,539        30,556
2                           18,976        55,917        28,659
3                           3,891         35,442        8,403
4                           not recorded  stopped       5,052
5                           not recorded                3,890
6                           not recorded                3,196
7                           not recorded                2,769
8                           not recorded                2,330
9                           61                          1,962
10                          not recorded                1,119
11                          not recorded                984
12                          not recorded                861
13                          not recorded                810
14                          not recorded                636
==========================  ============  ============  ============

The first pass took about 23 minutes and the first twelve 2 hours 25
minutes, at up to 38 GB, and the later passes 8 to 14 minutes each. Run 19
routed clean after 30 passes.

The markers left after the eleventh pass lie at the block centre, not
among the hold buffers. scripts/analysis/drt_markers.py on
drt_violations.rpt-10 puts 1,043 of the 1,119 in x = 220 to 280, y = 20 to
80 um, and 885 in x = 240 to 255, y = 45 to 55 um, mostly end-of-line
keep-out and shorts on M2 to M4. The cells whose centres lie in x = 240 to
256, y = 44 to 56 um on 5_1_grt.odb (a probe script outside the tree) fill 54% of that box: 226
BUFx4f wire buffers of the repair (wire*), 218 AO32x1, 129 OA21x2, 123
BUFx2, and a single hold buffer. Run 20's 5_1_grt.odb holds the same
cells in that box, so they come from the placement stage, which both runs
share.

Open
====

The wire buffers at the centre are the next thing to read, against run
19's placement of the same box. The detailed route had not ended when this
record was written, and the
ECO (with its clock-driver upsizing and routed repair, neither yet run on a
routed database of this flow), the fill, the GDS, the views and the
sign-off had not run. The port window after the tree is over its limit, as
above, and the port chains should aim at the mean after the second pass. Hold
at sign-off without the HB cells has not been measured on any layout.
