.. ----------------------------------------------------------------------------
.. 22_centre_keepout.rst : centre keep-out and nearby tree nets
.. ----------------------------------------------------------------------------

==================================================
Run 22: Centre Keep-Out and Nearby Tree Nets
==================================================

Run 21's detailed route was left with 636 violations after its fifteenth
pass, nearly all at the block centre, where each late pass took about 15
minutes with little more than one thread at work
(runs/21_input_port_lead.rst). Run 22 keeps global placement off the
centre and gives late clock gates a way round a long level of the tree.

The floorplan, power grid and placement stages ran by ``make signoff`` in
a clean clone of commit 76d3e85 (the keep-out). Its tree stage, without
the nearby nets, and its global route are run 22a; its detailed route was
stopped early in its second pass. The tree stage of commit 84d605a then
ran on a copy of that build, with its global route, and the clone,
brought to 84d605a, went on with ``make signoff`` from the detailed route.
Every stage input is stamped by content, so the build is the one that
``make signoff`` gives at 84d605a. The RTL and the constraints are those
of run 21.

Centre keep-out
===============

On run 21's global route (route.guide, counted in 4 um bins by a probe
script outside the tree) the bins of x = 244 to 252, y = 48 to 52 um held
the most M2 and M3 guides of the block: 639 and 429, against 577 and 383
at the 99th percentile. The cells filled the box x = 236 to 262, y = 40 to
60 um to 38.5% after global placement, 47.5% after detailed placement and
51.4% after the repair at global route. Global placement now keeps that
box at most 25% dense (place_keepouts in flow/sukkur_pre/settings.tcl;
Sukkur-PRE Floorplan, section 10.2).

=============================================  ============  ============
Figure                                         Run 21        Run 22
=============================================  ============  ============
Box fill after global placement                38.5%         9.7%
Box fill after detailed placement              47.5%         16.8%
Box fill after the repair at global route      51.4%         19.3%
Most M2 guides in a bin of the box             639           382
Most M2 guides in any bin                      639           683
Buffers of placement's repair_design           10,136        10,229
Setup after placement, SS                      +10.4 ps      +5.0 ps
=============================================  ============  ============

The cells pushed out of the box lie east of it: the bins of x = 264 to
272, y = 44 to 48 um held 683 and 660 M2 guides on run 22's global route,
the most of the block.

Nearby tree nets
================

Run 22a's tree, on the new placement, left two clock gates late. The
clone of the rsp port gate hung under a delay buffer of the tree builder
that drives three loads (so not removed), at 700.8 ps at SS against a port
bound of 655.9 ps, and the level above it lay 70 um away, at 83 ps of
slew, over the 80 ps limit of the lift. The write-data gate of scoreboard
channel (0, 1) stood at 811.6 ps against a target of 683.6 ps, its level
above at 98 ps of slew. Hold repair placed 14,663 BUFx2, and the global
route overflowed by 35 in x = 352 to 364, y = 111 to 124 um, among the
rf_rd_data and rf_wr_data nets and hold buffers. Its first detailed-route
pass ended at 92,403 violations (run 21: 75,342), and the route was
stopped.

Commit 84d605a lets a gate or macro buffer that the walk up its branch
leaves late try the eight nearest nets of the ungated tree, within 60 um,
whose drivers arrive before its clock pin, within the same slew limit; a
port gate counts each with the chain that would bring it to its bound.
The rsp gate clone went to 572.4 ps in the lift, and the balance chain
then brought it up; the scoreboard gate went to 784.1 ps, on the only
nearer net within the slew limit (Sukkur-PRE Clock Tree, Routing and
Views, section 2.1).

Tree and global route
=====================

=============================================  ============  ============  ============
Figure                                         Run 21        Run 22a       Run 22
=============================================  ============  ============  ============
Port points                                    22            19            19
Balance buffers                                614           695           696
Hold buffers of the tree stage                 12,004        14,663        13,120
Latest register clock at SS after the tree     722.6 ps      804.4 ps      779.3 ps
Port registers from the mean after the tree    51.1 ps SS    74.7 ps SS    71.8 ps SS
Setup after the tree and its repair, SS        -75.5 ps      -154.3 ps     -157.4 ps
Global-route overflow, before repair           0             35            2
Global-route wire                              1,410,025 um  1,482,351 um  1,448,676 um
Setup before repair at global route, SS        not read      -66.8 ps      +15.3 ps
Setup after repair at global route, SS         -9.1 ps       -47.0 ps      -45.7 ps
Hold after repair at global route, FF          +8.4 ps       +9.5 ps       +9.6 ps
Hold buffers of the global-route repair        188           159           128
=============================================  ============  ============  ============

Run 22's worst setup after the repair at global route is one endpoint,
iss_issue_inst into u_icap.issue_inst_q: its slack was +15.3 ps until the
incremental route of the repaired nets. After the tree the worst setup
endpoint was sb_rd_data[440]_reg/D (21 endpoints failing).

Port window
===========

scripts/analysis/register_arrivals.tcl on run 22's 5_1_grt.odb
(global-route parasitics, tree_wire_scale) puts the mean register clock at
694.3 ps at SS and the port registers from 615.5 to 738.8 ps: 78.9 ps from
the mean at most, and 151 of the 4,137 beyond 46.9 ps, all early: 64
u_warp_state.rd_data_q, 50 u_scoreboard.rec_data_p, 35
u_streamer.rsp_data_q and 2 u_scoreboard.ret_tag_p registers. The port
chains aim 25 ps ahead of the mean of the second balance pass (660.7 ps),
which the second pass then raised; the port bound after the passes was
654.7 ps, and the early port gates stood 15 to 25 ps before it. On run 19
the same figure fell from 50.7 ps at global route to 36.3 ps at sign-off.

Detailed route
==============

The router's count after each pass, with run 21's for the passes it
reached:

==========================  ============  ============
Pass                        Run 21        Run 22
==========================  ============  ============
0                           75,342        74,411
1                           30,556        28,900
2                           28,659        26,108
3                           8,403         6,291
4                           5,052         3,445
5                           3,890         2,293
9                           1,962         815
14                          636           143
19                          not reached   16
29                          not reached   4
39                          not reached   1
50                          not reached   1
==========================  ============  ============

The route started at about 21:38 and had run 51 passes by 00:42 the next
day, at up to 40.0 GB. Its log then stopped in the 52nd pass at 90% with
the one violation, and at 02:31 it had written nothing for 1 hour 50
minutes while its process still ran on about two threads (load average
2.0). From the 39th pass one marker stays: M3 spacing
between VDD and net53398 at (358.0, 116.4) um, in the rf_rd_data and
rf_wr_data port region, where run 22a's global route had overflowed. None
of the late markers lay at the block centre.

Open
====

When this record was written the detailed route was held in its 52nd pass
(64 at most) with one violation, as above, and the ECO, the fill, the GDS, the
views and the sign-off had not run. The port window at global route is
78.9 ps at SS, over the 46.9 ps limit (above). Giving the early port
points a chain up to the bound after the second pass would close it, but
it moves those registers 15 to 25 ps later, against input hold, and hold
repair without the HB cells then needs more buffers beside the ports,
where run 22a's global route overflowed at 14,663 of them; this has not
been tried.
