.. ----------------------------------------------------------------------------
.. constraints.rst : Sukkur-PRE constraints, technology set-up and synthesis
.. ----------------------------------------------------------------------------

=================================================
Sukkur-PRE Constraints and Technology Set-up
=================================================

Sukkur-PRE is timed as one flat level in ASAP7 with two asynchronous clocks,
clk_cu at 937.5 ps and clk_fe at 1.25 ns, in two modes, func and shift. The
constraints are written in ps and fF, the units of the ASAP7 Liberty, and
live in constraints/. The technology set-up is built from the installed kit
by flow/lib/setup.tcl and read by synthesis and by every layout stage. Both
follow the Sukkur-PRE Block Specification and the Sukkur-PRE Interface
Specification, and the limits they meet are those of the sign-off limits
file.

1 Clocks
========

Both clocks enter on the west edge, and each is defined on its port. The
table gives the periods by mode.

=========  ===========  ============  ================================
Clock      func (ps)    shift (ps)    Domain
=========  ===========  ============  ================================
clk_cu     937.5        10000         every unit but the packet receiver
clk_fe     1250.0       10000         packet receiver and FIFO halves
=========  ===========  ============  ================================

Every clock carries 28 ps of setup and 8 ps of hold uncertainty in both
modes. The slew at a clock pin is limited to 80 ps: the sign-off limit is
60 ps at the typical corner, and the SDC's limit also holds at the slow
corner, where the slews are about a third longer. Clocks are ideal until
the tree is built. A session that sets
``::clock_tree_built`` to 1 before sourcing the SDC gets propagated clocks,
and the port delays are then measured from the mean arrival at the
registers (section 3). The flow must source the SDC again after clock tree
synthesis, with that variable set, and before timing repair.

2 Modes
=======

The mode files set the periods and budgets and source one common file. The
table lists them.

===================================  ===========================================
File                                 Content
===================================  ===========================================
constraints/sukkur_pre_func.sdc      mode func: periods and port budgets
constraints/sukkur_pre_shift.sdc     mode shift: periods and port budgets
constraints/sukkur_pre_flow.sdc      layout repair: func periods and budgets,
                                     scan_en free
constraints/sukkur_pre_common.sdc    clocks, environment, ports, crossings
===================================  ===========================================

scan_en is held by case analysis, at 0 in func and at 1 in shift, because it
selects the scan path of every flop and opens every clock gate. In shift
the 1 is set on the SE pins of the flops and not on the port, and the port
gets the 4 ns scan budget, which times the clock gates' SE pins. The reset
pins are never held, so that each mode times their paths.

The layout flow repairs with a third file, which takes the periods and
budgets of func and holds nothing. buffer_ports and repair_design skip a net
under case analysis, and on run 08 scan_en reached its 14,741 pins unbuffered
from the port, which sign-off read as a 2.2 us slew. Global placement and
the hand-off views keep the func constraints. Sign-off reads only func and
shift.

The kit's ICG cells carry a falling CLK to GCLK arc with the condition
``(ENA) + (!ENA * SE)``. With SE held at 1 the condition is true, and
OpenSTA then disables the unconditional arc that carries the rising edge,
so every register behind a clock gate lost its clock in mode shift when the
port was held: 17,368 unconstrained endpoints in the read-back of run 14's
views (the run record of the views of run 14, section 5). Sign-off reads
library copies without that condition and timed them either way. The
scan-in pins of SDFH flops
keep their setup and hold checks in func with scan_en at 0 (shown in
OpenSTA on two chained SDFHx1_ASAP7_75t_R at FF), so hold repair in func
also covers the chains.

3 Ports
=======

Every input, the clocks included, is driven by a BUFx2_ASAP7_75t_R and every
output drives 5 fF. Port delays are the external share of the period,
counted from the mean clock arrival at the registers through
``at_mean_arrival`` of the sign-off SDC helpers. Every minimum delay is 0.
The table gives the budget of each interface.

=====================  ========  =======  ==========  ==============  ==========
Ports                  Clock     Edge     func (ps)   Share           shift (ps)
=====================  ========  =======  ==========  ==============  ==========
rf\_                   clk_cu    north    375         40%             4000
iss\_                  clk_cu    north    420         45%             4000
lsu\_                  clk_cu    south    420         45%             4000
mem\_                  clk_cu    south    420         45%             4000
pkt\_                  clk_fe    west     690         55% of 1.25 ns  4000
scan chains 1 to 31    clk_cu    any      420         45%             4000
scan chain 0           clk_fe    west     420         34% of 1.25 ns  4000
=====================  ========  =======  ==========  ==============  ==========

pkt_evt_ready is the one input used in the cycle in which it arrives, and it
keeps the packet budget. The scan ports take the budget of the stricter
compute-unit interfaces in func, where scan_en is 0 and no chain shifts.

The reset pins rst_cu_n and rst_fe_n carry an input delay of 0 on their own
clock, which gives their paths a clock, and are bounded by the reset
exception of section 4 in place of a budget.

3.1 Hold at the ports and macros
--------------------------------

With a minimum input delay of 0, an input is launched at the clock arrival
of the reference register (the one nearest the mean) and captured at its
port register, which may be late by L within the window of 46.9 ps. Sign-off
takes 5% OCV on both clock paths, and no reconvergence credit applies
between the reference register and the port register, so at FF the
capture is later by about 0.1 times the latency (run 14: 434 ps at the
reference and 532 ps at an mem_rsp_data register, of which 37 ps came from
the derate on the common trunk). The input path therefore needs

    d_in >= L + 8 ps + 0.1 x latency(FF) + t_hold(FF)

where t_hold of SDFHx1 is about 0 ps. At run 14's FF latency of about
450 ps this is 53 ps at L = 0 and 100 ps at L = +46.9 ps. An input path of a
port buffer and the wire to a register at its pin gives about 15 to 30 ps
at FF, so the hold delay is about 25 to 85 ps an input, one to four hold
cells of about 20 ps. Outputs need little, since the early register's
clock to output (about 35 ps at FF) and its port path come on top of its
lead. A macro input needs the SRAM model's 13 ps hold with its 10% derate,
the 8 ps uncertainty and the skew between the macro's clock pin and the
flop that drives it.

On run 14's final database (scripts/analysis/hold_cells.tcl) the hold cells
split by the endpoint they serve as follows.

=============================  ==========  ====================================
Endpoint                       Hold cells  Count of endpoints
=============================  ==========  ====================================
input-port registers           3,710       2,110 data and control inputs
logic behind an input port     1,061       valid, tag and command inputs
macro inputs                   3,086       3,357 SRAM inputs
scan inputs between leaves     1,102       hops between clock leaves
output ports                   80          2,094 outputs
other flops                    90
total                          9,129
=============================  ==========  ====================================

The input-port share, 1.8 cells an input, lies within the one to four of
the derivation. Hold cells belong at the register's D pin, where they load
a short wire. On run 14 hold cells placed at the port drove the wire to
the register, one of them 23.6 fF at 549 ps of slew at SS on
rf_rd_data[923] (C4 in the Sukkur-PRE Design Review). In the slices each port register stands at
its pin (Sukkur-PRE Floorplan, section 10).

4 Exceptions
============

Every exception has a comment right above it in the SDC. The crossing bound
is 900 ps in both modes, a little under the shorter period (937.5 ps), so
that the bits of a Gray pointer arrive within one cycle of each other and a
FIFO word is never later than the pointer that releases it. Each bound is
measured from the launching clock pin (``-ignore_clock_latency``), and each
has a hold false path beside it, because the two clocks have no phase
relation and a synchroniser takes any arrival. The table lists them.

=========================================  ===================  ========================
Paths                                      Bound                Reason
=========================================  ===================  ========================
reset pins to synchroniser first stages    900 ps, no hold      asynchronous reset pins
clk_fe to synchroniser first stages        900 ps, no hold      Gray pointers, alive
                                                                flags
clk_cu to synchroniser first stages        900 ps, no hold      Gray pointers, alive
                                                                flags
command FIFO words to clk_cu               900 ps, no hold      qualified by the write
                                                                pointer
event FIFO words to clk_fe                 900 ps, no hold      qualified by the write
                                                                pointer
scan_en                                    case 0 (func), 4 ns  mode selection; in shift
                                           (shift)              the 1 is on the flops'
                                                                SE pins
=========================================  ===================  ========================

The synchroniser first stages are found by the pattern ``*sync.stage1*/D``
and not one FIFO at a time. Flat synthesis merges the equal alive-flag
synchronisers of the two FIFOs, because the halves of both FIFOs in one
domain reset from the same signal, so a name per FIFO would match nothing. There is no
false path between the clocks, no clock group and no multicycle path.

5 Crossings
===========

The sign-off configuration lists every crossing and asynchronous input of
the synthesised netlist. The table gives the entries.

=================  =====================================  ==========================
Scheme             Sources                                Destinations
=================  =====================================  ==========================
reset              rst_cu_n, rst_fe_n                     a two-flop synchroniser
                                                          in each clock domain
synchroniser       FIFO pointer registers                 ``u_*_ptr_sync.stage1*``
synchroniser       FIFO alive-flag registers              ``u_*_alive_sync.stage1*``
qualified          FIFO storage words (``mem*``)          read-side registers
=================  =====================================  ==========================

Sources are named by FIFO pattern, because synthesis names a pointer or flag
register after any of the nets that it drives (``rd_gray`` or
``u_rd_ptr_sync.d``, say) and merges the top bit of a binary and a Gray
count.

6 Technology set-up
===================

``make setup`` runs flow/lib/setup.tcl in OpenROAD and writes plain Tcl into
build/setup/. The macro masters are read from flow/sukkur_pre/macros.tcl.
Every list starts from what the platform gives and only removes or tightens,
and every pattern is expanded against the loaded LEFs, so that an entry that
matches nothing stops the set-up. The table lists the files.

================  =========================================================
File              Content
================  =========================================================
kit.tcl           LEF, GDS and Liberty files by flavour and corner, macro
                  views (``::setup::cell_libs(slow)`` and so on)
cells.tcl         don't-use, clock, hold-fix, filler, decap, tap and tie
                  cells (``::setup::dont_use``, ``::setup::hold_buffers``)
margins.tcl       repair margins by stage (``::setup::margin(cts,hold)``)
rc.tcl            ``set_layer_rc`` and ``set_wire_rc`` commands
================  =========================================================

6.1 Threshold voltages
----------------------

RVT is the primary flavour, as in the platform: flops, clock gates, ties,
taps and fill. Synthesis maps logic from LVT and RVT at the slow corner
(SS, 0.63 V, 100 C). SLVT is never mapped by synthesis. It is left to timing
repair on paths that LVT cannot close, within the specification's 25% of
instances, and the flow reads that share from ``::setup::slvt_limit_pct``.

6.2 Don't-use cells
-------------------

The don't-use list holds 282 cells over the three flavours. The table gives
each rule and its reason.

====================  ==========================================================
Cells                 Reason
====================  ==========================================================
\*xp\*, \*x1p\*       barred by the platform: fractional drives with poor pin
                      access (this also bars the HB delay cells)
SDF\*                 scan flops are placed by the scan swap only, never by
                      mapping or repair
ICG\*                 clock gates come from pre_clock_gate only
DFFL\*, SDFL\*        falling-edge flops: every register is rising-edge
DHL\*, DLL\*          latches: the design holds none, and no chain mixes
                      clocks to need a lockup latch
DFFHQx4               its scan twin SDFHx4 has output QN, not Q, so the scan
                      swap cannot replace it pin for pin
DFFASRHQNx1           asynchronous set and reset, which no scan flop has
====================  ==========================================================

The flop rule is computed: a DFF cell stays usable only where an SDF cell
of the same edge and drive has the same output pin. Weak x1 drives stay
usable, because repair_design sizes the driver of every long net by slew
and capacitance, and barring them would cost area on the short nets that
are most of the design.

6.3 Cell lists
--------------

The table gives the cells that the flow takes from the set-up.

================  ==============================================  ==============================
List              Cells                                           Reason
================  ==============================================  ==============================
clock buffers     BUFx4, BUFx8, BUFx12, BUFx16f (LVT)             insertion well inside the
                                                                  400 ps budget at SS
clock root        BUFx24 (LVT)                                    drives the unbranched run to
                                                                  the block centre
clock inverters   CKINVDCx8, x12, x16, x20 (LVT)                  clock inverters, if
                                                                  a trunk is built of them
clock gate        ICGx1 (RVT)                                     the cell that the RTL's gate
                                                                  maps to
hold fix          BUFx2, BUFx3 (RVT)                              most delay for their area
                                                                  among the cells not barred
filler            FILLER, FILLERxp5 (RVT)                         the platform's fill
decap             DECAPx10, x6, x4, x2, x1 (RVT)                  the platform's fill list
tap and endcap    TAPCELL (RVT), every 25 um                      every cell within the 30 um
                                                                  that sign-off allows
tie               TIEHIx1, TIELOx1 (RVT)                          one of each, shared
================  ==============================================  ==============================

6.4 Stage margins
-----------------

Each stage repairs to a margin beyond zero slack (``repair_timing
-setup_margin`` and ``-hold_margin``, in ps), which keeps what the later
stages are expected to take. The table gives them.

================  =========  =========  ================================================
Stage             Setup      Hold       Reason
================  =========  =========  ================================================
placement         50         0          clocks are ideal. The tree may place a launch
                                        and a capture register up to 47 ps apart (the
                                        port window) and adds the gates' delay to gated
                                        branches. Hold is not repaired on ideal clocks.
clock tree        30         15         global routes replace the placement estimate,
                                        and 25 ps is allowed between global-route and
                                        sign-off WNS. Routing the tree moves its skew,
                                        and one SPEF read for every corner misreads
                                        fast-corner hold by about 6 ps.
global route      15         10         hold buffers, fill and detailed routes follow.
detailed route    5          5          only extraction and the sign-off session's
                                        own reading remain.
================  =========  =========  ================================================

6.5 Layer resistance and capacitance
------------------------------------

Placement and global-route estimates use the per-layer values of
flow/lib/setup_rc.tcl, one table that the correlation step against OpenRCX on
the routed nets rewrites. Resistance is the platform's (setRC.tcl for M1 to
M7 and the vias, the extraction rules for M8 and M9, which the platform
leaves without resistance). Capacitance on M2 to M7 is fitted to OpenRCX on
run 08's routed nets, 16% to 32% above the platform's values, which were
low on every layer. The table gives both.

=======  ================  ===============  ==================================
Layer    R (ohm/um)        C (fF/um)        Source
=======  ================  ===============  ==================================
M1       70.4              0 (1e-10)        setRC.tcl
M2       46.2              0.215            setRC.tcl, C fitted on run 08
M3       36.3              0.200            setRC.tcl, C fitted on run 08
M4       20.3              0.238            setRC.tcl, C fitted on run 08
M5       19.3              0.226            setRC.tcl, C fitted on run 08
M6       11.9              0.229            setRC.tcl, C fitted on run 08
M7       12.5              0.189            setRC.tcl, C fitted on run 08
M8       8.45              not set          extraction rules
M9       8.89              not set          extraction rules
signal   32.3              0.220            length-weighted mean of M2 to M7
clock    19.3              0.226            M5 row
=======  ================  ===============  ==================================

Clock wires are estimated as M5, the middle of the clock layers M4 to M7,
in place of the platform's 51 ohm/um, which is an M2 figure. Clock nets
were not part of the fit. The fit and its limits are described with the
project's own checks (Sukkur-PRE Own Checks, section 7.1). Run 09 was placed with the
platform's capacitance and took the fitted values from detailed placement
on.

7 Synthesis
===========

``make synth`` runs flow/lib/synth.tcl in Yosys with four threads for parsing
and writes build/flow/1_synth.v and its cell-count report
build/flow/1_synth.stat. The RTL is read with read_slang from the files of
design.json. The kit cells and the four fakeram macros are black boxes from
their Liberty, so that the SRAM wrappers bind to the macros and never to a
model. pre_clock_gate, written as the gate's function for simulation, is
kept as a black box and mapped to ICGx1_ASAP7_75t_R with ENA on its enable
and SE on scan_en.

The design is flattened, carry chains use Kogge-Stone lookahead, and no
adder map or early ABC pass is used. Registers are split to single bits and
named after their RTL net with the suffix ``_reg`` before flop mapping, so
that equivalence and the SDC can find them. Flops map to DFFHQNx1, whose
scan twin is SDFHx1. The final ABC run maps for delay at 937.5 ps with
flow/lib/synth_abc.script (map with a delay target, then buffering and sizing).
ABC's default script maps for area, and on the full RTL it left the replay
sequencer's outstanding-entry scan 130 ps short of the period at SS, with
ideal clocks and no wires.

The table gives the figures of both runs on the RTL at commit 80f3b18, from
``make synth`` and the report, with timing from OpenSTA on the func SDC at
SS with ideal clocks and no wire load.

======================================  ==================  ==================
Figure                                  default ABC script  synth_abc.script
======================================  ==================  ==================
instances                               49,683              51,551
standard cells less buffers and ties    44,902              47,083
buffers                                 4,765               4,452
flops                                   11,910              11,910
clock gates                             20                  20
macros                                  15                  15
SLVT share                              0%                  0%
area, cells (um2)                       6,721               6,828
area, macros (um2)                      19,585              19,585
setup WNS at SS, ideal (ps)             -130                0
run time, 4 threads                     1 min 54 s          1 min 53 s
======================================  ==================  ==================

Hold at synthesis reads -21 ps on input ports whose registers sit directly
at the port. It is repaired after the clock tree.

8 Checks
========

``signoff run signoff/sukkur_pre.toml --early build/flow/1_synth.v`` passes
lock, sdc, constrained and exceptions in both modes at all three corners on
the netlist of section 7. Sign-off's crossings and size checks, run on a
database linked from the same netlist, pass with 318 crossings and 47,083
cells less buffers and ties. The following is not yet checked.

* The constraints on the placed and scan-stitched database, where new
  scan-chain paths and the swap to SDFH flops appear. The crossings check
  must be repeated there, since a chain must not end on a synchroniser's
  first stage.
* Port budgets against the mean clock arrival after the tree. The early run
  takes delays as written, and only a whole run judges the reference pins.
* The RC table against OpenRCX, and the stage margins against the figures
  of a first routed run.
