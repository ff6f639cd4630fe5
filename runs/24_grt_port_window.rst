.. ----------------------------------------------------------------------------
.. 24_grt_port_window.rst : port window at global route
.. ----------------------------------------------------------------------------

=========================================
Run 24: Port Window at Global Route
=========================================

On run 23 the ECO brought the port registers into the window of the mean
clock arrival on the routed block, and its route of the hold buffers that
this called for, behind the rf\_ data pins of slice 0, did not converge
(runs/23_port_window_eco.rst). Run 24 moves the chains into the repair at
global route, before hold repair (commit d6397c0, Sukkur-PRE Clock Tree,
Routing and Views, section 3), so that those buffers are placed and routed
with the rest before the detailed route.

``make signoff`` in run 23's clone, started at 18:03 at commit fd4dba9 and
brought to a78ee1f (five attempts for the ECO's route) while its detailed
route ran; no input of the stages up to the detailed route differs
between the two. The stages up to the tree are run 22's (placement at
76d3e85, tree at 84d605a), and the global route and everything after it
ran again, since route.tcl had changed.

Global route and repair
=======================

The global route (188 s, 3.6 GB) equalled run 22's. The repair (245 s,
2.7 GB) gave the figures of run 23c to the tenth of a picosecond, and its
5_1_grt.odb is byte for byte the database of run 23c (the same MD5): the
port window took the port registers from 73.6 ps ahead of the mean at SS
to 42.6 ps ahead and 39.9 ps after, with 72 buffers in 70 chains; hold
repair placed 1,135 buffers; the incremental route rerouted 13,601 nets
with no overflow; after it setup at SS was -45.7 ps (the input path
iss_issue_inst[87], which the ECO's threshold swaps met on run 23), hold
+20.9 ps at SS and +2.6 ps at FF.

Detailed route
==============

12 threads, from about 18:14. The first pass ended after 20 minutes with
118,411 violations (74,411 on runs 22 and 23): short 38,607, eolKeepOut
44,147, metal spacing 11,805, end of line 9,709, recheck 9,568, cut
spacing 4,569, corner spacing 6, on M2 and M3 most of all.
The next passes gave 76,957, 76,301 and 56,830 violations (run 23:
28,900, 26,108 and 6,291), at 20 to 33 minutes a pass and up to 42.9 GB,
so the route is not converging as run 23's did. The repair at global
route placed 1,207 new cells (72 chain and 1,135 hold buffers, against 128
hold buffers on run 22), its incremental route rerouted 13,601 nets, and
the first pass's violations are 1.6 times run 23's.

The fifth and sixth passes gave 53,451 and 52,160. The violation report
after the sixth (reports/drt_violations.rpt-5.rpt, which lists at most
10,000 of a kind and so holds 32,503 of them) puts 23,277 in x = 120 to
180 um, 17,364 of those in x = 120 to 140, y = 100 to 120 um, and 8,818
in x = 350 to 400 um; 29,680 lie above y = 100 um. These are the west end
of the rf\_ data pins of slice 0 (x = 121.1 to 171.1 um) and their mirror
in slice 1, where the input-port registers of rf_rd_data and their hold
buffers stand. The route was stopped after the sixth pass, at 21:08.

The step at global route was taken out of the flow again (the block's
grt_before_hold.tcl removed; the library's hook and port_window.tcl stay),
so that the flow is run 23's. The ECO, the views and the sign-off of this
run were not reached.
