1 GHz grade: floorplan and early context read at global route
=============================================================

The grade's first question was whether the floorplan with the top-row context
macros in pairs (alternative A of run 013) pays at 1.0 ns, with and without the
early context read, and how it compares with the released floorplan of one macro
a column. Each variant ran ``make grade-grt`` over placement seeds 1 to 3 on clones
of the tree (``PNR_THREADS=4``, three runs side by side, 9 to 20 minutes each):

- A without the early read: the flow of b61fbbd on the released RTL (the grade's
  define had no effect yet), that is the metal-fix function at 1.0 ns.
- A with the early read: 93ac3cd.
- Columns with the early read: 93ac3cd with ``GRADE_TOP_ROW=columns``.

Setup, TNS and hold are the grt stage's reports at its end (``wns.rpt``,
``tns.rpt``, ``hold_wns.rpt``). "Over" counts the entries of
``congestion_repaired.rpt``, gcell edges at or above the capacity that
``ROUTING_ADJUSTMENT`` leaves, over the die's 94,805 gcells; in every run the router
reported 0 edges short of real tracks. The families are ``make grade-family-paths
LOOP_STAGE=grt`` (SS, wires estimated from the global routes), which reads setup
a few ps off the stage's own report.

Figures
-------

=====================  =======  ========  =====  =======  =====  ======  ======  ======  =======  =======
variant, seed          setup    TNS       hold   over     loop   mul E   mul E2  ctx     ctx      worst
                       (ps)     (ps)      (ps)                                   top     array
=====================  =======  ========  =====  =======  =====  ======  ======  ======  =======  =======
A, no early read, 1    -136.0   -16,653   +10.9  2.38%    +4.3   -17.6   -17.4   -96.5   -129.4   -189.6
A, no early read, 2    -87.8    -1,215    +11.3  1.57%    +5.2   +6.3    +18.5   -89.7   -29.0    -93.1
A, no early read, 3    -40.1    -1,675    +11.2  2.37%    -14.0  +6.6    +38.6   -51.5   -20.2    -51.5
A, early read, 1       -197.1   -60,164   +10.5  2.65%    -60.7  -73.2   -43.8   -166.6  -78.7    -198.3
A, early read, 2       -114.9   -10,149   +10.2  2.62%    -34.2  +3.0    +24.4   -114.1  -5.9     -125.6
A, early read, 3       -99.0    -4,093    +10.3  2.21%    -45.0  +5.5    +46.1   -79.0   -21.9    -117.3
columns, early, 1      -155.3   -21,693   +10.1  2.62%    -49.0  -14.2   +6.3    -86.1   -32.3    -174.9
columns, early, 2      -185.5   -7,857    +11.8  2.94%    -29.8  +6.8    +29.2   -69.3   -15.0    -190.3
columns, early, 3      -131.6   -6,159    +11.2  2.43%    -35.9  -36.7   -31.8   -105.5  -27.5    -142.8
=====================  =======  ========  =====  =======  =====  ======  ======  ======  =======  =======

Over three seeds the worst setup averages -88 ps for A without the early read,
-137 ps for A with it and -157 ps for columns with it. The spread between seeds
(40 to 100 ps) is as large as the differences, so no variant wins on one seed.

What the paths show
-------------------

Without the early read, A's loop passes at global route on two seeds (+4.3 and
+5.2 ps), as run 013 found at 900 MHz, and the context families fail with the
macro's 240 ps in them (context to operand -51.5 to -96.5 ps).

The early read takes the macro off those paths, but the worst paths move to logic
that the read brought along or that the period exposes:

- The write forwarding put the block-transfer head logic (``u_bt.wr_ready_last``
  through the write buffer's head, the beat decode and the address compare) in front
  of 384 word registers: -190.3 ps on columns, seed 2.
- The block-transfer read of the context memories: the pair select ``bt_rd_pair``
  fans out to twelve macros and their outputs cross the die to ``u_bt.mem_data``
  (-174.9 ps, columns, seed 1; 250 ps of wire).
- The top row's word register to ``u_seq.f1_pc`` (-166.6 ps, A, seed 1), through the
  write-port collision check, which holds a bundle only in VLIW mode.
- The top row's D stage itself, word register or bundle register through the
  central-file read to the operand register (-69 to -114 ps), and the bank-conflict
  stall into the array units' clock-gate enables (``u_bt.wr_slot0`` to a local-file
  gate of row 1, -125.6 ps, A, seed 2).

The 384 word registers and their stall enable also raise utilization from 61.0 to
61.5% and the gcells over the adjusted capacity from 2.1% to 2.5% on average, and
the loop, which none of this touches, reads 40 to 60 ps worse.

Result
------

A stays the grade's floorplan: columns with the early read is no better on any
family and worse on average. The early read stays, because it is the only lever on
the context families, and the paths it brought are the next attempt's targets (run
025). Detailed routing was not run on any of these layouts.
