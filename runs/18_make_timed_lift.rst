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

Not run
=======

The detailed route, ECO, fill, GDS, views and sign-off of run 18 were not
run. Its build folder holds every stage through 5_1_grt.odb, and ``make
signoff`` in that clone goes on from the detailed route.
