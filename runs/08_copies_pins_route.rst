.. ----------------------------------------------------------------------------
.. 08_copies_pins_route.rst : response and held-line copies, channel pins, route
.. ----------------------------------------------------------------------------

=================================================
Run 08: Register Copies, Channel Pins, First Route
=================================================

Run 08 took the RTL of commit 46b906c through placement with ``make place``
(8 threads) and through the clock tree, the global route and one detailed
route pass with the stage scripts called directly, in the flow of commits
00c3dd2 and f01fea4. It answers the congestion that stopped run 07, which
was read off run 07's global route in three ways: the overflow map by
region, the nets listed in the overflowing cells, and the nets across
vertical cuts traced to their first registers.

- Over the staging banks the overflowing cells were crossed mostly by 512
  nets from the response-data register, placed at the channel of pair 1,
  to the write-data multiplexers of pair 0, about 100 um on M6, the only
  horizontal layer over a bank. The RTL now has one response register per
  pair.
- Behind the multiplexer of the two pair holding registers, synthesis gave
  each destination its own copy of the multiplexer, so every bit of both
  pairs ran to the record banks, the state, the slot banks and the
  warp-state port, about 900 nets across x = 225 um. A held line, loaded
  with every drain read, now feeds those destinations alone.
- The rf\_ pins that stood 16 um over each bank beside their channel turned
  on M6 above the bank. They now stand over the channel only, on M3, M5 and
  M7.
- The global route derates each layer on its own (0.15 on M2, 0.10 on M3
  and M4, 0.05 on M5 to M7, in place of 0.25 everywhere) and makes up to
  eight passes.

Both RTL changes leave every port cycle as it was (bench 11 of 11,
save_cycles 4,536, restore_cycles 7,376), and coverage and mutants pass as
before. The netlist is placed in the frozen outline, where it starts at
47.8% utilization. The power grid of this run was built before the via
stacks were bounded to eight rows (commit b79ed50). The bounded grid was
laid again on the globally routed database before detailed routing, with
the grid commands of flow/pdn.tcl on it (pdngen -ripup first). Placement
reads none of the grid above M2, so the flow's own order, grid first, is
expected to give the same layout, but that has not been run.

Placement and global route
==========================

The same global route (two passes, the new adjustments, no clock tree) was
run on the placements of runs 07 and 08 to compare them.

==========================================  =============  ============
Figure                                      Run 07         Run 08
==========================================  =============  ============
Instances at synthesis                      54,281         55,556
Flops                                       13,666         14,690
Starting utilization                        47.0%          47.8%
Global placement time                       1,439 s        1,315 s
Setup WNS at SS after detailed placement    -52.4 ps       +30.2 ps
Setup TNS at SS after detailed placement    -61.7 ps       0
Hold WNS, ideal clocks                      -5.5 ps        -5.8 ps
Staging channel fill                        55%, 57%       48%, 54%
Nets across x = 200 / 250 um                4,173 / 3,975  4,014 / 3,645
Overflow, two passes on the placement       67,820         32,919
M2, M4, M6                                  20,903,        5,385,
                                            13,902,        8,859,
                                            32,631         18,512
==========================================  =============  ============

The overflow of the placement halved. Over the staging banks (x = 200 to
280 um, the top 25 um) it fell from 12,773 to 4,058 in the sum over the
cells of the congestion report. What is left lies mostly between x = 140
and 180 um, where the west staging bank stands above the inner bank of the
west record group. Only 29 um of the height there has M2 and M4, and the
overflow there rose from 5,707 to 10,812. The trace of the nets across
x = 155 um shows why: part of pair 0's register-file writer (its holding
register and 131 rf_wr_data registers), the bitmap register and some of
the mem_req_data registers were placed west of the staging row at x = 100
to 140 um, so their nets cross the narrow strip.

The tree (flow/cts.tcl, 643 s) and the global route (flow/route.tcl,
eight passes, 15 min 26 s) followed on the 0.60 placement.

==========================================  ============  ============
Figure                                      Run 07        Run 08
==========================================  ============  ============
clk_cu insertion at SS, min / mean / max    434/484/544   432/479/553
Port registers from the mean, SS / FF       50.7 / 41.7   73.9 / 61.1
Setup WNS at SS after repair                -2.7 ps       -1.6 ps
Hold WNS at SS / FF after repair            34.9 / 8.3    15.4 / 10.3
Hold buffers                                10,830        3,066
Global-route passes                         3             8
Global-route overflow                       162,666       28,201
  M2, M4, M6                                53,098,       3,986,
                                            48,231,       8,212,
                                            55,403        15,844
Global-route wire length (um)               2,197,730     2,081,907
Setup WNS at SS on global-route parasitics  -405.7 ps     -404.9 ps
==========================================  ============  ============

The port registers now lie further from the mean, because the tree
builder's gate clones took equal counts of registers: one clone of the
response-data gate held 256 registers over 179 um, and they arrived 47 to
60 ps late at SS. With clones taken by equal strips of x (commit 1498a5d),
a trial tree on the same placement gave 52.4 ps at SS and 52.6 ps at FF,
still above the 46.9 ps of review R10. The run itself keeps its first tree.

The global route still overflows by 28,201 after eight passes, a sixth of
run 07's, so repair at global route was skipped. Overflow by region (sum
over the global cells of each 20 x 25 um box, x and y of the lower-left
corner in um; boxes without overflow left out):

=====  =====  =====  =====  =====  =====  =====  =====
y      140    160    200    220    240    260    320
=====  =====  =====  =====  =====  =====  =====  =====
100    1441   1150   628    885    175    123    32
75     1256   992    786    743    120    73     8
50     928    721    240    743    165    24     2
25     1104   1674   246    882    165    26     17
0      1057   1534   201    862    122    17     24
=====  =====  =====  =====  =====  =====  =====  =====

Density trial
=============

A trial placed the same grid database at a density target of 0.70 and took
it through the tree (with the clones by strips of x) and eight global
passes, outside the run, in build folders of its own.

==========================================  =============  ============
Figure                                      0.60 (run)     0.70 (trial)
==========================================  =============  ============
Nets across x = 150 / 250 um                2,602 / 3,645  2,069 / 3,473
Overflow, two passes on the placement       32,919         23,424
Setup WNS at SS after detailed placement    +30.2 ps       +29.8 ps
Staging channel fill                        48%, 54%       55%, 62%
Setup WNS at SS after the tree              -1.6 ps        -74.2 ps
Hold WNS at FF after the tree               +10.3 ps       -4.5 ps
Port registers from the mean, SS / FF       73.9 / 61.1    60.2 / 63.3
Hold buffers                                3,066          1,661
Overflow after eight passes                 28,201         52,227
==========================================  =============  ============

The denser placement kept more of the west staging pair's logic in the
centre, but after the tree the overflow moved to the east staging channel
(6,900 in the box at x = 320 um, y = 100 um) and the vertical layers began
to overflow (6,182). The target stays at 0.60.

Detailed route
==============

Before detailed routing the grid was laid again on 5_1_grt.odb with the
bounded stacks (2,116 stacks of 8 V5, V6 and V7 rows, in place of 20, 20
and 21). A first attempt with the pass bound at three was stopped 30 minutes
into its first pass, because four passes at that pace would not have left
time for the sign-off run. The run then made one pass (DRT_ITERATIONS=0, 8
threads) in 7,185 s at a peak of 41.9 GB and wrote 5_route.odb with every
net routed:

::

  [INFO DRT-0199]   Number of violations = 207856.
  route: 207856 violations after detailed routing

The ECO stage was not run: its repair would reroute the nets it touches
with the same router, on a layout that has 207,856 violations. 5_route.odb
was copied to 5_3_eco.odb, and finish (89 s), the bump feed points and the
GDS followed as in the flow.

Sign-off
========

`signoff run signoff/sukkur_pre.toml --record` was run on this layout, the
whole run in both modes at every corner, with the parasitics that it
extracts itself. The table gives its main figures.

==========================================  ============================
Check                                       Run 08
==========================================  ============================
lock, design, bench, size, coverage,        pass
placement, grid, equiv, crossings, macros,
mutants, gatesim, rtl
structure                                   pass but for its pending row,
                                            which is now removed
parasitics, corners, power                  pass but for their pending
                                            rows, now removed
slack, setup at SS (func)                   -525.1 ps, 4,307 endpoints
slack, hold at SS / FF (func)               -107.2 / -139.4 ps
electrical                                  22,172 slew and 31
                                            capacitance misses at SS
lvs                                         2,193 shorts
drc (130 of 650 windows)                    12 rules, no grid rule
ir                                          VDD 2.85% (limit 2.5%)
==========================================  ============================

The worst setup path runs from the pair register of the dispatch stage to
the enable of the high holding register's gate clone, and the worst hold
paths are the mem_rsp_data inputs to the response-data copies. The slew
misses of up to 2.2 us lie on scan-enable pins of record write-data flops,
and were not traced further on a route with shorts. The DRC markers lie between x = 205 and 255 um,
where the route overflows. The grid's M6.W.2 and V7.M7.EN.1 markers of
run 07 are gone with the bounded stacks. The VDD drop peaks at the
warp-state bank in the north-east corner. No drop was computed on run 07,
so how much of it the bounded stacks (24 cuts in place of 61) add is not
known.

The verdict was SIGNOFF FAIL with 14 checks passed. structure, parasitics,
corners, power and record failed only on their pending rows, which nothing
fails under any more, and the rows were removed. clocks, sdc, constrained
and exceptions stayed open, because their timing audit at SS had not
finished after 60 minutes on this route. The run wrote runs/signoff.csv
(power 120.9 mW, wire length 1,865,150 um, cell area 11,863.5 um2).

Own checks
==========

The project's own checks ran on the same layout, by their scripts in
scripts/checks.

==================  ======  ================================================
Check               Result  Figure
==================  ======  ================================================
scan_shift          pass    32 chains, 14,690 flops, longest 463
reset_x             pass    15 control outputs known after reset
utilization_slvt    fail    start 47.79% (47% within 0.5 point), final
                            52.72%, SLVT 1.40% of 79,933 instances
clock_slew          fail    1,930 pins over 80 ps in six mode-corner runs,
                            worst 416.3 ps at FF
rc_correlation      fail    9% to 23% of nets within 10% on M2 to M7
grt_vs_signoff      fail    -404.9 ps at global route, -525.1 ps at
                            sign-off, 120.2 ps apart
==================  ======  ================================================

grt_vs_signoff could not read the flow's report at first, since route.tcl
writes one labelled line a corner and the script read only bare corner
lines. The script now reads both, with a flow-format case that passes and
one that fails in its self-test. The hand-off views were built from the
final database by flow/views.tcl, one session a corner: LEF, netlist,
Liberty at SS, TT and FF, SPEF at SS and FF and the SDC of mode func.

Not run: the ECO stage, a second detailed-route pass, the RC correction of
the set-up, and the flow's own order (grid before placement) for run 08.
