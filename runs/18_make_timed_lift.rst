.. ----------------------------------------------------------------------------
.. 18_make_timed_lift.rst : make on the timed lift and shift constraints
.. ----------------------------------------------------------------------------

======================================================
Run 18: make with the Timed Lift and Shift Constraints
======================================================

Run 18 is ``make build/flow/5_1_grt.odb`` from a clean clone of commit
ce59809 in a build folder of its own, with nothing built: every stage from
synthesis to the repair at global route. Against run 17 it has the tree's
lift timed at each level (commit 93467a6) and the shift constraints that
hold scan_en's 1 on the flops' SE pins (commit ce59809). It was stopped
before the detailed route by its make target, because run 17's detailed
route held 38 GB of the machine's 47 GB and a second one does not fit
beside it. Both runs shared the machine with other jobs, run 18 with that
detailed route, so their stage times are not alike.

The table gives its figures at SS in mode func from the stage reports,
next to run 17's.

==============================================  ============  ============
Figure                                          Run 17        Run 18
==============================================  ============  ============
Global placement                                1,446 s       1,163 s
Setup after placement repair                    +41.7 ps      +41.7 ps
Setup after detailed placement                  -25.9 ps      -25.9 ps
Port registers from the mean, after the tree    54.2 ps       48.9 ps
Port registers, after the tree, FF              47.5 ps       37.6 ps
Setup after the tree and its repair             -87.3 ps      -86.9 ps
Hold after the tree, SS and FF (ps)             +31.8, +13.7  +34.1, +13.1
Tree stage                                      1,500 s       1,527 s
Global route overflow                           9             13
Setup after repair at global route              +21.2 ps      +10.2 ps
Hold at FF after repair at global route         +10.0 ps      +9.9 ps
Nets rerouted after repair                      2,243         1,784
==============================================  ============  ============

The tree, global route and repair give run 17h's figures to the tenth of a
picosecond (run 17h ran the same scripts outside make on 3 threads, run 18
on 8), so run 17h's port-register window on the global route, every port
register within 33.0 ps of the mean, stands for run 18 too; it was not
measured again on run 18's database. With 8 threads the tree stage took
27 s more than run 17's.

The placement equals run 17's but for the orientation of one flop
(u_streamer.hold_high[110]_reg), the same flop whose orientation also
differs between runs 16b and 17: detailed placement does not repeat
exactly there.

Detailed route, stopped
=======================

In a later session ``make signoff`` in the same clone went on from the
detailed route on 12 threads, beside run 19's placement, tree and global
route (runs/19_mouth_keepout.rst), which ran at a lower priority. It was
stopped in its seventh pass (1,724 violations at 60% of it), once run 19's
global route had no overflow, since two detailed routes do not fit in the
machine's memory side by side and run 19 carries the later commit. Its
passes, from the router's log, beside run 17's:

======  ====================  ====================  =========
Pass    Run 17 violations     Run 18 violations     Run 18
        (minutes)             (minutes)             peak GB
======  ====================  ====================  =========
0       62,026 (44.1)         59,251 (21.8)         34.3
1       22,934 (42.3)         21,504 (24.2)         37.7
2       20,620 (22.9)         19,219 (17.4)         37.7
3       5,540 (14.7)          5,103 (11.6)          37.7
4       3,342 (7.5)           2,597 (6.2)           37.7
5       2,359 (5.1)           1,826 (4.1)           37.7
======  ====================  ====================  =========

Run 18's first two passes took half the time of run 17's on the same
thread count and a like placement. Run 17 shared its machine with other
routes and trials in the session before; which share of its time that
explains was not measured.

Not run
=======

The ECO, fill, GDS, views and sign-off of run 18 were not run, and its
detailed route did not end.
