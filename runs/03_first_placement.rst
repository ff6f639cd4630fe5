.. ----------------------------------------------------------------------------
.. 03_first_placement.rst : first trial placement and global route
.. ----------------------------------------------------------------------------

=====================================
Run 03: First Trial Placement
=====================================

The netlist of run 02 was floorplanned at 478 x 120 um (core), with the
macros as the plan places them: staging pairs in the north centre, record
pairs in two groups along the south edge, slot and warp-state banks at the
north-east end. All 11,910 flops were swapped to SDFHx1 and stitched into 32
chains after global placement. Global placement ran timing- and
routability-driven, and a global route was then run on the placed database
to judge the long axis (review R9).

The placer reverted after diverging at an overflow of 0.22, and its own
timing estimate was -690 ps. The global route took 51 minutes and ended with
congestion, all of it in the horizontal layers.

::

  Layer   Resource    Demand     Usage   Overflow
  M2      1006153     722140     71.8%      56528
  M3      1319871     786025     59.6%        771
  M4      1020731     808876     79.2%      97811
  M5      1188723     551810     46.4%        705
  M6       916566     588674     64.2%      79737
  M7      1075518     124941     11.6%        671
  Total   6527562    3582466     54.9%     236223

The congestion report names the spine under the staging banks in the block
centre (near x = 228 um, y = 68 um) as the first hotspot, with the staging
banks' read data among its nets. Counting the nets whose pins span a
vertical cut gave 3,200 to 4,200 nets at x = 120 to 320 um. The largest
named groups were the four record pairs' 512-bit read data, which all met in
one pair multiplexer at the centre, the 384-bit slot-line and 512-bit
warp-line buses from the east end, and the 256-bit record write data. The
vertical layers were lightly used.

Two changes followed, both judged in run 04. The RTL now carries one
registered 512-bit line bus along each half of the long axis, with a
register for each record group and one east bus shared by the east record
group, the slot lines and the warp-state lines. The floorplan now sizes the
core after the scan flops are in, so that the starting utilization is 47% of
the netlist that is placed (it was 48.5% with the scan flops).

Not run on this placement: detailed placement to completion, the timing
report with parasitics, the clock tree and routing.
