.. ----------------------------------------------------------------------------
.. 20_hold_without_delay_cells.rst : packet reset repair, hold without HB cells
.. ----------------------------------------------------------------------------

===========================================================
Run 20: Hold Repair without the Delay Cells
===========================================================

Run 20 is ``make gds views`` from a clean clone of commit fd2724a, brought
to 897f986 before its detailed route (the later commits change the
testbench, the documents and the ECO, which the run never reached). It
carries two changes against run 19. The packet unit keeps the command FIFO
running under rst_fe_n (commit 2730809), and every hold repair keeps the
HB delay cells barred, so that hold is repaired with BUFx2 and BUFx3 alone
(commit fd2724a). The same commit gives scan_en a port buffer and sets a
270 ps slew target for repair. The run was stopped in the fifth pass of the
detailed route, since the route was far from run 19's and could not end
with a sign-off in the session.

Stage figures
=============

The table sets run 20 beside run 19. Setup and hold are those of the
flow's repair constraints at SS and FF, in which the scan shift paths are
timed at the functional period.

==========================================  ================  ================
Figure                                      Run 19            Run 20
==========================================  ================  ================
Standard cells at synthesis                 55,330            55,484
Global placement                            1,073 s           556 s
Setup after detailed placement              +18.1 ps          +13.0 ps
Port registers from the mean, tree, SS      59.6 ps           80.5 ps
Port registers from the mean, tree, FF      43.1 ps           29.2 ps
Setup after the tree and its repair         -52.5 ps          -133.1 ps
Hold buffers of the tree stage              5,368 (HB, BUF)   15,122 (BUFx2)
Utilization after the tree                  not recorded      54%
Global-route overflow                       0                 15
Global-route wire                           not recorded      1,474,031 um
Setup after repair at global route          +2.4 ps           -121.2 ps
Hold after repair at global route, FF       +10.0 ps          +10.0 ps
Hold after repair at global route, SS       not recorded      +19.0 ps
Detailed route, pass 0                      58,513            104,685
Detailed route, pass 1                      20,641            57,539
Detailed route, pass 2                      18,976            55,917
Detailed route, pass 3                      3,891             35,442
Time of passes 0 and 3                      not recorded      28 and 38 min
==========================================  ================  ================

The hold and setup figures at global route were read again on
5_1_grt.odb in each sign-off mode (global-route parasitics, a probe session
outside make). In mode func setup at SS is -121.2 ps at the SI pin of
u_scoreboard.g_chan[0].g_bank[1].wdata[253]_reg and hold is +20.4 ps at SS
and +9.6 ps at FF. In mode shift setup is met (+85.6 ps) with the same
hold. The scan_en port now drives one buffer (scan_en_buffer).

Hold buffers
============

scripts/analysis/hold_cells.tcl on run 20's 4_cts.odb counts 15,122 hold
buffers, all BUFx2. 12,193 of them lie on paths from input ports to flop
D pins, 1,589 at macro inputs, 1,123 at scan inputs and 185 on internal
flop paths. An input is constrained with a minimum delay of 0 from the mean
clock arrival, and at FF the capturing registers stand up to 29 ps after
the mean, so each of the about 2,500 input bits needs several BUFx2 (about
8 ps each at FF) to reach the tree stage's 15 ps margin. Run 19 met the
same need with 5,368 buffers and HB cells in all. The 3.5% of added area and the
wires of 15,122 more instances give the 15 overflowing global cells and a
detailed route with two to nine times run 19's violations in each pass.
Hold is therefore met at global route without the delay cells, but at the
cost of a route that does not converge.

Latency balance
===============

The tree's balance lifted the record write-data gate of channel (0, 1)
eight levels, to the last net of the trunk, where its clock pin saw
307.6 ps of slew at SS on placement parasitics (cts_balance.rpt, and a
probe of the ECO's clock-slew step on 4_cts.odb). Its registers stood up
to 123 ps after the mean (741.4 ps against 618.2 ps), which put the port
registers 80.5 ps from the mean at SS and made the scan hop into them the
setup miss at global route.

Run 20a ran the tree stage alone on run 20's 3_place.odb, outside make,
with the lift bounded to nets on which the clock pin stays within 80 ps of
slew at SS (commit e740104). The gate then goes one level up (131 ps of
slew at the second level stops it).

===========================================  ==============  ==============
Figure after the tree                        Run 20          Run 20a
===========================================  ==============  ==============
Port registers from the mean, SS             80.5 ps         40.5 ps
Port registers from the mean, FF             29.2 ps         26.0 ps
Setup after repair, SS                       -133.1 ps       -88.5 ps
                                             (SI pin)        (scan_out[30])
Hold buffers                                 15,122          14,640
Stage time                                   2,000 s         1,199 s
===========================================  ==============  ==============

The bound mends the port window but not the hold buffers, which follow
from the input ports.

Open
====

The ECO's clock-slew step (commit 897f986) was tried on run 20's tree with
placement parasitics only, and has not run on a routed database. The ECO,
the fill, the GDS, the views and the sign-off were not run. Hold without
the delay cells needs fewer buffers on the input ports before the block
can route. One way that the run suggests, not tried, is to clock the
registers of the input ports ahead of the mean, within the 46.9 ps window,
as the balance already clocks the macros 30 ps ahead.
