.. ----------------------------------------------------------------------------
.. 26_eco_route_sessions.rst : the ECO's route in sessions of its own
.. ----------------------------------------------------------------------------

==========================================================
Run 26: The ECO's Route in Sessions of Its Own
==========================================================

Run 26 builds the current RTL once more from an empty build folder, for the
ECO's detailed route in the form that runs each attempt in an OpenROAD
session of its own (flow/sukkur_pre/eco_route.tcl and eco_route_step.tcl).
``make route`` ran in a checkout of commit 49171eb; the stages through the
detailed route have the same inputs at the commit that brings the new ECO
route, so their stamps carry over, and ``make signoff`` is to follow on the
route's database.

The machine had 15 cores of an Intel Xeon at 2.0 GHz and 47 GB of memory,
with no swap. Each stage ran on 8 threads and the detailed route on 12, as
the block's settings pin them. CI (``bash .ci/run``, commit 35dc9a7, in a
clone of its own) ran beside the detailed route's first pass at a lower
priority and passed in 2,051 s.

Why the stage changed
=====================

From a clean checkout of commit 49171eb, ``make signoff`` stopped in the
ECO's detailed route with ``eco_route: 159 violations after the detailed
route`` after ``[INFO DRT-0180] Post processing``, and make exited with
status 2 (flow/lib/backend.mk, the 5_3_eco.odb rule). That stage ran its
attempts in the one session: when the router stopped with DRT-1231 it
cleared the wires of the named pin's net and called the router again in the
same session, and on a route that ended with violations it cleared their
nets' wires and routed again, up to five attempts. Run 25's record shows
the first two attempts on the same route database: DRT-1231 at
slot_line_data[149]_reg/SE 70% into the first pass, then 159 violations
after the second attempt's first pass and DRT-1231 at
u_scoreboard.g_chan[1].g_bank[0].wdata[235]_reg/SE in its second pass.

The new stage runs each attempt, each clearing of wires and the final
extraction in a session of its own, keeps each attempt's router log,
violation report and, on DRT-1231, the named pins' shapes and the points
where their nets' wires meet them (reports/eco_route_K.log.pins), and
writes every outcome to reports/eco.rpt. It still fails, with no
5_3_eco.odb, when the fifth attempt ends with violations.

What was read about DRT-1231
============================

The following was read or run in this session before the block's route
ended; the next two sections give the cause.

* The router's machine code (the disassembled FlexDRWorker::initNet_term of
  the installed OpenROAD, 26Q2): for each pin of a net that a routing
  window routes, it takes the access points of the instance's pin-access
  index, drops those outside the window's route box, and raises DRT-1231
  when none is left.
* The SE, SI and D pins of the kit's SDFH flops are drawn with M2 shapes
  (SE a strip 1.018 um long), besides M1; most other cells' pins are M1
  alone.
* On OpenROAD's own gcd design (asap7, routed by the installed flow, outside
  this repository): a detailed route of the routed block, with nothing
  changed, found 4 M1 spacing violations in its first pass, all on the
  clock net, which its fourth pass cleared; the block's stored access
  points and pin-access indices were not used by the router (the same
  result with every index moved by 50).
* On a test block of 256 SDFHx1 flops on eight scan-enable nets (outside
  this repository, routed by the installed flow): the router's default
  first pass on a routed block is its incremental mode (the same wire
  length and 14 violations as a single step in that mode, after 1 net in
  50 lost its wires), and a detailed route of the routed block ran without
  DRT-1231. One SE pin there met its net's wires at two points 0.756 um
  apart, each at an access point of the kit's SDFHx1 SE pin.

The driver was exercised on gcd with a copy of the flow's block folder
(two threads): a pass limit of 0 ended each of five attempts with
violations and the stage failed as it should; a pass limit of 3 ended the
first attempt with none and wrote 5_3_eco.odb and the slack; a stand-in
route step that reported DRT-1231 on one pin led to that net's wires being
cleared and a second attempt that ended clean.

A test block that stops the same way
====================================

A test block of 2,048 SDFHx1 flops in 32 chains, with two-level logic
between them (outside this repository, 50% utilization, placed and routed
clean by the installed flow on 2 threads), had 1 net in 100 lose its wires
(138 nets), and the ECO's route of this commit's first form (commit
35dc9a7, a copy of the block folder with 2 threads) stopped in its first
pass with DRT-1231 at r293/SE. Its pin record (reports/eco_route_1.log.pins)
showed net1064's M2 wire meeting the pin's M2 strip at x = 15.960 um, and
pin_access on that database put the strip's last access point at 15.957
um: the contact is 3 nm past it and lies on line 28 of the global-route
grid (0.570 um), 28 being a multiple of 7, an edge of the first pass's
windows. Over the block, 8 nets met a pin of theirs on a routing layer off
its access points, every contact on a grid line.

The cause on the block's route
==============================

scripts/analysis/pin_access_db.tcl (pin_access on 5_route.odb, 8 threads)
and pin_access_points.py, with pin_contacts.tcl, read the two pins at
which run 25's ECO route stopped:

======================================================  ==========  ============  ==========  ===========
Pin                                                     Contact x   Nearest       Grid line   Line mod 7
                                                        (um)        access point
                                                                    (um)
======================================================  ==========  ============  ==========  ===========
slot_line_data[149]_reg/SE                              131.670     131.661       231         0
u_scoreboard.g_chan[1].g_bank[0].wdata[235]_reg/SE      122.550     122.553       215         5
======================================================  ==========  ============  ==========  ===========

Each point is an end of an M2 wire of the pin's own net on the pin's M2
strip, not at an access point, on a line of the global-route grid. Run
25's ECO route stopped at the first pin in its first pass, whose windows
end on lines 7k, and at the second in its second pass, whose windows end
two lines back (7k - 2, that is 5 mod 7). The clearing procedure of commit
71aaed9 (contacts_off_access) found 410 contacts of 348 nets on this route
that a grid line passes through or separates from the pin's nearest access
point, both pins among them, in 43 s.

pin_contacts.tcl counted the distinct wire points on the scan flops' pins:
one on 14,277 D, 14,168 SE and 14,252 SI pins, two or three on 182 pins.

The ECO's route with the clearing
=================================

The same test block's ECO database, routed by the stage with the clearing
(commit b0b8a81, 3 threads), cleared 8 nets before its first attempt. The
first pass ended with 822 violations and no DRT-1231, where the stage's
first form had stopped at about 35% of it. The run was stopped in its
second pass at 04:29 by the session's memory guard, which ended the test
block's runs when less than 3 GB of memory was free, to leave room for the
block's ECO route.

On the block, ``make signoff`` started at 03:49 in the checkout at commit
b0b8a81 (the stamps of the stages through the detailed route carried over)
and ran the ECO's repair in 1,294 s at a peak of 12.5 GB; its route step
started at 04:20 with the ECO route's scripts of commit 71aaed9, whose
clearing takes only the contacts that a grid line separates from the
access points (eco.tcl is the same in both). Its report (reports/eco.rpt)
gives run 25's figures again: setup at SS from -23.5 to +15.3 ps with 2
threshold swaps, hold from -12.2 to +2.7 ps at SS and from -7.4 to -3.5 ps
at FF with 26 hold swaps to RVT, 6 clock drivers upsized, the port
registers from 69.3 ps ahead of the mean at SS (87 early) with no chains,
11 hold buffers added and 13 instances changed, and 31 nets rerouted with
the one net of the route's violation. The ECO's route then cleared 348
nets met off their pins' access points before its first attempt. That
attempt's first pass went past 70%, where run 25's first stop was, and
ended with 5,479 violations and no DRT-1231 at 04:45; its second pass,
whose windows end on the lines of run 25's second stop, ended with 754
violations and no DRT-1231 at 05:06. The third and fourth passes ended
with 567 and 161 violations, and the fifth was at 90% with 63 at 05:16,
when the session's work landed; the route's end, fill, GDS, the views and the
sign-off run are not in this record.

Stages
======

======================  ========  =========  ======================================
Stage                   Time (s)  Peak (GB)  Figures
======================  ========  =========  ======================================
synthesis               about 60             55,499 instances (15 macros)
floorplan               28        0.9
power grid              156       2.1
global placement        1,091     1.4
placement               370       1.7
clock tree              2,443     2.2        13,120 hold buffers
global route            316       3.6        overflow 2 in 1 global cell
repair at global route  243       2.6        125 buffers by repair_design, 128
                                             hold buffers, overflow 0; setup
                                             -45.7 ps at SS, hold +20.9 ps at SS
                                             and +9.6 ps at FF
======================  ========  =========  ======================================

The figures come from the stages' logs and reports/grt_timing.rpt and
grt_route.log; they are run 25's again.

The machine stopped 10 minutes into the first start of ``make route``
(21:13, during global placement); make started again at 21:41 and kept the
synthesis, floorplan and power grid, whose stamps matched.

Detailed route
==============

The detailed route started at 22:55 on 12 threads with the flow's pass
limit (DRT_ITERATIONS 40). The router found no pin without access point
in its pin access (#stdCellPinNoAp 0 of 273,997 pins, 551 unique
instances, 12 s). Its counts after passes 0 to 18 (74,411, 28,900, 26,108,
6,291, 3,445, 2,293, 1,811, 1,473, 1,158, 815, 586, 346, 259, 214, 143, 92,
72, 71 and 20) are run 25's; pass 21 ended at about 02:55 with 14
violations. The route ended its 41 passes at about 03:49 (17,634 s, 41.1 GB peak) with one violation, as run
25's did. A script of the session then ran ``make signoff`` on its database
and the analysis scripts on the two pins at which run 25's ECO route
stopped (below).

