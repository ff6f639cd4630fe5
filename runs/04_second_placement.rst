.. ----------------------------------------------------------------------------
.. 04_second_placement.rst : trial placement after the long-axis change
.. ----------------------------------------------------------------------------

======================================
Run 04: Trial Placement, Line Buses
======================================

The RTL of commit 4472316 (one registered line bus a half along the long
axis) was synthesized, floorplanned with the outline sized after the scan
swap, and placed through detailed placement with ``make place``. The picture
is 04_place_layout.png in this folder.

============================================  =============  ===========
Figure                                        Run 03         Run 04
============================================  =============  ===========
Instances at synthesis                        51,551         54,915
Flops, clock gates                            11,910, 20     12,988, 22
Core (um)                                     477.7 x 119.9  491.3 x 122.9
Die (um)                                      479.9 x 122.0  493.5 x 125.0
Utilization placed (cells, taps, macros)      48.5% sized    50.3%
Placer's final weighted congestion            1.565          1.474
Placer's routing overflow, last iterations    5,538          4,257 to 4,493
Setup WNS at SS, ideal clocks                 not read       -609.2 ps
Setup TNS at SS                               not read       -349.8 ns
Hold WNS, ideal clocks                        not read       -5.3 ps
clk_fe setup WNS                              not read       +108.8 ps
Global placement time                         851 s          1,573 s
============================================  =============  ===========

The placement is legal (check_placement clean), every channel holds its
rows with taps, and the floorplan and scan check passes all nine items (32
chains, longest 409 flops, 18 synchroniser first stages followed on their
chains, 22 clock gates on scan_en). Channel fill is 44% and 52% in the two
staging channels and 11% to 35% in the record channels (review R8).

The long-axis report of the flow counts 3,774 to 4,128 nets across the cuts
at x = 150 to 250 um, against 5,615 to 7,890 horizontal tracks, so 52% to 71%
of the cut (review R9). The placer still could not reach its congestion
target, so the congestion lies in local hotspots, not in the cut as a whole.
A global route of this placement (``make place-congestion``, 1,093 s) still
overflows by 206,610, against 236,223 in run 03, again almost all in the
horizontal layers (M2 56,867, M4 68,309, M6 73,543; the vertical layers
about 7,900 together, M7 23% used). Review R9 stays open.

The worst setup path runs through the outstanding-entry scan of the replay
sequencer, from u_replay.group_pending to u_replay.current_bits, with about
sixteen levels of logic and three buffer stages on the group select:

::

  u_replay.group_pending[5]_reg/QN      136.5
  ... group select, AND4x1, 3 x BUFx2   989.6
  ... AO32, AOI21, AND5, AO21, AOI22   1475.7  arrival
  u_replay.current_bits[45]_reg/D       866.5  required
                                       -609.2  slack

The placed WNS is 65% of the period against the aim of about 5%. It was
read after repair_design only, with ideal clocks, before any repair_timing
and before the clock tree. The next step is to cut the replay scan into one
more stage in the RTL and to run repair_timing at placement, then to judge
the global route again before the clock tree.
