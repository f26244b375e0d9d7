Central file between the slots
==============================

The bypass loop (ALU output, bypass, operand register) is the requirements' named
risk, and the question was whether the central file could sit mid-row in the top
tier instead of in the array tiers. Run ``013-central-file-pairs`` reads the routed
layout of run 011 (commit 19efda0, bit-identical to run 012's clean rebuild) and
tries four floorplans at global route, each at the frozen outline of 161 x 191 um
with 4 threads. Nothing in the RTL changed.

Where the units sit
-------------------

``make picture-units`` colours the routed cells by unit (``runs/cgra_tile_units.png``)
and ``make picture-congestion`` marks the global route's gcells over capacity
(``runs/cgra_tile_congestion.png``). The figures below are of run 011's layout; the
committed pictures were made again from run 014's, where the units sit in the same
places and 1,280 gcells (1.35% of the die) are over capacity after repair, again
mostly over the A2 and B2 column at x 80 to 90 um. The central file's registers lie in the gap
between array columns 1 and 2 (x 50 to 75 um, y 20 to 110 um), below the top row.
Slot 2 sits at the far west (x 10 to 40 um) and slot 1 east of the middle, so the
slots do not stand beside their own context macros, and slot 2's operand register
is split over 65 um.

1,891 gcells (1.99% of the die) are over capacity after repair, almost all over the
context-macro columns at x 77 to 93 um (A2, B2 and T1) and x 46 to 55 um (A1, B1).
1,869 of the 1,891 edges are horizontal and M6 carries 1,833 of the 2,209 tracks over.
The SRAMs block M1 to M4, so a horizontal wire that crosses a macro column has only
M6, which gives about a third of its tracks to the grid. Between y 40 and 110 um a
third to a half of the nets in those bins belong to the central file, which reaches
slots 1, 2 and 3 across the A2 column.

Loop paths on the routed layout
-------------------------------

``make loop-paths`` (SS alone, the final stage's SPEF):

================================================  =========  ================  ===============
path                                              slack      cell / wire (ps)  span / length
================================================  =========  ================  ===============
T2 ``opa[27]`` to T2 ``opa[4]``                   +40.7 ps   935.6 / 61.0      77 / 287 um
T2 ``opa[15]`` to T0 ``opb[12]``                  +42.3 ps   952.7 / 40.4      86 / 225 um
T2 ``high_product[0]`` to T2 ``opb[29]``          +44.3 ps   956.5 / 27.4      92 / 149 um
================================================  =========  ================  ===============

The cell delays include the load of the long wires, so the distance costs more than
the wire column shows. Through the write bypass the worst path has +94.4 ps.

Alternatives at global route
----------------------------

A puts the top-row context macros in pairs at the outer sides of slots 0/1 and 2/3,
each facing its slot, which opens a middle channel between slots 1 and 2. B, C and D
add a region for the central file to A: in the top tier, across the tier's floor and
below it.

=============================  ===========  ============  =============  ============  =============
figure                         base         A, pairs      B              C             D
=============================  ===========  ============  =============  ============  =============
loop worst, SS                 -11.5 ps     +47.9 ps      -11.8 ps       -5.3 ps       -44.9 ps
WNS / TNS (ps)                 -4.4 / -4.4  -66.6 / -758  -47.9 / -1398  -60.7 / -897  -49.2 / -2285
hold                           +10.2 ps     +10.5 ps      +10.8 ps       +10.1 ps      -1.4 ps
die over 100%, first route     1.9%         2.9%          5.8%           8.8%          8.9%
gcells over after repair       1.99%        1.35%         2.92%          4.44%         5.29%
=============================  ===========  ============  =============  ============  =============

WNS, TNS and hold are the flow's global-route reports. The loop figures come from
``scripts/loop_paths.tcl`` on the reloaded database with estimated wires, which reads
the base's worst path at -11.5 ps where the flow's report reads -4.4 ps.

A packs the four slots into the middle channel and gains 59 ps on the loop, but the
central file then moves west into the array gaps, and the path from a slot's context
macro through the file read to the operand register fails (T1 context macro to
T1 ``opa[24]``, -66.6 ps). The die over 100% of its tracks also rises from 1.9% to
2.9% at the first route. B to D repeat run 006: a region for the central file pushes
the slots aside and adds traffic across the macro columns. The top tier has about
3,700 um2 free east of the instruction memories, and the slots with the central
file need about 6,000 um2 at the placement density, so the file cannot move up
without moving the array's macro columns, which this floorplan-only change does not.

Result: the base floorplan stays. Its loop paths keep 40 ps of setup slack at SS
on the routed layout, and the congestion over the macro columns is recorded as the
first place to look if the clock is raised. Detailed routing and sign-off were not
run on any alternative.
