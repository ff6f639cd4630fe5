.. ----------------------------------------------------------------------------
.. 10_staging_shift_route.rst : staging row shifted east, channels, keep-out
.. ----------------------------------------------------------------------------

================================================================
Run 10: Staging Row Shifted East, Wider Channels, North Keep-out
================================================================

Run 10 took the frozen netlist of runs 08 and 09 (commit 46b906c) through
a new floorplan, placement, tree and global route, with the stage scripts
called directly, 8 threads each, in build folders of their own for the
trials and in the run's own folder from the tree on. Its floorplan is that
of commit 5305e75. The cause was read off run 09's placement and global
route before any trial was made.

Cause
=====

Run 09's global route after the tree overflowed by 15,346. Summed over the
global cells of its congestion report by 20 um column
(scripts/analysis/overflow_columns.py), the horizontal
overflow lay only in x = 140 to 180 um and x = 200 to 240 um, over the
full height, and none in the staging channel between them:

::

  x (um)     120   140   160   180   200   220   240   260 ... 480
  y > 77       0  1675  1403     0  1781  1551   121    19       0
  47 to 77     2   944   735     0   189   753    79     4       0
  y < 47      16  1227  2793     0   262  1614   110     2       0

The first column is where the west staging bank (x = 140.7 to 173.9 um)
stood over the inner west record bank (x = 137.8 to 171.1 um). Over a bank
only M6 runs east to west, so the long axis there had M6 alone over 92 um
of the height and M2, M4 and M6 in the 30 um strip between the rows. The
east counterpart (x = 323 to 354 um) showed no overflow. Counting the nets
whose pins lie on both sides of a cut (scripts/analysis/nets_across.tcl
on run 09's placed database) gave these figures:

==========  ======  ======  ======  ======  ======  ======  ======  ======
Cut, um     100     155     190     225     260     300     340     400
==========  ======  ======  ======  ======  ======  ======  ======  ======
Nets        1,304   2,705   3,624   4,156   3,433   2,028   1,668   1,390
==========  ======  ======  ======  ======  ======  ======  ======  ======

The load across the block peaks west of the centre, and the west end of
the staging row, where the cross-section is narrowest, carried 2,705 nets
against 1,668 at the east end. Placement left the rows west of x = 120 um
and east of x = 380 um almost empty (2% to 27% fill in the north row), so
the ends add little; the staging row's position decides where the narrow
cross-sections fall.

Trials
======

The staging row was shifted east from the core centre by a setting
(staging_offset, in sites of 0.054 um), each trial from the floorplan to
a two-pass global route on the placement (flow/congestion.tcl), four to
five trials side by side.

=================  =======  ========  ==========  =================  ============
Trial              Shift    Channel   Keep-out    Setup after        Overflow,
                   (um)     (um)                  placement          two passes
=================  =======  ========  ==========  =================  ============
run 09             0        40        none        -15.9 ps           18,059
o16                16.2     40        none        -25.3 ps           10,913
o32                32.4     40        none        +1.2 ps            5,914
o37                37.8     40        none        -73.3 ps           4,621
o43                43.2     40        none        -31.9 ps           3,125
o48                48.6     40        none        -58.9 ps           1,943
o54                54.0     40        none        stopped: DPL-0036
o59                59.4     40        none        -27.7 ps           1,005
o48k               48.6     40        from 60 um  -56.0 ps           1,101
o48c50             48.6     50        none        -63.3 ps           965
o48c50k            48.6     50        from 60 um  -61.8 ps           1,034
o42c50k (run 10)   41.904   50        from 60 um  -59.4 ps           555
=================  =======  ========  ==========  =================  ============

The wire length of the two-pass route fell with the shift (1,899,564 um at
16.2 um to 1,855,141 um at 59.4 um) and further with the keep-out
(1,728,286 um for o48c50k, 1,710,967 um for run 10). Trial o54 stopped in
legalisation on one repair buffer that found no site (DPL-0036, wire49017)
and was not pursued.

At a shift of 48.6 um the overflow left the west column, and the global
cells over the first staging bank (x = 189 to 222 um) carried the nets of
the rf\_ ports and of the bank's own write and read data: 1,782 and 878
entries for rf_wr_data and rf_rd_data, 1,126 and 854 for the bank's wdata
and rdata in the sources of o48's congested cells. Part of the west pair's
datapath had been placed in the north row west of the first bank, which
the shift had freed. Two changes answer that: the staging channels are
50 um wide in place of 40, and global placement holds the north row west
of the staging banks, from 60 um off the west core edge, to 5% density
(a partial blockage that the placement stage removes before legalisation).
At 48.6 um the last overflow then lay at x = 320 to 340 um, where the third
staging bank (to x = 329.0 um) stood 5.7 um over the first east record
bank. A shift of 41.904 um ends that bank at x = 322.3 um, clear of the
record bank at 323.3 um, and starts the first bank at x = 172.6 um, clear
of the west group at 171.1 um; only the fourth staging bank stands over a
record bank (x = 375.0 to 405.6 um).

Clock tree
==========

==========================================  ============  ============  ============  ============
Figure                                      Run 09        o48           o48c50k       Run 10
==========================================  ============  ============  ============  ============
clk_cu insertion at SS, min / mean / max    376/536/614   390/539/635   392/539/629   481/548/619
Port registers from the mean, SS / FF       64.0 / 70.7   96.7 / 85.1   89.8 / 88.8   70.6 / 62.3
Setup WNS at SS after repair                -96.4 ps      -144.3 ps     -160.1 ps     -125.5 ps
Setup TNS at SS after repair                -615.8 ps     -271.6 ps     -12,016.0 ps  -2,765.9 ps
Hold WNS at SS / FF after repair            15.3 / -11.3  16.1 / 9.9    31.7 / 8.2    31.3 / 5.2
Hold buffers (RSZ-0032)                     8,323         8,385         9,867         4,075
Hold cells added, counted in the databases  8,311                                     9,442
==========================================  ============  ============  ============  ============

Run 10's tree kept hold met at both corners. Its hold repair ran in more
than one round, and the tool's closing line (RSZ-0032, 4,075) counts only
the last: the hold cells of the set-up (BUFx2 and BUFx3 in R, HB1 to HB4)
grew from 2,372 in 4_1_cts_tree.odb to 11,814 in 4_cts.odb, 9,442 added,
against 8,311 on run 09 (counted during run 11; the trial columns
keep the tool's figure). The port registers still lie up to 70.6 ps from the mean,
over the 46.9 ps of review R10, but only 9 of 4,635 clk_cu port registers
lie outside the window at SS, all of them late: seven mem_req_addr
registers that placement put at x = 41 to 49 um, 200 um west of their
pins, at 50.8 to 51.1 ps; the reset synchroniser's first stage
u_rst_cu_in_cu.u_sync.stage1 at 51.4 ps; and u_icap.cmpl_slot_q[0] at
70.6 ps, on the tree's latest leaf (arrivals read from the tree stage's
database with placement parasitics).

Global route
============

=========================================  ============  ============  ============  ============
Figure                                     Run 09        o48           o48c50k       Run 10,
                                                                                     before repair
=========================================  ============  ============  ============  ============
Overflow after eight passes                15,346        3,252         1,755         1,110
  M2, M4, M6                               2,460,        393,          280,          148,
                                           4,516,        700,          333,          202,
                                           8,325         2,053         1,059         660
Congested global cells                     9,777         2,091         1,125         662
Wire length                                2,017,684 um  2,036,524 um  1,984,334 um  1,910,073 um
Setup WNS at SS, global-route parasitics   -310.6 ps     -489.2 ps     -404.3 ps     -390.6 ps
Setup TNS at SS                            -187.8 ns     -230.2 ns     -447.6 ns     -219.4 ns
Hold WNS at SS / FF                        -67.4 /       -159.3 /      -178.1 /      -32.2 /
                                           -82.8 ps      -191.4 ps     -175.2 ps     -61.1 ps
=========================================  ============  ============  ============  ============

On o48c50k the worst hold path at FF read the tree on global-route
parasitics in full (a global route of its own with
report_checks -format full_clock_expanded, not committed): the capture
register rf_wr_data[237]_reg was clocked at 688.7 ps against 406.6 ps for
its launch register, through three top-level delay buffers of the tree
and a cloned clock gate whose input wire alone took 123.0 ps at FF. The
tree balanced on placement estimates came apart where its upper nets lie
on detoured global routes. Run 10's tree held together better (hold
-61.1 ps at FF).

Run 10's failing setup endpoints at SS on the route's parasitics are the
selects and enables of high fanout named in run 09's record, with
u_replay.group_pending to copy_bits (-390.6 ps), state_pipe to sb_rd_data
(-387.3 ps) and rs_rec_valid to the record write data (-363.6 ps) the
worst (reports/grt_paths.rpt). Their buffer trees were built on placement
estimates. With 662 congested global cells left, the route stage was set
to repair at global route when at most 1,000 cells overflow
(grt_repair_overflow, commit 762e018), in place of skipping repair on any
overflow.

Repair at global route was then tried on run 10's route (build folder
flow10_grtrepair). Its repair_design had not finished its first reporting
step after 32 minutes on the route's parasitics and was stopped; the
setting went back to 0 (commit eeee578), so the run continued from the
route without repair, as runs 08 and 09 did.

Detailed route
==============

The detailed route ran from the route without repair, first with three
passes (DRT_ITERATIONS=2, 8 threads). The first pass took 52 minutes at a
peak of 38.9 GB:

::

  [INFO DRT-0199]   Number of violations = 108980.

==========================================  ============  ============
After the first pass                        Run 09        Run 10
==========================================  ============  ============
Violations                                  171,632       108,980
Shorts, M1 to M7 and V2 to V6               51,877        29,266
End-of-line keep-out                        65,316        42,370
Wire length                                 1,820,407 um  1,730,930 um
==========================================  ============  ============

M2 carries the most markers (11,900 shorts and 18,865 end-of-line
keep-out markers), then M3 and M4.

The second pass had reached 10% after 12 minutes, which put the three
passes at over four hours, so the run was stopped and the stage called
again with one pass (DRT_ITERATIONS=0), as on runs 08 and 09.

The one-pass route took 3,339 s at a peak of 39.9 GB and wrote 5_route.odb
with every net routed and the same 108,980 violations. Its violation
report holds 55,703 markers, of which 28,282 lie between x = 200 and
280 um and 48,901 between x = 160 and 360 um.

Finish and sign-off
===================

No ECO was run on run 10: the ECO's own detailed route would have taken
about as long as the route itself. 5_route.odb was copied to 5_3_eco.odb,
and fill, the bump points (unchanged from run 09, since the grid does not
move with the macros), GDS and the views were made from it, with the own
checks and the whole sign-off run (--record).

==========================================  ============  ============
Sign-off figure                             Run 09        Run 10
==========================================  ============  ============
Setup WNS at SS, func                       -350.0 ps     -384.4 ps
Endpoints missing setup at SS               3,302         3,299
Hold WNS at SS / FF                         -32.4 /       -31.9 /
                                            -58.7 ps      -58.7 ps
Slew misses at SS                           4,483         3,794
LVS shorts                                  2,540         3,050
DRC rules failing in 130 windows            25            23
Largest DRC rule count                      3,462         2,364
                                            (M4.S.2)      (M4.AUX.3)
Static IR drop, VDD / VSS                   2.25% /       2.33% /
                                            1.92%         1.85%
==========================================  ============  ============

The worst setup path at SS runs from u_replay.group_pending[0] to
copy_bits[0][33], a select of high fanout, as at global route; the worst
hold paths at SS and FF end on a scan input (east_line_q[396]/SI). The
router's violations fell by a third and its shorts by 44%, but the LVS
trace found more shorted nets than on run 09, all in the crowded centre.

The timing audit finished this time (the whole run took 62 minutes). sdc, constrained and
exceptions passed every item and failed only on their pending rows, which
were removed. clocks stays open: the port registers lie up to 104.9 ps
from the mean clock arrival at SS (u_icap.cmpl_slot_q[0], 612 of 4,635
over 46.9 ps), 98.3 ps at TT and 94.9 ps at FF, against 70.6 ps and 9
registers after the tree on placement parasitics; and 61 clock pins miss
the 60 ps slew limit at TT (134.2 ps at most). The whole run ended SIGNOFF
FAIL with 19 checks passed (run 09: 18), power 122.8 mW.

Own checks on run 10 (build/checks, called directly):

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
scan_shift          PASS    32 chains, 14,690 flops, longest 463
reset_x             PASS    15 control outputs known at all 466 samples
utilization_slvt    FAIL    starting 47.79% against 47%; final 53.83%; SLVT
                            1.85% of 82,277 instances
clock_slew          FAIL    1,054 pins over 80 ps in six mode-corner runs,
                            worst 309.0 ps at a macro clock buffer's input
rc_correlation      FAIL    55% (M7) to 82% (M4) of nets over 20 um within
                            10%, against 90%
grt_vs_signoff      PASS    -390.6 ps at global route against -384.4 ps at
                            sign-off, 6.2 ps apart (run 09: 39.4 ps)
==================  ======  ==================================================

What run 10 leaves open: the global route's last 1,110 of overflow and
the M2 crowding of the centre, which leave the detailed route with
108,980 violations after one pass; repair on global-route parasitics,
which waits for a route without overflow; the ECO on a routed database;
and the tree's spread on routed wires at the port registers.

