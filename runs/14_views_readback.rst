.. ----------------------------------------------------------------------------
.. 14_views_readback.rst : hand-off views of run 14 read back
.. ----------------------------------------------------------------------------

=====================================
Run 14: Hand-off Views Read Back
=====================================

The hand-off views of run 14 (the layout of record) are read back once with
the tools that chip integration uses, by ``make views-check`` (scripts in
scripts/views/) on the views, the final database and the GDS of run 14's
build. Nothing was rebuilt, since ``make -o`` held the views and the GDS as
they stood:

::

  make -o $C/views/done -o $C/flow/6_final.gds views-check VIEW_DIR=$C/views \
      BACKEND_DIR=$C/flow SETUP_DIR=$C/setup VIEWS_CHECK_DIR=build/views16/run

with ``C=/var/cache/sukkur_pre/clean2/build``. Every session ran at 4
threads, one at a time. The make took 941 s and failed, as the findings
below require.

1. Sessions
===========

The six reading sessions take one corner and one mode each and read the SDC
as written. The two comparison sessions read the func SDC without its 2,147
set_driving_cell commands, as flow/views.tcl wrote the timing model.

=================  =====================================  ========  =======  ==========================
Session            Tool and views read                    Time (s)  Peak GB  Result
=================  =====================================  ========  =======  ==========================
timing, SS func    OpenSTA 3.1.0: Liberty, netlist,       120       1.6      FAIL, supply pins in model
                   SPEF, SDC
timing, SS shift   as above                               141       1.6      FAIL, 17,368 unconstrained
timing, TT func    as above                               43        0.9      FAIL, no TT SPEF
timing, TT shift   as above                               47        0.8      FAIL, no TT SPEF
timing, FF func    as above                               151       1.7      FAIL, supply pins in model
timing, FF shift   as above                               139       1.6      FAIL, 17,368 unconstrained
compare, SS / FF   OpenSTA 3.1.0, model against block     146, 151  1.7      FAIL, supply pins in model
abstract           OpenROAD 26Q2: tech, macro and block   5         0.5      PASS
                   LEFs against 6_final.odb
GDS                KLayout (Python module)                10        0.4      PASS
=================  =====================================  ========  =======  ==========================

The comparison sessions of the make run compared no arc, since the model
reader kept only the last arc of each pin, and the session did not count an
empty comparison as a failure. Both faults were fixed in
scripts/views/read_timing.tcl, and the two comparison sessions were run
again alone with the same environment (the times above). The rest of the
make was not run again.

2. Timing views
===============

Each corner read its 19 kit libraries and the model, and the netlist linked:

::

  views_check: ss func read: timing model sukkur_pre_ss.lib: 2149 inputs, 2126 outputs, 0 other pins, 21225 arc tables
  views_check: ss func read: netlist sukkur_pre.v: 273707 instances of 212 masters, 187836 physical-only
      (filler, decap, tap), 0 other black boxes, 4273 ports, 90389 nets
  views_check: FAIL ss func read: 2 model pins are no netlist port: {VSS input} {VDD input}
  views_check: ss func read: SPEF sukkur_pre_ss.spef: 854 unannotated and 0 partially annotated drivers of 90389 nets
  views_check: FAIL tt func read: SPEF /var/cache/sukkur_pre/clean2/build/views/sukkur_pre_tt.spef is missing
  views_check: FAIL ss shift read: check_setup: Warning: There are 17368 unconstrained endpoints.

(The 21,225 tables of the make run are the faulty reader's count. The
corrected reader counts 12,766.) The findings are these:

* The timing model has VDD and VSS as signal inputs of 0 fF, and not as
  pg_pin groups. A top netlist that does not connect them leaves two model
  inputs floating.
* There is no TT SPEF. In flow/views.tcl as run 14 ran it, the func and
  shift sessions extract at the typical corner, write ``sukkur_pre_tt.spef`` to read it and delete
  it, so they overwrite and remove the file that the typical session wrote.
  The SS and FF SPEF files differ in their date line only, since the kit has
  one rule set, and their body is equal to sign-off's SS.spef.
* The 854 unannotated drivers are 846 outputs of the tree's clkload cells
  and the 8 unread pkt_in_data bits, none of which has a net to a load, so
  they are not a loss of parasitics.
* In mode shift, check_setup finds 17,368 unconstrained endpoints at every
  corner: 12,307 flop SI pins, 3,168 macro wd_in pins, 1,024 rf_wr_data,
  512 mem_req_data, 256 lsu_rpl_data, 26 scan_out and others. Mode func has
  none. The case analysis of scan_en = 1 reaches the SE pins of the 42
  clock gates, and with the kit's clock-gate arcs OpenSTA then passes only
  the falling edge of clk_cu through each gate, so 12,333 of the 14,690
  flops get no rising clock edge. The fix belongs in the shift
  constraints (section 5).

Check_setup found nothing in mode func. The worst slacks on the SDC as
written, next to run 14's sign-off, are given in the following table.

==================  ===============  ==================
Figure, ps          Views read back  Run 14 (sign-off)
==================  ===============  ==================
Setup at SS, func   -315.45          -318.4
Hold at SS, func    -17.77           -15.4
Setup at FF, func   41.31            not read
Hold at FF, func    -38.65           -39.1
Setup at SS, shift  126.74           not read
Hold at SS, shift   -31.50           not read
==================  ===============  ==================

At SS the worst paths are those of sign-off (rf_rd_data[923] for setup,
mem_rsp_data[198] for hold). The few ps between the two sets come from the
sequential libraries above and from the reference register of the port
delays, which the view SDC fixes at the typical corner
(u_streamer.rf_rd_data_q[482]_reg/CLK) and sign-off picks at its own
corner.

3. Abstract and GDS
===================

The abstract (SIZE 494.37 by 125.28 um, CLASS BLOCK) has one pin for each of
the 4,275 terminals of 6_final.odb, with the same use, direction, layers and
boxes: M3 684, M4 82, M5 1,711, M6 87, M7 1,709 and M9 2 (VDD, VSS). Its
obstructions cover x = 0 to 493.29 um on M1 to M9 and the threshold layers,
so the east 1.08 um of the die are left open, while the west margin is
covered.

The GDS has one top cell, sukkur_pre, with 235 cells and 48 layers, at a
dbu of 0.00025 um, and its bounding box equals the die (0, 0, 494.37,
125.28 um, the boundary on layer 235). The pin shapes on datatype 251 count
as the abstract's pins on each layer. The four SRAM cells are empty, since
the platform has no GDS of them. The GDS is no part of the views folder and
was read from the flow folder.

4. Model against Block
======================

At an input, the block's setup slack is T - u - A - S and its hold slack
A - u - H, with A the external arrival from the SDC (the reference register's
clock arrival plus the budget), so the block's own constraints are
S = T - u - A - slack and H = A - u - slack. At an output, the block's figure
is its arrival at the port, and the model's is its rising_edge table at the
SDC load of 5 fF. The following table gives, for each port group, the worst
model figure, the worst block figure, their difference and the largest
difference at one port. A negative difference means that the model is
optimistic.

=====  ======  ======  ======  ======  ========  =============================
Group  Corner  Check   Model   Block   Model -   Largest at one port
                                       block
=====  ======  ======  ======  ======  ========  =============================
rf     SS      setup   31.7    103.9   -72.1     -72.1 rf_rd_data[923]
rf     SS      hold    471.0   513.6   -42.6     -72.7 rf_rd_data[923]
rf     SS      output  1114.7  1175.8  -61.1     -134.5 rf_wr_addr[1]
iss    SS      setup   -217.5  -170.6  -47.0     -47.4 iss_cmpl_slot[0]
iss    SS      hold    586.4   634.8   -48.4     -48.4 iss_cmpl_slot[0]
iss    SS      output  1073.2  1126.1  -52.8     -68.9 iss_ws_addr[5]
lsu    SS      setup   -278.9  -235.5  -43.4     -45.9 lsu_rpl_credit
lsu    SS      hold    535.9   570.9   -35.0     -45.8 lsu_rpl_credit
lsu    SS      output  909.0   941.0   -31.9     -62.5 lsu_ret_discard
mem    SS      setup   -216.3  -166.9  -49.5     -50.7 mem_rsp_data[120]
mem    SS      hold    585.0   625.0   -40.1     -48.9 mem_rsp_data[12]
mem    SS      output  1009.6  1057.7  -48.1     -79.6 mem_req_addr[36]
pkt    SS      setup   200.5   218.9   -18.4     -18.4 pkt_evt_ready
pkt    SS      hold    43.1    50.9    -7.8      -10.8 pkt_in_data[49]
pkt    SS      output  283.9   292.1   -8.2      -8.2 pkt_in_ready
rf     FF      setup   -161.0  -117.2  -43.8     -44.0 rf_rd_data[971]
rf     FF      hold    396.5   430.6   -34.1     -43.3 rf_rd_data[923]
rf     FF      output  679.5   744.0   -64.5     -70.7 rf_wr_addr[1]
iss    FF      setup   -90.9   -56.1   -34.8     -34.8 iss_stop_ack
iss    FF      hold    418.8   453.4   -34.6     -34.6 iss_cmpl_slot[0]
iss    FF      output  757.6   795.0   -37.4     -39.3 iss_ws_addr[5]
lsu    FF      setup   -254.7  -228.3  -26.4     -30.0 lsu_rpl_credit
lsu    FF      hold    380.9   411.0   -30.1     -30.1 lsu_rpl_credit
lsu    FF      output  557.5   579.2   -21.7     -35.4 lsu_ret_discard
mem    FF      setup   -188.5  -155.0  -33.5     -33.5 mem_rsp_data[406]
mem    FF      hold    431.8   460.2   -28.4     -32.9 mem_rsp_data[12]
mem    FF      output  637.3   667.5   -30.2     -44.0 mem_req_addr[36]
pkt    FF      setup   95.4    105.1   -9.7      -9.7 pkt_evt_ready
pkt    FF      hold    34.2    39.0    -4.8      -6.5 pkt_in_data[62]
pkt    FF      output  154.0   155.5   -1.5      -4.8 pkt_in_ready
=====  ======  ======  ======  ======  ========  =============================

Figures are in ps. Each session compared 6,279 arcs (2,102 setup, 2,102
hold and 2,075 output arcs of the five groups). The 35 left out are the 8
unread pkt_in_data inputs, which have no arc, and the 19 constant outputs.

The model is optimistic at every group, corner and check, for setup, hold
and output alike: by 32 to 72 ps on the clk_cu groups at SS and 22 to 65 ps
at FF, and by 8 to 18 ps at SS and 2 to 10 ps at FF on the clk_fe packet
port. A top-level timing run
on this model would pass, for example, rf_rd_data[923] with 72 ps more
setup slack than the block has. The offset is of the size of the 5% OCV
derate on the clock tree (about 35 ps on the 700 ps clk_cu latency at SS,
6 ps on the 120 ps clk_fe latency), and it falls on the clock side of setup,
hold and output checks alike, which suggests that the written model leaves
the derates of the SDC out. This was not checked further. The model's input
constraints are scalars, so it does not see the slew of the top-level
driver either: with the SDC's BUFx2 drivers, the block's worst setup slack
at SS is -315.5 ps against -270.6 ps without them.

5. Shift Mode Clock Gates
=========================

Each ICG cell of the kit has three CLK to GCLK arcs: an unconditional arc
for both edges, and two falling arcs with the conditions
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA disables an
unconditional arc when a conditional arc between the same pins evaluates
to 1, and the first condition is 1 for any ENA once SE is held at 1. The
gated clock then keeps its falling edge only. report_edges on the clock
gate u_icap.u_bitmap_gate, on the view SDC at SS without SPEF, shows it:

::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 20.60:22.14
    v -> v 21.91:23.25
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 21.91:23.25

In the same session bitmap[69]_reg/CLK, behind that gate, has no rising
arrival and a falling arrival of 5467.5 ps (the falling edge at 5 ns plus
the tree). Its clocks property
still lists clk_cu, so check_setup reports no unclocked register. It lists
only the endpoints that have no arrival at all, which are the SI pins, macro
inputs and ports fed from gated flops. The 12,333 D pins of the gated flops
have arrivals but no check, and are not listed. Sign-off reads copies of
the sequential libraries in which the first condition is removed, so there
the unconditional arc stays enabled. The cells are not at fault, since GCLK
follows CLK while SE is 1, but an integrator who reads the kit's Liberty in
OpenSTA with the hand-off SDC sees the same as the read-back.

The fix is in sukkur_pre_common.sdc. In mode shift the case analysis of 1
is set on the SE pins of the scan flops (14,690 pins) in place of the port,
so that the clock gates' SE pins stay free. The port then gets the scan
budget of 4 ns on clk_cu, which times the 42 gates' SE pins. A netlist
before the scan swap has no flop SE pin and gets no case analysis. Modes
func and flow are unchanged. The lines below replace the port's case
analysis in mode shift and add the port's budget beside the other scan
budgets:

::

  set scan_enables [get_pins -quiet -of_objects [all_registers -edge_triggered] \
      -filter "lib_pin_name == SE"]
  if {[llength $scan_enables]} {
      set_case_analysis 1 $scan_enables
  }

  if {$sdc_mode eq "shift"} {
      set_input_delay {*}$cu_edge -max $budget(scan) [get_ports scan_en]
      set_input_delay {*}$cu_edge -min 0.0           [get_ports scan_en]
  }

The change is in the constraints from the commit after run 17's start. Every
stage of the flow takes the constraint files into its content stamp, so
run 17, which was being built when it was found, does not have it. An
early sign-off (``signoff run --early``) of run 17's global placement with
the changed constraints passed lock, placement, exceptions, constrained and
sdc, with 67,878 timed endpoints against 67,852 for the constraints before
the change: the 26 more are the SE pins of the 26 clock gates of that
netlist. The change has not been run through ``make views`` or a whole
sign-off.

The sessions below were run alone, one at a time at 2 threads, on the
views, SPEF and final database of run 14 (OpenSTA 3.1.0 for the view SDC,
OpenROAD 26Q2 where the constraints are sourced on 6_final.odb as sign-off
sources them). The make was not run again. The following table gives the
results. Checks are counted by endpoint pin.

======================================  ======  =============  =========  ======  =========  ========
Session                                 Corner  Unconstrained  No rising  Setup   Setup WNS  Hold WNS
                                                endpoints      edge       checks  (ps)       (ps)
======================================  ======  =============  =========  ======  =========  ========
View SDC of run 14, kit Liberty         SS      17,368         12,333     5,033   126.74     -31.50
View SDC of run 14, sign-off copies     SS      0              0          34,886  126.74     -38.73
Constraints sourced, kit Liberty        SS      17,368         12,333     5,033   127.29     -33.36
Patched constraints, kit Liberty        SS      0              0          34,928  97.76      -15.39
Patched constraints, sign-off copies    SS      0              0          34,928  97.76      -15.39
Sign-off of run 14, mode shift          SS      not read       0          34,886  97.76      -15.39
Constraints sourced, kit Liberty        FF      17,368         12,333     5,033   388.66     -47.53
Patched constraints, kit Liberty        FF      0              0          34,928  364.37     -39.14
Sign-off of run 14, mode shift          FF      not read       0          34,886  364.37     -39.14
======================================  ======  =============  =========  ======  =========  ========

With the patched constraints on the kit's Liberty, each of the 69,754 setup
and hold checks of sign-off's shift run at SS and at FF has the same worst
slack within 0.01 ps. The 84 new checks are the setup and hold of the
gates' SE pins, with at least 1,620.9 ps of setup and 1,166.8 ps of hold
slack at SS. The patch changes no slack of sign-off itself: with its
library copies, the sessions before and after the patch agree at all 69,754
checks. The 439 hold violators at SS that the view SDC shows with sign-off's
copies, against sign-off's 165, come from its reference register (below).
The view SDC sessions give the same figures with sign-off's analysis
settings (on-chip variation, gated clock checks) as without them.

A shift SDC was also written from the patched constraints as flow/lib/views.tcl
writes it (typical corner, with sign-off's TT SPEF in place of a new
extraction, which gives run 14's view SDC byte for byte from the constraints
as they stand). Read back by scripts/views/read_timing.tcl, it gives no
check_setup finding, with a setup WNS of 100.74 ps and a hold WNS of
-17.77 ps at SS, and 363.42 ps and -38.65 ps at FF. The reference register
of clk_cu becomes u_streamer.rf_rd_data_q[482]_reg/CLK, as in mode func,
in place of u_warp_state.word_d1[2]_reg/CLK, which run 14 picked with the
gated flops unclocked. The remaining difference to sign-off, at most
2.98 ps at one check at SS, comes from that reference register, which
sign-off picks at its own corner (u_streamer.rf_rd_data_q[68]_reg/CLK). The only
remaining finding of these sessions is the VDD and VSS pins of run 14's
model. On the synthesized netlist the constraints as they stand leave the
same 12,333 flops without a rising edge, and the patched ones leave none.

6. Bad Input
============

The abstract session was run alone on a copy of the LEF without the pin
iss_cmpl_idle (build/views16/bad_lef) and failed:

::

  views_check: FAIL abstract: terminal iss_cmpl_idle has no pin in the abstract
  views_check: abstract: 1 findings

The TT sessions of the make run show the failure on a missing SPEF.

7. Not Run
==========

A truncated SPEF was not tried. The make was not run again after the fix of
the model reader or for the shift mode's clock gates, so the comparison
tables come from the two comparison sessions run alone, and section 5 from
its own sessions. The patch was not run through ``make views`` or the
sign-off command, and mode shift at TT was not read. The cause of the
model's offset was not diagnosed. No top-level design was timed on the
model, and the views were not rebuilt.
