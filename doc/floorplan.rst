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
the two ends. The staging banks stand in the north centre, the eight record
banks in two groups along the south edge, and the slot and warp-state banks
at the north-east end. The packet unit, the clock entry and the scan ports
are at the west end.

The floorplan is written in flow/floorplan.tcl and flow/pdn.tcl, with its
sizes in flow/sukkur_pre.tcl. Every macro and pin is found by query (master
name and hierarchy, port prefix) and every position is computed from the
core edges. The outline figures below come from run 07, ``make place`` on
the netlist of the frozen RTL (commit 4580876: 54,266 cells, 13,666 flops,
15 macros), with the flow of commit f291211. The macro positions, channels
and pin spans are those of run 10 (commit 5305e75), which shifted the
staging row east and widened its channels.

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

Every SRAM has its 527 signal pins on one vertical edge, on M4, and its
supply on M4 stripes across its width. Each bank is therefore paired with
another across a channel into which both pin faces open. The north row
uses R0 and MY and the south row MX and R180, so that in both rows the
read-data band (the lower part of the pin edge in R0) faces the spine. Each
macro is placed flush with its core edge, less than one M4 pitch (48 nm)
inward where that puts its pins on the M4 tracks.

The placement rules are these.

==================  ===================  ==========================================
Macro               Orientation          Position
==================  ===================  ==========================================
Staging pair k      MY left, R0 right    north edge, two pairs side by side,
                                         41.904 um east of the core centre,
                                         50 um channel
Record pair k       R180 left, MX right  south edge, pairs 0 and 1 from the west
                                         end, pairs 2 and 3 to the east end,
                                         18.5 um channel
Slot, bits 95:64    R0                   north-east corner
Slot, bits 63:0     MY                   facing it across an 18.5 um channel
Warp state          R0                   backing onto the low slot bank
==================  ===================  ==========================================

Pairs are taken in name order of the query, so that staging pair k holds
banks 2k and 2k+1 and receives half k of a register-file row. The run
placed the macros as follows (lower-left corner, um).

=========================================  =======  =========  ========
Instance                                   Orient   x          y
=========================================  =======  =========  ========
u_streamer.g_stage[0].u_bank0.u_macro      MY       172.589    77.376
u_streamer.g_stage[0].u_bank1.u_macro      R0       255.839    77.376
u_streamer.g_stage[1].u_bank0.u_macro      MY       289.089    77.376
u_streamer.g_stage[1].u_bank1.u_macro      R0       372.339    77.376
u_warp_state.u_bank.u_macro                R0       432.990    102.576
u_icap.u_slot_low.u_macro                  MY       449.710    82.176
u_icap.u_slot_high.u_macro                 R0       484.930    82.176
u_scoreboard.g_pair[0].u_bank0.u_macro     R180     1.080      1.080
u_scoreboard.g_pair[0].u_bank1.u_macro     MX       52.830     1.080
u_scoreboard.g_pair[1].u_bank0.u_macro     R180     86.080     1.080
u_scoreboard.g_pair[1].u_bank1.u_macro     MX       137.830    1.080
u_scoreboard.g_pair[2].u_bank0.u_macro     R180     323.290    1.080
u_scoreboard.g_pair[2].u_bank1.u_macro     MX       375.040    1.080
u_scoreboard.g_pair[3].u_bank0.u_macro     R180     408.290    1.080
u_scoreboard.g_pair[3].u_bank1.u_macro     MX       460.040    1.080
=========================================  =======  =========  ========

The record groups stand flush with the west and east core edges, and the
151.3 um between them is the south centre, which holds the scoreboard
state, the tag pipeline and the lsu\_ and mem\_ pins. Pairs in a group abut
back to back, as do the two staging pairs, so that no strip narrower than
a tapped row is left between macros.

Over a macro only M5 to M7 are free, so M6 is the only horizontal signal
layer there. Where a staging bank stands over a record bank, the long axis
is crossed by M6 alone, apart from the 30 um strip between the two rows.
With the staging row centred (runs 03 to 09), the west staging bank stood
over the inner west record bank (x = 140 to 171 um), and every global
route of runs 07 to 09 overflowed most in that column and the one east of
it. The staging row therefore stands 41.904 um (776 sites) east of the
core centre, so that its west bank starts east of the west record group
and its third bank ends west of the east group. Only the fourth bank
stands over a record bank (x = 375 to 406 um), at the east end, where
fewer nets cross (run 09's placement: 1,668 nets across x = 340 um against
2,705 across x = 155 um). It still spans the core centre and stands above the
mem\_ pins. Run 10's trials (runs/10_staging_shift_route.rst) took the
overflow of a two-pass global route on the placement from 18,059 at the
centre to 1,943 at a shift of 48.6 um, and to 555 with the channel and
keep-out below.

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
rule. A staging channel holds its pair's 512 rf\_ input registers, 512
write-data flops, 512 holding flops and 512 rf\_ output registers (2,048
scan flops of 0.36 um2), their multiplexers and the hold cells of the bank
inputs, about 1,000 um2. At the placement density of 0.60 that takes 33 um
of rows, so the channel was 40 um wide in runs 07 to 09 (Sukkur-PRE Design
Review, R8; the review's own figure of about 500 um2 left out the port and
holding flops). With the staging row shifted east, the rows west of the
first staging bank are free, and at 40 um part of the west pair's datapath
went there: the global route over that bank carried rf\_ port nets and the
bank's own write and read data across it on M6 (run 10's trials). The
channels are therefore 50 um wide, and after run 10's placement they are
55% and 62% full.

=========  ========  ===========  ============  ==================================
Channel    Width     Row length   Row area      Rule
=========  ========  ===========  ============  ==================================
Staging    50.0 um   46.0 um      2,151 um2     R8 cell area at 0.60 density,
                                                over the 24 um minimum, and
                                                room for the datapath (run 10)
Record     18.5 um   14.5 um      679 um2       specification minimum 12 um,
                                                widened for taps
Slot       18.5 um   14.5 um      609 um2       taps
=========  ========  ===========  ============  ==================================

4 Pins
======

Pins are placed on the tracks of the layers below, alternating between the
two layers of an edge and spread evenly over the span of their group. The
table gives the groups of run 10 (spans in um along the edge).

================================  ======  ==========  ===============  ======
Group                             Edge    Layers      Span             Pins
================================  ======  ==========  ===============  ======
rf\_ data, pair 0                 north   M3, M5, M7  205.8 to 255.8   1,024
rf\_ data, pair 1                 north   M3, M5, M7  322.3 to 372.3   1,024
rf\_ enables and addresses        north   M7, M5      283.1 to 295.1   24
iss\_                             north   M5, M7      407.6 to 491.3   369
lsu\_                             south   M5, M7      173.1 to 224.4   576
mem\_                             south   M5, M7      224.4 to 321.3   1,087
pkt\_                             west    M4, M6      70.6 to 122.2    100
clk_cu, clk_fe, rst\_, scan_en    west    M6          59.6 to 65.6     5
scan_in, scan_out                 west    M4, M6      3.1 to 54.6      64
================================  ======  ==========  ===============  ======

Each staging pair carries the half of the register-file row that passes
through it: pair h holds bits 512h to 512h+511 of rf_rd_data and rf_wr_data,
interleaved bit by bit, over its 40 um channel only, so that each slice
drops straight into its channel. On three layers the 1,024 pins take 31% of
the M3 tracks, 41% of the M5 tracks and 55% of the M7 tracks over the
channel. Spread over the whole pair (runs 03 to 05) half of the pins had to
turn along the long axis first, and with 16 um over each bank beside the
channel (run 07) the pins over a bank turned on M6 above it, where the
global route of run 07 overflowed most. The lsu\_ and mem\_ groups share the
south centre in proportion to their pin counts. The clocks and resets enter
at mid-height, from which the clk_cu trunk runs to the block centre.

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
bank stands over a record bank (x = 140 to 171 um and 323 to 354 um) the
M6 straps took 14% of the tracks of the narrowest cross-section of the core.
Run 08's global route overflowed most there. The straps are therefore cut
over the eight record and four staging banks: pdngen lays the grid once,
then again with an M6 obstruction over each strap's width across these
banks, and the obstructions are removed. The M5 to M8 stacks over the banks
stay, since the obstructions miss their pads, so a bank's straps still reach
M8 where they cross it. Over the three small banks at the east end the M6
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
During global placement the north row from 60 um off the west core edge to
the first staging bank carries a partial blockage at 5% density, which the
placement stage removes before legalisation. The packet unit keeps the
first 60 um beside its pins. Without it, cells of the staging datapath and
the scoreboard spread into that row and reached their banks and pins over
the first staging bank on M6; with it, the wire length of a two-pass global
route on the placement fell from 1,858,782 to 1,779,194 um at a shift of
48.6 um and the overflow from 1,943 to 1,101 (run 10's trials). At
0.60 part of the west staging pair's register-file writer is placed west of
the staging row (run 08), and its nets cross the strip at x = 140 to 171 um
where the staging and record banks overlap and only 29 um of the height has
M2 and M4. A trial at 0.70 from run 08's grid database cut the nets across
x = 150 um from 2,602 to 2,069 and the overflow of a two-pass global route
on the placement from 32,919 to 23,424. After the tree and eight passes,
though, it overflowed by 52,227 against 28,201, with a new hot spot at the
east staging channel, and setup at SS fell to -74.2 ps after the tree
(-1.6 ps at 0.60), so the target stays at 0.60.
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
edge, a scan input left open, an unreadable chain-list line, a missing
channel report, a record bank pushed off the die and a constraint naming a
missing port. On the run of section 9 every case failed as expected and the
unchanged copy passed. The items are these.

============  =================================================================
Item          Rule
============  =================================================================
outline       core sized at 47% from the outline report, aspect 4.0 +/- 0.1
utilization   placed utilization, reported
macros        north row R0 or MY and south row MX or R180, flush with the edge,
              each pair facing across at least 24 um (staging) or 12 um
              (record), staging over the centre, slot and warp banks east of
              it, record banks split evenly
halo          no cell within 2 um of a macro
channels      every channel of the floorplan report between two macro faces,
              and its fill (cell area over channel area) reported
rows          no row under 14 um, a tap in every row
pins          each group on its edge, layers and span
layers        signals on M2 to M7, no signal special wire on M8 or M9, no
              supply strap on M7, both nets strapped on M8 and M9
scan          32 chains traced from scan_in to scan_out, each at most 512
              flops of one clock, every scan flop on a chain, no flop without
              scan, each first stage followed by its second stage, the chain
              list equal to the traced chains, every clock gate's SE on
              scan_en
============  =================================================================

``make ci-flow`` builds the design through placement and then runs
scripts/check_flow.sh: it fails on a constraint that matches no object, on
any finding of check_setup (unconstrained endpoints among them), on a
macro outside the die, off the manufacturing grid or overlapping another,
on a check_placement violation, and on a supply pin without a net or a
supply net that fails check_power_grid.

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
