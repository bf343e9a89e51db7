Outline size from the trial placement
=====================================

The plan sized the L at a 1700 um box with an 850 um notch, for about 520,000 um2 of
standard cells in the base revision. The first placement of the complete RTL at
``COMBINE_DEPTH`` 8 (RTL of commit a715ad3, with the flow as later committed in 4c6ed15 but
the box at 1700 um) filled that L far beyond the targets.

.. list-table:: Utilization over the L after global placement
   :header-rows: 1

   * - Box (um)
     - L area (mm2)
     - Base
     - Final
   * - 1700, notch 850
     - 2.1675
     - 65.7%
     - 71.2%
   * - 1960, notch 980
     - 2.8812
     - 46.6%
     - 50.1%
   * - 1920, notch 960
     - 2.7648
     - 48.6%
     - 52.8%

The cause is the cell area, not the floorplan. Every flop of the kit has a reset pin and the
scan flop is 63.5 um2, the flow's synthesis maps to more and smaller cells than the trial
synthesis (see Trial synthesis and combining-buffer depth), and the final revision adds about
12% of cells. After placement the base revision holds about 758,000 um2 of standard cells and
the final revision about 874,000 um2, against the plan's 520,000 and 561,600.

The box was first grown to 1960 um (commit 4c6ed15), which left both revisions well under
their targets. The 1920 um box of commit 5cb757e is sized from the placed area. The tree and
timing repair are expected to add a few percent of cell area, which brings the base to about
51% and keeps the final revision under 55%. The logs of the 1700 um and 1960 um runs were not
kept; the figures above are those that the flow printed. The 1920 um figures come from
``make place`` and ``scripts/check_floorplan.py`` on commit 5cb757e.
