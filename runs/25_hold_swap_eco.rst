.. ----------------------------------------------------------------------------
.. 25_hold_swap_eco.rst : the current RTL from a clean checkout, hold-swap ECO
.. ----------------------------------------------------------------------------

==================================================
Run 25: Current RTL from a Clean Checkout
==================================================

Run 25 builds the current RTL (with the packet unit's rst_fe_n change of
commit 2730809) with the flow as it stands, from an empty build folder:
``make route`` in a checkout of commit 322fa56, then ``make gds``, the
views and ``signoff run signoff/sukkur_pre.toml --record``, as far as the
working session reached. The stages up to the detailed route are those of
runs 22 and 23; the ECO is the one of commits 5ecb592 and 097ec79, which
mends hold first by swaps to RVT and adds no port-window chains (Sukkur-PRE
Clock Tree, Routing and Views, section 4).

The machine had 15 cores of an Intel Xeon at 2.0 GHz and 47 GB of memory,
with no swap. Each stage ran on 8 threads and the detailed route on 12, as
the block's settings pin them. CI (``bash .ci/run``, commit 322fa56) ran
beside the floorplan and placement at a lower priority and passed in 1,507
s.

Floorplan to global route
=========================

======================  ========  =========  ======================================
Stage                   Time (s)  Peak (GB)  Figures
======================  ========  =========  ======================================
synthesis               about 60             55,499 instances (15 macros)
floorplan               38        0.9
power grid              157       2.1
global placement        936       1.4
placement               368       1.7
clock tree              2,118     2.2        19 port points, 696 balance buffers,
                                             13,120 hold buffers; setup -157.4 ps
                                             at SS, hold +19.0 ps at SS and +12.9
                                             ps at FF (placement estimates)
global route            387       3.6        overflow 2 in 1 global cell
repair at global route  307       2.6        125 buffers by repair_design, 128
                                             hold buffers, overflow 0; setup
                                             -45.7 ps at SS, hold +20.9 ps at SS
                                             and +9.6 ps at FF
======================  ========  =========  ======================================

The figures come from the stages' logs and reports/cts_post_repair.rpt,
grt_timing.rpt and grt_congestion.rpt. Those that the records of runs 22
and 23 give (696 balance buffers, 13,120 hold buffers of the tree stage,
overflow 2 before the repair at global route, and after it setup -45.7 ps
at SS and hold +20.9 ps at SS and +9.6 ps at FF) are repeated here, and so
are run 23's detailed-route counts below: the build repeats from a clean
checkout on another machine at the same thread counts.

Detailed route
==============

``make route`` ran the detailed route from 00:29 to 05:45 on 12 threads,
with the pass limit of the flow (DRT_ITERATIONS 40): 18,941 s, 41.0 GB
peak. Each pass, from the router's log (logs/detailed_route.log), against
run 23's count:

======  ==========  =========  ==========  ================
Pass    Violations  Minutes    CPU/wall    Run 23's count
======  ==========  =========  ==========  ================
0       74,411      44.7       11.1        74,411
1       28,900      40.5       11.3        28,900
2       26,108      29.0       11.1        26,108
3       6,291       21.5       10.3        6,291
4       3,445       11.0       9.1         3,445
5       2,293       6.1        7.9         2,293
6       1,811       5.9        6.9         1,811
7       1,473       4.9        6.6         1,473
8       1,158       5.5        5.0         1,158
9       815         6.8        4.3         815
10      586         6.7        3.2         586
11      346         9.6        2.3         346
12      259         14.7       1.8         259
13      214         9.3        2.0         214
14      143         12.2       1.3         143
15      92          10.9       1.6         92
16      72          8.1                    72
17      71          9.7                    71
18      20          4.5                    20
22      6           10.9                   6
27      5           5.7                    5
32      3           4.9                    3
35      2           3.9                    2
39      1           4.2                    1
40      1           0.0                    1
======  ==========  =========  ==========  ================

Passes 0 to 18 took 4 hours 21 minutes and passes 19 to 40 took 51
minutes. The router held 34.3 GB or less from the fourth pass on, after a
peak of 40.1 GB in the second. Passes 11 to 15 each kept fewer than
three of its twelve threads busy (CPU time over wall time), and passes 11
to 17 took 8 to 15 minutes each. The one violation left is the one of run
23: M3 metal spacing between VDD and net53398 at (358.017, 116.353) um,
with 1,248,130 vias, run 23's count.

While passes 12 to 17 ran, the block's Makefile was set to stop the route
after its 18th pass (commit b3b5f0e), on the estimate that the later
passes would take as long; they took 51 minutes in all, and the next
commit took the setting back, so the flow's limit stays 40 and this
route is the flow's own.

Hold swaps on the global route
==============================

scripts/analysis/hold_swap_probe.tcl ran the ECO's hold-swap step, as
flow/sukkur_pre/eco.tcl has it, on this run's 5_1_grt.odb with
global-route parasitics, 4 threads, beside the detailed route, at a hold
margin of 20 ps (MARGIN=20; at the stage's own 5 ps no path is short on
this database). Log: the probe's "T" lines.

=====================  ==========  ==========  ==========
Figure (ps)            Before      Round 1     After
=====================  ==========  ==========  ==========
Setup at SS            -45.7       -45.7       -45.7
Hold at SS             +23.3       +42.2       +42.2
Hold at FF             +9.2        +9.8        +9.8
=====================  ==========  ==========  ==========

The first round swapped 607 cells to RVT and the second found none; none
was taken back for setup. 1,654 endpoints stayed short of the 20 ps
margin at FF. The worst path at FF runs from u_icap.bank_addr[6]_reg
through one RVT inverter to the address pin of the macro
u_icap.u_slot_high.u_macro (50 ps hold time in the macro's model), and
holds no LVT or SLVT cell to swap; the next, from pkt_in_data[44] to
u_packet.in_data_q[44]_reg, runs through two RVT buffers. So on this
database the swaps mend hold at SS and hardly at FF, where the ECO's
hold buffers (ECO_HOLD_BUFFERS, on by default) are still needed. The
figures before the step differ from the stage's report (+20.9 ps at SS,
+9.6 ps at FF); the probe reads the SDC before the parasitics, and the
difference was not looked into further.

ECO
===

``make gds DRT_ITERATIONS=40`` (the flow's value, given on the command
line while the Makefile of commit b3b5f0e set 18) started the ECO at 05:45
on the route's database. The repair's session (flow/sukkur_pre/eco.tcl)
took 1,396 s and 12.5 GB, and wrote, on the route's OpenRCX extraction
(reports/eco.rpt, ps):

=======================  ==========  ==========  ==========
Step                     Setup SS    Hold SS     Hold FF
=======================  ==========  ==========  ==========
before                   -23.5       -12.2       -7.4
setup swaps (2 kept)     +15.3       -12.2       -7.4
hold swaps (26 kept)     +15.3       +2.7        -3.5
clock drivers (6)        +15.3       +2.7        -3.5
=======================  ==========  ==========  ==========

The figures before the swaps are run 23's. The hold swaps took 26 LVT and
SLVT cells to RVT in one round, and none back for setup. The port window,
measured and given no chains, stood at 69.3 ps ahead of the mean to 32.7
ps after it at SS (mean 606.3 ps, 87 registers early) and 38.8 ps ahead
to 20.2 ps after it at FF (none outside the 46.9 ps window). Hold repair
then found 12 endpoints short of the margin and placed 11 hold buffers
(BUFx2 and BUFx3), and insert_buffer patched none; 13 instances changed,
11 of them added. With the one net of the route's violation, 31 nets lost
their wires for the ECO's route, against 368 hold buffers and 1,389 nets
on run 23, whose ECO added the port-window chains. The ECO's detailed
route (eco_route.tcl) started at 06:09. Its first attempt stopped at 06:25,
70% into its first pass with 39 violations, on DRT-1231 (no access point)
at the SE pin of a scan flop, slot_line_data[149]_reg, as run 23's did
twice (reports/eco_route_1.log); the stage cleared that pin's net and
started its second attempt at 06:27. That attempt's first pass ended
with 159 violations, and its second pass stopped at 06:50 on DRT-1231 at
another SE pin, u_scoreboard.g_chan[1].g_bank[0].wdata[235]_reg
(reports/eco_route_2.log); the third attempt was starting when the
session's work landed. The stage allows five.

State when the session's work landed
====================================

What ran, in full: synthesis, floorplan, power grid, global placement,
placement, clock tree, global route and its repair, and the detailed
route (databases up to 5_route.odb), and CI on commits 322fa56 and
7704789, and the ECO's repair. The ECO's route had started when the
session's work landed; its result, fill, GDS, the views, ``signoff run``
and the own checks are not in this record. No figure of this run goes into
runs/signoff.csv.

runs/25_place_layout.png is the placement stage's picture.
