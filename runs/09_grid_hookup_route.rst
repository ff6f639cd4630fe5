.. ----------------------------------------------------------------------------
.. 09_grid_hookup_route.rst : grid cut over the banks, macro clocks, route
.. ----------------------------------------------------------------------------

========================================================
Run 09: M6 Cut over the Banks, Macro Clocks, Second Route
========================================================

Run 09 took the frozen netlist of run 08 (commit 46b906c) from the
floorplan through the detailed route with the stage scripts called
directly, 8 threads each, in the flow of commits 7f34de1 (floorplan to
placement) and f21277d (clock tree and route). Four causes read off run 08
were answered before it.

- Run 08's global route overflowed most where a staging bank stands over a
  record bank (x = 140 to 171 um and 323 to 354 um). Over a bank M6 is the
  only horizontal signal layer, and its power straps took 14% of its
  tracks. The straps are now cut over the twelve 64x256 banks, and the M5
  to M8 stacks over them stay (flow/pdn.tcl, 212 cut crossings).
- Run 08 dropped 2.85% of VDD. M9 carries the bump current along the short
  axis, is resistive, and no M9 strap may be wider than 2 um. Each bump
  column now has three 1.8 um straps, 6 um apart, under one pad.
- Sign-off read a 2.2 us slew on scan_en, which fed 14,741 pins from its
  port unbuffered, because buffer_ports and repair_design skip a net under
  case analysis. The flow now repairs with constraints of its own
  (constraints/sukkur_pre_flow.sdc) in which scan_en is free. Global
  placement keeps the functional constraints.
- The set-up's layer capacitance was 17% to 24% below OpenRCX on run 08's
  routed nets. The fitted table (commit f1061c3) was copied into the
  set-up after global placement, so run 09 was placed with the platform's
  values and repaired with the fitted ones from detailed placement on.

The global placement is the same as run 08's, since the netlist, outline,
density and placement constraints are unchanged and placement reads no
layer above M2 (the placer's trace matches run 08's line for line).

Placement
=========

Two global-route passes on the placed database compare the grids.

==========================================  ============  ============
Figure                                      Run 08        Run 09
==========================================  ============  ============
M6 capacity in the global router            1,256,503     1,352,205
Overflow, two passes on the placement       32,919        18,059
  M2, M4, M6                                5,385,        2,834,
                                            8,859,        5,474,
                                            18,512        9,643
Buffers from repair_design at placement     6,994         11,275
Setup WNS at SS after detailed placement    +30.2 ps      -15.9 ps
Setup TNS at SS after detailed placement    0             -19.1 ps
==========================================  ============  ============

The overflow over the west staging bank (x = 140 to 180 um, y above 75 um)
fell from 2,291 to 1,132 in the sum over the cells of the congestion
report, but over the inner west record bank below it (y under 50 um) it
stayed at about 6,000. Repair at placement buffered scan_en and met the
higher wire capacitance with 4,281 more buffers and 1,003 resized cells.

Clock tree
==========

The first tree (build folder flow09a) hung each macro's clock buffer on the
net of the nearest register leaf. The registers beside the banks are gated,
so the nearest ungated leaf lay up to 112 um away, and a staging bank's
clock arrived 130 ps after its write-data registers at FF. Hold repair then
strung up to four HB4xp67 cells on each write-data input. At SS those cost
173 ps of setup:

::

  hold50384/Y (HB4xp67_ASAP7_75t_R)     166.6
  hold39864/Y (HB4xp67_ASAP7_75t_R)     182.3
  hold50385/Y (HB4xp67_ASAP7_75t_R)     214.2
  ...
  -173.0   slack (VIOLATED)

The tree stage now hangs each macro beside the nearest leaf buffer or clock
gate (commit f21277d), so a bank is clocked a little ahead of the gated
registers that feed it. The run continued from that tree, built again on
the same placement.

==========================================  ============  ============  ============
Figure                                      Run 08        Run 09,       Run 09
                                                          first tree
==========================================  ============  ============  ============
clk_cu insertion at SS, min / mean / max    432/479/553   454/534/612   376/536/614
Port registers from the mean, SS / FF       73.9 / 61.1   73.1 / 72.0   64.0 / 70.7
Setup WNS at SS after repair                -1.6 ps       -173.0 ps     -96.4 ps
Setup TNS at SS after repair                -1.6 ps       -4,157.9 ps   -615.8 ps
Hold WNS at SS / FF after repair            15.4 / 10.3   19.8 / -12.4  15.3 / -11.3
Hold buffers                                3,066         820           8,323
Design area after the tree                  32,128 um2    33,112 um2    32,813 um2
==========================================  ============  ============  ============

The hold buffers of the run's tree drive 3,048 scan inputs, since the
flow's constraints now time the shift paths, 1,196 D pins, 2,920 other
cell inputs and the macros' write-data pins. The first tree's hold repair
stopped early with its margin unmet. The port registers still lie up to
70.7 ps from the mean, over the 46.9 ps of review R10, and the insertion
delay is about 130 ps over the plan's 400 ps, with the fitted wire
capacitance.

Global route
============

==========================================  ============  ============
Figure                                      Run 08        Run 09
==========================================  ============  ============
Overflow after eight passes                 28,201        15,346
  M2, M4, M6                                3,986,        2,460,
                                            8,212,        4,516,
                                            15,844        8,325
Wire length                                 2,081,907 um  2,017,684 um
Setup WNS at SS, global-route parasitics    -404.9 ps     -310.6 ps
Setup TNS at SS                             -151.2 ns     -187.8 ns
Hold WNS at SS / FF                         -118.2 /      -67.4 /
                                            -150.5 ps     -82.8 ps
==========================================  ============  ============

The overflow fell by 46%, but it still lies in two columns: x = 140 to
180 um over the full height (about 7,800 in the sum of the report's cells)
and x = 200 to 240 um (about 6,150). Repair at global route was skipped,
since 9,777 global cells overflow. The 2,752 failing endpoints at SS are
mostly 512-bit registers behind a select or an enable of high fanout
(state_pipe to sb_rd_data, s4_src to mem_req_data, rs_rec_valid to the
record write data, disp_busy to state_vector), whose buffer trees were
built on placement estimates and lie on detoured wires at global route.

Density trial
=============

With the cut grid, a placement at a density of 0.70 was taken through the
tree (the new macro hook-up) and eight global passes again, in build
folders of its own (flow09b, flow09d). Legalising the first tree's hold
buffers moved cells so far that the wire length rose by 25%.

==========================================  ============  ============
Figure                                      0.60 (run)    0.70 (trial)
==========================================  ============  ============
Staging channel fill                        57%, 67%      65%, 75%
Setup WNS at SS after the tree              -96.4 ps      -161.5 ps
Port registers from the mean, SS / FF       64.0 / 70.7   51.6 / 48.7
Overflow after eight passes                 15,346        20,850
Setup WNS at SS, global-route parasitics    -310.6 ps     -748.7 ps
==========================================  ============  ============

The target stays at 0.60.

Grid and IR drop
================

The grid of run 09 was also laid on run 08's final database in place of its
own (pdngen -ripup, then the grid commands of flow/pdn.tcl, in a build
folder of its own), and the bump points were written from it by
flow/bumps.tcl. `signoff run --only ir` on that database read:

==========================  ============  ==============================
Figure                      Run 08 grid   Run 09 grid on run 08's layout
==========================  ============  ==============================
M9 straps a bump column     1 x 1.6 um    3 x 1.8 um
Feed points, VDD / VSS      100 / 100     300 / 290
VDD drop                    2.85%         2.25%
VSS drop                    2.50%         1.79%
==========================  ============  ==============================

The east VSS column has two straps, since its third would lie outside the
core.

Detailed route
==============

One pass (DRT_ITERATIONS=0, 8 threads) took 4,057 s at a peak of 41.5 GB,
against 7,185 s on run 08, and wrote 5_route.odb with every net routed:

::

  [INFO DRT-0199]   Number of violations = 171632.
  route: 171632 violations after detailed routing

==========================================  ============  ============
Router violations after one pass            Run 08        Run 09
==========================================  ============  ============
All                                         207,856       171,632
Shorts, M2 to M7 and V2 to V6               63,563        51,877
  on M6                                     8,259         4,926
End-of-line keep-out                        75,328        65,316
Cut spacing (V3 to V6)                      9,846         7,723
Wire length                                 1,865,146 um  1,820,407 um
==========================================  ============  ============

The markers lie between x = 120 and 280 um, where the global route still
overflows. A route with a sixth fewer violations is still far from one the
ECO and sign-off can judge as clean, and more passes were not run, to leave
time for the ECO and the sign-off run.

ECO
===

The ECO stage (flow/eco.tcl of commit 87f3d10) ran on 5_route.odb with
OpenRCX parasitics. On them setup at SS began at -350.0 ps, 39 ps worse
than at global route.

=========================================  ==============  ==============
Figure on OpenRCX parasitics               Before repair   After repair
=========================================  ==============  ==============
Setup WNS at SS                            -350.0 ps       -176.9 ps
Setup endpoints missed at SS               3,431           1,140
Setup TNS at SS (endpoints)                -272.3 ns       -35.1 ns
Hold WNS (worst corner)                    -69.3 ps        -67.5 ps
Hold endpoints missed                      2,214           not read
=========================================  ==============  ==============

Setup repair resized 4,360 cells (2,606 of them to a faster threshold
flavour) and swapped pins on 319. Hold repair placed 28 buffers and then
stopped short of its margin, and insert_buffer patched the 200 worst hold
endpoints left, mostly scan inputs (mem_req_data[59]_reg/SI at -67.5 ps).
The 4,373 new and resized cells were all legalised with the rest locked,
and 8,859 nets lost their wires. The incremental global route and the
detailed router then began a whole pass over the design, and 57 minutes
into the stage, at a peak of 48.8 GB, the router stopped:

::

  [ERROR DRT-1231] Pin u_streamer.hold_low\[312\]_reg/D does not have access point
  Error: eco.tcl, 205 DRT-1231

The stage wrote no database. 5_route.odb was copied to 5_3_eco.odb as it
stood, and finish, the bump points and the GDS followed. The ECO's repair
is therefore not in the layout of record. Its report line before repair
gave the slack of the first path group (+13.0 ps, clk_fe) in place of the
worst, which is fixed in eco.tcl since.

Sign-off
========

`signoff run signoff/sukkur_pre.toml --record` was run on this layout, the
whole run in both modes at every corner, with the parasitics that it
extracts itself. The verdict was SIGNOFF FAIL with 18 checks passed (14 on run 08): lock,
design, bench, size, coverage, placement, structure, grid, equiv,
crossings, mutants, gatesim, power, macros, parasitics, corners, rtl and
goals. ir failed only on its pending row, which nothing fails under any
more, and the row was removed. clocks, sdc, constrained and exceptions
stayed open, because their timing audit at SS had again not finished after
60 minutes. The run wrote runs/signoff.csv (power 121.8 mW, wire length
1,820,400 um, cell area 12,548.3 um2). The table gives its main figures
beside run 08's.

==========================================  ==============  ==============
Check                                       Run 08          Run 09
==========================================  ==============  ==============
setup at SS (func)                          -525.1 ps,      -350.0 ps,
                                            4,307           3,302
                                            endpoints       endpoints
hold at SS / FF (func)                      -107.2 /        -32.4 /
                                            -139.4 ps       -58.7 ps
slew misses at SS (func)                    22,172          4,483
capacitance misses at SS (func)             31              10
lvs                                         2,193 shorts    2,540 shorts
routing items failed                        42 of 46        41 of 45
routing marker lines                        107,681         98,700
drc rules failed, 130 of 650 windows        12              25
ir, VDD / VSS                               2.85% / 2.50%   2.25% / 1.92%
==========================================  ==============  ==============

Setup at SS now misses most on the 512-bit selects of the scoreboard read
register (state_pipe[2] to sb_rd_data) and hold at FF on scan inputs
(scan_in[2] to mem_req_addr[14]_reg/SI). The scan-enable net is buffered
since this run, and of its pins only five clock-gate test enables remain
among the slew misses (the worst 0.53 ns at u_scoreboard.u_state_gate/SE,
against 2.2 us on run 08). The worst slew, 1.02 ns, is on a logic input in
the centre. The drop meets 2.5% on both rails with the three M9 straps a
column, and the ir row of signoff/pending was removed. The drc windows are
drawn anew for each run, so the rule counts of runs 08 and 09 come from
different windows. Run 09's markers of the judged rules lie mostly between
x = 120 and 280 um, in the overflowing centre. Whether the few outside it
touch the grid was not traced.

Own checks and views
====================

The project's own checks ran on the same layout, by their scripts in
scripts/checks, called directly.

==================  ======  ================================================
Check               Result  Figure
==================  ======  ================================================
scan_shift          pass    32 chains, 14,690 flops, longest 463
reset_x             pass    15 control outputs known after reset
utilization_slvt    fail    start 47.79% (47% within 0.5 point), final
                            53.85%, SLVT 2.11% of 81,706 instances
clock_slew          fail    1,064 pins over 80 ps in six mode-corner runs,
                            worst 273.5 ps at FF (1,930 and 416.3 ps on
                            run 08)
rc_correlation      fail    M2 51%, M3 72%, M4 77%, M5 78%, M6 62%, M7 60%
                            of nets within 10%
grt_vs_signoff      fail    -310.6 ps at global route, -350.0 ps at
                            sign-off, 39.4 ps apart (120.2 ps on run 08)
==================  ======  ================================================

Not run: a second detailed-route pass, an ECO stage that completes, and the
flow's make targets for this run (every stage was called directly).

The hand-off views were built from the final database by flow/views.tcl,
one session a corner: LEF, netlist, Liberty at SS, TT and FF, SPEF at SS
and FF, and the SDC of both modes, func and shift.
