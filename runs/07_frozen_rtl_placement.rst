.. ----------------------------------------------------------------------------
.. 07_frozen_rtl_placement.rst : placement of the frozen RTL, 40 um staging channels
.. ----------------------------------------------------------------------------

=========================================
Run 07: Frozen RTL, 40 um Staging Channels
=========================================

Run 07 placed the RTL of commit 4580876, which is the RTL frozen for the
layout, with the floorplan and flow of commit f291211 (``make place``, 8
threads). It differs from run 04 in three ways.

- RTL: the replay scan keeps two 64-bit group copies and a registered group
  pick, the last clk_cu reset stage is 16 parallel copies (one a unit, eight
  in the scoreboard), the freeze-count compares are registered a cycle
  early, the dispatch and issue registers are copied per destination, the
  record line selects are registered a stage early, and each staging pair
  has its own holding register.
- Floorplan: the staging channels are 40 um wide with no density limit, and
  the rf\_ pins of a pair stand over its channel and 16 um of each bank.
- Global placement is timing-driven only, at a density target of 0.60.

Two earlier attempts of this run were stopped in global placement. In both
the placer diverged right after its routability mode gave up and returned
to its best snapshot (congestion 1.40 against the target): the overflow
went from 0.17 to between 0.3 and 0.5 and the wire length rose tenfold, and
the first attempt was still there after 5,000 iterations. The first
attempt reweighted nets twice, the second once, so the reweighting was not
the cause, and the routability mode was taken out.

==========================================  =============  ============
Figure                                      Run 04         Run 07
==========================================  =============  ============
Instances at synthesis                      54,915         54,281
Flops, clock gates                          12,988, 22     13,666, 24
Core (um)                                   491.3 x 122.9  492.2 x 123.1
Global placement time                       1,573 s        1,439 s
Wire length after detailed placement (um)   not read       1,330,802
Buffers from repair_design                  9,602          5,948
Setup WNS at SS before repair_timing        -609.2 ps      -511.8 ps
Setup WNS at SS after repair_timing         not run        -7.8 ps
Setup WNS at SS after detailed placement    -609.2 ps      -52.4 ps
Setup TNS at SS after detailed placement    -349.8 ns      -61.7 ps
Hold WNS at FF, ideal clocks                -5.3 ps        -5.5 ps
Utilization placed                          50.3%          49%
Staging channel fill                        44.0%, 51.5%   55.1%, 56.9%
==========================================  =============  ============

The reset, replay, freeze-count and dispatch paths of run 04 are gone from
the report. repair_timing (1,000 passes at most) reached -7.8 ps over 82
endpoints, and legalization, with a largest move of 38.1 um, left -52.4 ps,
5.6% of the period, against the aim of about 5%. The worst path is now an
output port register placed away from its pin:

::

  iss_ws_wr_data[41]_reg/QN            166.5   (13.9 fF)
  INVx2, three BUFx12f wire buffers     477.4
  output2306 (BUFx2) to the port        541.9  arrival
  required (420 ps output budget)       489.5
                                        -52.4  slack

The other failing endpoints are the scan outputs of chains 27 to 31 and a
path from u_streamer.hold_pair to the record write-data flops. Along the
long axis the nets across the cut at x = 150 um fell from 3,762 to 2,357,
because the rf\_ port registers now stand in their channels; the cuts at
x = 200 and 250 um are unchanged (4,173 and 3,975).

Clock tree and global route
===========================

The tree (flow/cts.tcl, 871 s) was built as in run 06 and repaired, and
the global route followed with three congestion passes (564 s). Both
stages were run directly on the placed database, outside make.

==========================================  ============  ============
Figure                                      Run 06        Run 07
==========================================  ============  ============
clk_cu insertion at SS, min / mean / max    397/455/553   434/484/544
Port registers from the mean, SS / FF       73.1 / 48.4   50.7 / 41.7
Setup WNS at SS after repair                -313.2 ps     -2.7 ps
Setup TNS at SS after repair                -202.8 ns     -2.7 ps
Hold WNS at SS / FF after repair            27.5 / -9.2   34.9 / 8.3
Hold buffers                                9,339         10,830
Design area after the tree (um2)            32,044        31,555
Global-route passes                         5             3
Global-route overflow                       247,153       162,666
  M2, M4, M6                                61,129,       53,098,
                                            84,418,       48,231,
                                            86,990        55,403
Global-route demand                         3,956,311     3,386,257
==========================================  ============  ============

Setup and hold are met at the clock tree but for one endpoint at -2.7 ps.
The port registers spread 50.7 ps from the mean at SS, against 5% of the
period (46.9 ps), so review R10 stays open by 4 ps at SS. The tree's
non-default rules came off 94 clock nets before the global route.

The global route still overflows, by 162,666, a third less than run 04
with fewer passes. The congested cells now lie between x = 160 and 320 um
only, with the most (about half of the overflow) between x = 200 and 280
um: over the staging banks, in the spine and in the south centre, where the
read data of both staging pairs and the record groups meet the mem\_ and
lsu\_ pins. Review R9 stays open.

Overflow by region (sum over the global cells of each 40 x 25 um box; x
and y of the lower-left corner, um):

=====  =====  =====  =====  =====  =====  =====  =====
y      120    160    200    240    280    320    360
=====  =====  =====  =====  =====  =====  =====  =====
100    477    1381   5538   4375   2557   402    0
75     768    1424   3735   2561   878    68     0
50     418    400    3009   1242   30     4      1
25     644    1309   4614   2140   23     138    159
0      2027   1642   3756   635    0      62     9
=====  =====  =====  =====  =====  =====  =====  =====

Detailed route
==============

The detailed router ran on the overflowing global route with its passes
bounded to one for this trial (DRT_ITERATIONS=1, 8 threads). The first
pass took 1 h 53 min and 42.7 GB at its peak and ended with 408,848
violations, 1,987,262 um of wire (M2 325,149, M3 427,192, M4 419,949, M5
326,982, M6 347,132, M7 140,857) and 1,594,466 vias. The bound of one
turned out to let a second pass start, which reached 426,946 violations at
10% in 8 minutes with 43.6 GB in use, and was stopped, since it would have
run past the time left for sign-off. No detailed route was written.

The first whole sign-off run is therefore made on the global route:
finish (fill, final database and netlist) and GDS were run on 5_1_grt.odb
in place of the ECO database, which has placement, tree and grid but no
signal wires. Every check that needs wires (routing, parasitics, slack,
the DRC and LVS of the signal layers) is expected to fail on it, and the
checks of netlist, grid, macros, placement and IR drop judge the real
layout. The ECO stage was not run.

Not run on this layout: ECO, a detailed route that converges, the RC
correlation and the global-route-against-sign-off check (both need routed
nets), and the hand-off views.
