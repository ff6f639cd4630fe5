.. ----------------------------------------------------------------------------
.. 05_clock_tree_trials.rst : clock-tree trials on the run 04 placement
.. ----------------------------------------------------------------------------

==============================
Run 05: Clock-Tree Trials
==============================

Three clock-tree runs were made with ``flow/cts.tcl`` on the placed database
of run 04, to judge the tree structure before the placement is fixed. clk_cu
runs through four BUFx24 buffers from the west pin to the centre
(x = 247.6 um) and is built from there. The macros' clock pins are taken off
before the tree and hung on the register tree afterwards. None of the three
runs finished timing repair, and each was stopped, so the figures below are
from before repair.

==========================================  ===========  ===========  ==========
Figure                                      A            B            C
==========================================  ===========  ===========  ==========
Clock gates                                 x1 as        moved to     cloned over
                                            synthesized  centroids    100 um, x4
Insertion at SS / FF (ps)                   736 / 442    551 / 362    486 / 318
Port registers from the mean, SS / FF (ps)  57.5 / 59.8  68.8 / 54.1  60.0 / 47.2
Setup WNS at SS (ps)                        -912         -991         -1040
Hold WNS at FF (ps)                         -118         -97          -96
==========================================  ===========  ===========  ==========

The port-register window is 47 ps and the insertion budget about 400 ps, so
run C misses both (review R10 stays open). Setup repair after the tree
stalled at -381 ps after 900 passes in run B. The limiting paths are the
clk_cu reset register, which feeds every clock-gate enable through about
1.3 ns of buffered wire along the long axis, and the replay scan of run 04.
Both call for RTL or placement changes (a local reset tree for the gate
enables, one more stage in the replay scan), not for tree settings.

Not run: clock-pin slew at TT, routing, and the tree after repair.
