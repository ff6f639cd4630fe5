.. ----------------------------------------------------------------------------
.. backend.rst : Sukkur-PRE clock tree, routing, ECO and hand-off views
.. ----------------------------------------------------------------------------

==========================================
Sukkur-PRE Clock Tree, Routing and Views
==========================================

The back end takes the placed database of Sukkur-PRE (build/flow/3_place.odb)
to the final database, the GDS and the hand-off views. Each stage is one
OpenROAD session on the database of the stage before, driven by make
(flow/lib/backend.mk). A stage reruns only when the content of one of its inputs
has changed, so a rebuild restarts from the first stage whose inputs differ.

1 Stages
========

The stages, their scripts and their products are listed below. Every
database lies in build/flow, every log in build/flow/logs and every report
in build/flow/reports.

==============  ====================================  ====================================
Target          Script                                Product
==============  ====================================  ====================================
cts             flow/sukkur_pre/cts.tcl               4_1_cts_tree.odb,
                                                      4_2_cts_balanced.odb, 4_cts.odb
route           flow/lib/route.tcl                    5_1_grt.odb, then 5_route.odb
eco             flow/sukkur_pre/eco.tcl,              5_2_eco.odb, then 5_3_eco.odb
                flow/sukkur_pre/eco_apply.tcl,
                flow/sukkur_pre/eco_route.tcl,
                flow/sukkur_pre/eco_route_step.tcl
finish          flow/lib/finish.tcl,                  6_final.odb, 6_final.def, 6_final.v,
                flow/sukkur_pre/bumps.tcl             signoff/sukkur_pre.power.toml
gds             flow/lib/gds.py                       6_final.gds
views           flow/lib/views.tcl                    build/views/
==============  ====================================  ====================================

Every stage that repairs timing loads the slow (SS, 0.63 V, 100 C) and the
fast (FF) Liberty, the macros' typical view in both, and repairs to the
stage margins of the technology set-up (build/setup/margins.tcl). Hold
buffers are taken only from the set-up's hold cells. After the tree is built
every session sets ``::clock_tree_built`` before it reads the SDC, so that
the port budgets count from the mean clock arrival at the registers.

2 Clock structure
=================

2.1 clk_cu
----------

clk_cu enters at mid-height on the west edge. It runs unbranched along the
spine to the block centre through a trunk of BUFx24_ASAP7_75t_L buffers. The
first stands at the pin, so that the port's driver sees no wire, and the
others follow at most 100 um apart. The tree builder leaves the trunk alone
and builds from its last net, with its top branch point at the centre. Level
balancing puts every clock gate at the same depth.

Synthesis gives one clock gate to each enable, and placement leaves it beside
its enable logic. On the placed design the gates stood up to 230 um from the
registers they clock, whose span along the long axis reached 350 um. Before
the tree is built, a gate whose registers span more than 100 um is cloned,
the registers are shared out among the clones by x, and each gate is placed
at the centroid of its own registers. The clones take the original's clock,
enable and test enable pins. Every gate is given the x4 drive in the clock
buffers' flavour (ICGx4_ASAP7_75t_L), because the x1 gate of the RTL gave
320 ps of slew on its output wire at the slow corner.

The fifteen macros' clock pins are taken off clk_cu before the build and
hung on the ungated tree after it. Each macro gets a buffer of its own at
its clock pin, on the net that feeds the leaf buffer or clock gate nearest
that pin, of the master of that net's driver. A bank beside a clock gate is
thereby clocked a little ahead of the gated registers that feed it, and at
the depth of the registers around it elsewhere. Its 25 fF clock pin would
otherwise slow a leaf by more than its registers' spread. Hung on register
leaves alone (run 09's first tree), banks took nets up to 112 um away,
since the registers beside them are gated. Their clocks came 130 ps after
their write-data registers at FF, and the delay cells of hold repair on the
write-data inputs cost 173 ps of setup at SS.

After the hook-up every clock wire longer than 50 um is buffered
(repair_clock_nets -max_wire_length 50), so that the balance below times
the buffered tree. On run 13's tree 29 clock nets had a load over 60 um
from their driver, up to 135.7 um; the gate of staging pair 1's rf data
took its clock over 118 um from a leaf at the centre, and its registers,
0.8 ps late on average after the tree, were 47.1 ps late on the global
route and 41.8 ps at sign-off. With the step (run 15,
runs/15_clock_wire_reach.rst) the port registers lay within 36.1 ps of the
mean at SS after the tree against 76.2 ps, and setup at SS after repair and
the second route was -227.3 ps against -324.4 ps; on the global route the
port registers still spread up to 98.5 ps.

The stage then balances the latency of the tree by the STA's
own arrivals on placement parasitics at SS. The builder makes one tree for
the gates, one under each gate and one for the ungated registers, and
balances them by its own delay estimates. On run 10's tree, timed on the
same parasitics, the gated subtrees stood 542 to 628 ps from the clock pin,
the ungated registers 564 to 660 ps and the macros 513 to 659 ps. Hold
repair then put about 4,000 buffers on the macros' write-data inputs, which
have a 50 ps hold time, and the port registers missed the clock window. The
balance target is the 90th percentile of the arrivals of all clk_cu
registers. Every balance point then gets a chain of clock buffers
(BUFx4_ASAP7_75t_L) in front of it that brings the mean arrival of its
registers up to the target. The balance points are every clock gate, every
leaf buffer of the ungated tree, and every macro's clock buffer. A macro is
balanced to 30 ps ahead of the target, since it captures write data with a
50 ps hold time and launches the long read paths. A macro or a clock gate
later than its target first has its clock pin moved up the tree, one level
at a time to the input net of the buffer that drives it, and the tree is
timed again after each move. The level kept is the one whose registers are
least late, or the latest of those that are not late at all, since the
chains can add delay but not take it away. Run 17's tree chose the level
by an estimate (the upper driver's arrival plus the delay below the old
driver), which left out the wire from the upper driver to the gate: the
record write-data gate of channel (0, 0) came 9 ps later than before its
lift and 64 ps after the target, and its registers, two scan-chain ends
among them, 67 ps after the mean on the global route. Timed at each level
(run 17h, on run 17's placement), the eight late points were lifted one to
four levels, and on the global route every port register lay within
33.0 ps of the mean. A level at which the moved clock pin sees more than
80 ps of slew at SS is not taken, nor any above it. Run 20's tree lifted the
record write-data gate of channel (0, 1) eight levels, onto the last net
of the trunk, where its pin saw 307.6 ps of slew and its registers stood up
to 123 ps after the mean. A gate or macro buffer that the walk leaves more
than the 6 ps margin late then tries the eight nearest nets of the ungated
tree, within 60 um of its driver, whose drivers' outputs arrive before its
clock pin, and keeps the best of them by the same rule and slew limit; its
chain then brings it up to the target. On run 22's tree the clone of the
rsp port gate, which hung under a delay buffer of the builder, went from
739.3 to 572.4 ps at SS, and the scoreboard write-data gate of channel
(0, 1) from 811.6 to 784.1 ps (the only nearer net within the slew limit).
Late leaf buffers of the ungated tree stay where they
are. On run 11's
first tree, 31 of them were lifted together, and they loaded their new
parents so much that they arrived 90 ps later than before. Before the balance, the
builder's own delay buffers (delaybuf_*) that drive one load each come out,
since the chains replace them: on run 11's first tree, four of them stood
between the trunk and the ungated tree and put its registers 656 to 795 ps
from the clock pin at SS on the scaled estimates, against 662 to 701 ps for
the gated subtrees. Run 11's tree lost 22 of them. The first pass
counts 30 ps a buffer, more than one adds at SS, so that no point
overshoots. The second pass takes the delay a buffer added in the first
(24.8 ps on run 11) and closes the rest; run 11's tree took 549 of them. reports/cts_balance.rpt lists
every point with its mean, target and chain, and the balanced tree is
written as 4_2_cts_balanced.odb.

The registers that capture input-port data are balanced ahead of the
mean instead. An input's minimum delay of 0 counts from the clock arrival
at a reference register near the mean, and the STA gives that register and
the capturing one no common-path credit, so the 5% OCV of both whole clock
paths falls on input hold. On run 20a's tree, with every point raised to
the target, the median rf_rd_data endpoint missed hold at FF by 51.7 ps
before repair, and hold repair without the HB cells placed about 12,000
BUFx2 on input paths (run 20). A port point is a gate or leaf buffer at
least half of whose registers capture input data at their D pin and none
of which launches a path to an output other than scan_out. Its chain aims
25 ps ahead of the mean register arrival of the pass at SS, and a port
gate then moves up the tree to the level whose registers come nearest that
bound, within the same 80 ps slew limit. A port gate that is still late
after that tries the same nearby nets, each counted with the chain that
would bring its registers up to the bound, and takes the nearest result
with its chain. On run 21's tree 22 points were port points, and hold
repair placed 12,004 buffers against 14,640 on run 20a's tree of the same
placement. On run 22's placement the tree without the nearby nets (run
22a) left the rsp port gate clone at 700.8 ps against a bound of 655.9 ps
and the scoreboard gate at 811.6 ps; hold repair placed 14,663 buffers and
the global route overflowed by 35 beside the rf_rd_data and rf_wr_data
ports. With them, hold repair placed 13,120 and the overflow was 2 before
the repair at global route and none after it.

From the tree on, the wire RC of the estimates is scaled by the setting
tree_wire_scale (1.20 for signal and clock nets). On run 10's global-route
database the global routes gave 1.19 times the placement estimate's wire
capacitance on the clock nets (median) and 1.24 times on the signal nets
over 5 um (sum), since the routes detour where the Steiner estimate runs
straight. Placement keeps the set-up's values.

2.2 clk_fe
----------

clk_fe has a small tree of its own at the west end, rooted beside the packet
unit.

2.3 Tree figures
----------------

The figures below are those of the clock tree stage before timing repair,
from reports/cts_pre_repair.rpt. Runs B and C started from the placed
database written on 24 December at 21:22 (WNS -609 ps at SS with ideal
clocks), and run A from the one written at 21:12 from the same netlist. An
arrival is the midpoint of the early and late arrival at a register's clock
pin at one corner. A port register is the first register after an input or
the last before an output. The deviation is the largest distance of a port
register from the mean arrival of all registers of the clock. The three
runs differ only in the treatment of the clock gates.

=======================================  ========  ========  ========
Figure                                   Run A     Run B     Run C
=======================================  ========  ========  ========
Clock gates                              22 x1     22 x4     46 x4
Gates placed at their registers          no        yes       yes
clk_cu mean insertion, SS (ps)           736       551       486
clk_cu mean insertion, FF (ps)           442       362       318
clk_cu arrival range, SS (ps)            692-807   511-633   427-560
Port-register deviation, SS (ps)         57.5      68.8      60.0
Port-register deviation, FF (ps)         59.8      54.1      47.2
Delay buffers added by balancing         70        29        24
clk_fe mean insertion, SS / FF (ps)      142 / 79  142 / 79  142 / 79
clk_fe port-register deviation (ps)      2.3       2.3       2.3
=======================================  ========  ========  ========

Run C is the stage as committed. The specification's window is 47 ps
(5% of the period) at every corner, and the insertion is budgeted at about
400 ps, so neither is met yet at SS. The remaining deviation comes from three
groups, measured on run C at SS against the mean:

* the 256 registers of the replay data gate (lsu_rpl_data), 54 to 56 ps
  late, a narrow group with no clone whose branch the balancer set too deep;
* the ungated registers, whose branch spans the whole core and arrives 0 to
  60 ps late at the port registers, latest at both ends of the long axis;
* the registers of the L1 request data gate, up to 48 ps late, and those of
  the register-file data gate, down to 37 ps early.

The macro hook-up of run C placed three record-bank buffers 80 to 99 um from
their leaf, since the leaves near those banks belong to gated branches.

3 Routing
=========

Signals route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry only
the power grid. The tree's non-default rules come off before the global
route, because on run 06 the router, short of tracks, dropped them one net
at a time and began its congestion passes again after each. The global
route derates each layer by its own adjustment and makes at most eight
congestion passes. M2 keeps 15% for cell-pin access, M3 and M4 10%, and M5 to M7,
which carry no cell pins, 5%. With the stock 0.25 on every layer the
derating and the straps took 27% to 32% of M5 to M7 from the router
(run 07). On run 07's tree, two passes with 0.10 on M2 to M4, 0.05 on M5
and none above left an overflow of 53,551, against 162,666 after three
passes at 0.25, all of it in the centre over x = 140 to 300 um. The overflow is read from the router's own
final report, captured with tee; a route whose report is missing or cannot
be parsed counts as overflowing, and so does one that overflows without a
congestion file. On run 11's trials the CUGR router wrote no congestion
file with 168,322 of wire overflow, and the stage, which then counted the
missing file as no congestion, went on to repair and stopped there
(RSZ-0074). The setting grt_repair_overflow allows repair up to a number
of congested global cells, now 2,000. Thirty passes on run 10's tree left
524 of overflow (8 passes: 1,110) with 6.6% more wire, so the passes alone
do not clear it. On a trial route of run 11's first balanced tree (711
cells), repair_design with -verbose mended 1,146 nets in 14 minutes and
repair_timing took setup at SS from -479.3 to -106.7 ps in 9 minutes. The
route is written to 5_1_grt_route.odb, and repair runs in a session of its
own on that database, with global-route parasitics: repair_design, setup
repair, then hold repair with the hold buffers (BUFx2 and BUFx3) alone. The
design is then legalised, and the nets of new, resized and moved cells are
routed again incrementally (global_route -start_incremental before the
repair, -end_incremental after it) and written to 5_1_grt.odb. Up to run
16 the design was routed again as a whole after repair, and that second
route undid part of it: on run 16d's route setup at SS went from +21.2 ps
after hold repair to -25.0 ps and hold at FF from +10.0 to -8.7 ps, while
the incremental route of the same repair rerouted 2,243 nets and kept
+21.2 and +10.0 ps (run 17g, a trial on run 16d's database). The router's
congestion report of the incremental route counts the rerouted nets alone,
so the first route's report stays the design's. Setup repair sizes and
swaps thresholds only. A second whole route undid much of what new buffers
and clones gained, because repair times their nets on global routes that no longer
reach their pins (EST-0026): on run 12's route the whole setup repair went
from -235.2 to -99.9 ps and, routed again, to -194.7 ps, while sizing and
swaps alone went to -139.4 ps and, routed again, to -161.4 ps, with total
negative slack -5.1 against -10.2 ns (scripts/analysis/grt_sizing_probe.tcl
and grt_critical_probe.tcl, neither with hold repair). Routing the 10% most
critical nets first (-critical_nets_percentage 10) gave the same slack to
the tenth of a picosecond as the default. Run 13 was built before this
change and repairs setup with every move. In the session that routed, the router
reroutes every change as repair goes. On run 11 repair_design took 45 to
60 minutes there and hold repair made about ten iterations a minute, while
on a route read from its database the three repairs took about 35 minutes.
Hold repair places at most 3% of the instance count in buffers
(grt_hold_buffer_percent). Its -max_iterations does not bound it: on run
11's route it went past 2,600 iterations and 3,100 buffers, its worst
endpoint unchanged since the 140th, and on the trial it had placed 300
buffers without gain after the 880th. On run 11's route, 2,770 buffers had
taken hold TNS at FF from -53.7 to about -1.2 ns. Electrical and setup
repair are written to 5_1_grt_setup.odb and hold repair to
5_1_grt_hold.odb, and GRT_REPAIR_FROM=setup or hold starts the step again
after the one named. Between setup and hold repair the library runs the
block's own step if the block has one (FLOW_BLOCK/grt_before_hold.tcl),
and this block has none. Run 24 brought the port registers into the
window of the mean clock arrival there, with the chains of section 4, so
that the input hold buffers that the later captures call for would be
placed and routed before the detailed route: on run 23's global route the
step took the port registers from 73.6 ps ahead of the mean at SS to 42.6
ps ahead with 72 buffers, hold repair placed 1,135 buffers (128 without
the step), and the incremental route of 13,601 nets had no overflow, with
hold +2.6 ps at FF. The detailed route then had 56,830 violations after
four passes, against 6,291 without the step (runs/24_grt_port_window.rst),
and the step was taken out; it stays outside make as
scripts/retired/grt_before_hold.tcl. Legalisation then reaches as far as in the tree stage
(2,000 um and 200 rows), because on run 11 six hold buffers beside the
macros' pins found no site within the default reach (DPL-0036). The stage writes the failing endpoints by
register group and the worst paths to reports/grt_paths.rpt, and the
slack after each repair to reports/grt_timing.rpt. Detailed
routing runs on 12 threads (drt_threads) and writes 5_route.odb. Its last
pass is the 40th (DRT_ITERATIONS in flow/lib/backend.mk, counted from 0,
below the router's own limit of 64 in the settings), in the route and in
the ECO's route. On runs 22, 23 and 25 one spacing violation was left from
the 39th pass on, and run 22's 53rd pass had not ended after two hours.
On run 25 passes 0 to 18 took 4 hours 21 minutes and left 20
violations, and passes 19 to 40 took 51 minutes and left 1. The ECO
clears the wires of the nets of the violations that the route leaves and
routes them again (section 4). The stage
fails if a net is left unrouted. GRT_ITERATIONS bounds the global route's
passes of one trial further.

4 ECO
=====

The ECO stage repairs the last violations on the routed database. It reads
the sign-off parasitics when ECO_SPEF_DIR names their folder, and otherwise
extracts the routed nets with OpenRCX and the platform's rules. The stored
global routes are loaded first: the router's database callback marks the
nets of every cell whose master changes, and without them loaded it crashed
the session at the first swap on run 12's route (signal 11 in
grt::GlobalRouter::addDirtyNet). The stage has two parts.

Threshold swaps come first and always run. Setup is repaired to the
detailed-route margin by repair_timing with threshold swaps alone (-sequence
vt_swap, with pin swaps, sizing, buffering, cloning and the last-gasp moves
turned off). A cell of another threshold flavour has the same outline and
pins in the kit's LEF, so the routed wires stand as they are. Any change
other than a flavour is taken back: the swap move took the hold cell
HB4xp67 (R) to BUFx4 (SL) 190 times on run 12's global route, and that
cell has another outline and no hold delay. A faster flavour also shortens
the short paths through the cell. On run 12's global route after repair
(its 5_1_grt.odb, global-route parasitics, scripts/analysis/vt_swap_probe.tcl)
the swaps alone took setup at SS from -218.5 to -190.3 ps, and hold at SS
from -12.8 to -60.4 ps. So every swapped cell that lies on a path that
misses hold at SS or FF takes its old master back, and the paths are timed
again until none does (at most 20 rounds, else the stage fails). There 91
of 1,081 swaps were taken back in two rounds; setup stayed at -190.3 ps,
total negative slack went from -20.9 to -5.6 ns, and hold came back to its
figures before the swaps. The stage's first form read its slack after the swaps in the same session,
and those figures were not those of the written database: on run 13 it
read -204.7 ps of setup at SS and -61.6 ps of hold at FF, while 5_3_eco.odb
read in a new session with the same extraction gave -218.0 and -34.9 ps,
hold as before the swaps. Its figures on run 12's routed database (-232.7
to -187.0 ps, build folder eco_t10) are of that kind and are not a result.
The stage now reads the extraction again after each change of masters,
which serves since the wires do not change. Run on run 13's routed
database (build folder eco_t13) it kept 879 swaps, took none back for hold
and 1,003 other changes back, and gave setup at SS -235.5 to -218.0 ps,
total negative slack -67.0 to -56.7 ns, and hold -11.3 ps at SS and -34.9
ps at FF before and after, the same figures as the written database of run
13 read again. Before the hold cells were taken back the swaps read
-161.5 ps: most of what the swap move gains on this route it gains by
turning hold cells into fast buffers. The counts and figures go to
reports/eco.rpt.

Hold swaps follow the setup swaps, in the same part of the stage. A slower
flavour lengthens the short paths through a cell in the same outline and
pins, so every LVT or SLVT logic cell on a path that misses hold at SS or
FF by the detailed-route margin (5 ps) takes its RVT master, the slowest
flavour; registers, clock gates, macros and the drivers of clock nets keep
theirs. After each round the extraction is read again, and a swapped cell
on a path short of the setup margin at SS takes its old master back and is
not tried again; up to eight rounds run, until a round finds no cell to
swap. The counts go to reports/eco.rpt (hold swaps kept, taken back for
setup). Only what the swaps leave gets hold buffers in the routed repair.
A path that holds no LVT or SLVT cell gains nothing from this step.

The swaps are then written into the routed database in a session of its
own (flow/sukkur_pre/eco_apply.tcl), which reads 5_route.odb and the list
of swaps (reports/eco_swaps.txt) and swaps the masters alone. In the repair's
session the swaps took away the detailed wires of the nets at each swapped
cell, while the same swap made directly on the database keeps them: run
13's database, written from that session, had 3,564 nets without wires,
which sign-off reported as opens and as nets without parasitics. The
session also crashes at the first swap if the global routes are not loaded
(signal 11 in grt::GlobalRouter::addDirtyNet), so they are loaded there
first. eco_apply.tcl fails if a swap would change more than the threshold
flavour (seen on tests/cases/eco_swaps_outline.txt, a hold cell to BUFx4)
or if the count of nets without wires changes; the second check has not
been seen to fail, since no input was found that makes a plain swap take
wires away. It then reads the parasitics, the SDC and the parasitics again
and writes the slack of the written database to reports/eco.rpt. On run
13's route (build folder eco_t15) it wrote 646 swaps and left no net
without wires; setup at SS went from -223.0 to -223.0 ps, total negative
slack from -55.2 to -46.3 ns, and hold stayed at -11.3 ps at SS and -36.6
ps at FF.

The routed repair follows unless ECO_REROUTE=0, on the database with the
swaps, in the same session, inside an incremental global route
(global_route -start_incremental before the first change and
-end_incremental after the last), in this order:

* Clock slew: the driver of each clock net with a pin over 65 ps at SS
  takes the next size of its kind, in up to three rounds. On run 19's route
  18 register clock pins stood over sign-off's 60 ps limit at TT.
* Port window (flow/sukkur_pre/port_window.tcl): sign-off holds every register on a port path within 5% of
  the period (46.9 ps) of the mean clock arrival of clk_cu at each corner,
  a register's latency taken midway between its early and late arrival, as
  the constraints' own measure (at_mean_arrival) takes it. The stage
  measures the port registers against that window on the route's
  extraction and writes the figures to reports/eco.rpt; it adds no chains
  (eco_port_rounds 0 in eco.tcl). The file can put an early port
  register's clock pin behind a chain of the tree's delay buffer (BUFx4),
  one chain for the early pins of a clock net that need the same count,
  aimed port_window_margin (8 ps) inside the window at both corners, in up
  to port_rounds rounds; ECO_PORT_ROUNDS and ECO_PORT_MARGIN set them for a
  probe outside make. On run 23's route 64 buffers in 63 chains took the
  port registers from 69.3 ps ahead of the mean at SS to 42.7 ps ahead,
  hold at FF fell from -7.4 to -16.0 ps with them, and the 368 hold buffers
  that the repair then placed went behind the rf\_ data pins of slice 0,
  where the route of the changed nets did not converge
  (runs/23_port_window_eco.rst). On run 22's global route (global-route
  parasitics, scripts/analysis/port_window_probe.tcl) 72 buffers in 70
  chains took them from 73.6 to 42.6 ps ahead at SS, and hold repair then
  placed 709 buffers (172 buffers and 44.1 ps ahead with a 5 ps aim).
* Setup: sizing and threshold swaps. Pin swaps are left out, because they
  move nets between the pins of a cell that keeps its master and place,
  which the stage does not find among the changed cells. Rebuffering
  builds its trees from global routes, which on a routed database need not
  reach every pin: on run 08's route it stopped the stage (RSZ-0074).
* Hold: repair to the hold margin with the hold cells alone (BUFx2 and
  BUFx3), at most 3% of the instance count in buffers
  (eco_hold_buffer_percent), and a hold buffer at the load of an endpoint
  that repair leaves, by insert_buffer. ECO_HOLD_BUFFERS=0 leaves this step
  out, so that the routed repair keeps to the clock drivers, the setup
  sizing and the nets of the route's violations.
* Legalisation: every cell that kept its master and place is locked, so
  only new and resized cells move, up to 2,000 sites and 200 rows.

A net whose pins were added, resized or moved loses its detailed wires, and
so do the nets of the violations that the detailed route left: the count is
the route stage's own line in its log, the nets come from its violation
report (reports/drt_violations.rpt), and a count without a report, or a
report with another count, stops the stage. The incremental global route
then routes the changed nets, and the repair's session writes the database
at that point (5_2_eco.odb) and ends. The detailed route follows, the make
step's second command (flow/sukkur_pre/eco_route.tcl), which runs each of
its steps in an OpenROAD session of its own (flow/sukkur_pre/eco_route_step.tcl),
so that no router state outlives a stopped route. Started from the
repair's session, the route had run beside that session's memory and was
killed at 35.8 GB, 30% into its first pass, on run 23's route. A
whole-design global route there read 2,305,916 violations to the detailed
router half-way through its first pass on run 19's route, at 46 GB, and was
stopped.

The router reads the routed block back from the database, and its first
pass goes over every routing window of the block. A window ends on lines of
the global-route grid (0.570 um): every seventh line, at an offset that
changes from pass to pass. For each pin of a net that it routes, the router
keeps only the pin's access points inside the window, and it stops with
DRT-1231 (a pin without access point) when a pin keeps none. The detailed
route can leave a wire that meets a pin of its own net, on a routing layer,
at a point that is not an access point and lies on one of those lines; read
back, the window beyond the line takes the pin in from that point and holds
none of its access points. So it was on run 25's route at
slot_line_data[149]_reg/SE (first pass) and
u_scoreboard.g_chan[1].g_bank[0].wdata[235]_reg/SE (second pass), pins of
scan flops that the kit draws with an M2 strip (run 26's record gives the
points). The stage therefore works as follows:

* a clearing step, before the first attempt and after each, runs
  pin_access and destroys the wires of every net that meets a pin of its
  own on a routing layer at a point that is not one of the pin's access
  points, where a grid line passes through the point or between it and the
  pin's nearest access point (flow/sukkur_pre/eco_pins.tcl,
  contacts_off_access; the contacts are listed in
  reports/eco_route_K.strip.off_access); the access points are those of
  every pin-access index of the master pin together, so a contact at an
  access point of another index is not found;
* an attempt routes its input with the flow's pass limit (DRT_ITERATIONS),
  and keeps the router's log (reports/eco_route_K.log) and violation report
  (reports/eco_violations_K.rpt);
* when the router stops with DRT-1231 all the same, the pins that it names
  are written with their shapes and the points of their nets' wires that
  lie on them (reports/eco_route_K.log.pins), those nets lose their wires
  in the attempt's input, and the next attempt routes the result;
* when a route ends with violations, the nets that the violation report
  names (supply nets aside) lose their wires in the routed result, and the
  next attempt routes that; a report whose count of violations differs
  from the router's stops the stage;
* the first route that ends with no violation is checked for nets without
  wires, extracted with OpenRCX, its slack is written to reports/eco.rpt,
  and it becomes 5_3_eco.odb.

Every outcome is a line of reports/eco.rpt. After the fifth attempt, or on
any other stop of a step, the stage fails and writes no 5_3_eco.odb. The
stage in this form has not ended on a routed layout of the block
(runs/26_eco_route_sessions.rst). scripts/analysis/pin_contacts.tcl prints,
for a routed database, where the wires meet the SE, SI and D pins of the
scan flops, and pin_access_db.tcl with pin_access_points.py prints a pin's
access points beside those points.

The stage's report holds the counts of each step, the port registers'
distances from the mean among them; the chains, when ECO_PORT_ROUNDS asks
for them, are listed in
reports/eco_port_window.txt and the clock drivers in
reports/eco_clock_slew.txt. On run 19's clean route (run 19g) the routed
repair placed 16 hold buffers, rerouted 35 nets and ended with no violation
after 4 passes, with setup at SS +23.6 ps and hold at FF +2.5 ps on the new
route's extraction, in 38 minutes; that was before the clock slew and port
window steps.

5 Fill and final database
=========================

Every row is filled, widest cell first, with the set-up's decaps and then its
fillers, each in every threshold flavour that the design uses, because a gap
takes a cell of its neighbours' implant. The fillers alone would take about a
million instances. The final database, its DEF and its netlist are written
as 6_final.odb, 6_final.def and 6_final.v.

6 GDS
=====

flow/lib/gds.py streams 6_final.def with KLayout, using the platform's
technology file and layer map. The LEF files are given to the reader by
absolute path, so that the DEF keeps its vias from any folder. Every cell is
replaced by the kit's GDS. The platform ships no GDS for the four fakeram
masters, so the macros are streamed as empty cells of their own name (black
boxes). Any other cell without layout, and any orphan cell, stops the
stream.

7 Power feed points
===================

The block is fed on M9 at the bump sites of the Sukkur-PRE Block
Specification, section 6.4. flow/sukkur_pre/bumps.tcl reads the M9 straps
of VDD and VSS from the database and writes the sign-off feed points. The
two bump rows lie at a quarter and three quarters of the die height, so
that no point of the core is more than a quarter height from a row. In each row the bumps
stand on the M9 straps, so VDD and VSS alternate every 25 um and each rail's
bumps are 50 um apart. Each 16 um pad is modelled by five points 4 um apart
on the centre line of the strap under it.

The table gives the sites on the final die of 493.5 um by 125.0 um, read
from the power grid of the run of 24 December.

=======  ======  =====================  ===========================
Net      Bumps   Columns x (um)         Rows y (um)
=======  ======  =====================  ===========================
VDD      20      12.78 + 50 k, k 0..9   31.25, 93.76
VSS      20      37.78 + 50 k, k 0..9   31.25, 93.76
=======  ======  =====================  ===========================

8 Hand-off views
================

The views are written into build/views from the final database. Every
timing view is written in a session of its own with one corner loaded,
because a model written with several corners takes the slow clock to output
at every one. The SDC is read for the models with set_driving_cell turned
off, since the clock port's driving cell would otherwise be counted into
every arc. The table lists the views.

===============================  ==============================================
File                             Content
===============================  ==============================================
sukkur_pre.lef                   abstract by write_abstract_lef, occupied
                                 layers bloated
sukkur_pre_ss.lib                timing model at SS
sukkur_pre_tt.lib                timing model at TT
sukkur_pre_ff.lib                timing model at FF
sukkur_pre_ss.spef               OpenRCX parasitics, also _tt and _ff
sukkur_pre.v                     final netlist
sukkur_pre_func.sdc              constraints of mode func, as read
sukkur_pre_shift.sdc             constraints of mode shift, as read
===============================  ==============================================

The kit has one OpenRCX rule set, so the three SPEF files hold the same wire
parasitics and the corners differ only in their cells. Every figure through a
macro rests on its typical-only view and is an estimate.

9 Flow library
==============

The flow is kept in two folders. flow/lib/ holds what the next
compute-unit blocks reuse unchanged: the technology set-up, synthesis, the
scan procedures, the placement, routing, fill, GDS and view stages, and
their make rules. flow/sukkur_pre/ holds what belongs to this block alone:
its settings, its macro masters, its floorplan and power grid, its bumps,
its clock structure and its ECO. The constraints stay in constraints/. The
Makefile names the block's folder in FLOW_BLOCK, and every stage reads the
block's scripts and settings from there.

9.1 Library
-----------

The files of the library are listed below.

=============================  =================================================
File                           Content
=============================  =================================================
flow.mk                        entry of the make rules: requires FLOW_BLOCK and
                               SYNTH_PERIOD, exports FLOW_BLOCK, includes the
                               three fragments below
backend.mk                     cts, route, eco, finish, gds and views
synth.mk                       setup and synth
place.mk                       floorplan (to 2_pdn.odb), place and
                               place-congestion
content_stamp.sh               stage stamps by content
setup.tcl, setup_rc.tcl        technology set-up and its per-layer RC table
block.tcl                      reads FLOW_BLOCK and sources the block's
                               settings.tcl
common.tcl                     views, corners, wire RC and stage hand-over
synth.tcl, synth_abc.script    Yosys synthesis and its ABC script
synth_clock_gate.v             pre_clock_gate mapped to the kit's ICG
scan.tcl                       scan flop swap, stitching by placement and by
                               clock leaf
global_place.tcl               ties, port buffers, global placement, chains
place.tcl                      repair and detailed placement
congestion.tcl                 global-route congestion of the placement
route.tcl                      global route, repair, detailed route
finish.tcl                     fill, final database, DEF and netlist
views.tcl                      hand-off views
gds.py                         GDS stream
picture.py, route_picture.py   placement and routing-layer pictures
=============================  =================================================

9.2 Block folder
----------------

A block writes the files below in its own folder under flow/. The library
finds them by these names.

====================  ===============================  ==========================
File                  Content                          Read by
====================  ===============================  ==========================
settings.tcl          sizes and settings by stage,     every stage, through
                      including the SDC files          block.tcl
                      (func_sdc_file, sdc_file,
                      shift_sdc_file) and the scan
                      ports and clocks
macros.tcl            the macro masters (``macros``)   the set-up
floorplan.tcl         outline, macros, pins, taps and  make floorplan
                      scan swap; writes
                      2_floorplan.odb,
                      reports/outline.rpt and
                      reports/channels.txt
pdn.tcl               power grid; writes 2_pdn.odb     make floorplan
cts.tcl               clock structure, tree and        make cts
                      repair; writes 4_cts.odb and
                      reports/scan_chains_cts.txt
eco.tcl,              ECO on 5_route.odb; writes       make eco
eco_apply.tcl,        5_2_eco.odb and 5_3_eco.odb
eco_extract.tcl,
eco_route.tcl,
eco_route_step.tcl,
eco_pins.tcl
grt_before_hold.tcl   the block's step before hold     make route (its repair
                      repair at global route, if the   step), if present;
                      block has one; this block has    scripts/retired/ holds
                      none                             the one of commit
                                                       d6397c0, outside make
port_window.tcl       chains in front of early port    eco.tcl
                      registers' clock pins
bumps.tcl             bump feed points of the          make finish
                      sign-off configuration
====================  ===============================  ==========================

Note that place.tcl reads reports/channels.txt for its channel-fill report,
so a floorplan without channels must still write the file. The stages of
the library take their layers, densities, pass bounds and repair bounds
from settings.tcl and none from the block's scripts.

9.3 Technology set-up
---------------------

``make setup`` builds build/setup/ from the installed kit and the block's
macros.tcl, and only removes or tightens what the platform gives. It writes
the files below, and the lists and margins are described with their figures
in the Sukkur-PRE Constraints and Technology Set-up, section 6.

==============  ===========================================  ===================
File            Content                                      Reasons
==============  ===========================================  ===================
kit.tcl         LEF, GDS and Liberty by flavour and corner,  file paths only
                macro views
cells.tcl       don't-use, clock, hold-fix, delay, filler,   each don't-use
                decap, tap and tie cells                     group carries its
                                                             reason as a comment
margins.tcl     setup and hold margin of placement, clock    in setup.tcl, by
                tree, global and detailed route              stage
rc.tcl          per-layer and wire RC for the estimates      source column of
                                                             setup_rc.tcl
==============  ===========================================  ===================

Some reasons rest on this block's facts and must be checked for a new one:
the falling-edge flops and latches are barred because this design has
none, the clock buffers were chosen for the 400 ps insertion budget, the
placement and tree margins count from the 47 ps port window and the 25 ps
between global-route and sign-off WNS, and the capacitance of
setup_rc.tcl was fitted on run 08's routed nets. A new block correlates
the table on its own routed nets with ``make rc-correction`` (Sukkur-PRE
Own Checks, section 7).

9.4 Starting a new block
------------------------

A new block copies flow/lib/ as it is and writes the rest. The steps are:

1. Copy flow/lib/, and write a design.json that gives the top and the RTL
   files, which synthesis reads.
2. Write a Makefile that sets FLOW_BLOCK to flow/NAME and SYNTH_PERIOD to
   the synthesis clock period in ps, GRT_REPAIR_INPUTS and ECO_INPUTS to
   the block's files that its grt_before_hold.tcl, if any, and its ECO
   source
   (they join those stages' inputs, which decide a rerun), and then
   includes flow/lib/flow.mk.
   This block's Makefile adds the CI flow checks, and mk/ holds its
   testbench, model and own-check targets, which a new block writes for
   itself.
3. Write the SDC of each mode and the flow's repair SDC in constraints/.
   The sessions after the tree set ``::clock_tree_built`` before they read
   the SDC, so the SDC propagates the clocks only when it is set.
4. Write flow/NAME/ with the files of section 9.2. Copies of this block's
   files serve as a start, but the floorplan, power grid, bumps and clock
   structure are this block's design and are written afresh from the new
   block's data flow. cts.tcl in particular builds the clk_cu trunk, hangs
   the macros' clock pins on the tree and balances the latency of clk_cu by
   name.

The library also holds a few conventions of this block's RTL and kit,
which a new block meets or changes in the library:

* synthesis maps the clock-gate wrapper pre_clock_gate (clk, enable,
  scan_en, gated_clk) to ICGx1_ASAP7_75t_R;
* the scan swap expects DFFH and DFFL flops and replaces each with its SDF
  twin, and the stitching puts the scan_fe_clock flops alone on chain 0
  and shares the scan_cu_clock flops among the other chains, so it serves
  two scan clocks exactly;
* synthesis counts cells named fakeram* as macros, and picture.py draws
  only the four fakeram masters of this block.

The flow is then driven as this block's is. ``make setup`` and ``make
synth`` build the set-up and the netlist, ``make floorplan`` runs the
floorplan and the power grid, ``make place`` the global and detailed
placement, and ``make cts``, ``route``, ``eco``, ``finish``, ``gds`` and
``views`` the stages of section 1. Each stage reruns only when the content
of a file that it sources has changed. A session run by hand outside make
needs FLOW_BLOCK in its environment (for example
``FLOW_BLOCK=flow/sukkur_pre openroad -exit -no_init flow/lib/place.tcl``).

The arrangement was checked against the flow before it, on this block: the
dry run of make gives the same commands for every main target apart from
the script paths, the set-up writes the same files apart from their header
line, and the floorplan and power grid stages, run again on one netlist,
write the same databases and DEF. The stages from global placement on have
not been run since.

10 Status
=========

Every stage has run on the full design. The last layout built to GDS,
views and sign-off is run 19 (runs/19_mouth_keepout.rst, SIGNOFF FAIL on
hold at TT and FF, clock-pin slew at TT, signal slew at SS and scan_en's
port buffer). It is of the RTL before the packet unit's rst_fe_n change,
and its hold repair used the HB delay cells, which every stage now keeps
barred.

No layout of the current RTL has finished. Run 25
(runs/25_hold_swap_eco.rst), ``make`` from an empty build folder,
repeated runs 22 and 23 figure for figure through the global route (hold
met there with BUFx2 and BUFx3 alone, +9.6 ps at FF) and pass for pass
into its detailed route, which had not ended when this was written. The
ECO of section 4, with its hold swaps and a port window that is measured
only, has not run on a routed database. The port window's chains, placed
in the ECO (run 23) or in the repair at global route (run 24), led to
detailed routes that did not converge behind the rf\_ data pins of slice
0 (runs/23_port_window_eco.rst, runs/24_grt_port_window.rst); where the
port registers are to be brought into the window is open.
