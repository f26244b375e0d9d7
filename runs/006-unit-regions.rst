Placement regions for the array units and the central file
==========================================================

Run ``006-unit-regions`` compared three ways of making the placement follow the
floorplan, each taken to global route from the same netlist (flow before commit
6a87cf6, 4 to 8 threads) against the layout of run 004, which has no regions.

- **units**: the registers and clock gates of each array unit in a strip along its
  context macro's pin edge, sized to them at 50% density (2.6 um by 46 um);
- **central file**: the central file's 1,024 registers and 32 gates in a band
  across the middle of the top row, 54 um wide and as high as they need beside the
  slots' context macros (25 um);
- **both**.

The placer closes a region to every cell outside its group (GPL-9040), so the
first tries, with regions as large as the columns, overfilled the rest of the core
(GPL-0301, 167% at top level) and never placed. The regions are therefore sized to
their members.

Results at global route, SS
---------------------------

=============================  ==========  ==========  ===========  ==========
figure                         none        units       central      both
=============================  ==========  ==========  ===========  ==========
worst setup slack              +24.4 ps    +12.3 ps    -63.3 ps     -65.7 ps
total negative slack           0           0           -850 ps      -6279 ps
worst hold slack               +11.1 ps    +10.8 ps    +10.0 ps     +10.1 ps
die over 100% of track supply  3.6%        1.2%        5.1%         8.0%
tightest gcell                 116%        112%        137%         126%
cell area                      18441       18392       18609        18779
array context macros, median   13 to       14 to       7 to         11 to
nearest read-data load         63 um       30 um       52 um        25 um
array context macros, worst    105 um      68 um       83 um        48 um
central file registers, mean   (60, 65)    (68, 58)    (108, 118)   (108, 118)
=============================  ==========  ==========  ===========  ==========

The nearest load is measured from each read-data pin of a context macro to the
nearest cell that it drives.

Decision
--------

The unit strips are kept. They bring every array unit's context path near its
macro, cut congestion by two thirds, and cost 12 ps of estimated slack that the
final layout still meets (run 007). The central-file band is dropped. It does put
the registers mid-row, but it pushes the top-row units aside (the fourth slot's
context macro then has its nearest loads 53 to 95 um away), and the neighbour and
bypass paths then miss by 63 ps at global route. The central file stays in the
first array row's tier, just below the top row.

Only global routes were judged here. The units layout went on to routing and
sign-off as run 007.
