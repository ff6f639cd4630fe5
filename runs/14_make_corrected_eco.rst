.. ----------------------------------------------------------------------------
.. 14_make_corrected_eco.rst : make from a clean checkout with the corrected ECO
.. ----------------------------------------------------------------------------

==================================================
Run 14: Make from a Clean Checkout, Corrected ECO
==================================================

Run 14 is the second layout that ``make signoff`` built alone, from a
checkout of commit 4720ea2. Its flow differs from run 13's in two stages:
the repair at global route sizes cells and swaps thresholds only (no
buffering, cloning or pin swaps), and the ECO writes its threshold swaps into
the routed database in a session of its own (flow/eco_apply.tcl). The make
ran in the clone of run 13 (clean2), moved to commit 4720ea2 at 22:15 on 26
December; by the content stamps it started again at the global route, since
flow/route.tcl had changed, and took run 13's synthesis, placement and tree
databases as they stood. Every stage ran at 8 threads, the detailed router
at 12.

Stages
======

The global route came out as run 13's (overflow 1,281, setup at SS -291.4
ps), with the same tree database (md5 c6ff3c84).

=====================  ========  ========  ====================================
Stage                  Time (s)  Peak GB   Result
=====================  ========  ========  ====================================
global route           787       3.8       overflow 1,281
repair, second route   2,810     4.2       overflow 1,627
detailed route         2,914     41.7      141,940 violations
ECO                    1,546     10.1      726 threshold swaps
finish, bumps          83        2.0
views                  1,931     2.1       SS, TT and FF timing views, modes
=====================  ========  ========  ====================================

Global route and its repair
===========================

==========================================  =====================  ===================
Figure, global-route parasitics, ps / ns    Run 13 (whole repair)  Run 14 (sizing)
==========================================  =====================  ===================
Setup WNS / TNS at SS after the route       -291.4 / -42.0         -291.4 / -42.0
Setup WNS / TNS after repair_design         not read               -228.9 / -31.5
Setup WNS / TNS after setup repair          -200.2 / -1.50         -179.0 / -1.85
Cells resized (up / threshold)              not read               810 / 1,520
Hold buffers, hold WNS at SS / FF after     2,685, +12.3 / -41.0   2,475, +12.3 / -4.1
Overflow after the second route             1,336                  1,627
Setup WNS / TNS after the second route      -274.2 / -77.5         -324.4 / -51.7
Hold WNS at SS / FF after the second route  -5.3 / -42.9           -26.7 / -62.2
==========================================  =====================  ===================

The repair by sizing alone reached a better setup slack at global route
than the whole repair (-179.0 against -200.2 ps) and needed fewer hold
buffers, but the second route overflowed by 1,627 against 1,336 and lost
145 ps against 74 ps. On run 12's route the same choice had lost 22 ps
against 95 ps, so one route each way does not settle it. The worst path
after the second route is again an rf_rd_data input (rf_rd_data[923]):
of its three HB4xp67 hold cells, one drives 23.6 fF with a slew of 549 ps
and a delay of 356 ps at SS (review R10).

Detailed route and ECO
======================

One pass (drt_iterations 0), 2,914 s on 12 threads, peak 41.7 GB:

::

  [INFO DRT-0199]   Number of violations = 141940.

Of these, 39,149 are shorts and 55,944 end-of-line keep-outs (run 13:
133,166, 36,560 and 52,143).

The ECO stage (ECO_REROUTE unset) made threshold swaps on OpenRCX
parasitics and wrote them in its own session. Its report (reports/eco.rpt):

::

  before       setup_wns_slow   -317.9  hold_wns_slow    -13.5  hold_wns_fast    -39.2  setup_tns   -66783.8
  swapped      setup_wns_slow   -126.8  hold_wns_slow    -13.5  hold_wns_fast    -39.2  setup_tns    -1757.7
  threshold swaps kept          726
  taken back for hold             1
  other changes undone          616
  after swaps  setup_wns_slow   -317.9  hold_wns_slow    -13.5  hold_wns_fast    -39.2  setup_tns   -51633.8
  swaps written                 726
  nets without wires              0
  after        setup_wns_slow   -317.9  hold_wns_slow    -13.5  hold_wns_fast    -39.2  setup_tns   -51633.8

The swaps took TNS from -66.8 to -51.6 ns and left the worst path as it
was: it runs through HB4xp67 hold cells, and the move that gave -126.8
ps had made them buffers of another outline, which the stage takes back.
The session's own figures after the swaps equal those of the written
database read again (the "after" line), and no net lost its wires.

Sign-off
========

``make signoff`` ran the whole sign-off run with --record (4,733 s, beside
run 15's detailed route from 01:30, which pushed the machine into swap):

::

  SIGNOFF FAIL sukkur_pre (not signed off): 19 passed; failed: sdc, constrained, exceptions;
  open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The constraint audit at SS in mode func had not finished after its 60
minutes, so sdc, constrained, exceptions and clocks could not judge
(ERROR, a time-out). The run is a miss as it stands. The configuration now
doubles every time-out (patience = 2), and the four checks were run again on
the same layout, alone: see below. Every other check judged.

=======================================  ===================  ===================
Sign-off figure                          Run 10               Run 14
=======================================  ===================  ===================
Setup at SS, func                        -384.4 ps            -318.4 ps
Setup endpoints missing at SS            3,299                688 (TNS -51.6 ns)
Setup at TT                              not read             -11.8 ps (4)
Output setup at SS (scan_out)            not read             -98.2 ps (8)
Hold at SS / TT / FF                     -31.9 SS, -58.7 FF   -15.4 / -28.5 / -39.1 ps
Hold endpoints missing at FF             764                  533
Output hold at FF                        not read             -1.0 ps (5, lsu_rpl_data)
Slew misses at SS / TT / FF              3,794 at SS          696 / 44 / 18
Capacitance misses                       1                    1 (hold55361, 26.2 fF)
Port buffers                             not read             scan_in[0] meets its flop
LVS shorts / opens                       3,050 / not read     3,231 / 0
Nets without parasitics                  0                    0
Routing-check shorts                     not read             30,952
DRC rules failing in the drawn windows   23                   23 (130 of 650 windows)
Power, TT workload                       122.75 mW            125.86 mW
IR drop VDD / VSS                        2.33 / 1.85%         2.35 / 1.90%
Equivalence, gate simulation, crossings  pass                 pass
=======================================  ===================  ===================

The worst setup path at SS is rf_rd_data[923] into its first register, the
path of the second route above, and the worst hold miss at every corner is
mem_rsp_data[198] into u_streamer.rsp_data_q[710]. scan_in[0] reaches the
first stage of a reset synchroniser with no cell between; the other 31 scan
inputs happen to have hold or wire buffers there. Run 13 had the same miss.
The stitching now puts a buffer on every scan input that lacks one
(flow/scan.tcl).

Audit again
===========

``signoff run signoff/sukkur_pre.toml --only sdc,constrained,exceptions,clocks``
on run 14's layout, with every time-out doubled (build folder
signoff/run14_audit of the clone), took 4,297 s beside run 15's sign-off
and a CI run; the audit alone took 72 minutes:

::

  PASS  exceptions   3 of 3 items passed, 4297 s
  OPEN  clocks       11 of 16 items passed, 4298 s
  PASS  constrained  19 of 19 items passed, 4299 s
  PASS  sdc          23 of 23 items passed, 4305 s
  figures: timed_endpoints=69772 exceptions=12 excepted_endpoints=388 max_delays_ns=0.9

=======================================  ===================  ===================
Clock figure, sign-off                   Run 10               Run 14
=======================================  ===================  ===================
Port registers from the mean, SS         104.9 ps (612 over)  110.2 ps (1,625 over)
Port registers from the mean, TT / FF    98.3 / 94.9 ps       98.6 / 92.2 ps
Clock-pin slew at TT over 60 ps          61 pins, 134.2 ps    61 pins, 253.1 ps
=======================================  ===================  ===================

The latest port register is u_icap.cmpl_slot_q[0] (0.7847 ns at SS
against a mean of 0.6745 ns). runs/signoff.csv holds the whole run's
figures, which lack the four figures of the audit (timed endpoints 69,772,
12 exceptions over 388 endpoints, max delay 0.9 ns); the second run was
made without --record.

Own checks
==========

``make checks`` ran after the sign-off run in the same make, on run 14's
final database:

::

  scan_shift: PASS 32 chains, 14690 flops, longest 463, 64 bits through each after its length
  reset_x: PASS 15 control outputs known at all 466 samples in 200 cycles after 32 ns of reset
  clock_slew: FAIL 786 clock-tree pin slews over the limit, worst 260.8 ps (func SS) over 6 mode-corner runs
  utilization_slvt: FAIL starting utilization 47.79% (target 47%), SLVT 5.64% of 85856 instances
      (limit 25%), utilization 54.81% in 6_final.odb
  rc_correlation: FAIL M2 57% of 2993, M3 74% of 4756, M4 83% of 6738, M5 76% of 4124, M6 59% of 5892,
      M7 39% of 1655 (need 90% within 10%, nets over 20 um)
  grt_vs_signoff: PASS worst setup slack -324.4 ps at global route (slow), -318.4 ps at sign-off,
      gap -6.0 ps (limit 25)

The make exited with an error, as the failed checks and the verdict call
for. The global-route figure that grt_vs_signoff reads is that of the
second route; the ECO's swaps changed TNS and not the worst path.

Not run: a second detailed-route pass; the ECO's routed repair.
