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
taken to global route and its repair, to judge the change there, and no
further. The stage scripts were called directly, 8 threads each, in
build/flow12.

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
