.. ----------------------------------------------------------------------------
.. 17_make_signoff_slices.rst : make signoff on the datapath slices
.. ----------------------------------------------------------------------------

==============================================
Run 17: make signoff on the Datapath Slices
==============================================

Run 17 is the first ``make signoff`` on the datapath slices of the
Sukkur-PRE Floorplan, section 10. It was started from a clean clone of
commit 5e80163 in a build folder of its own under /var/cache, with nothing
built. When its detailed route had just begun, trial run 17g (below) showed
that the second whole global route after repair undid the repair, so the
run was stopped, the change was committed (25e4768), the clone was brought
to that commit, and ``make signoff`` was started again in the same folder.
Synthesis, floorplan, power grid, placement and the tree were kept by
their content stamps, since their inputs are equal in both commits, and
the global route, its repair and the detailed route ran again. The commit
also sets the sign-off command's patience to 3, which changes no stage.

Stages
======

The table gives each stage's time and figures up to the detailed route, at
SS in mode func, from the stage logs and reports of the run.

=========================  =========  ===================================================
Stage                      Time (s)   Figures
=========================  =========  ===================================================
Synthesis                  not timed  55,345 instances, 14,218 flops, 26 clock gates, 15
                                      macros, 27,212 um2
Floorplan                  42         die 494.370 x 125.280 um
Power grid                 266        M6 straps cut over 212 bank crossings
Global placement           1,446      timing-driven
Placement repair           301        setup +41.7 ps after repair, -25.9 ps after
                                      detailed placement, hold -5.3 ps
Clock tree                 1,500      port registers within 54.2 ps (SS) and 47.5 ps (FF)
                                      of the mean; setup -87.3 ps, hold +31.8 ps (SS)
                                      and +13.7 ps (FF); 6,229 hold buffers
Global route               351        setup -3.7 ps, hold at FF -15.6 ps, overflow 9 in 5
                                      global cells (M2 2, M4 3, M6 4)
Repair at global route     321        setup +21.2 ps, hold at FF +10.0 ps, 77 buffers,
                                      114 hold buffers, 2,243 nets rerouted
=========================  =========  ===================================================

The placement is run 16b's: its DEF differs from run 16b's in the
orientation of one flop (u_streamer.hold_high[110]_reg, FN against N), and
the tree stage's report is run 16d's to the tenth of a picosecond.

Repair at global route
======================

Up to run 16 the repair session routed the whole design again once repair
ended. On run 16d that second route took setup at SS from +21.2 to -25.0 ps
(the restore's slot-write select to the icap bank write data the worst)
and hold at FF from +10.0 to -8.7 ps. Run 17g was a trial in its own build
folder on run 16d's database and its stage scripts with one change: the
repair session starts an incremental global route before the repair
(``global_route -start_incremental``) and ends it after the legalisation
(``-end_incremental``), so that only the nets of new, resized and moved
cells are routed again. The figures are the stage's own report
(grt_timing.rpt).

==========================  ==============  ==============  ==============
Figure                      Run 16d         Run 17g         Run 17
==========================  ==============  ==============  ==============
Setup at SS after repair    -25.0 ps        +21.2 ps        +21.2 ps
Setup TNS after repair      -126.6 ps       0               0
Hold at SS after repair     +31.4 ps        +30.7 ps        +30.7 ps
Hold at FF after repair     -8.7 ps         +10.0 ps        +10.0 ps
Nets routed again           all (82,924)    2,243           2,243
Session time                717 s           335 s           321 s
==========================  ==============  ==============  ==============

The incremental route's congestion report counts the rerouted nets alone
(0.71% of the resource, no overflow), so the design's overflow is that of
the first route, 9. Run 17 ran the committed change in make and gave run
17g's figures.

Port registers on the global route
==================================

scripts/analysis/register_arrivals.tcl on run 17's global route (after
repair) puts the mean late arrival of the 13,896 clk_cu registers at
685.8 ps at SS. Two of the 4,134 port registers lie over 46.9 ps from it,
both of them scan-chain ends and no functional port register:

=====================================================  =========  =============
Register                                               From mean  Port path
=====================================================  =========  =============
u_scoreboard.g_chan[0].g_bank[0].wdata[255]_reg        +67.3 ps   scan chain
u_scoreboard.g_chan[0].g_bank[0].wdata[254]_reg        +67.2 ps   scan chain
rf_wr_addr[6]_reg (the latest functional one)          +39.3 ps   rf_wr_addr
=====================================================  =========  =============

Both flops lie at x = 45 to 49 um, y = 15 um, about 45 um east of
scan_in[1] and scan_out[1] on the west edge, and take their clock from two
leaf buffers of the record write-data gate of channel (0, 0)
(u_scoreboard.g_chan[0].g_bank[0].u_wdata_gate). That gate's 183
registers arrive at 751.2 to 753.6 ps, 66 ps after the mean, with the
gate's own clock pin at 632.7 ps against 517.7 to 582.6 ps for the other
gates of the record channels and the icap (scripts/analysis/tree_arrivals.tcl
on the global route). Run 16's record said the gate's other registers lay
near the mean, which is not so: they are late with the two chain ends,
but none of them is on a port path.

The tree stage's balance report shows why the lift of commit 5c77b84 did
not mend it:

::

  point                                              pass   mean_ps target_ps   added
  u_scoreboard.g_chan\[0\].g_bank\[0\].u_wdata_gate  lift     709.0     653.0 1 up, 664.0
  u_scoreboard.g_chan\[0\].g_bank\[0\].u_wdata_gate     1     718.0     653.8       0

The gate was lifted one level, to an estimate of 664.0 ps, but the first
balance pass measured it at 718.0 ps, and the balance can only add delay.
The lift estimates the new arrival as the arrival at the upper driver's
output plus the delay from the old driver's output to the registers
(flow/sukkur_pre/cts.tcl). That leaves out the wire from the upper driver
to the gate and the load that the gate adds to the upper net, and the tree
is not timed again before the balance passes. Two changes to
the tree stage follow from this: a lift repeated until the measured
arrival of the gate's registers lies within the window, and chain ends
stitched on registers near the mean. They change the tree stage, so
neither was made in this run.

Lift timed at each level (run 17h)
==================================

Run 17h was a trial outside make in its own build folder: run 17's
placement through the tree, the global route and its repair, with the
lift of the tree stage timed at each level (committed after run 17 had
passed its tree, so run 17 does not have it). The lift moved the eight
late points one to four levels up, each to the level whose registers are
least late:

::

  point                                              pass   mean_ps target_ps   added
  u_scoreboard.g_chan\[0\].g_bank\[0\].u_wdata_gate  lift     709.0     653.0 2 up, 647.8 (levels: 695.4, 647.8, 615.1)
  u_warp_state.u_rd_data_gate                       lift     727.1     653.0 4 up, 625.2 (levels: 703.3, 687.9, 653.6, 625.2)
  u_streamer.u_rf_wr_gate_clone_1                   lift     726.6     653.0 4 up, 630.2 (levels: 711.9, 700.5, 664.4, 630.2)

The lifts still load each other's upper nets: the first gate above was
measured at 671.6 ps in the first balance pass, 22 ps after the target,
against 718.0 ps on run 17. The figures of both runs follow, from the tree
stage's report, the global-route stage's report and
scripts/analysis/register_arrivals.tcl on the global route after repair.

==============================================  ==========  ==========
Figure, SS unless named                         Run 17      Run 17h
==============================================  ==========  ==========
Port registers from the mean, after the tree    54.2 ps     48.9 ps
Port registers from the mean, after tree, FF    47.5 ps     37.6 ps
Setup after the tree and its repair             -87.3 ps    -86.9 ps
Hold buffers of the tree stage                  6,229       6,007
Balance buffers                                 553         512
Tree stage time                                 1,500 s     3,101 s
Global route overflow                           9           13
Setup after repair at global route              +21.2 ps    +10.2 ps
Hold at FF after repair at global route         +10.0 ps    +9.9 ps
Port registers from the mean, global route      67.3 ps     33.0 ps
Port registers over 46.9 ps, global route       2           0
==============================================  ==========  ==========

Run 17 ran on 8 threads and run 17h on 3, so the stage times are not
alike. The timed lift makes about 25 timing updates of the whole design.
In run 17h it took between 7 and 17 minutes, judged from the times at which
the log lines before and after it were first seen.

Detailed route
==============

The detailed route started at 13:29 on 12 threads with the router's own
pass limit. Its passes up to the landing, from the router's log:

======  ==========  ==========  =========
Pass    Violations  Minutes     Peak GB
======  ==========  ==========  =========
0       62,026      44.1        34.4
1       22,934      42.3        37.8
2       20,620      22.9        37.8
3       5,540       14.7        37.8
4       3,342       7.5         37.8
5       2,359       5.1         37.8
6       1,890       4.7         37.8
7       1,560       4.2         37.8
8       1,332       6.1         37.8
9       983         8.3         37.8
10      603         8.7         37.8
11      319         10.6        37.8
12      291         11.1        37.8
13      279         14.5        37.8
======  ==========  ==========  =========

Run 16's route had 915 violations after its tenth pass; this one has 603.
After the tenth pass 487 of the 603 markers lay in one 25 um square,
x = 150 to 175 um, y = 50 to 75 um (drt_violations.rpt-10), 310 of them
on M2, 149 on M3 and 92 on M4, most of them end-of-line keep-out and
shorts. The square is the south mouth of staging channel 0, between the
top of record bank g_pair[3].u_bank0 (y = 47.9 um) and the bottom of
staging bank g_stage[1].u_bank0 (y = 77.4 um). The cells there fill 53.3%
of the area at 20 pins per um2, against 41.9% and 14 pins per um2 in the
square west of it, and four of the five congested global cells of the
first global route lie at x = 168 to 175 um in it. The passes have slowed
to about 15 minutes each with under 300 violations, so the route may not
end before the machine is next stopped, and a route that is stopped
writes no database. A placement that keeps that square below the channel's fill
(a partial blockage or a lower density there) is the change that this
points to, for a later layout.

Not run
=======

The run had not passed its detailed route when this record was written.
The ECO, fill, GDS, views, the sign-off command and the own checks of
this run are not recorded here.
