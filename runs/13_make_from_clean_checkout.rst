.. ----------------------------------------------------------------------------
.. 13_make_from_clean_checkout.rst : every stage by make from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
Run 13: Every Stage by Make from a Clean Checkout
=================================================

Run 13 is the first layout that ``make signoff`` built alone, from a clone
of commit 37134c0 with an empty build folder, at 8 threads a stage (the
detailed router 12). Its flow is run 12's with the corrected stitching by
clock leaf (commit 6844c35). The make was started at 16:21 on 26 December.
While it ran, the clone was moved on three times before the stage that
each change touches had started, and no input of a stage that had already
run changed:

* at 17:50, to commit 1fadfb5: the ECO stage (threshold swaps, flow/eco.tcl)
  and --record in the sign-off target;
* at 19:08, mk/ci.mk of commit 7b88ab5: the own checks run whatever the
  sign-off verdict;
* at 19:31, flow/eco.tcl of commit 7e409b3: the hold guard's names.

The first make was stopped in the views stage, to take the last change
(its ECO stage had written the database, finish and GDS had followed), and
``make signoff`` was started again at 19:31. Its ECO stage ran again and
wrote a database with the same content, so, by the content stamps, finish,
bump points and GDS did not run again, and the views and the sign-off
followed. Later commits (the repair at global route by sizing, bb8dd0d,
and the ECO's parasitics, after run 13) were not taken into the clone.

Stages
======

The global-placement database is byte for byte run 10's (md5 4e8e34f5),
and the tree database byte for byte that of the corrected flow's tree stage
on run 10's placement (build folder flow13, md5 c6ff3c84), which passed
``signoff run --only equiv``, 6 of 6 items. Times are those of the stage
logs (synthesis from the files' times), beside other runs on the same 15
cores.

=====================  ========  ========  ====================================
Stage                  Time (s)  Peak GB   Result
=====================  ========  ========  ====================================
synthesis              109                 55,556 instances, 14,690 flops
floorplan, grid        232       2.1
global placement       1,328     1.4       md5 equal to run 10's
placement              486       1.6
clock tree             1,661     2.0       md5 equal to flow13's tree
global route           822       3.8       overflow 1,281
repair, second route   3,061     4.1       overflow 1,336
detailed route         3,194     38.9      133,166 violations
ECO                    380       4.6       870 threshold swaps
finish, bumps          60        2.1
views                  787       2.1       SS, TT and FF timing views
=====================  ========  ========  ====================================

After the tree, on the tree stage's scaled placement estimates, setup at SS
was -185.5 ps (TNS -12.8 ns) and hold +25.4 ps at SS and +6.9 ps at FF; the
port registers were 76.2 ps (SS) and 61.8 ps (FF) from the mean clock
arrival of clk_cu.

Global route and its repair
===========================

==========================================  ==================  ====================
Figure, global-route parasitics             Run 12              Run 13
==========================================  ==================  ====================
Setup WNS / TNS at SS after the route       -235.2 / -57.0      -291.4 / -42.0
Hold WNS at SS / FF after the route         -96.5 / -122.2      -61.5 / -88.1
Setup WNS / TNS after setup repair          -99.9 / -0.95       -200.2 / -1.50
Hold buffers, hold WNS at SS / FF after     490, +10.9 / +10.0  2,685, +12.3 / -41.0
Overflow after the second route             1,395               1,336
Setup WNS / TNS after the second route      -218.5 / -20.9      -274.2 / -77.5
Hold WNS at SS / FF after the second route  -12.8 / -68.2       -5.3 / -42.9
==========================================  ==================  ====================

Times are in ps and ns. Run 13's hold repair stopped at its bound (RSZ-0060,
3% of the instances), and its setup repair stopped at -200.2 ps on a path
to scan_out. After the second route the worst setup paths are the
rf_rd_data inputs into their first registers (-274.2 ps, 910 endpoints)
and mem_rsp_data (-147.6 ps, 171): hold repair had put two to three
HB4xp67 delay cells on each of these paths, and on the second route one of
them drove 20.8 fF with a slew of 484 ps and a delay of 325 ps at SS. These
registers are clocked late: on the routed and extracted database an
rf_rd_data register's clock arrives at 618.8 ps at FF against a mean of
472.4 ps over clk_cu's registers, so its input needs the delay for hold that
then misses setup at SS (review R10).

Detailed route
==============

One pass (drt_iterations 0), 3,194 s on 12 threads, peak 38.9 GB:

::

  [INFO DRT-0199]   Number of violations = 133166.

==========================================  ========  ========  ========
After the first pass                        Run 10    Run 12    Run 13
==========================================  ========  ========  ========
Violations                                  108,980   125,161   133,166
Shorts, all layers                          29,266    34,219    36,560
End-of-line keep-out                        42,370    49,095    52,143
==========================================  ========  ========  ========

ECO
===

The ECO stage made threshold swaps only (ECO_REROUTE unset), on OpenRCX
parasitics of the routed database. Its report (reports/eco.rpt):

::

  before       setup_wns_slow   -235.5  hold_wns_slow    -11.3  hold_wns_fast    -34.9  setup_tns   -67019.3
  swapped      setup_wns_slow   -161.5  hold_wns_slow    -92.5  hold_wns_fast   -115.8  setup_tns    -1623.2
  threshold swaps kept          870
  taken back for hold             9
  other changes undone         1003
  after swaps  setup_wns_slow   -204.7  hold_wns_slow    -11.3  hold_wns_fast    -61.6  setup_tns   -34250.5

The swap move had also taken 1,003 hold delay cells (HB4xp67, R) to BUFx4
(SL), which have another outline and no hold delay, and the stage took them
back. The figures of the session after its changes are not those of the
written database: read again in a new session with the same extraction,
5_3_eco.odb gives setup at SS -218.0 ps (TNS -56.7 ns), hold -11.3 ps at SS
and -34.9 ps at FF, so the swaps gained 17.5 ps and 10.3 ns of setup and
left hold as it was. The hold guard's first form looked up the swapped
cells by the timer's names, which drop the escapes before brackets; the
ECO stage run again with the corrected lookup (commit 7e409b3) wrote a
database with the same content. The stage now reads the extraction again
after each change of masters (a later commit). Run so on the same routed
database outside the make (build folder eco_t13), it kept 879 swaps, took
none back for hold, and reported setup at SS -218.0 ps, TNS -56.7 ns, and
hold -11.3 and -34.9 ps, the figures of run 13's database read again.

Wires lost in the ECO
=====================

The sign-off run (below) found 3,564 of 90,761 nets open in LVS and the
same count without parasitics. Read in 6_final.odb, the first five of them
have no wires at all, and each reaches a cell that the ECO had swapped.
A threshold swap made directly on the database (odb swapMaster, with or
without the global routes loaded) keeps the wires of every net at the cell;
the swaps that repair_timing made in the ECO's session, where the global
routes were loaded to stop its crash in grt::GlobalRouter::addDirtyNet,
took them away. The stage's in-session timing read the extraction made
before the swaps, so it did not see this, and the stage had no check for
it. The ECO stage now writes the swaps into the routed database in a
session of its own (flow/eco_apply.tcl), which fails if a net loses its
wires.

Run so on run 13's route, outside the make (build folder eco_t15), with
finish, bump points and GDS after it, and ``signoff run --only
parasitics,lvs,slack`` on that layout (-j 6, build/signoff/run13b):
646 swaps written, no net without wires; parasitics pass, 3 of 3 items;
LVS passes 6 of 7 items, with 3,319 shorts and no open.

Sign-off
========

``make signoff`` ran the whole sign-off run on run 13's layout with
--record, so the clone's runs/signoff.csv holds its figures. They were not
taken into the repository, whose runs/signoff.csv keeps the layout of
record's (run 10).

It took 5,039 s (-j default, beside the ECO trials and CI):

::

  SIGNOFF FAIL sukkur_pre (not signed off): 21 passed; failed: parasitics; open: routing, drc, lvs,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence (6 of 6 items), gate simulation (22 of 22), the RTL comparison,
crossings, power (124.32 mW) and IR drop pass; routing's items fail on the
3,564 opens and the router's markers, and parasitics fails on the same nets.

=======================================  ===================  ===================  ======================
Sign-off figure                          Run 10               Run 13               Run 13, ECO of eco_t15
=======================================  ===================  ===================  ======================
Setup at SS, func                        -384.4 ps            -152.2 ps            -223.7 ps
Setup endpoints missing at SS            3,299                50                   958
Output setup at SS (scan_out)            not read             -126.6 ps            -144.0 ps
Hold at SS / FF                          -31.9 / -58.7 ps     -32.7 / -61.9 ps     -11.3 / -38.2 ps
Hold endpoints missing at FF             764                  731                  192
Port registers from the mean, SS         104.9 ps (612 over)  108.7 ps (872 over)  not run
Clock-pin slew at TT over 60 ps          61 pins              46 pins              not run
Slew misses at SS                        3,794                446                  not run
LVS shorts                               3,050                3,248                3,319
LVS opens                                not read             3,564                0
Nets without parasitics                  0                    3,564                0
Equivalence, gate simulation, crossings  pass                 pass                 not run
=======================================  ===================  ===================  ======================

Run 13's own timing figures rest on 3,564 nets without wires, which the
timer reads with no wire load, so they are optimistic; the third column's
are not. There the worst setup paths are the rf_rd_data inputs into their
first registers (-223.7 ps), through the hold delay cells that their late
clocks call for (review R10), and the worst hold miss at FF is on the same
inputs (-38.2 ps).

Own checks
==========

``make checks`` ran after the sign-off run in the same make, on run 13's
final database (make signoff: 7,451 s for the second invocation, exit 2):

::

  scan_shift: PASS 32 chains, 14690 flops, longest 463, 64 bits through each after its length
  reset_x: PASS 15 control outputs known at all 466 samples in 200 cycles after 32 ns of reset
  clock_slew: FAIL 662 clock-tree pin slews over the limit, worst 305.5 ps (func SS)
  utilization_slvt: FAIL starting utilization 47.79% (target 47%), SLVT 5.28% of 86226 instances
      (limit 25%), utilization 54.85% in 6_final.odb
  rc_correlation: FAIL M2 61%, M3 74%, M4 81%, M5 66%, M6 57%, M7 55% (need 90% within 10%)
  grt_vs_signoff: FAIL -274.2 ps at global route, -152.2 ps at sign-off, gap -122.0 ps (limit 25)

The gap of grt_vs_signoff rests on run 13's optimistic sign-off figure;
against the corrected ECO's -223.7 ps it is 50.5 ps, read by hand and not
by the check.

Not run: the views, the own checks and the whole sign-off on the layout
with the corrected ECO; a layout with repair by sizing at global route.

