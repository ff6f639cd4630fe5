.. ----------------------------------------------------------------------------
.. 15_clock_wire_reach.rst : clock wires buffered before the latency balance
.. ----------------------------------------------------------------------------

=================================================
Run 15: Clock Wires Buffered before the Balance
=================================================

Run 15 asks why the port registers that lay near the mean clock arrival
after the tree lay far from it at sign-off (review R10), and tries the
first remedy on run 14's placement. It ran outside make, in the build
folder exp14_ct, stage by stage.

Cause
=====

Clock arrivals per register were taken after the tree (run 13's tree
database, which is run 14's, on the tree stage's scaled placement
estimates), on run 14's first global route (global-route parasitics) and at
sign-off (the sink arrivals of the sign-off timing run on run 13's route
with the corrected ECO), each from its own mean, with
scripts/analysis/register_arrivals.tcl and arrival_shift.py:

===========================  =====  ==========  ============  ========
Registers, SS, ps from mean  Count  After tree  Global route  Sign-off
===========================  =====  ==========  ============  ========
rf_rd_data_q, mean           1024   +0.8        +47.1         +41.8
rf_rd_data_q, largest        1024   +5.9        +78.9         +118.0
st_load_data, mean           256    +12.0       +50.7         +62.0
===========================  =====  ==========  ============  ========

The global route shows the shift that sign-off shows, so an idea can be
judged there. The clock path of rf_rd_data_q[975] at sign-off runs from a
leaf buffer of the ungated tree at the block centre (270.9, 75.1 um)
through a buffer beside it (max_length47876, present after the tree),
which drives 56.8 fF over to the balance chain of the gate
u_streamer.u_rf_data_gate_clone_1 at (348.8, 115.6 um): 118 um apart, and
158.8 ps from that buffer's output to the chain's. After the tree and
the macro hook-up, 29 clock nets had a load over 60 um from their driver,
up to 135.7 um (scripts/analysis/clock_wire_reach.tcl). A resistive wire of
that length meets its placement estimate and not its route.

Trials
======

Both trials start from run 14's tree stage inputs (run 13's placement,
md5 equal to run 10's).

* exp14_cw: run 14's tree database with repair_clock_nets
  -max_wire_length 50 after it and no new balance (69 buffers on 45
  nets). On its global route rf_rd_data_q moved to +4.7 ps on average
  (+36.4 at most), but mem_req_data went from -35.4 to +32.3 ps (+95.2 at
  most): the buffers shift the branches that the balance had set.
* exp14_ct (run 15): the tree stage with the same step before the latency
  balance, so that the balance times the buffered tree. The stage script
  was a copy of flow/cts.tcl with the reach taken from the environment,
  run at 3 threads; the committed stage (commit c184081) has the same
  lines with the reach in the script. Its global route ran at 3 threads,
  the repair at 8 and the detailed router at 12.

Tree and global route
=====================

==========================================  ==================  ==================
Figure, ps / ns                             Run 14              Run 15
==========================================  ==================  ==================
Long clock wires buffered before balance    none                44 nets, 66 cells
Balance buffers, target at SS               549, 663.4          803, 708.9
Register arrivals at SS after the tree      563.2 to 687.1      592.2 to 667.2
Port registers from the mean, SS / FF       76.2 / 61.8         36.1 / 27.1
Setup WNS / TNS at SS after the tree        -185.5 / -12.8      -184.5 / -0.97
Hold WNS at SS / FF after the tree          +25.4 / +6.9        +21.0 / +7.7
Hold buffers of the tree stage              7,035               6,086
Setup WNS / TNS at SS, global route         -291.4 / -42.0      -239.6 / -50.4
Hold WNS at SS / FF, global route           -61.5 / -88.1       -47.2 / -58.3
Overflow of the global route                1,281               1,342
Port registers from the mean, global route  78.9 (1,374 over)   98.5 (1,245 over)
Setup WNS / TNS after setup repair          -179.0 / -1.85      -172.2 / -2.04
Hold buffers at global route                2,475               1,721
Hold WNS at SS / FF after hold repair       +12.3 / -4.1        +28.4 / +10.0
Overflow after the second route             1,627               1,345
Setup WNS / TNS after the second route      -324.4 / -51.7      -227.3 / -19.7
Hold WNS at SS / FF after the second route  -26.7 / -62.2       -5.4 / -37.8
==========================================  ==================  ==================

The port-register window holds after the tree and not on the global route,
where the largest deviation moved to the write-data registers of record
pair 3 (98.5 ps). The timing gains hold through the second route: fewer
hold cells, less overflow after the second route, and 97 ps of setup. The
step costs 254 more balance buffers and 45 ps more insertion delay at the
balance target.

Detailed route and ECO
======================

One pass of the detailed router (12 threads, 3,247 s, peak 41.4 GB, beside
run 14's sign-off run, which pushed the machine into swap):

::

  [INFO DRT-0199]   Number of violations = 124174.

Of these, 33,840 are shorts and 48,260 end-of-line keep-outs (run 14:
141,940, 39,149 and 55,944). The ECO stage (threshold swaps, written in
its own session):

::

  before       setup_wns_slow   -251.0  hold_wns_slow      3.0  hold_wns_fast    -43.1  setup_tns   -31255.2
  swapped      setup_wns_slow   -251.1  hold_wns_slow      3.0  hold_wns_fast    -43.1  setup_tns    -5410.0
  threshold swaps kept          831
  taken back for hold             3
  other changes undone          465
  after swaps  setup_wns_slow   -251.1  hold_wns_slow      3.0  hold_wns_fast    -43.1  setup_tns   -21505.5
  swaps written                 831
  nets without wires              0
  after        setup_wns_slow   -251.1  hold_wns_slow      3.0  hold_wns_fast    -43.1  setup_tns   -21505.5

Before the ECO, on OpenRCX parasitics, setup at SS was -251.0 ps against
run 14's -317.9 ps, TNS -31.3 against -66.8 ns, and hold at SS +3.0 ps
against -13.5 ps; hold at FF -43.1 against -39.2 ps.

Sign-off
========

Finish, bump points and GDS followed the ECO (build/post15.sh of the
build folder, not committed), and ``signoff run signoff/sukkur_pre.toml -D
flow=build/exp14_ct -j 6 --only parasitics,lvs,slack,clocks,electrical``
(out build/signoff/run15) judged the layout. Its clocks check waits for the
constraint audit at SS, which on run 14 took 72 minutes alone; it had not
ended when the work was landed, and it was stopped there, so run 15's
clock figures at sign-off are not known. The other four checks:

::

  OPEN  lvs          6 of 7 items passed, 329 s
  OPEN  electrical   6 of 13 items passed, 760 s
  PASS  parasitics   3 of 3 items passed, 764 s
  OPEN  slack        29 of 36 items passed, 765 s

=======================================  ===================  ===================
Sign-off figure                          Run 14               Run 15
=======================================  ===================  ===================
Setup at SS, func                        -318.4 ps (688)      -251.2 ps (606)
Setup TNS at SS                          -51.6 ns             -22.1 ns
Setup at TT                              -11.8 ps (4)         -54.2 ps (7)
Output setup at SS (scan_out)            -98.2 ps (8)         -48.7 ps (4)
Hold at SS                               -15.4 ps (165)       passes
Hold at TT / FF                          -28.5 / -39.1 ps     -16.8 / -43.1 ps
Hold endpoints missing at FF             533                  360
Output hold at FF                        -1.0 ps (5)          passes
Slew misses at SS / TT / FF              696 / 44 / 18        668 / 73 / 35
Capacitance misses                       1                    none
Port buffers                             scan_in[0]           scan_in[0]
LVS shorts / opens                       3,231 / 0            3,282 / 0
=======================================  ===================  ===================

The worst setup path at SS is now inside the block
(u_streamer.sv_phase[6] to u_streamer.s1_line[7], also the worst at TT),
and no longer an rf_rd_data input; the worst hold miss at TT and FF is a
scan path (u_scoreboard.g_pair[3].u_bank0.wdata[69] to the scan input of
sb_rd_data[400]). The slowest slew at SS is 0.78 ns at the data input of
u_scoreboard.group_line[909]. Run 15's tree came before the scan-input
buffers, so scan_in[0] is still unbuffered.

Not run: the whole sign-off run on run 15; make from a clean checkout with
the committed tree stage (the scan-input buffers of flow/scan.tcl came
after run 15's tree).
