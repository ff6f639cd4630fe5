.. ----------------------------------------------------------------------------
.. own_checks.rst : the project's checks beside sign-off
.. ----------------------------------------------------------------------------

=====================================
Sukkur-PRE Own Checks
=====================================

Sign-off of Sukkur-PRE is the installed ``signoff`` command. A few targets of
the block are not measured by it, and the project checks them with short
scripts in scripts/checks, run by ``make checks``. Each check prints one line
that starts with its name and PASS or FAIL and gives its figure, and exits
non-zero on failure. A check that cannot run (a missing tool, file or report
section, a line it cannot read, a crash or a time-out) fails. ``make
checks-selftest`` runs each check on the cases in tests/cases/checks and
requires the stated verdict and reason from each.

1 Checks
========

The checks, their limits and the source of each limit are listed below.

=====================  ===============================================  ==========================================
Check                  Limit                                            Source
=====================  ===============================================  ==========================================
scan_shift             each chain delivers its pattern at scan_out      Block Specification, section 5
                       after exactly its listed length
reset_x                no control output X or Z in 200 cycles after     Interface Specification, sections 2.1
                       both resets held 32 ns                           and 2.2
clock_slew             slew at every clock-tree pin within the SDC's    specification, clock-path slew    
                       ``set_max_transition -clock_path``
utilization_slvt       starting utilization 47% (within 0.5 point),     specification, targets; Block
                       SLVT at most 25% of instances                    Specification, section 6.3
rc_correlation         estimated within 10% of extracted capacitance    specification, targets
                       on 90% of signal nets over 20 um, on each of
                       M2 to M7
grt_vs_signoff         global-route worst setup slack within 25 ps of   specification, targets
                       sign-off's
=====================  ===============================================  ==========================================

Skew and insertion delay of the registers on port paths (within 47 ps of
the mean clock arrival at every corner) have no script of the project's.
The ``clocks`` check of sign-off judges exactly that bar for ASAP7 (5% of
the period) and records clock_latency_ns, clock_skew_ns and port_skew_ns, so
a second measurement would be a copy of a sign-off check.

2 Make targets
==============

The targets of mk/checks.mk and what each reads are listed below. Every
path is a make variable of the same fragment.

=========================  ===================================================================
Target                     Inputs
=========================  ===================================================================
check-scan-shift           ``SCAN_ODB`` (default 6_final.odb), ``SCAN_CHAINS`` (default
                           scan_chains_cts.txt, scan_chains.txt for 3_place.odb), models/\*.sv
check-reset-x              1_synth.v, models/\*.sv
check-clock-slew           6_final.odb, the modes and SDC of the sign-off configuration
check-utilization-slvt     2_floorplan.odb, 6_final.odb, reports/outline.rpt
check-rc-correlation       6_final.odb, 5_1_grt.odb, build/setup/rc.tcl
rc-correction              as check-rc-correlation, and flow/lib/setup_rc.tcl
check-grt-vs-signoff       reports/grt_timing.rpt, build/signoff/sukkur_pre/report.json
checks                     every check above, each run even when an earlier one fails
checks-selftest            tests/cases/checks only, no layout needed
=========================  ===================================================================

Layout sessions run in openroad with 4 threads, one session for each mode and
corner. Cell views at SS, FF and TT are the platform's NLDM Liberty for the
RVT, LVT and SLVT flavours, and a macro's view is the platform's Liberty of
the same name unless the sign-off configuration names another. Parasitics
of the final layout are extracted once with OpenRCX and the platform's
rcx_patterns.rules and shared by clock_slew and rc_correlation.

3 Scan shift
============

The placed or final database is written as Verilog without its physical
cells and simulated in Verilator. Cell functions are read from the TT
Liberty by Yosys, and each integrated clock gate gets a latch model written
by the check, since Liberty gives that cell no function. The macros use the
project's models. Flops start at random values.

With scan_en at 1 and both clocks at 10 ns, a random word is shifted into
scan_in for the longest chain's length plus 64 cycles. For each chain, the
64 bits sampled at scan_out from its listed length on must equal the bits
driven into scan_in exactly that many cycles earlier, inverted when the
chain inverts. Before simulating, each chain is also traced in the netlist
from scan_out back to scan_in through buffers, inverters and SDFH flops.
The traced length and flop order must match the list, and the inversion
count of the trace sets the expected polarity (every SDFH inverts).

The chain list is the flow's report, one line a chain followed by its flops
in shift order:

.. code-block:: text

   chain 1      clk_cu     372 scan_in[1]     scan_out[1]
     plain u_scoreboard.valid_q[0]
     first u_sync.stage_1
     next u_sync.stage_2

Clock gates are modelled as latches without delay, so a race in the clock
tree shows only as far as zero-delay scheduling shows it. Capture mode,
stuck-at coverage and the rule on synchroniser stages at chain ends are not
checked here (the last is part of sign-off's ``crossings``).

4 Reset X
=========

The synthesized netlist is simulated in Icarus (``-g2012``) with the
platform's Verilog cell models, four-state, with every flop and every macro
word starting at X. The platform ships RVT models only, so the check writes
a run-time copy under the LVT and SLVT names too, ties each ``delayed_``
input copy to its pin (the timing checks that drive them are dropped) and
gives flop and latch outputs 10 ps, so that a register behind a clock gate
samples the old value as it would in silicon.

Both clocks run from time zero at 937.5 ps and 1.25 ns. Both resets are held
low for 32 ns and then released. The other inputs stay idle at legal values:
0, except iss_cmpl_idle, lsu_idle and pkt_evt_ready at 1. Every 1-bit output
and scan_out is sampled at each falling edge of either clock for 200 cycles
of the slower clock after release, and one X or Z fails the check. Because a
register behind a gate that stays shut in reset keeps its X, the check covers
the rule that every clock-gate enable is forced on in reset.

Only the data outputs wider than one bit are left out. The flops still
unknown at the end of the run are counted and listed in
build/checks/reset_x/unknown_flops.txt but not judged, because a data
register without reset may stay unknown. State that reaches no output within
the 200 cycles (a scoreboard bit read only by a save, for example) is judged
only through that list. A reset of one domain alone, and resets in
mid-traffic, are covered by the testbench, not here.

5 Clock slew
============

For each mode of the sign-off configuration and each of SS, FF and TT, the
final database is read with the extracted parasitics and the mode's SDC, with
clocks propagated. The clock-path limit of each clock is read back from the
constraints as OpenSTA holds them. The worst slew (rise or fall, late) at
every instance pin on a clock net (buffer and inverter pins, clock-gate and
mux pins, register and macro clock pins) must be within its clock's limit.
An SDC without ``set_max_transition -clock_path`` fails the check, since it
leaves nothing to judge. Each run writes its pins to
build/checks/clock_slew/slew_MODE_CORNER.tsv.

The clock input ports themselves are left out, because their slew is that of
the SDC's driving cell.

6 Utilization and SLVT
======================

The starting utilization is the area of the standard cells and macros over
the core area of the floorplan database, the one handed to placement. Taps,
fill, decap and antenna cells are not counted. The figure must lie within 0.5
point of 47%, and the floorplan's outline report must state 47% as its
target. The report's own figure, from the synthesized cell area before the
scan flops are swapped in, is printed beside it. The core area of the final
database must equal that of the floorplan.

The SLVT share is the count of cells whose master ends in ``_SL`` over all
standard-cell instances of the final database, physical cells and macros
left out. Every cell must belong to one of the three flavours.

7 RC correlation
================

The estimate is that of the flow before detailed routing: the global-route
database is read with the set-up's per-layer RC (build/setup/rc.tcl) and
``estimate_parasitics -global_routing`` writes a SPEF. The reference is the
OpenRCX extraction of the final database. A signal net (clock nets left out)
whose routed length exceeds 20 um is assigned to the layer that carries most
of its routed wire, and its error is the estimated over the extracted total
capacitance, less one. On each of M2 to M7, 90% of the nets must lie within
10%. A layer with fewer than 30 such nets, where one net weighs more than a
third of the 10% margin, is reported as too few to judge and fails. Every
judged net is written to build/checks/rc/nets.tsv.

``make rc-correction`` fits the capacitance per um of each layer that has at
least 30 judged nets and writes the set-up's RC table, in the layout of
flow/lib/setup_rc.tcl, to build/checks/rc_correction.tcl. The fit takes every
judged net's extracted total and its routed length on each layer, and
minimises the sum of absolute relative errors by reweighted least squares.
This centres each layer's errors on zero, as the 10% window needs, where a
plain least-squares fit is pulled low by the few nets far off. Wire on the
other layers keeps the table's value. The global route's wire is not used,
because its layers differ from the detailed route's. A fitted value outside
half to twice the table's stops the step without writing a table. The
signal wire takes the length-weighted mean of the fitted layers, and a wire
row that names a layer as its source takes that layer's value. Resistance is
not fitted.

The step prints two shares for each layer. The first is the share of nets
within 10% when the fitted values are applied to their routed wire, which
bounds what any per-layer table can reach on that route. The second is the
share of nets whose estimate lies within 10% of the given table applied to
their routed wire. It measures how far the global route's wire differs from
the detailed route's, and holds only when the estimate was made with that
table.

Coupling capacitance is counted in the extracted total, which the estimate
has no term for. Nets that span several layers are judged on their main
layer only.

7.1 Correction from run 08
--------------------------

The capacitance of flow/lib/setup_rc.tcl was fitted on run 08. The estimate is
rc_estimate.tcl at TT on run 08's global-route database, with the table
written as flow/lib/setup.tcl writes it. The reference is sign-off's OpenRCX
extraction of run 08's final database, and the routed lengths are those of
rc_lengths.tcl on the same database. The fit raised every layer by 16% to
32% over the platform's values, and the signal wire from 0.173 to
0.220 fF/um.

The shares of nets over 20 um within 10%, before and after the fit, are
listed below with the two shares that the fit prints. The last column
compares the estimate made with the platform's table to that table.

=====  =====  ========  ========  =======  =======  =======  =======  ===========  ==============
Layer  Nets   C before  C fitted  Within   Median   Within   Median   Fitted on    Estimate
              (fF/um)   (fF/um)   before   before   after    after    routed wire  on routed wire
=====  =====  ========  ========  =======  =======  =======  =======  ===========  ==============
M2     3078   0.18454   0.21465   22.5%    -16.9%   52.3%    +0.0%    56.7%        96.8%
M3     4007   0.15396   0.20018   9.8%     -22.3%   73.6%    -1.8%    80.4%        98.7%
M4     5900   0.18943   0.23769   10.4%    -20.9%   77.1%    -0.3%    81.7%        99.8%
M5     3267   0.17159   0.22605   8.9%     -23.6%   78.6%    -1.1%    80.1%        99.9%
M6     4816   0.17615   0.22877   11.0%    -24.1%   59.8%    -2.3%    63.2%        98.4%
M7     777    0.14703   0.18892   10.7%    -23.2%   58.7%    -1.6%    59.8%        99.9%
=====  =====  ========  ========  =======  =======  =======  =======  ===========  ==============

The platform's values left every layer 17% to 24% low in the median, and the
fit removes that bias. The check still fails on every layer. On 96.8% to
99.9% of nets the estimate lies within 10% of the table applied to the detailed
route's wire, so the global route's wire is not what limits the
correlation. The limit is the spread of extracted capacitance per um between
nets. Even the fitted values applied to the routed wire itself bring only
57% to 82% of nets within 10%.

A one-off comparison by net position on run 08, not part of make, shows
that the spread follows the wire density along the block. In the centre (x
from 120 to 280 um, 12,833 nets), where the global route overflows and the
detailed route left shorts, the corrected estimate is 5.0% low in the median
and 78% of nets lie within 10%. At the ends (x below 120 um and above 400 um,
3,418 nets) it is 10% to 16% high, with 34% to 48% within 10%. A per-layer
value cannot follow that, and the values themselves come from a route with
shorts, so the table must be fitted again on the first route without them.

8 Global route against sign-off
===============================

The flow's global-route timing report holds one block of corner lines after
the first global route and one after repair. The worst setup slack of the
last block, in ps, is compared with sign-off's setup_slack_ns of the named
run, and the two must lie within 25 ps. Worst slack is compared rather than
WNS clipped at zero, so two positive slacks that differ by more than 25 ps
fail too, and both WNS figures are printed.

The report carries no unit, and is read in the ASAP7 Liberty's unit (ps).
The flow's figure comes from one session with both corners loaded, while
sign-off times each mode and corner in a session of its own.

9 Results
=========

The last figure of each check is listed below.

=====================  ========  ==================================================  ===========================================
Check                  Verdict   Figure                                              Run
=====================  ========  ==================================================  ===========================================
scan_shift             PASS      32 chains, 11,910 flops, longest 374, 64 bits       ``make check-scan-shift`` with ``SCAN_ODB``
                                 through each after its length (2 min 21 s)          on the first global placement with
                                                                                     stitched chains
reset_x                PASS      15 control outputs known at 466 samples in          ``make check-reset-x`` on the synthesis
                                 200 cycles after 32 ns of reset, 3,856 of 11,910    of 51,551 instances (11,910 flops,
                                 flops still unknown (20 s)                          20 clock gates, 15 macros)
clock_slew             not run   no final database; the SDC sets no clock-path       ..
                                 limit, so the check will fail as it stands
utilization_slvt       FAIL      starting utilization 48.51% against 47%, the        ``check-utilization-slvt`` on the first
                                 outline sized at 47.00% before the scan swap        floorplan, with the first global
                                 (cells 6,828 to 7,696 um2); SLVT 0.00% of 62,074    placement as final database
                                 instances
rc_correlation         FAIL      52% to 79% of nets over 20 um within 10% on M2 to   ``rc_estimate.tcl`` with the table fitted
                                 M7 (9% to 23% before the fit), see section 7.1      on run 08, against run 08's extraction
grt_vs_signoff         not run   no global route yet                                 ..
=====================  ========  ==================================================  ===========================================

The outline is sized from the synthesized cell area, and the scan swap then
adds 868 um2 of cell area (SDFH flops for DFFHQN), which moves the starting
utilization 1.5 points over the specification's figure.

The unknown flops are data words, FIFO words and port data registers, with a
few exceptions that are not yet confirmed to be qualified by a valid bit:
u_streamer.header_ok, u_streamer.disp_seg (3 bits), u_replay.current_bits
(64 bits) and u_replay.pipe_entry (27 bits).

The func and shift SDC set no ``set_max_transition -clock_path``, so
clock_slew will fail until a limit is set, whatever the layout.
