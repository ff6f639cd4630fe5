.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst : first synthesis of the full RTL
.. ----------------------------------------------------------------------------

=================================
Runs 01 and 02: First Synthesis
=================================

The first synthesis read the full RTL at SB_ENTRIES = 512 (all seven units,
the wrappers and 15 macros) with ``make synth`` at the slow corner. It gave
49,683 instances with the default ABC script, which maps for area. Timing
with ideal clocks and no wires was 130 ps short of the period, on the
outstanding-entry scan of the replay sequencer.

The script was changed to map for delay at the clk_cu period, then buffer and
size. That closed the ideal-clock slack for about 1,900 more instances.

=============================  ===========  ===========
Figure                         Run 01       Run 02
=============================  ===========  ===========
Instances                      49,683       51,551
Cells less buffers and ties    44,902       47,083
Flops                          11,910       11,910
Clock gates                    20           20
Macros                         15           15
Cell area (um2)                6,721        6,828
SLVT share                     0%           0%
Setup WNS, ideal clocks        -130 ps      0
Run time                       1 min 54 s   1 min 53 s
=============================  ===========  ===========

SB_ENTRIES stays at 512. One record bank of 64 entries adds or removes about
1,500 instances, so 448 and 576 both lie further from 50,000 than 512. The
outline at 47% utilization of cells and macros was 478 x 120 um from these
figures. It left out the area that the scan flops add, which is corrected in
the floorplan script (see run 03).

Hold at synthesis (-21 ps at the port registers, ideal clocks) is left to
repair after the clock tree.
