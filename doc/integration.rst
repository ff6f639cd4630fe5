.. ----------------------------------------------------------------------------
.. integration.rst : Sukkur-PRE placement and connection in the compute unit
.. ----------------------------------------------------------------------------

=============================
Sukkur-PRE Integration Notes
=============================

Sukkur-PRE is the preemption and context-capture engine of one compute unit,
and each of the 128 compute units of the GPU holds one. It is a flat hard
block, sukkur_pre, in ASAP7 at 1.067 GHz, with a die of 494.370 x 125.280 um
that contains 15 SRAM macros (Sukkur-PRE Block Specification, section 6.3).
It is placed with its long axis between the register file on its north edge
and the load-store unit and L1 on its south edge. The packet port from the
front end, both clocks, the resets and the scan ports enter on the west
edge, and the issue-stage port lies in the centre of the north edge.

The layout of record is run 19, built by make from a clean checkout on the
datapath slices, and it is not signed off (hold at TT and FF, clock-pin
and signal slew open). Its RTL is that before commit 2730809, which loses
packets that pkt_in accepted before rst_fe_n fell, against the Interface
Specification, section 2.2, rules 3 and 6; no layout of the current RTL
has finished.
The figures in sections 3 to 9 are those of run 14, the layout of
record before it, on the centred floorplan whose pins differ from the map
below, and were taken on a route with shorts (141,940 violations after one
detailed-route pass, 3,231 LVS shorts), so they describe that layout and
not a bound for the top. Run 19's main figures are in its run record. The block is
handed over as GDS, LEF, Liberty, netlist, SPEF and SDC (Sukkur-PRE Clock
Tree, Routing and Views, section 8).

1 Pin map
=========

Every signal pin lies on the die edge, 0.24 um deep, on a track of its
layer. Within a group the pins alternate between the layers named and are
spread evenly over the span of the group, and no north or south pin stands
over a macro. The groups are listed below, with their spans in the
Sukkur-PRE Floorplan, section 4. The counts follow from the Sukkur-PRE
Interface Specification, section 3 (4,273 signal pins).

=========================  ===============  ==========  ======  ============================
Group                      Edge             Layers      Pins    Ports
=========================  ===============  ==========  ======  ============================
rf\_ data, slice 0         north, west      M3, M5, M7  1,024   bits 0 to 255 and 512 to 767
                                                                of rf_rd_data, rf_wr_data
rf\_ data, slice 1         north, east      M3, M5, M7  1,024   bits 256 to 511 and 768 to
                                                                1023
rf\_ control, iss\_ stop   north centre     M3, M5, M7  164     rf\_ enables and addresses,
                                                                iss_ready, iss_stop_*,
                                                                iss_ws_*
iss\_ issue and slots      north centre     M3, M5, M7  229     iss_issue_*, iss_cmpl_*,
                                                                iss_inst_wr_*
mem\_ data, slice 0        south, west      M5, M7      512     bits 0 to 255 of
                                                                mem_req_data, mem_rsp_data
mem\_ data, slice 1        south, east      M5, M7      512     bits 256 to 511
mem\_ control, lsu\_       south centre     M5, M7      639     L1 valid, write, address,
                                                                tags, credit; lsu\_ port
pkt\_                      west             M4, M6      100     packet port
clocks, resets, scan_en    west, middle     M6          5       clk_cu, clk_fe, rst_cu_n,
                                                                rst_fe_n, scan_en
scan                       west, south end  M6          64      scan_in, scan_out
VDD, VSS                   over the block   M9          2       59 straps, section 6
=========================  ===============  ==========  ======  ============================

Every port is registered at the block edge except pkt_evt_ready, which the
event output stage uses in the cycle in which it arrives (Sukkur-PRE
Interface Specification, section 3).

2 Obligations of the neighbours
===============================

The engine cannot check the rules below, and a compute unit that breaks one
loses or corrupts a context. Each falls on the neighbour named, and the
sections are those of the Sukkur-PRE Interface Specification.

===============  ======================================================  ===============
Neighbour        Obligation                                              Section
===============  ======================================================  ===============
load-store unit  Write the register-file data of every applied return    8, item 1
                 within 8 cycles of its tag.
register file    Show a register write to a read within 4 cycles, and    8, item 1; 3.1
                 return a row two cycles after rf_rd_en.
issue stage      Hold iss_cmpl_idle low while any completion is          8, item 2; 7.1
                 unreported, a completion of an applied return or of a
                 store among them.
issue stage      Raise iss_stop_ack only at an instruction boundary,     7.1, step 2;
                 once every issued instruction that does not wait on     8, item 4
                 memory has written back and every atomic sent to L1
                 has returned.
load-store unit  Send the record of every issued load by the first       7.1, steps 2
                 cycle of iss_stop_ack, and none after it.               and 4
issue stage      Keep iss_stop_ack high until iss_stop_req falls, lower  8, item 6
                 it within 16 cycles after that, and resume issue only
                 once it has fallen.
issue stage      Report no completion after the cut.                     7.1, step 4
load-store unit  Drop every return tag from the first cycle of           7.1, step 3;
                 lsu_ret_discard on, and raise lsu_idle only while no    7.2, step 3
                 discarded load is outstanding in L1.
load-store unit  Hold a store behind its warp's older loads to the same  8, item 3
                 words until their tags have been presented at lsu_ret,
                 and cancel a store still held at iss_stop_ack.
issue stage      Issue a cancelled store again after the restore.        8, item 3
load-store unit  During a restore, count the replayed loads of each      8, item 5
                 warp and destination register, and report no replayed
                 instruction complete before the fall of iss_stop_req
                 (latched) or while its count is above zero.
issue stage      Accept a slot or warp-state write in every cycle of a   3.2
                 restore, and return a warp-state word two cycles after
                 iss_ws_rd_en.
L1               Answer every request within 32 cycles, in any order,    3.4; 7.4;
                 with its tag unchanged, and return each credit within   8, item 8
                 26 cycles.
load-store unit  Return each replay credit within 10 cycles of its       7.4; 8, item 8
                 replay.
issue stage      Take reset from the engine's rst_cu_n pin, and send     2.2, rule 4
                 nothing while iss_ready is low.
load-store unit  Take reset from the engine's rst_cu_n pin, and send     2.2, rule 4
                 nothing while lsu_ready is low.
L1 port          Take reset from the engine's rst_cu_n pin. L1 may       2.2
                 drop a request that is outstanding when rst_cu_n
                 falls or is sent after it.
front end        Hold pkt_in_valid and its data until pkt_in_ready, and  3.5;
                 send STATUS after a front-end reset.                    2.2, rule 6
front end        Set CUT_DELAY no lower than the load-store unit's       4.3; 8, item 7
                 write bound plus the register file's read-after-write
                 distance (the reset value of 12 covers item 1).
top              Hold each reset low for at least 32 ns with both        2.1
                 clocks running.
===============  ======================================================  ===============

3 Clock latency and port budgets
================================

clk_cu runs unbranched from its pin to the block centre through a trunk of
BUFx24_ASAP7_75t_L buffers, the first at the pin, and is balanced from there.
clk_fe has a small tree beside the packet unit. The plan budgets the clk_cu
insertion delay at about 400 ps at SS and allows each port register 46.9 ps
(5% of the period) from the mean clock arrival at every corner (Sukkur-PRE
Clock Tree, Routing and Views, sections 2.1 to 2.3).

The table gives the figures of run 14. The arrivals are those of the
sign-off clocks check, run again alone on the layout, and are measured from
the clock pin. The clock-tree paths are the rising-edge minimum and maximum
of run 14's timing models.

==================================================  ==============  ==============  ==============
Figure, run 14                                      SS              TT              FF
==================================================  ==============  ==============  ==============
clk_cu mean arrival at the registers (ps)           674.5           542.0           464.6
clk_cu port registers, farthest from the mean (ps)  110.2           98.6            92.2
clk_cu clock-tree path in the Liberty (ps)          545.4 to 780.3  440.6 to 639.1  379.5 to 557.1
clk_cu pin capacitance (fF)                         2.39            2.57            2.85
clk_fe mean arrival at the registers (ps)           131.8           96.8            77.4
clk_fe port registers, farthest from the mean (ps)  6.1             6.0             6.1
clk_fe clock-tree path in the Liberty (ps)          87.0 to 104.7   67.7 to 83.6    57.0 to 72.0
clk_fe pin capacitance (fF)                         7.26            7.44            7.72
==================================================  ==============  ==============  ==============

At SS 1,625 of the 4,635 clk_cu port registers lie outside the window (the
latest, u_icap.cmpl_slot_q[0], at 784.7 ps), which is an open item of
sign-off. The mean exceeds the 400 ps budget by about 275 ps. Run 15, which
buffers the long clock wires before the balance as the flow now does, set
its balance target 45 ps later at SS (708.9 against 663.4 ps). The timing
models leave out the SDC's driving cell at the clock pins, which the
sign-off arrivals include. The clk_fe mean at sign-off lies above its
Liberty maximum, and the difference has not been broken down.

The port budgets below are the external share of the period, counted from
the mean clock arrival at the block's registers (Sukkur-PRE Interface
Specification, section 3).

=====================  ========  ==========  ==============  ==========
Ports                  Clock     func (ps)   Share           shift (ps)
=====================  ========  ==========  ==============  ==========
rf\_                   clk_cu    375         40%             4000
iss\_, lsu\_, mem\_    clk_cu    420         45%             4000
pkt\_                  clk_fe    690         55% of 1.25 ns  4000
scan chains 1 to 31    clk_cu    420         45%             4000
scan chain 0           clk_fe    420         34% of 1.25 ns  4000
=====================  ========  ==========  ==============  ==========

The top therefore treats each clock pin as a sink whose insertion delay is
the block's mean arrival, and clocks the neighbours' port registers at that
arrival or takes their offset from the external share. In the hand-off SDC
every port delay is set by -reference_pin against the clock pin of one
register near the mean. For run 14 these are
u_streamer.rf_rd_data_q[482]_reg/CLK (clk_cu, func),
u_warp_state.word_d1[2]_reg/CLK (clk_cu, shift) and
u_packet.u_cmd_fifo.mem[1][4]_reg/CLK (clk_fe, both modes). The budgets hold
for inputs driven by BUFx2_ASAP7_75t_R and outputs loaded with at most 5 fF
(Sukkur-PRE Constraints and Technology Set-up, section 3). The two clocks are
asynchronous, and the top needs no relation between them.

4 Timing views and corners
==========================

The views of run 14 were written from the final database, each corner in a
session of its own (Sukkur-PRE Clock Tree, Routing and Views, section 8).
They are listed below with the corners read from the files.

=========  ======================  =============================================
View       Corners or modes        Content
=========  ======================  =============================================
Liberty    SS (0.63 V, 100 C),     timing models with propagated clocks and the
           TT (0.70 V, 25 C),      clock-tree paths of section 3
           FF (0.77 V, 0 C)
SPEF       SS and FF               OpenRCX parasitics of the final layout
SDC        func, shift             the constraints as read, with reference pins
LEF        all                     abstract, occupied layers bloated
Netlist    all                     final netlist
=========  ======================  =============================================

The kit has one OpenRCX rule set, so the SPEF files hold the same wire
parasitics and the corners differ in their cells only (387.7 pF of wire
capacitance at every corner of run 14). Run 14's views hold no TT SPEF, and
the SS file serves for TT.

Sign-off times setup and hold in both modes at SS, TT and FF, with 5% OCV on
cells and wires and 10% on the macros. The worst slacks of run 14 (ps) are
these.

======  ===========  ==========  ============  ===========
Corner  func setup   func hold   shift setup   shift hold
======  ===========  ==========  ============  ===========
SS      -318.4       -15.4       +97.8         -15.4
TT      -11.8        -28.5       +268.1        -28.5
FF      +42.3        -39.1       +364.4        -39.1
======  ===========  ==========  ============  ===========

The macros have only a typical timing view (218 ps clock to output, 50 ps
setup, 13 ps hold), which every corner reads with the 10% derate
(Sukkur-PRE Block Specification, section 4). Every timing figure of a path
through a macro is therefore an estimate, at SS and FF as at TT.

5 Power
=======

Sign-off takes the power at TT in mode func, with the activity of the
testbench's workload run on run 14's final netlist. That run keeps issue,
loads, tag bursts and completions going through a save, a restore and a
second save (Sukkur-PRE Verification Plan, section 3), and it annotated
100% of 278,517 pins over 18,735 ns. Each macro adds 3 mW (Sukkur-PRE Block
Specification, section 6.4) to what its Liberty states. The figures follow.

================================================  ==========
Group, run 14                                     Power (mW)
================================================  ==========
Macros (45.0 of it the 3 mW allowance)            92.52
Clock network                                     9.37
Sequential cells                                  8.12
Combinational cells                               15.84
Total                                             125.86
================================================  ==========

By kind, the Liberty power is 60.52 mW internal, 18.27 mW switching and
2.07 mW leakage, and the allowance makes up the rest. The run used 2,358 nJ.
The activity comes from a simulation without cell delays, so glitch power is
left out. Power at SS or FF, in mode shift and at peak activity has not been
measured.

6 IR drop and power feed
========================

Sign-off computes the static drop at the power of section 5 (TT, 0.70 V),
with ideal supplies at the feed points below. The block's share of the limit
is 2.5% of the supply on each net (Sukkur-PRE Block Specification, section
6.4). The drops of the levels add, so the top's drop from the bump to the M9
straps comes on top of these figures. The documents set no figure for the
top's share. The drops of run 14 are these.

=====  ================  ========================================  =====
Net    Drop, run 14      Worst point (um)                          Limit
=====  ================  ========================================  =====
VDD    2.35% (16.5 mV)   warp-state bank, (441.35, 113.38)         2.5%
VSS    1.90% (13.3 mV)   clk_cu leaf buffer, (408.40, 108.54)      2.5%
=====  ================  ========================================  =====

The feed assumes bumps in two rows along the long axis, VDD and VSS
alternating every 25 um with each net's bumps 50 um apart, and each bump a
16 um pad over one M9 strap column (Sukkur-PRE Block Specification, section
6.4, and Sukkur-PRE Floorplan, section 5). Each column holds three 1.8 um
straps 6 um apart. The finish stage reads the M9 straps of the final
database and writes the feed points, five points 4 um apart on the centre
line of each strap under a pad (Sukkur-PRE Clock Tree, Routing and Views,
section 7). The sites of run 14 are these (die coordinates).

=====  =====  =========================  ==============  ======
Net    Bumps  Column centres x (um)      Rows y (um)     Points
=====  =====  =========================  ==============  ======
VDD    20     12.78 + 50k, k = 0 to 9    31.32, 93.96    300
VSS    20     37.78 + 50k, k = 0 to 9    31.32, 93.96    290
=====  =====  =========================  ==============  ======

The rows lie at a quarter and three quarters of the die height. The VSS
column at x = 487.78 um has two straps inside the die, not three. The M9
straps (30 of VDD, 29 of VSS, from y = 1.071 to 124.209 um) are the supply
pins of the abstract. Bumps placed elsewhere need a new drop analysis.

7 Routing layers and keep-outs
==============================

Signals use M1 to M7, and M8 and M9 carry the power grid alone (Sukkur-PRE
Floorplan, section 5). Signals route on M2 to M7 and clock nets on M4 to M7
(Sukkur-PRE Clock Tree, Routing and Views, section 3). The layers are used
as follows.

=====  ==========  ================================================  =========================
Layer  Direction   In the block                                      Pins
=====  ==========  ================================================  =========================
M1     vertical    cell pins, rails                                  none
M2     horizontal  signals, rails                                    none
M3     vertical    signals                                           rf\_ data
M4     horizontal  signals, clocks, macro pins and macro supply      pkt\_, scan
M5     vertical    signals, clocks, straps at 5.4 um                 rf\_, iss\_, lsu\_, mem\_
M6     horizontal  signals, clocks, straps cut over the large banks  pkt\_, scan, clocks,
                                                                     resets, scan_en
M7     vertical    signals, clocks, via pads of the grid             rf\_, iss\_, lsu\_, mem\_
M8     horizontal  straps of 1.6 um at 10.8 um                       none
M9     vertical    three straps of 1.8 um a bump column              VDD, VSS
=====  ==========  ================================================  =========================

The abstract obstructs M1 to M9 over the whole outline, so the top routes
nothing over the block and reaches each signal pin from outside the edge on
the pin's layer. In run 14's abstract the obstruction ends at x = 493.29 um,
1.08 um short of the east edge of the 494.37 um outline, and the top must
treat that strip as part of the block all the same. The only connection
over the block is the bumps on the M9 straps of section 6, and no M8 or M9
connection is provided at the edges. The die includes 1.08 um of rows
outside the core on each side (Sukkur-PRE Floorplan, section 1), and no
document sets a spacing between the block and its neighbours.

The GDS holds the 15 macros as empty cells of their own names, because the
platform ships no layout for the fakeram masters (Sukkur-PRE Clock Tree,
Routing and Views, section 6). The chip's stream must supply them.

8 Resets
========

Both resets are active low and asynchronous at the pins. Each is
synchronised by two flops in both clock domains and taken synchronously
(Sukkur-PRE Interface Specification, section 2, and Sukkur-PRE
Microarchitecture, section 8.1). The resets are listed below.

=========  ============================  =============================================
Pin        Minimum low                   Resets
=========  ============================  =============================================
rst_cu_n   32 ns, both clocks running    the engine's clk_cu logic and both halves of
                                         both packet FIFOs, and outside the block the
                                         issue stage, the load-store unit and the L1
                                         port, which may drop a request outstanding at
                                         the fall or sent after it
rst_fe_n   32 ns, both clocks running    the packet receiver, both halves of the event
                                         FIFO, and the front end; the command FIFO
                                         keeps running
=========  ============================  =============================================

The synchronisers, the hold-off stages and the crossings need 11.25 ns, and
the 32 ns of the specification leaves more than 20 ns of margin (Sukkur-PRE
Microarchitecture, section 8.2). A shorter pulse is outside the
specification. The reset pins are bounded by 900 ps to the first synchroniser
stages, without a hold check (Sukkur-PRE Constraints and Technology Set-up,
section 4), so the top need not time either edge against a clock.

The first cycles follow these rules (Sukkur-PRE Interface Specification,
section 2.2).

1. pkt_in_ready falls within 4 clk_fe cycles after either reset falls at its
   pin. It rises only after both halves of the command FIFO and the clk_cu
   logic have left reset.
2. The clk_cu logic enters reset only after pkt_in_ready has been low for
   two clk_fe cycles. A packet accepted between the fall of a reset and the
   fall of pkt_in_ready is discarded without an event.
3. iss_ready and lsu_ready are low while the clk_cu logic is in reset and
   rise in the first cycle after it. An access in the first cycle in which
   they are high is accepted.
4. rst_cu_n drops every accepted packet that has not started, with no
   event. A save or restore that has started, or that starts before the
   clk_cu logic enters reset, is aborted. A save that rst_cu_n aborts leaves
   the invalid header where that header's write was acknowledged before the
   fall. Otherwise the area may keep the header that it held, and a restore
   from it is then accepted. rst_fe_n alone lets a running save or restore
   finish, and its event and every event not yet taken at pkt_evt within 4
   clk_fe cycles of the fall are lost. A packet accepted before the fall of
   rst_fe_n that has not started 4 clk_cu cycles after the fall runs once the
   reset has ended, and its event comes ahead of those of the packets sent
   after the reset.
5. After rst_cu_n the engine is in state RUN with iss_stop_req and
   lsu_ret_discard low, the scoreboard and in-flight bitmap empty, the
   credit counters at 32 and 16, the save-area base at 0 and CUT_DELAY
   at 12.

On run 14 the four-state reset check found the 15 control outputs known at
every sample in the 200 cycles after 32 ns of both resets.

9 Scan
======

Every flop is a scan flop on one of 32 chains, each on one clock and of at
most 512 flops (Sukkur-PRE Interface Specification, section 2.3). The
chains of run 14, stitched again by clock leaf after the tree, are these.

=========  ========  =================  ==================================
Chain      Clock     Flops, run 14      Ports
=========  ========  =================  ==================================
0          clk_fe    337                scan_in[0], scan_out[0]
1 to 31    clk_cu    463 each           scan_in[1] to [31], scan_out[1]
                                        to [31]
Total                14,690
=========  ========  =================  ==================================

In mode shift both clocks run at 10 ns (100 MHz), scan_en is 1 and every
port has 4.0 ns (Sukkur-PRE Constraints and Technology Set-up, sections 1
to 3). scan_en selects the scan path of every flop and opens every clock
gate, and the top holds it at 0 in mode func. No chain ends on a
synchroniser's first stage. On run 14's final netlist the scan shift check
passed 64 bits through each chain after its listed length. Every SDFH flop
inverts, and the polarity of each chain is not recorded.

Run 14 leaves two misses at the scan ports. scan_in[0] reaches the first
stage of a reset synchroniser with no buffer between, which the stitching
buffers from the next tree on. In mode func eight scan_out ports miss their
420 ps budget at SS by up to 98.2 ps. Capture mode and stuck-at coverage
have not been checked (Sukkur-PRE Own Checks, section 3).

10 Estimates
============

The figures below are estimates, for the reasons given.

- Timing through a macro, at every corner and in every Liberty model,
  because the macros have a typical view only (section 4).
- Every timing, clock and power figure of run 14, because its route has
  shorts and its global route overflows.
- Power and IR drop, because each macro is the 3 mW allowance on top of its
  Liberty and the activity has no cell delays (section 5).
- The parasitics of each corner, which share one OpenRCX rule set.
- The clk_cu insertion budget of about 400 ps, a figure of the plan.
- The pin spans, which move with the floorplan (section 1).
