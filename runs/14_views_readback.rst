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
  none. The cause was not found. The sessions read the kit's sequential
  libraries, whose clock-gate arcs carry the condition
  ``(ENA) + (!ENA * SE)``, while sign-off reads copies without it, so the
  gated clocks under scan_en = 1 are the first suspect.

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

5. Bad Input
============

The abstract session was run alone on a copy of the LEF without the pin
iss_cmpl_idle (build/views16/bad_lef) and failed:

::

  views_check: FAIL abstract: terminal iss_cmpl_idle has no pin in the abstract
  views_check: abstract: 1 findings

The TT sessions of the make run show the failure on a missing SPEF.

6. Not Run
==========

A truncated SPEF was not tried. The make was not run again after the fix of
the model reader, so the comparison tables come from the two comparison
sessions run alone. The shift mode's unconstrained endpoints and the cause
of the model's offset were not diagnosed. No top-level design was timed on
the model, and the views were not rebuilt.
