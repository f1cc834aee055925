.. ==========================================================================
.. floorplan_outline.rst : outline at the planned utilization
.. ==========================================================================

Run F2: outline at 62% with both segment C SRAMs turned
=======================================================

The outline script sizes the die at 1.5:1 so that the synthesized cells and
SRAMs fill 62% of the core less the keep-out, and widens it where an SRAM
strip would not fit. The plan assumed 1.8 mm2 of cells. The RTL gives less,
so the north strip, which holds the estimator, segment A, the 220 um
register port gap and segments B and C in a row, set the die width.

The table gives the outlines of the layouts before and after the change
(``2_outline.txt`` of each run; areas in um2).

==========================  ============  ============  ============
Figure                      L2 (TAPS 8)   L3 (TAPS 9)   L4 (TAPS 9)
==========================  ============  ============  ============
cells at synthesis          1,295,243     1,384,873     1,384,873
die (um)                    2323 x 1550   2323 x 1550   2258 x 1508
core less keep-out          3,297,144     3,297,144     3,108,551
utilization, synthesized    55.6%         58.3%         61.8%
==========================  ============  ============  ============

In L4 the north strip turns its segment C by 90 degrees at the east end of
the band, pins facing west, which is the arrangement that the plan already
gives the south strip when cells are few. Both strips then fit inside the
outline that 62% gives, and the die is no longer widened. The east pins
move to the band between the two turned SRAMs (0.45 to 1.06 mm from the
south edge), which the pin script finds by query.

The floorplan check had measured utilization on the DEF after the scan
swap and the tap cells, which is not the planned figure. It now reads the
synthesized area and prints the later figures beside it::

   PASS utilization  61.8% synthesized (cells and SRAMs 1922070 um2 over core less
        keep-out 3108551 um2, window 60-64%), 66.0% after the scan swap and tap
        cells, 68.3% after placement
   PASS macros       8 placed (... ch0.seg_c R270 west, ... ch1.seg_c R270 west)

A synthesized area 10% below the real one fails the check (55.6%), as the
fault run of the check shows. The ``floorplan-utilization`` row is removed
from the pending list.
