.. ----------------------------------------------------------------------------
.. 11_latency_balance_grt_repair.rst : tree latency balance, repair at global route
.. ----------------------------------------------------------------------------

=====================================================================
Run 11: Tree Latency Balance, Scaled Estimates, Repair at Global Route
=====================================================================

Run 11 took run 10's placed database (build/flow/3_place.odb, frozen
netlist of commit 46b906c, floorplan of commit 5305e75) through a new clock
tree and global route. The stage scripts were called directly, 8 threads
each, every trial in a build folder of its own, two to four side by side.
The causes below were read off run 10's databases before the trials.

Cause
=====

Run 10's setup at SS fell from -125.5 ps after the tree to -390.6 ps at
global route. Its global-route database (5_1_grt.odb), read again with
``estimate_parasitics -global_routing``, gives the same -390.6 ps, so its
wires could be compared with the placement estimate on one netlist
(scripts/analysis/estimate_vs_route.tcl, summed by
scripts/analysis/estimate_ratios.py, and scripts/analysis/tree_arrivals.tcl
on the tree stage's 4_1_cts_tree.odb):

* Clock nets: the global routes carry 1.19 times the estimate's wire
  capacitance (median of 1,249 nets; 5% to 95% of nets 1.05 to 1.48;
  9,055 fF against 7,405 fF in all). The late clock arrival at the 14,368
  clk_cu register pins at SS rises from 513-661 ps (mean 586) to 640-857 ps
  (mean 736): by 106 to 241 ps, 149 ps on average, with a spread of 25 ps.
* Signal nets (every twentieth): the global routes carry 1.08 times the
  estimate on nets of 5 to 50 um (median) and 1.20 times over 50 um; by
  sum, 1.24 times on the nets over 5 um.
* The worst path, u_replay.group_pending to copy_bits, had +52.7 ps after
  the tree. Its four gates stand at x = 162, 233, 276 and 238 um; at global
  route a two-pin net of 74 um half-perimeter carries 32.1 fF, and an
  OAI22x1 drives it with 440 ps of slew. The launch clock comes 149 ps
  after the capture clock.
* The tree itself is unbalanced on its own estimate. Timed on placement
  parasitics at SS, the gated subtrees stood 542 to 628 ps from the clock
  pin (each within about 10 ps), the ungated registers 564 to 660 ps, and
  the macros 513 to 659 ps. A staging macro's clock came 118 ps after the
  write-data registers that feed it at FF, against a 50 ps hold time.

The global route's usage was 9% on M7, 31% on M5, 42% on M6 and 50% on M4:
the horizontal layers limit the route. The placement keeps the cells in
x = 170 to 360 um at the density target and leaves the west rows nearly
empty.

Trials
======

Every trial started from run 10's databases.

=======  ==============================================  ==========================================
Trial    Change                                          Result
=======  ==============================================  ==========================================
g30      30 congestion passes on run 10's tree           overflow 524 (8 passes: 1,110), wire
                                                         2,035,480 um (1,910,073), 80 minutes
cugr     the CUGR global router                          wire overflow 168,322; no congestion
                                                         file, counted as clean, and repair
                                                         stopped (RSZ-0074)
d50      global placement at density 0.50                setup at placement -253.0 ps (run 10:
                                                         -59.4), placement overflow 626 (555),
                                                         wire 1,859,424 um (1,710,967)
d45      global placement at density 0.45                setup at placement -267.3 ps, overflow
                                                         903, wire 1,956,662 um
c1       tree and its repair with the wire RC scaled     arrivals 505-711 ps before repair;
         (clock 1.2, signal 1.15)                        global route: setup -293.5 ps, hold
                                                         -92.4 / -102.3 ps, overflow 1,107
bal      latency balance, first form                     arrivals 533-641 ps, port registers
                                                         69.1 ps from the mean; setup -112.4 ps
                                                         after repair; global route: setup
                                                         -479.3 ps, hold -23.4 / -63.8 ps,
                                                         overflow 1,161
bal2     balance with late leaves and macros moved up    arrivals 533-631 ps, port registers
                                                         43.8 ps (SS) and 61.9 ps (FF) from the
                                                         mean; setup -111.6 ps after repair
=======  ==============================================  ==========================================

Arrivals are those of the tree stage before repair at SS, on placement
parasitics, midpoints of early and late. Global-route figures are at SS
(setup, hold) and FF (hold) on global-route parasitics after eight passes.

The extra passes and the other router do not clear the overflow, and a
lower density lengthens the wires and raises it, as on run 06. The scaled
estimates show the tree as unbalanced as it will be after routing, and
their repair took 97 ps off the global route's setup miss. The balance
closes the gated subtrees and the macros on the estimate, but the global
route of trial bal shows that the setup miss at global route comes from
wires that the repair on placement estimates does not see.

Two trials of repair on trial bal's global route (711 congested cells), in
sessions of their own on 4 threads, settled whether repair can run on a
route that overflows:

* repair_design with -verbose reported every 1,000 nets and finished the
  87,656 in 14 minutes, with 2,470 buffers on 1,146 nets; setup at SS went
  from -479.3 to -303.7 ps.
* repair_timing alone took setup at SS from -479.3 to -106.7 ps in 9
  minutes.

On run 10 repair_design had run without -verbose and was stopped after 32
minutes without a line of progress. Repair at global route now runs on a
route with up to 2,000 congested cells.

Hold cells
==========

The closing line of hold repair (RSZ-0032) counts only its last round.
Counted in the databases, the hold cells of the set-up (BUFx2 and BUFx3 in
the R flavour, HB1 to HB4) grew during the tree stage by 8,311 on run 09,
9,442 on run 10 (the line said 4,075), 9,261 on trial bal, 8,285 on bal2
and 9,468 on run 11's first tree. On run 11's first tree 3,246 of them end
on scan inputs, 1,339 on macro write-data inputs and 2,045 on D pins, the
rest on gate inputs before them. The balance moves arrivals at SS; the
hold misses lie at FF and on the scan path between neighbours of
different subtrees, so it has not reduced them.

Run 11's tree
=============

Run 11's tree is that of the committed cts.tcl: the balance, with the
builder's single-load delay buffers removed first and late macro buffers
moved up the tree, on estimates scaled by 1.2 (setting tree_wire_scale).
A first tree without the removal, and with late leaves of the ungated tree
moved up as well, was stopped before its repair: its 31 lifted leaves
loaded their new parents and came 90 ps later than before (arrivals up to
771 ps, port registers 128.1 ps from the mean). A second, without lifting
leaves (run 11a below), was taken to global route. The figures are those of
the tree stage on the scaled placement estimates, so they read later than
run 10's unscaled ones.

==========================================  ============  ============  ============
Figure                                      Run 10        Run 11a       Run 11
==========================================  ============  ============  ============
Wire RC of the estimates                    set-up's      x 1.2         x 1.2
Builder's delay buffers removed             none          none          22
Late macro buffers moved up                 none          7             2
Balance buffers                             none          117           549
clk_cu arrivals at SS, min / mean / max     481/548/619   596/638/744   564/611/687
Port registers from the mean, SS / FF       70.6 / 62.3   101.8 / 90.1  76.5 / 62.0
Setup WNS at SS after repair                -125.5 ps     -207.9 ps     -194.5 ps
Setup TNS at SS after repair                -2.8 ns       -23.0 ns      -16.2 ns
Hold WNS at SS after repair                 31.3 ps       28.2 ps       22.9 ps
Hold cells added (databases)                9,442         9,468         9,188
==========================================  ============  ============  ============

On run 11's balanced tree (4_2_cts_balanced.odb, late arrivals at SS on
the scaled estimates, scripts/analysis/tree_arrivals.tcl) the means of the
gated subtrees lie at 640 to 677 ps against a target of 651 ps, and the
ungated registers span 634 to 732 ps: the spread left is that of the
ungated tree, whose late leaves the balance leaves as they are.

Global route
============

=========================================  =============  ============  ============
Figure, after eight passes                 Run 10         Run 11a       Run 11
=========================================  =============  ============  ============
Overflow                                   1,110          1,206         1,269
Congested global cells                     662            764           773
Wire length (um)                           1,910,073      1,943,994     1,931,122
Setup WNS at SS                            -390.6 ps      -378.2 ps     -342.5 ps
Setup TNS at SS                            -219 ns        -150.4 ns     -51.0 ns
Failing setup endpoints at SS              3,310          2,303         1,145
Hold WNS at SS / FF                        -32.2 / -61.1  -97.2 / -112  -75.5 / -108.2
=========================================  =============  ============  ============

Run 11a's repair at global route: repair_design mended 821 nets with 1,663
buffers in about 45 minutes beside other runs, and repair_timing ended at
-200.3 ps (RSZ-0062). Its hold repair ran on global-route parasitics at
about 18 iterations a minute, against hundreds a minute on placement
estimates, and had reached -65.9 ps (TNS -42.7 ns) after 14 minutes when
the run was stopped, so that run 11 had the machine.

Hold repair on global-route parasitics was timed once more in a session of
its own, on trial bal's global route without repair (hold at FF -63.8 ps):
it placed 1,753 hold buffers in 167 s and stopped at -22.0 ps, about ten
iterations a second. On run 11a it ran after repair_design, repair_timing
and their incremental routes, at 18 iterations a minute; its likely cause
is taken up under run 11's repair below. On the same route with placement estimates
scaled by 1.2, hold stood at -1.2 ps and took 51 buffers: the hold misses
at global route come from the clock arrivals on the routed clock nets.

Run 11's repair at global route
===============================

Run 11's global-route stage repaired on the route of eight passes (773
congested cells): repair_design, an incremental route, repair_timing, an
incremental route, then hold repair. Its figures stand in the stage log
(build/flow11b/logs/global_route.log, not committed):

* repair_design mended the 772 nets with slew misses with 1,612 buffers
  and resized 177 instances, in about an hour beside run 11a (its log
  lines carry no times);
* repair_timing started at -150.0 ps after repair_design and ended at
  -100.3 ps with 117 endpoints failing (RSZ-0062), after 2,850 resizes,
  264 buffers and 206 pin swaps; its worst endpoint is scan_out[31], an
  output of mode func under the port budget;
* hold repair started at -108.2 ps at FF (TNS -48 ns) and made about ten
  iterations a minute; at its 50th (-69.4 ps) the run was stopped, since
  it could not finish before the run's records had to be written.

A trial in a session of its own then ran the same incremental round on
trial bal's route and hold repair after it: hold repair stopped at once
with GRT-0183 (heap underflow during 3D maze routing of a net), so after an
incremental round the global router routes the nets that hold repair
changes as it goes. That is the likely cause of the rate, not measured: on
a route read from the database with no incremental round, hold repair
took 167 s.

A last trial, in one session on trial bal's route read from its database
(no incremental round), ran the stage's three repairs in turn with the
stage's margins on global-route parasitics (a session script of the
trial, not committed; its steps are those of flow/route.tcl without the
incremental rounds):

* repair_design: setup at SS from -479.3 to -303.7 ps, in 818 s;
* repair_timing: to -106.7 ps with TNS -1.19 ns (from -224 ns), in 862 s;
* hold repair: at FF from -63.8 to -22.0 ps and TNS -62 ps in about six
  minutes; it then went on placing buffers, 1,346 in all, with TNS fixed
  at -62.2 ps on sb_rd_data[460]_reg/D, and was stopped at
  landing before the reroute that was to follow.

Repair on a route read from the database is thus fast and reaches about
-107 ps; hold repair needs a bound on its iterations where it stops
gaining.

Repair in a session of its own
==============================

The global-route stage was then split (commit 9f7585d): the route is
written to 5_1_grt_route.odb, and repair runs in a second session on that
database, followed by legalisation and a second whole route. Run 11's
route was taken again and came out the same (overflow 1,269, setup at SS
-342.5 ps). On it, in the second session:

* repair_design mended the 772 nets with slew misses with 1,597 buffers
  and resized 177 instances (-342.5 to -218.9 ps);
* repair_timing took setup at SS to -135.3 ps with TNS -0.79 ns (RSZ-0062,
  1,589 endpoints at its start), inserting 287 buffers and resizing 2,839
  instances (1,794 of them by threshold);
* hold repair started at -108.1 ps at FF (3,582 endpoints, TNS -53.7 ns).
  Its bound of 1,000 iterations (-max_iterations) did not stop it: it went
  past its 2,690th iteration with 3,134 buffers, TNS -0.77 ns and the
  worst endpoint (sb_rd_data[479]_reg/SI, -58.2 ps) unchanged since the
  140th, and was stopped by hand.

The bound became a buffer count, 3% of the instances
(grt_hold_buffer_percent, commit cdae4db), and repair_design and setup
repair now write 5_1_grt_setup.odb. The step started again from that
database stopped at the bound (RSZ-0060) after 2,749 hold buffers, with
hold at FF -58.2 ps on the same endpoint and setup TNS at SS -2.5 ns. Its
legalisation then failed on six hold buffers (DPL-0036, default reach of
500 sites and 100 rows). With the tree stage's reach, and hold repair
written to 5_1_grt_hold.odb as well (commit 4fa6ad5), the step ran
through from the setup database in 1,384 s: the cells moved up to 43.3 um
(3% more wire), and the second route gave:

==========================================  ================  ================
Figure                                      Before repair     After repair
==========================================  ================  ================
Overflow                                    1,269             1,373
Congested global cells                      773               826
Wire length (um)                            1,931,122         1,977,609
Setup WNS at SS                             -342.5 ps         -246.5 ps
Setup TNS at SS                             -51.0 ns          -41.4 ns
Hold WNS at SS / FF, ps                     -75.5 / -108.2    -32.8 / -53.8
==========================================  ================  ================

The second route undid most of what repair had read on the first: setup
TNS was -0.79 ns after setup repair, on routes that the moved and new
cells no longer follow, and -41.4 ns once every net was routed again.
Run 11 went no further. Run 12 (runs/12_scan_by_clock_leaf.rst), the same
placement with its scan chains stitched by clock leaf, did better at the
same point and took the detailed route.

Rebuild by make from a clean checkout
=====================================

A clean clone of commit 9f7585d, with an empty build folder, was built
with ``make build/flow/5_1_grt.odb``: set-up, synthesis, floorplan, grid,
global placement (1,309 s), placement (369 s), the tree stage (1,540 s)
and the global route (929 s), 8 threads each, beside other runs. Every
database it wrote is identical, byte for byte (MD5), to the one that run
10 (through 3_place.odb) or run 11 (4_1_cts_tree.odb to
5_1_grt_route.odb) had made by stage calls, and its global-route figures
are the same (overflow 1,269, setup at SS -342.5 ps). The make was
stopped at its repair step, whose hold repair of that commit has no
working bound (below). The stages after it were not rebuilt by make.
