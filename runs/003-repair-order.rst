Hold buffers on late paths after global routing
===============================================

Run ``003-repair-order`` was the first route with the last bank facing west (flow
before commit 6a87cf6). Global routing and its repair ended at -106.7 ps at SS,
after the clock tree stage had closed at +21.5 ps.

::

    Startpoint: u_bt.rd_accepted[1]$_DFF_P_
    Endpoint: g_row[2].g_col[2].u_ctx.u_ram
         2   64.3  208.6   59.1 1117.3 v rebuffer6295/Y (BUFx3_ASAP7_75t_L)
         1    5.4   51.2  300.6 1417.9 v hold21559/Y (BUFx2_ASAP7_75t_R)
                                -106.7   slack (VIOLATED)

Cause
-----

The context macros ask for 50 ps of hold at every corner, and their address
paths from the block-transfer port are long. Setup was repaired first, then
hold in functional mode, then hold in shift mode with the shift constraints,
whose 10 ns period leaves any path free to slow down. A hold buffer landed behind
a weak driver on a 64 fF net and added 300 ps to a path that had met setup, and
no repair came after it.

Fix
---

``flow/repair.tcl`` now ends each round with one call that repairs setup and
hold together on the functional constraints, after the shift-mode hold repair.
The clock tree and global route stages both use it.

========================  =============  =============
global route at SS        before         after
========================  =============  =============
worst setup slack         -106.7 ps      +16.7 ps
worst hold slack          +10.4 ps       +10.4 ps
router violations         1              1
========================  =============  =============

Timing here rests on global-route estimates. Sign-off was not run on this layout.
