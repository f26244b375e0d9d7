The I/O ECO on the release 1.1 base, and the east strip's DRC windows
=====================================================================

Run ``019-eco-spares`` is ``make signoff-eco SIGNOFF_ECO_ARGS=--record``
(``-j 12``) in the clone of run 018 at commit 8daeb01. ``make eco`` read run 018's
routed database and wrote the revision, and sign-off with the own checks took 45
minutes in all.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 620 s
    PASS  frozen       6 of 6 items passed, 835 s
    PASS  slack        36 of 36 items passed, 859 s
    PASS  rtl          7 of 7 items passed, 1737 s
    PASS  drc          3 of 3 items passed, 1990 s
    SIGNOFF PASS cgra_tile_eco: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed: the [frozen] except list against the ECO's plan (211
cells), pin order with the read channel's 84 pins on the east edge (north 82, west
112, south 33, east 84), keep-out, layers and SLVT share (20.3% of 65,650 cells),
every spare of the base in its place with its ties (882 of 882), the clock tree
against the targets and against the base's (skew and insertion equal to 0.1 ps),
the shift through all 16 chains, the four-state reset and every ``bt_*`` budget at
578 ps in ``constraints/func_eco.sdc``.

==============================  ==================  ==================
figure                          base, run 018       revision, run 019
==============================  ==================  ==================
setup slack, SS                 +34.4 ps            +34.7 ps
hold slack, FF                  +17.4 ps            +17.4 ps
IR drop VDD / VSS               1.55% / 2.50%       1.55% / 2.50%
clock skew / insertion, SS      36.4 / 268.0 ps     36.4 / 268.0 ps
stock-class DRC markers         43,683              43,600
power on the workload           116.87 mW           116.86 mW
cells added / removed           not applicable      150 / 211
cells resized / moved           not applicable      7 / 0
nets rerouted                   not applicable      417
==============================  ==================  ==================

The ECO touches 368 instances, 0.56% of the base's 65,711 (the limit is 4%).

The ECO script on this base
---------------------------

The script itself did not change. Its hold target on global routes did: with
release 1.0's 16 ps, the read request's input paths came out of extraction at
+11.0 ps at FF on this base (development build), 6.4 ps below their global-route
slack, which is the gap that the target allows for, so the revision would have
held 11 ps where release 1.0's held 13.2. With 21 ps they keep more than the
base's worst path. The setup target (10 ps) stands. The read channel's ports at
578 ps, from ``make port-slack`` on the same layout with the flow's own extraction
(not sign-off's parasitics):

==========================  =============  =============
group                       setup, SS      hold, FF
==========================  =============  =============
write data and valid (in)   +203.0 ps      +23.8 ps
``bt_wr_ready`` (out)       +103.0 ps      +129.7 ps
read request (in)           +256.6 ps      +19.8 ps
``bt_rd_req_ready`` (out)   +316.6 ps      +34.9 ps
read response (out)         +196.6 ps      +38.7 ps
``bt_rd_rsp_ready`` (in)    +45.8 ps       +23.9 ps
==========================  =============  =============

The east strip in the deck's windows
------------------------------------

The deck checks 68 of the die's 340 windows (about 9.5 um apart), drawn by a seed.
The revision changes the east strip: the read channel's new pins on the south half
of the east edge, their port cells and hold buffers, and the rerouted nets to the
read-channel registers in the 4 um strip beside it. That is the windows of the
last column (x 150.9 to 161.0 um) from y 0 to 95 um, rows 0 to 9.
``scripts/drc_windows.py`` lists the windows of each run. Each further draw is
``signoff run --only drc --seed N`` on a copy of the revision's layout (its DEF
byte-equal to this run's, its GDS equal but for time stamps), with its own
``--out``. Which windows a seed draws depends on the layout as well as the seed.

=============  ======================================  ===========================
draw           windows of the strip (y, um)            deck, stock-class markers
=============  ======================================  ===========================
run 019        38.2-47.7, 57.3-66.8, 66.8-76.4         pass, 43,600
seed 2         9.5-19.1                                pass, 46,337
seed 3         28.6-38.2, 47.7-57.3, 85.9-95.5         pass, 44,422
seed 16        19.1-28.6, 47.7-57.3, 57.3-66.8,        pass, 43,949
               76.4-85.9
seed 161       0.0-9.5, 19.1-28.6, 38.2-47.7           pass, 46,226
=============  ======================================  ===========================

Run 019's own draw and seeds 2, 3, 16 and 161 ran to the end on the revision's
layout and passed, with 0 markers outside the stock classes. Together they check all
ten windows of the strip's column, rows 0 to 9. The table gives each window as its
square of the lattice. It was first read from the extent of each window layout's
cuts, which placed a few windows one square off (seed 2's window at 85.3 to 96.1 um
is the square above the strip, and seed 3's window at 85.9 to 95.5 um went
unlisted). The five drc folders were read again during release 1.2 by matching each
window layout against the whole layout (``scripts/drc_windows.py``, run 022), and the
strip is still covered whole. Seed 16 was paused while the release runs used the
machine and then resumed. Seed 161 ran with ``-j 12`` in 11 minutes.

The window of row 0 (y 0 to 10 um) is the strip's southern end. It holds the pins of
``bt_rd_rsp_data[0]`` to ``[5]`` and the ends of their wires, and its cells are
decap, filler and taps only. It was the hardest window to draw. Each seed was read
from its window layouts at the start of its run, and a run that added no window of
the strip was stopped there. Of seeds 3 to 14 on a development build and 2, 3, 12 to
103, 106, 131 to 181 and 183 on this layout (147 seeds), only seed 161 drew it. Over
the 112 draws whose windows were all listed, a window with 150 or more logic cells
came in 34% of them on average, and one with no logic cell in 2%. These counts
come from the first, extent-based reading of the stopped runs, which were not kept.
