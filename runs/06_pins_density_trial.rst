.. ----------------------------------------------------------------------------
.. 06_pins_density_trial.rst : rf_ pins over the channels, density 0.45, trial backend
.. ----------------------------------------------------------------------------

==========================================
Run 06: rf\_ Pins, Lower Density, Backend
==========================================

Run 06 took the netlist of run 04 (RTL commit 4472316) through a new
placement with two changes: the rf\_ data pins of each staging pair stood
over its channel and 16 um of each bank beside it, in place of the whole
pair, and the placement density target fell from 0.60 to 0.45. The
placement was then taken on through the clock tree and global routing, to
try the backend scripts on the full design before the RTL changes of run 07
were placed. It used the floorplan and placement scripts of commit 92faff1
without that commit's repair_timing at placement, and the backend scripts
as they stood at each stage, in a folder of its own.

==========================================  ============  ============
Figure                                      Run 04        Run 06
==========================================  ============  ============
Placement density target                    0.60          0.45
Placer's routing overflow, last iterations  4,257-4,493   4,756-4,876
Global-route demand (5 passes)              3,715,097     3,956,311
Global-route overflow (5 passes)            206,610       247,153
  M2, M4, M6                                56,867,       61,129,
                                            68,309,       84,418,
                                            73,543        86,990
Staging channel fill                        44.0%, 51.5%  41.3%, 51.0%
==========================================  ============  ============

The lower density spread the cells and lengthened the wires, and the
overflow rose by a fifth. The overflow map of both runs holds nothing west
of x = 140 um or east of x = 360 um. It is worst in the column at x = 140
to 180 um, over its whole height, and over the staging banks, where only
M6 runs east to west.

The cause was found in the placement of the rf\_ port registers. Of the
1,024 rf_rd_data_q flops, which drive nothing but the staging write-data
multiplexers, about 40% stood in the two staging channels and the rest in
the free north row beside the staging banks, 50 to 150 um away (run 04:
187 between x = 125 and 150 um, 139 and 78 between 325 and 375 um; run 06
alike). Their wires crossed the banks on M6. The channels' 70% density
limit during global placement, stacked with the density target, held the
staging channels to about 45% fill, so the port, write-data and holding
flops of a pair (2,048 flops, about 1,000 um2 with their multiplexers and
hold cells) could not stand in their 24 um channel. A second cause lay in
the RTL: a 512-bit holding register took either pair's read data and fed
both halves of rf_wr_data, so a 512-bit multiplexer spanned the two
channels 90 um apart. Both are changed for run 07.

Clock tree (flow/cts.tcl, 1,201 s):

==========================================  ===============  ===============
Figure                                      Before repair    After repair
==========================================  ===============  ===============
clk_cu insertion at SS, min / mean / max    429 / 495 / 573  397 / 455 / 553
clk_cu insertion at FF, mean                322              309
Port registers from the mean, SS / FF       65.1 / 42.2 ps   73.1 / 48.4 ps
Setup WNS at SS                             -980.2 ps        -313.2 ps
Hold WNS at FF                              -96.5 ps         -9.2 ps
Hold buffers                                                 9,339
==========================================  ===============  ===============

Setup repair stopped at its bound of 1,000 passes, with the reset and
dispatch paths of run 04 still failing. Hold repair placed 9,339 buffers,
most at the macro inputs, against about 3,400 in the budget. The port
registers' arrivals at SS run from 398 ps (the clock-gated data registers
of the rf\_, mem\_ and lsu\_ ports, about 445 ps on average) to 528 ps (the
ungated iss\_ registers at the east end).

A first global route with 100 repair passes was stopped after 56 minutes in
its fourth pass, about ten minutes a pass. The routers' passes are now
bounded (three global, eight detailed), and repair at global route waits
for a route without congestion.

The second global route, with the non-default rules off and no congestion
pass, took 204 s and left 429,940 of overflow, almost all of it on M2 and
M4 (207,201 and 141,233), while M5 and M7 stayed at 23% and 6% use. The
detailed router (one pass) was stopped at 10% of its first pass after 14
minutes and 14 GB, since the whole pass would have taken over two hours
and the placement of run 07 was better. Run 06 reached no detailed route,
fill, GDS or sign-off.
