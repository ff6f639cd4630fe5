.. ----------------------------------------------------------------------------
.. 12_scan_by_clock_leaf.rst : scan chains stitched again by clock leaf
.. ----------------------------------------------------------------------------

=========================================
Run 12: Scan Chains Stitched by Clock Leaf
=========================================

Run 12 took run 10's placed database (the same 3_place.odb as run 11)
through the committed tree stage with one change: once the tree is built
and balanced, each scan chain is stitched again by clock leaf
(restitch_by_leaf in flow/scan.tcl, called from flow/cts.tcl). It was
taken to global route and its repair, and, being the better of runs 11 and
12 there, through the detailed route, the ECO stage and the whole sign-off
run. The stage scripts were called directly, 8 threads each (the detailed
router 12), in build/flow12, and the sign-off of the route without ECO in
build/flow12n.

Cause
=====

The hold repair of run 11's tree stage added 9,188 hold cells, and on run
11's first tree 3,246 of them ended on scan inputs. Placement stitches
each chain in a serpentine over its slice of the core, so consecutive
flops often sit under different leaf nets of the tree. Read on run 11's
balanced tree (4_2_cts_balanced.odb) with the tree stage's scaled
estimates, no scan hop under one leaf net failed hold at the tree margin
(15 ps), while 3,443 of the 8,123 hops between leaves did:

::

  hops: same leaf 6535 (hold slack under 15: 0), other leaf 8123 (hold slack under 15: 3443)

Fix
===

Each chain keeps its flops, its clock, its two ports and the order of a
synchroniser's stages. Its units are grouped by the leaf net at their
clock pins, the groups follow a serpentine over the chain's area, and
within a group the nearest unit comes next. The chain list of the tree
stage is reports/scan_chains_cts.txt, and the own scan-shift check reads
it. Run on the same balanced tree the change gave:

::

  scan: chains stitched again by clock leaf, hops between leaves 8120 before and 2082 after,
        flop-to-flop length 25637 um before and 30858 um after, 9 buffers removed
  hops: same leaf 12568 (hold slack under 15: 0), other leaf 2090 (hold slack under 15: 839)

The first tree stage with the change stopped at its repair_design with
EST-0104 (inconsistent parasitics state), since the chains had changed
after the last estimate. The estimate is now made again after the
stitching. The own scan-shift check passed on run 12's tree database
(32 chains, 14,690 flops, longest 463).

Results
=======

The table compares run 11 and run 12 at the end of the tree stage, on the
scaled placement estimates, and after the eight passes of the global
route. Hold cells are those of the set-up (BUFx2 and BUFx3 in the R
flavour, HB1 to HB4) added during the tree stage, counted in the
databases.

==============================================  ================  ================
Figure                                          Run 11            Run 12
==============================================  ================  ================
Hold endpoints failing before hold repair       7,447             4,832
Hold cells added by the tree stage              9,188             6,984
Instances after the tree stage                  89,972            87,785
Setup WNS / TNS at SS after the tree, ps / ns   -194.5 / -16.2    -193.9 / -12.8
Port registers from the mean, SS / FF, ps       76.5 / 62.0       76.2 / 61.8
Global-route overflow                           1,269             1,284
Global-route wire length (um)                   1,931,122         1,922,344
Setup WNS / TNS at SS, global route, ps / ns    -342.5 / -51.0    -235.2 / -57.0
Hold WNS at SS / FF, global route, ps           -75.5 / -108.2    -96.5 / -122.2
==============================================  ================  ================

Repair at global route
======================

Run 12's repair ran with the stage of commit cdae4db: in a session of its
own on 5_1_grt_route.odb, hold repair bounded at 3% of the instances, the
default legalisation reach, and a second whole route. It took 3,810 s
beside other runs.

==============================================  ================  ================
Figure, repair at global route                  Run 11            Run 12
==============================================  ================  ================
Slew misses mended, buffers                     772, 1,597        756, 1,553
Setup WNS / TNS at SS after setup repair        -135.3 / -0.79    -99.9 / -0.95
Hold endpoints failing before hold repair       3,582             2,802
Hold buffers, hold WNS at FF after              2,749, -58.2      490, +10.0
Overflow after the second route                 1,373             1,395
Congested global cells after the second route   826               848
Setup WNS / TNS at SS after the second route    -246.5 / -41.4    -218.5 / -20.9
Hold WNS at SS / FF after the second route      -32.8 / -53.8     -12.8 / -68.2
==============================================  ================  ================

Times are in ps and ns. Run 11's hold repair stopped at its bound with its
worst endpoint, a scan input, unchanged since its 140th iteration. Run
12's met hold at every endpoint with 490 buffers. The second route undid
most of the setup repair on both runs.

After the second route, the worst hold misses at FF are the input ports
rf_rd_data (542 endpoints, -68.2 ps) and mem_rsp_data (355, -36.3 ps) into
their first registers. The worst setup paths are a reset register to a
scoreboard clock-gate enable (-218.5 ps) and the last registers before
scan_out under its port budget (-190.3 ps). Both sides follow the clock
arrivals of the port registers (review R10).

Detailed route
==============

The detailed route made its one pass (drt_iterations 0) in 2,603 s on 12
threads, at a peak of 41.9 GB:

::

  [INFO DRT-0199]   Number of violations = 125161.

==========================================  ================  ================
After the first pass                        Run 10            Run 12
==========================================  ================  ================
Violations                                  108,980           125,161
Shorts, M1 to M7 and V2 to V6               29,266            34,219
End-of-line keep-out                        42,370            49,095
==========================================  ================  ================

Equivalence
===========

The sign-off run on the route (below) failed equivalence: 256 of 14,690
registers (base[0]_reg and 255 more) and one macro input
(u_warp_state.u_bank.u_macro/wd_in[59]) had next states that differ from
the synthesised netlist. The own scan-shift check had passed on the same
tree, since it shifts the chains and does not compare the functional
logic. The cause lay in the new stitching. Repair had put buffers on the
path from a chain's last flop to its scan_out port, and some of them also
drive functional loads. The stitching moved the first such buffer to the
chain's new last flop, and its functional loads with it. Read with
``signoff run --only equiv`` on the tree databases, run 12's balanced tree
fails in the same way (256 registers and the macro input), and run 11's
balanced tree stitched by the corrected procedure, which leaves a shared
buffer on its old flop, passes 6 of 6 items (commit 6844c35). Run 12's
layout keeps the fault, so it is not a layout of record.

The tree stage of the corrected flow was then run on the same placement
(build folder flow13). It stitched the same 2,082 hops between leaves,
added 6,971 hold cells, left the port registers 76.2 ps (SS) and 61.8 ps
(FF) from the mean, and its 4_cts.odb passes equivalence, 6 of 6 items.
It was not taken further.

ECO
===

The ECO stage ran on run 12's routed database with OpenRCX parasitics:

::

  before       setup_wns_slow   -232.7  hold_wns_slow    -30.0  hold_wns_fast    -90.8  setup_tns   -33634.2

Setup repair by sizing, threshold swaps and pin swaps took setup at SS to
-143.8 ps (1,083 endpoints at its start). Hold repair (1,660 endpoints,
-90.8 ps at FF) ended after 3,130 iterations with 192 hold buffers and
-34.6 ps (RSZ-0064), and 200 endpoints got a buffer by insert_buffer: 2,487
instances changed, and 5,115 nets lost their wires. Its incremental global
route, with the route stage's eight congestion passes, was still in maze
routing after 48 minutes (seen in a stack trace) and was stopped. The
stage now routes the touched nets without congestion passes
(eco_grt_iterations), and it was started again on the same database. It
repeated the same repair and reached the incremental route after 12
minutes, and that route too was still in maze routing (updateDirtyRoutes
to mazeRouteMSMD in a stack trace) after 52 minutes, when it was stopped
at landing. So the ECO has repaired and legalised on a routed database,
twice, but has not yet routed its changes. Routing them needs an
incremental route that does not reroute the congested design around them.

Sign-off of the route
=====================

Fill, bump points and GDS were made from the route without ECO (build
folder flow12n), and the whole sign-off run was made on it (-j 6, 71
minutes beside the ECO). Its figures were not kept in runs/signoff.csv,
which holds those of the layout of record.

::

  SIGNOFF FAIL sukkur_pre (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir;
  open: routing, drc, lvs, slack, clocks, electrical

Gate simulation, equivalence and the RTL comparison fail on the stitching
fault above, and power and IR drop could not run, since their workload
fails on the final netlist (BENCH FAIL in test workload). Crossings pass
with the new chains.

==========================================  ================  ================
Sign-off figure                             Run 10            Run 12
==========================================  ================  ================
Setup at SS, func                           -384.4 ps         -232.7 ps
Setup endpoints missing at SS               3,299             993
Hold at SS / FF                             -31.9 / -58.7     -4.5 / -64.1
Hold endpoints missing at FF                764               932
Port registers from the mean, SS            104.9 ps (612)    120.5 ps (1,416)
Clock-pin slew at TT over 60 ps             61 pins           59 pins
Slew misses at SS                           3,794             611
LVS shorts                                  3,050             3,342
Equivalence, gate simulation                pass              fail
==========================================  ================  ================

The worst setup path runs from a reset register to a scoreboard clock-gate
enable (rst[10]_reg to u_scoreboard.g_pair[1].u_wdata_gate/ENA), and the
worst hold paths at FF are the rf_rd_data inputs into their first
registers. The port registers lie further from the mean than on run 10
(review R10). The own checks on the final database: scan shift passes
(32 chains, 14,690 flops); 744 clock-pin slews over 80 ps in six
mode-corner runs, worst 268.8 ps (run 10: 1,054, 309.0 ps); SLVT 4.54% of
85,948 instances; capacitance within 10% on 54% (M7) to 84% (M4) of nets
over 20 um.

Not run: the ECO's route, its fill, GDS and sign-off; views of run 12.
