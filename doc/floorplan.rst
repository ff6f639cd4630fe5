.. ----------------------------------------------------------------------------
.. floorplan.rst : Sukkur-PRE outline, macros, pins, power grid and scan
.. ----------------------------------------------------------------------------

=====================
Sukkur-PRE Floorplan
=====================

Sukkur-PRE is a flat block of 4:1 outline, about 491 um by 123 um of core,
lying between the register file on its north edge and the load-store unit
and L1 on its south edge. Data flows across the short axis, so the wide
buses cross the block vertically, and the long axis carries only what joins
the slices and the centre. The datapath is cut into two slices by L1 bit
range. Slice 0 (L1 bits 0 to 255) stands at the west end and slice 1 (bits
256 to 511) at the east end, and each holds its staging channel in the north
row, two record channels and its L1 gap in the south row, and the rf\_ and
mem\_ data pins of its bits. The centre between the slices holds the
scoreboard state, the load-store port and, in the north row, the slot and
warp-state banks with the issue-stage port. The packet unit, the clock entry
and the scan ports are at the west end.

The floorplan is written in flow/sukkur_pre/floorplan.tcl and
flow/sukkur_pre/pdn.tcl, with its sizes in flow/sukkur_pre/settings.tcl.
Every macro and pin is found by query (master name and hierarchy, port
prefix) and every position is computed from the core edges. The outline
figures below come from run 07, ``make place`` on the netlist of the frozen
RTL (commit 4580876: 54,266 cells, 13,666 flops, 15 macros), with the flow
of commit f291211. The macro positions, channels and pin spans are those of
run 16, the first placement of the datapath slices (section 10).

1 Outline
=========

The core is sized from the netlist after every flop has become its scan
twin, so that the starting utilization of the specification (47%) holds for
the netlist that is placed. Taps are not counted. With A the core area, H
its height and W its width:

- A = (cell area + macro area) / 0.47
- H = sqrt(A / 4), rounded up to whole rows of 0.27 um
- W = A / H, rounded up to whole sites of 0.054 um

The die is the core plus 1.08 um (four rows) on each side. The table gives
the figures of the run.

=====================================  ==============
Item                                   Value
=====================================  ==============
Standard cells (after the scan swap)   54,266
Cell area                              8,392.8 um2
Macro area                             20,087.7 um2
Core area                              60,600.9 um2
Core, W x H                            492.210 x 123.120 um
Aspect ratio                           4.00
Die, W x H                             494.370 x 125.280 um
Rows                                   456
=====================================  ==============

2 Macros
========

Every SRAM has its signal pins (521 on the 64 x 256 bank) on one vertical edge, on M4, and its
supply on M4 stripes across its width. Each bank is therefore paired with
another across a channel into which both pin faces open. The north row
uses R0 and MY and the south row MX and R180, so that in both rows the
read-data band (the lower part of the pin edge in R0) faces the spine. Each
macro is placed flush with its core edge, less than one M4 pitch (48 nm)
inward where that puts its pins on the M4 tracks.

Bank b of a staging pair or record pair holds bits 256b to 256b+255 of
every L1 line that passes through it, so the channels are formed across
pairs by bank index. The placement rules are these.

===================  ===================  ==========================================
Channel              Banks, orientation   Position
===================  ===================  ==========================================
Staging b            bank b of staging    north edge, slice b, inner bank over the
                     pair 0 (MY) and of   L1 gap, outer bank over the inner record
                     pair 1 (R0)          group, 50 um channel
Record (g, b)        bank b of record     south edge, slice b, group 0 at the core
                     pairs 2g (R180) and  end and group 1 beside it, 18.5 um
                     2g+1 (MX)            channel
Slot                 bits 63:0 (MY) and   north centre, the high bank backing onto
                     bits 95:64 (R0)      staging channel 1's inner bank, 18.5 um
                                          channel
Warp state           MY                   north centre, backing onto staging
                                          channel 0's inner bank
===================  ===================  ==========================================

Slice 1 is the mirror of slice 0 about the core centre. Run 16 placed the
macros as follows (lower-left corner, um).

=========================================  =======  =========  ========
Instance                                   Orient   x          y
=========================================  =======  =========  ========
u_scoreboard.g_pair[0].u_bank0.u_macro     R180     1.080      1.080
u_scoreboard.g_pair[1].u_bank0.u_macro     MX       52.830     1.080
u_scoreboard.g_pair[2].u_bank0.u_macro     R180     86.080     1.080
u_scoreboard.g_pair[3].u_bank0.u_macro     MX       137.830    1.080
u_streamer.g_stage[0].u_bank0.u_macro      MY       87.830     77.376
u_streamer.g_stage[1].u_bank0.u_macro      R0       171.080    77.376
u_warp_state.u_bank.u_macro                MY       204.330    102.576
u_icap.u_slot_low.u_macro                  MY       246.460    82.176
u_icap.u_slot_high.u_macro                 R0       281.680    82.176
u_streamer.g_stage[0].u_bank1.u_macro      MY       290.040    77.376
u_streamer.g_stage[1].u_bank1.u_macro      R0       373.290    77.376
u_scoreboard.g_pair[2].u_bank1.u_macro     R180     323.290    1.080
u_scoreboard.g_pair[3].u_bank1.u_macro     MX       375.040    1.080
u_scoreboard.g_pair[0].u_bank1.u_macro     R180     408.290    1.080
u_scoreboard.g_pair[1].u_bank1.u_macro     MX       460.040    1.080
=========================================  =======  =========  ========

The L1 gap of slice 0 runs from x = 171.1 to 216.1 um and that of slice 1
from 278.3 to 323.3 um, and the south centre between them is 62.2 um wide.
Over a macro only M5 to M7 are free, so M6 is the only horizontal signal
layer there. Where a staging bank stands over a record bank, the long axis
is crossed by M6 and the 29.5 um spine alone. In each slice this happens
only under the outer staging bank (x = 87.8 to 119.3 um and 375.0 to
406.5 um). The wide buses that cross it are the slice's own record traffic
(the outer record channel's line, write data and held line), and of the
buses to the centre only lsu_rec_data to the outer channel (section 10). The centred staging row of runs 03 to 09
stood over the inner west record bank, and every global route of runs 07
to 09 overflowed most in that column.

3 Channels and keep-outs
========================

Rows are cut 2 um from every macro edge. The halo leaves the router room
to reach the M4 pins, which sit on every M4 track of the edge, and it is
also the halo of the macro power grid. Rows shorter than 14 um beside a
macro receive no tap from the tap inserter, so every channel is at least
14 um plus both halos wide. No channel carries a placement blockage. In
runs 03 to 06 each channel was held to 70% density during global placement,
which stacked with the density target and left the staging channels about
45% full, so that half of the rf\_ port registers went into the free north
row 50 to 150 um away.

The channel widths follow from the cells they must hold and from the tap
rule. A staging channel holds the rf\_ input registers of its 512 bits, the
write-data flops of its two banks, the holding flops and the rf\_ output
registers of those bits (2,048 scan flops of 0.36 um2), their multiplexers
and the hold cells of the bank inputs, about 1,000 um2. At the placement
density of 0.60 that takes 33 um of rows, and at 40 um (runs 07 to 09) part
of a pair's datapath was placed beside its outer bank and crossed it on M6
(run 10's trials), so the channels are 50 um wide. The L1 gap, below the
inner staging bank of the slice and beside the staging channel, holds the 512 mem\_ data pins of the slice on M5 and M7 (30%
and 40% of the tracks over its 41 um between the halos), the request and
response registers of those bits and the read register of the slice's
records, about 900 um2 with the response copies, which at 0.60 fills its
45 um with the spine above it.

=========  ========  ===========  ============  ==================================
Channel    Width     Row length   Row area      Rule
=========  ========  ===========  ============  ==================================
Staging    50.0 um   46.0 um      2,151 um2     R8 cell area at 0.60 density,
                                                over the 24 um minimum, and
                                                room for the datapath (run 10)
L1 gap     45.0 um   41.0 um      1,918 um2     512 mem\_ pins on two layers, the
                                                slice's L1 registers
Record     18.5 um   14.5 um      679 um2       specification minimum 12 um,
                                                widened for taps
Slot       18.5 um   14.5 um      609 um2       taps
=========  ========  ===========  ============  ==================================

4 Pins
======

Pins are placed on the tracks of the layers below, alternating between the
two or three layers of a group and spread evenly over its span. The table
gives the groups of run 16 (spans in um along the edge).

================================  ======  ==========  ===============  ======
Group                             Edge    Layers      Span             Pins
================================  ======  ==========  ===============  ======
rf\_ data, slice 0                north   M3, M5, M7  121.1 to 171.1   1,024
rf\_ data, slice 1                north   M3, M5, M7  323.3 to 373.3   1,024
rf\_ control, iss\_ stop, warp    north   M3, M5, M7  223.1 to 244.5   164
iss\_ issue, completion, slots    north   M3, M5, M7  265.2 to 279.7   229
mem\_ data, slice 0               south   M5, M7      173.1 to 214.1   512
mem\_ data, slice 1               south   M5, M7      280.3 to 321.3   512
mem\_ control                     south   M5, M7      218.1 to 223.8   63
lsu\_                             south   M5, M7      223.8 to 276.3   576
pkt\_                             west    M4, M6      70.6 to 122.2    100
clk_cu, clk_fe, rst\_, scan_en    west    M6          59.6 to 65.6     5
scan_in, scan_out                 west    M6          3.1 to 54.6      64
================================  ======  ==========  ===============  ======

Staging channel b carries bits 256b to 256b+255 of both halves of a
register-file row: bits 256b to 256b+255 of rf_rd_data and rf_wr_data over
the left half of the channel (half 0, the left bank) and bits 512+256b to
512+256b+255 over the right half (half 1, the right bank), read and write
bits interleaved. On three layers the 1,024 pins take 25% of the M3 tracks,
33% of the M5 tracks and 44% of the M7 tracks over the 50 um channel. Spread over
the whole pair (runs 03 to 05) half of the pins had to turn along the long
axis first, and with 16 um over each bank beside the channel (run 07) the
pins over a bank turned on M6 above it, where the global route of run 07
overflowed most. The L1 gap of slice b carries mem_req_data and
mem_rsp_data bits 256b to 256b+255, interleaved, so that each pin stands
beside the staging channel and the record channels of its bits. The
remaining L1 pins (valid, write, address, tags, credit) and the lsu\_ port
share the south centre in proportion to their counts. No north or south
pin stands over a bank: the register-file control, the stop handshake and
the warp-state port take the gap east of the warp-state bank, into which
its pins face, and the issue, completion and slot ports the slot channel.
The scan ports take M6 only, since the west record bank beside them blocks
M1 to M4. The clocks and resets
enter at mid-height, from which the clk_cu trunk runs to the block centre.

5 Power grid
============

The grid is built by pdngen. Signals use M1 to M7 and M8 and M9 carry power
only. The macros bring VDD and VSS on M4 and are joined by V4 wherever a
core M5 strap crosses them. The layers are these (offsets from the core
edge, in um).

=====  ===========  ========  =========  ==============  =========================
Layer  Direction    Width     Pitch      Offset          Role
=====  ===========  ========  =========  ==============  =========================
M1     vertical     0.018     0.54       rails           cell rails
M2     horizontal   0.018     0.54       rails           cell rails
M5     vertical     0.120     5.4        0.300           core and macro straps
M6     horizontal   0.288     5.4        0.513           core straps, cut over the
                                                         staging and record banks
M8     horizontal   1.600     10.8       VDD 2.749,      joins M5 by via stacks
                                         VSS 8.149
M9     vertical     1.800     50.0       VDD 11.7,       three a bump column,
                                         VSS 36.7        6 um apart
=====  ===========  ========  =========  ==============  =========================

M6 and M8 both run east to west and cannot meet. Each M8 strap therefore
lies in the gap between two M6 pairs and joins every M5 strap that crosses
it through a stack of V5, V6 and V7, so that M7 holds only the small
landing pads of those stacks and no power strap. The stacks are drawn at a
cut pitch of 0.078 um and the M8 to M9 arrays at 0.114 um, because pdngen's
default via arrays above M6 break the deck's cut spacing on this kit. Each
stack is held to eight rows of V5, V6 and V7 cuts, so that its M6 pad is
0.600 um tall against the 0.640 um that M6 allows across its length, and
every V7 cut lies 11 nm inside the ends of its M7 pad. A stack sized to the
M8 strap (20, 20 and 21 rows) broke M6.W.2 and V7.M7.EN.1 at every one of
the 2,116 crossings. The rules of the platform's KLayout deck for M4 to V9
were run on the grid and macros alone, streamed from the pdn stage's
database without its cells.
The unbounded stacks gave 2,116 markers of M6.W.2, but none of V7.M7.EN.1,
which the deck misses where an array is whole. Cut into strips through the
stack centres, as a windowed check cuts them, they gave 4,232 of each. The
bounded stacks gave none of either in both forms, and no rule on M5 to M9
or V4 to V8 gained a marker. Only the auxiliary rules V4.M5.AUX.2,
V5.M6.AUX.2 and V7.M8.AUX.2 keep markers, as many as before or fewer. A stack
now has 24 cuts in place of 61, so its resistance is about 2.5 times as
high. The IR drop has not been estimated again since.
M6 is the only horizontal signal layer over a bank, and where a staging
bank stood over a record bank (x = 140 to 171 um and 323 to 354 um in
runs 08 and 09) the
M6 straps took 14% of the tracks of the narrowest cross-section of the core.
Run 08's global route overflowed most there. The straps are therefore cut
over the eight record and four staging banks: pdngen lays the grid once,
then again with an M6 obstruction over each strap's width across these
banks, and the obstructions are removed. The M5 to M8 stacks over the banks
stay, since the obstructions miss their pads, so a bank's straps still reach
M8 where they cross it. Over the three small banks in the north centre the M6
straps remain.

The M9 bump columns of each net lie 50 um apart, VDD and VSS alternating
every 25 um, under the bump columns of the Sukkur-PRE Block Specification,
section 6.4. Each column holds three straps of 1.8 um, 6 um apart, under one
16 um pad. With one 1.6 um strap a column, run 08 dropped 2.85% of VDD,
because M9 is resistive and no M9 strap may be wider than 2 um (M9.W.5).
pdngen leaves out straps set 3 um apart, so five straps a column could not
be drawn. The column centres are x = 12.78 + 50k um for VDD and
x = 37.78 + 50k um for VSS (die coordinates, k = 0 to 9). The pdn stage and ``make ci-flow`` check each
net with check_power_grid.

6 Placement
===========

Global placement is timing-driven, with the functional constraints, at a
target density of 0.60 and one site of padding on each side of a cell.
No region carries a blockage. Runs 10 to 15 held the north row west of the
centred staging row to 5% during global placement, so that the staging
datapath did not spread there and cross the first staging bank on M6 (run
10's trials took the overflow of a two-pass global route on the placement
from 1,943 to 1,101). With the slices, the outer end of each north row lies
beyond the outer staging bank, and run 16 placed 4.6% and 3.8% of the rows
there (x = 50 to 100 and 450 to 494 um). A trial at 0.70 from run 08's grid
database cut the overflow of a two-pass global route on the placement, but
after the tree and eight passes it overflowed by 52,227 against 28,201, and
setup at SS fell to -74.2 ps after the tree (-1.6 ps at 0.60), so the
target stays at 0.60.
Resizing during timing-driven placement is kept virtual, because kept
changes made the placement diverge late on this block. The routability
mode is not used: on this block it never reached its congestion target, and
its return to its best snapshot made the placement diverge (run 07). Ports
are buffered and ties are repaired before it. After the scan chains are
stitched, repair_design, repair_timing (at most 1,000 passes, 50 ps setup
margin), detailed placement and mirroring follow.

7 Scan chains
=============

Every flop is swapped for its scan twin by odb in the floorplan stage
(scan_replace does not run on this kit): DFFHQNxN becomes SDFHxN, and a
flop with a Q output would get an inverter behind the twin. The scan pins
stay open through global placement and are stitched by location after it.

- Chain 0 holds the clk_fe flops and chains 1 to 31 the clk_cu flops, each
  flop's clock being traced back to its port through buffers and clock
  gates.
- The clk_cu flops are cut by x into 31 slices of equal count, and each
  slice is ordered in a serpentine over bands of sqrt(2 x area / flops).
- A synchroniser's first stage is a flop in a synchroniser instance whose
  output (through inverters) feeds only the data pin of another flop on the
  same clock. It is put on the chain directly ahead of that flop, so that no
  chain ends on a first stage.
- scan_en reaches every SE pin, and scan_in and scan_out of each chain
  replace the ties of the RTL.

The chain list is written to build/flow/reports/scan_chains.txt.

Once the clock tree is built and balanced, each chain is stitched again by
clock leaf. It keeps its flops, its clock and its two ports, and a
synchroniser keeps its stages in order. Its units are grouped by the leaf
net at their clock pins, the groups follow a serpentine over the chain's
area, and within a group the nearest unit comes next. A buffer between the last flop
and its scan-out port that also drives functional loads stays on the old
flop, and the port's own buffers move to the new one. A hop between two
leaves carries their skew, while a hop under one leaf carries almost none.
On run 11's balanced tree 3,443 of the 8,123 hops between leaves failed
hold at the tree margin and none of the 6,535 hops under one leaf did.
Stitched by leaf, the same tree had 2,090 hops between leaves, of which
839 failed, and the flop-to-flop length rose from 25.6 to 30.9 mm. A scan
input that still meets its first flop directly then gets a buffer beside
that flop, as the functional inputs have theirs (sign-off's port_buffers
found scan_in[0] unbuffered on runs 13 and 14; the tree stage on run 14's
placement buffered 4 of the 32). The final chain list is written to
build/flow/reports/scan_chains_cts.txt.

8 Checks
========

``make check-floorplan`` runs scripts/check_floorplan.tcl on the placed
database. It reads the database, the flow settings and the floorplan's
outline, channel and chain reports, and fails on a missing input or a line
it cannot read. ``make check-floorplan-selftest`` plants one fault at a
time in a copy of the placed database and expects each to be found: a
staging bank turned away from its channel, an rf\_ pin moved to the west
edge, an rf\_ pin of slice 0 moved over the channel of slice 1, an iss\_
pin moved over a slot bank, a scan input left open, an unreadable
chain-list line, a missing channel report, a record bank pushed off the die
and a constraint naming a missing port. The items are these.

============  =================================================================
Item          Rule
============  =================================================================
outline       core sized at 47% from the outline report, aspect 4.0 +/- 0.1
utilization   placed utilization, reported
macros        north row R0 or MY and south row MX or R180, flush with the edge;
              bank b of both staging pairs facing across at least 24 um, and
              bank b of record pairs 2g and 2g+1 across at least 12 um, in
              slice b (west of the centre for b = 0, east for b = 1); slot
              and warp banks between the staging pairs; no record bank under
              the inner bank of a staging pair; record banks split evenly
halo          no cell within 2 um of a macro
channels      every channel of the floorplan report between two macro faces,
              and its fill (cell area over channel area) reported
rows          no row under 14 um, a tap in every row
pins          each group on its edge, layers and span (rf\_ and mem\_ data
              by slice), no north or south pin over a bank
layers        signals on M2 to M7, no signal special wire on M8 or M9, no
              supply strap on M7, both nets strapped on M8 and M9
scan          32 chains traced from scan_in to scan_out, each at most 512
              flops of one clock, every scan flop on a chain, no flop without
              scan, each first stage followed by its second stage, the chain
              list equal to the traced chains, every clock gate's SE on
              scan_en
============  =================================================================

``make ci-flow`` builds the design through global placement and scan
stitching (build/flow/3_place_gp.odb) and then runs scripts/check_flow.sh
on it. It fails on a constraint that matches no object, on any finding of
check_setup (unconstrained endpoints among them), on a macro outside the
die, off the manufacturing grid or overlapping another, on a placement
that cannot be legalised or fails check_placement, and on a supply pin
without a net or a supply net that fails check_power_grid. The repairs and
the detailed placement are left to ``make place``.

Global placement leaves the cells off the rows. On its database
check_placement fails with 59,703 cells off their sites, the rail pins of
the placed cells meet no rail, the 8,396 supply pins of the port buffers
and ties added there have no net yet, and 592 cells lie within the macro
halo, which is cut out of the rows. The check therefore legalises a copy
without repair, with the place stage's padding, and connects its supplies
as the place stage does. ``make ci-floorplan`` then runs the floorplan and
scan check on that copy (build/flow/3_place_ci.odb), and the early
sign-off of CI reads the global placement itself. The figures above come
from check_flow.tcl and check_floorplan.tcl run without the legalisation
on the global placement of the CI run on commit 26e35cf plus this change.

That run of ``bash .ci/run`` took 2,620 s with four make jobs, against the
20 minutes that CI aims at, while another global placement ran on the
machine. Its steps took the times below, from the stage timers and the
files' write times.

==================================  ========  ======================================
Step                                Time      Runs beside
==================================  ========  ======================================
set-up and synthesis                200 s     RTL sign-off (298 s), own-check tests
floorplan                           69 s
pdn                                 265 s
global_place                        1,696 s
check_flow.sh with legalised copy   323 s     early sign-off (219 s)
floorplan and scan check            65 s
==================================  ========  ======================================

9 Trial placement
=================

The figures of this section come from the run named in the introduction,
on 8 threads, with ideal clocks and placement
parasitics at the slow corner (SS). Every figure through a macro is an
estimate, since the macros have only a typical timing view.

The run times of the stages were these.

==============  ===========  ==========
Stage           Time         Peak
==============  ===========  ==========
floorplan       36 s         0.9 GB
pdn             242 s        2.0 GB
global_place    1,573 s      1.9 GB
place           188 s        1.6 GB
==============  ===========  ==========

Of the pdn stage, 181 s is check_power_grid on the two nets. Global
placement is 26 minutes, most of it in the timing-driven resizing rounds,
so the flow through placement exceeds the 20 minutes that CI aims at.

Placement inserted 9,602 buffers in 3,226 nets (repair_design) and
legalized with a largest move of 38.8 um. The core is 50% full after
placement. The worst setup slack at SS is -609.2 ps and the total -349.8 ns
in mode func; the worst hold slack is -5.3 ps. The failing endpoints fall
into the groups below (worst slack of each group).

==================================================  ==========  ===========
Start and end                                       Slack (ps)  Endpoints
==================================================  ==========  ===========
u_replay.group_pending to u_replay.current_bits     -609.2      64
top rst register to clock-gate enables              -522.7      8
top rst register to u_scoreboard.state_vector       -469.5      125
u_icap.issue_valid_q to u_icap.bank_addr            -430.2      4
u_control.since_freeze to u_scoreboard.g_pair       -341.6      8
rs_rec_entry to u_scoreboard.returned               -306.6      451
u_scoreboard.pair_d2 to u_scoreboard.east_line_q    -302.0      293
==================================================  ==========  ===========

The worst path has 14 cells: group_pending (136 ps clock to output into
five loads), an OA211, OR3 and AND3 reduction, an AND4 into 20 fF (143 ps),
three BUFx2 stages fanning out to ten loads each (418 ps together) and a
five-level multiplexer into current_bits. It is logic depth and fan-out in
the replay scan, not wire. The reset paths start at one register and fan
out to every state flop and clock-gate enable of the clk_cu side.

The channels hold the cells below (cell area over row area).

==========  =======  ==========  =========  ======
Channel     Width    Rows (um2)  Cells      Fill
==========  =======  ==========  =========  ======
staging 0   24.0 um  932.5       410.0      44.0%
staging 1   24.0 um  932.5       480.1      51.5%
record 0    18.5 um  677.3       101.9      15.1%
record 1    18.5 um  677.3       238.2      35.2%
record 2    18.5 um  677.3       218.5      32.3%
record 3    18.5 um  677.3       76.2       11.2%
slot        18.5 um  607.8       38.5       6.3%
==========  =======  ==========  =========  ======

Along the long axis, the nets whose pins span each vertical cut are counted
against the horizontal signal tracks there (M2 and M4 only where no macro
stands, M6 over the full height, power straps not deducted).

=======  =====  =======  ========
Cut      Nets   Tracks   Demand
=======  =====  =======  ========
50 um    1180   7890     15.0%
100 um   2074   5615     36.9%
150 um   3774   5615     67.2%
200 um   4128   7890     52.3%
250 um   3980   5615     70.9%
300 um   3007   7890     38.1%
350 um   1850   5615     32.9%
400 um   1611   5615     28.7%
450 um   922    5848     15.8%
=======  =====  =======  ========

The cuts at 150 and 250 um cross a staging bank and a record bank, where
only M6 and the 29 um spine remain, and carry the most.

``make place-congestion`` routed this placement globally (5 repair rounds,
18 minutes) and ended with congestion. The overflow is almost all in the
horizontal layers, while M5 and M7 are lightly used, so the long axis
(Sukkur-PRE Design Review, R9) is not closed by this floorplan.

=======  =========  =========  =======  ==========
Layer    Resource   Demand     Usage    Overflow
=======  =========  =========  =======  ==========
M2       1078647    694880     64.4%    56867
M3       1425755    804207     56.4%    3179
M4       1104009    764287     69.2%    68309
M5       1268864    601527     47.4%    2532
M6       969120     590058     60.9%    73543
M7       1132143    260138     23.0%    2180
Total    6978538    3715097    53.2%    206610
=======  =========  =========  =======  ==========

The layout picture is build/flow/reports/place_layout.png.

10 Datapath slices
==================

Runs 10 to 15 kept the staging row in the north centre with each staging
pair holding one half of a register-file row, so that every 512-bit choice
between the pairs (the held line and mem_req_data) took one input from the
other pair's channel, about 117 um away, and every wide bus entered within
the middle 200 um of the block (2,048 rf\_ data pins over x = 205 to
372 um, 1,663 lsu\_ and mem\_ pins over 173 to 321 um). Their placements
packed the cells between x = 160 and 400 um, the global routes overflowed by
1,110 to 1,627 after the tree, and 86% of run 14's detailed-route violations
lay between x = 160 and 360 um (Sukkur-PRE Design Review, C1 and C2).

A staging or record bank b holds L1 bits 256b to 256b+255 of every line
that passes through it, whichever half or pair it belongs to. Every wide
choice is made bit by bit between banks of the same index: the held line
and mem_req_data choose between bank b of the two staging pairs, the save
line of a record pair is the pair's two banks side by side, and the group
line registers choose between bank b of two record pairs. Placing the banks
by index therefore keeps each bit of these choices, its rf\_ pins (both
halves), its mem\_ pins and its port registers in one column, the slice.
Only four groups of wide buses still run between the slices and the
centre, each one 256 bits a slice:

- the records written from lsu_rec_data, which may go to any bank;
- the replay data, which may come from either slice;
- the scoreboard state, the bitmap, the slots and the warp-state words,
  held in the centre, in both directions;
- the slot and warp-state save lines into the group 1 line register of each
  slice, which stands in the slice's inner record channel.

The save-area layout and the Interface Specification do not change. Two RTL
changes follow from the placement by index (Sukkur-PRE Block
Specification, section 6.3). The banks of a staging pair now stand in two
channels, so each bank has its own copy of the pair's controls, and the two
banks of a record pair stand in two slices, so the record write-data flops
are shared by the two banks of a channel instead of a pair.

scripts/analysis/cut_estimate.py counts, for each vertical cut, the wide
bus bits whose endpoints lie on both sides, and the horizontal tracks there
(M2 and M4 where no macro stands, M6 over the full height, power straps not
deducted). It leaves out control, addresses and the nets that repair adds,
so it is a lower bound. The table compares the centred plan on run 14's
macros with the slices on run 16's.

=======  =============  ========  =============  ========
Cut      Centred plan   Demand    Slices         Demand
=======  =============  ========  =============  ========
100 um   768            14.0%     768            23.2%
150 um   768            14.0%     2,144          39.0%
200 um   1,024          18.6%     2,144          39.0%
250 um   1,792          23.3%     256            4.5%
300 um   2,976          54.2%     1,632          29.7%
350 um   1,440          26.2%     1,216          22.1%
400 um   1,440          43.6%     768            23.2%
=======  =============  ========  =============  ========

The model's peak falls from 54% to 39% of the tracks, and under the two
columns where a staging bank stands over a record bank (100 and 400 um)
only the records of the slice pass. On run 14's placement the nets across
the cuts were 2.3 to 2.9 times the model's count at 200 and 250 um (3,015
and 4,092 nets, scripts/analysis/nets_across.tcl), where the placer had
packed the datapath.

The slices were then placed (runs 16 and 16b, runs/16_datapath_slices.rst).
The table gives the nets across each cut of the placed databases
(scripts/analysis/nets_across.tcl, every signal net with pins on both
sides) against run 14's, with the tracks of the section 9 count.

=======  ==========  ==========  ==========  ========  ===============
Cut      Run 14      Run 16      Run 16b     Tracks    Run 16b demand
=======  ==========  ==========  ==========  ========  ===============
50 um    841         1,119       1,069       7,908     13.5%
100 um   954         653         650         3,358     19.4%
150 um   1,443       1,731       1,865       5,632     33.1%
200 um   3,015       2,252       2,295       5,632     40.7%
250 um   4,092       2,801       2,310       5,866     39.4%
300 um   2,540       2,277       1,932       5,632     34.3%
350 um   2,002       1,515       1,518       5,632     27.0%
400 um   1,414       541         540         3,358     16.1%
450 um   1,096       831         752         7,908     9.5%
=======  ==========  ==========  ==========  ========  ===============

The tracks are those of the slices' macros. Run 16b's counts lie between
0.7 and 1.25 times the estimate, except at 250 um, where the estimate puts
every unit of the centre at one point (review D4), and the peak fell from
4,092 to 2,310 nets. A global route of run 16's placement (five passes)
overflowed by 2 on one M6 cell, and after the tree by 12; run 14's
overflowed by 1,281 after the tree. Run 16 placed the mem_rsp_data pins in
the south centre by a fault in the pin groups, which run 16b corrects; its
figures at 250 and 300 um show the difference.

10.1 The south mouth of staging channel 0
------------------------------------------

At x = 171.08 um the record row (bank g_pair[3].u_bank0, to y = 47.88 um)
and the staging row (bank g_stage[1].u_bank0, from y = 77.38 um) both end.
Below M6, every flow between staging channel 0 or the west record banks and
the centre crosses that line in the 29.5 um between the rows, and turns
there: on run 18's global route 371 M2, 422 M4 and 289 M6 guides crossed
x = 170 um in that band, 49%, 69% and 63% of its tracks. Channel 1 has no
such corner: below its east end lies record channel (1, 1).

Global placement keeps the box x = 158 to 178, y = 47.9 to 77.4 um at
most 35% dense by a partial blockage (place_keepouts in
flow/sukkur_pre/settings.tcl), which place.tcl removes before legalising.
Without it the box held 47.3% after detailed placement (run 18, whose
placement is run 17's), and run 17's detailed route still had 521 of its
603 violations there after the tenth pass; run 19, with it, filled the box to 20.5%, had no global-route
overflow, and its detailed route had none of its 61 violations there after
the tenth pass and none at all after the thirtieth
(runs/19_mouth_keepout.rst). Keeping the global router off those tracks
instead overflowed by 1,824 (run 19a): the block has no other horizontal
tracks at that line.

10.2 The block centre
---------------------

The flows between the west and east halves cross at the centre, where the
logic that joins them lies too. On run 21's global route the 4 um bins of
x = 244 to 252, y = 48 to 52 um held the most M2 and M3 guides of the
block (639 and 429, against 577 and 383 at the 99th percentile), and its
detailed route still had 1,043 of its 1,119 violations in x = 220 to
280, y = 20 to 80 um after the tenth pass, 885 of them in x = 240 to 255,
y = 45 to 55 um (end-of-line keep-out, shorts and spacing on M2 to M4).
Each of its last passes then took about 15 minutes with little more than
one thread at work. The cells filled 38.5% of the box x = 236 to 262,
y = 40 to 60 um after global placement, 47.5% after detailed placement and
51.4% after the tree and the repair at global route, and 226 BUFx4f wire
buffers of placement's repair, strung along long nets that cross the
centre, lay in x = 240 to 256, y = 44 to 56 um.

Global placement keeps that box at most 25% dense (place_keepouts). On
run 22 the box then held 9.7% after global placement, 16.8% after detailed
placement and 19.3% at global route, and its bins fell to 240 to 382 M2
guides. The cells pushed out lie east of the box: the bins of x = 264 to
272, y = 44 to 48 um then held the most M2 guides of the block (683 and
660).
