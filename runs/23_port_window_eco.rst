.. ----------------------------------------------------------------------------
.. 23_port_window_eco.rst : route bound, port-window chains and sign-off
.. ----------------------------------------------------------------------------

==================================================
Run 23: Route Bound, Port-Window ECO and Sign-Off
==================================================

Run 22's detailed route kept one spacing violation from its 39th pass to
its 52nd, and its 53rd pass had written nothing for two hours when the
session ended; the ECO, the views and the sign-off had not run
(runs/22_centre_keepout.rst). Run 23 takes run 22's build from its global
route on, with four changes to the back end and none to the RTL, the
constraints or the stages up to the global route:

* the detailed route stops after its 40th pass, in the route and in the
  ECO's route (DRT_ITERATIONS in flow/lib/backend.mk, commit 2ef6430);
* the ECO routes the nets of the violations that the route left once more
  (commit 2ef6430), and its own route runs again on the nets of any
  violation it leaves, within its three attempts (commit 60a4c7f);
* the ECO puts the clock pins of early port registers behind chains of
  the tree's delay buffer (commit 6c89501, Sukkur-PRE Clock Tree, Routing
  and Views, section 4), with check_placement's verdict logged and not
  used (commits d145a98 to 5a52c9f).

Every stage input is stamped by content. The clone of run 22
(floorplan to placement at 76d3e85, tree and global route at 84d605a)
was brought to each of these commits in turn; none of them changes an
input of the stages up to the detailed route, so the build is the one
that ``make signoff`` gives at the last of them.

Detailed route
==============

``make route`` in the clone at commit 84d605a, with DRT_ITERATIONS=40 in
the environment (the make file's default from commit 2ef6430), from 03:24
to 06:13 on 12 threads: 10,243 s, 41.5 GB peak. The router repeated run
22's passes to the violation: the counts of passes 0 to 40 are those of
run 22's log, one for one.

======  ==========  ======  ==========  ======  ==========
Pass    Violations  Pass    Violations  Pass    Violations
======  ==========  ======  ==========  ======  ==========
0       74,411      9       815         18      20
1       28,900      10      586         22      6
2       26,108      11      346         27      5
3       6,291       12      259         32      3
4       3,445       13      214         35      2
5       2,293       14      143         39      1
6       1,811       15      92          40      1
7       1,473       16      72
8       1,158       17      71
======  ==========  ======  ==========  ======  ==========

The one violation left is M3 metal spacing between VDD and net53398 at
(358.017, 116.353) um. Wire length 1,298,325 um (M2 219,833, M3 325,196,
M4 323,621, M5 170,750, M6 227,443, M7 31,480 um) and 1,248,130 vias.

ECO
===

Three starts of the ECO stage on this route stopped, each on a fault of
the stage that the commit named mends (the messages of d145a98 and 6be162e
call this route run 22's, after the clone): check_placement, which the
port window runs to build the placer's grid, failed its padding check on
one cell and stopped the stage (commit d145a98 logs its verdict and does
not use it); the port window's unit measurement overwrote the instance
snapshot that legalisation reads, and the stage stopped after legalisation
(commit 6be162e); and the detailed route of the repair, started from the
repair's session, ran beside that session's memory and was killed at 35.8
GB, 30% into its first pass (commit 33ac21f makes it the make step's
second command). The record below is of the next start, ``make gds
views`` in the clone at 33ac21f.

The repair (flow/sukkur_pre/eco.tcl), 604 s and 11.3 GB, read the route's
OpenRCX extraction (reports/eco.rpt, ps):

=======================  ==========  ==========  ==========
Step                     Setup SS    Hold SS     Hold FF
=======================  ==========  ==========  ==========
route, before the ECO    -23.5       -12.2       -7.4
threshold swaps (2)      +15.3       -12.2       -7.4
clock drivers (6)        +15.3       -12.2       -7.4
port-window chains       +15.3       -12.2       -16.0
hold repair (368)        not read    not read    +5.0 (est.)
=======================  ==========  ==========  ==========

The one setup miss was the input path iss_issue_inst[87] to
u_icap.issue_inst_q[87]; two threshold swaps met it. Six clock drivers
were upsized over three rounds, and three clock nets stayed over 65 ps at
SS (reports/eco_clock_slew.txt: the two req_data_clk drivers, already
BUFx24, at 76.7 and 69.1 ps, and two wire buffers taken to BUFx10 at 79.0
and 71.9 ps). The port window measured the port registers at SS from 69.3
ps ahead of the mean clock arrival (606.3 ps) to 32.7 ps after it, 87 of
them more than 46.9 ps ahead, and at FF from 38.8 ps ahead to 20.2 ps
after. 64 buffers in 63 chains (reports/eco_port_window.txt) took them to
42.7 ps ahead and 30.5 ps after at SS, and 30.8 ps ahead and 18.9 ps after
at FF; hold at FF fell from -7.4 to -16.0 ps with them. Hold repair
(BUFx2 and BUFx3, the HB cells barred) placed 368 buffers for +5.0 ps at
FF on its own estimate, and no endpoint was left for insert_buffer.
check_placement, run before the port window to build the placer's grid,
failed its rows, overlap and padding checks on one cell each (DPL-0033);
the verdict was logged and not used. Legalisation moved the 694 new and
changed cells (at most 31.6 um, 8,707.7 um in all) and nothing else. The
incremental global route rerouted 1,336 nets with no overflow; with the
nets of the route's one violation, 1,389 nets lost their wires.

The detailed route of the repair (flow/sukkur_pre/eco_route.tcl, 12
threads, about 39 GB) did not converge, and was stopped after its twelfth
pass of the third attempt, at 16:05:

* the first attempt stopped in its first pass with DRT-1231 (no access
  point) on slot_line_data[149]_reg/SE, whose net (net41837, a scan-enable
  net that the ECO had not changed) kept its wires in 5_2_eco.odb; the
  second, with that net's wires destroyed, ended its first pass at 9,918
  violations and stopped in its second on
  u_scoreboard.g_chan[1].g_bank[0].wdata[235]_reg/SE (net41535), again a
  net that the ECO had not changed;
* the third, with both nets' wires destroyed, went from 16,379 violations
  after its first pass to 11,365, 11,091, then about 30 fewer a pass, to
  10,143 after its twelfth (short 4,556, eolKeepOut 3,062, cut spacing
  782, metal spacing 733, end of line 536, recheck 473, corner spacing
  1), at about five minutes a pass.

To find where the violations lie, the first pass was run again alone on
5_2_eco.odb outside make, with net41837's wires destroyed as in the
second attempt (detailed_route -droute_end_iter 0, 12 threads, 11
minutes): 6,404 violations, of which 4,318 lie in x = 120 to 180 um, y =
80 um to the north edge, the span of the rf\_ data pins of slice 0 (x =
121.1 to 171.1 um, Sukkur-PRE Floorplan, section 4), on M2 to M7 alike;
2,286 name an rf_rd_data net or a u_streamer.rf_data_clk leaf net and 839
a port-window chain net (eco_port_N), and 856 lie below y = 20 um. The
repair thus put its port-window chains and the input hold buffers that
they called for into the crowded strip behind the rf\_ pins of slice 0,
among wires that the ECO's route keeps, and the router could not make
room there.

Run 23b: whole route of the repair
----------------------------------

scripts/analysis/eco_full_route_probe.tcl, outside make, reads the same
5_2_eco.odb, destroys the detailed wires of all 91,305 signal and clock
nets and routes the whole design from the guides with the route stage's
settings (12 threads, passes 0 to 40). It started at 17:39, ended its
first pass with 77,792 violations (74,411 on run 23's own route), and was
stopped in its second pass at 18:03 to leave the machine to run 24, the
route with the port window at global route (run 23c).

Run 23c: port window at global route
------------------------------------

The repair at global route with the block's step before hold repair
(flow/sukkur_pre/grt_before_hold.tcl, the port window of
flow/sukkur_pre/port_window.tcl), run by hand with ROUTE_STEP=repair on a
copy of run 23's 5_1_grt_route.odb and its reports (FLOW_DIR
/var/cache/sukkur_pre/grtpw, the set-up of run 23's build; 314 s, 2.7
GB), before the code was committed with these figures
(reports/grt_timing.rpt and grt_port_window.rpt, ps):

=======================  ==========  ==========  ==========
Step                     Setup SS    Hold SS     Hold FF
=======================  ==========  ==========  ==========
setup repair             +15.3       -16.4       -25.7
port window (72)         +8.7        -17.0       -29.5
hold repair (1,135)      +8.7        +20.9       +10.0
incremental route        -45.7       +20.9       +2.6
=======================  ==========  ==========  ==========

The port registers went from 73.6 ps ahead of the mean at SS (649.6 ps;
99 beyond the window) and 41.4 ps ahead at FF to 42.6 ps ahead and 39.9
ps after at SS and 32.0 ps ahead at FF, in 70 chains. The incremental
route rerouted 13,601 nets with no overflow. Hold and chain buffers in x =
120 to 180 um, y = 80 um to the north edge (the rf\_ data pins of slice
0): 3,157 of 13,248 on run 23's 5_1_grt.odb, 3,438 of 13,940 on its
5_2_eco.odb, and 3,581 of 14,327 here.

Run 23d: a larger hold margin at global route (rejected)
--------------------------------------------------------

Hold at FF read 17.0 ps worse on run 23's route extraction than after the
repair at global route (15.5 ps on run 19), against the set-up's hold
margin there of 10 ps. The same repair as run 23c with a hold margin of 25
ps, set in the block's step by hand on another copy (FLOW_DIR
/var/cache/sukkur_pre/grtpw2, 415 s), placed 2,813 hold buffers and
stopped at its bound (RSZ-0060, 3% of the instances) with hold at FF +3.4
ps; after the incremental route setup at SS was -269.1 ps (TNS -1.88 ns),
hold +36.3 ps at SS and +3.9 ps at FF, with no overflow. The larger margin
was rejected and not committed; the set-up's 10 ps stands.
