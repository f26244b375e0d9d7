One-row level: outline and floorplan at global route
=====================================================

The one-row level was synthesized at ``ARRAY_ROWS = 1`` (commit 3b12476, 44,380
cells, 14 of them SRAMs) and its outline set from 46% (``make r1-check-outline``,
160 x 161.5 um, 46.0%; specification, The one-row derivative). Each floorplan idea
was then taken through global route over three placement seeds (``make r1-grt``,
``PNR_THREADS=4``, one build folder each) and judged by ``make r1-grt-judge``: the
worst path of each family at the slow corner on the routes' wires, the gcells over
capacity after the repair, and the placed box of the central file's registers
(``scripts/unit_box.py``).

Figures
-------

=================  ====  =======  =======  =====  ======  =======  =====  ==========
variant            seed  setup    TNS      over   loop    ctx top  ctx    file
                         (ps)     (ps)                             array  centroid
=================  ====  =======  =======  =====  ======  =======  =====  ==========
foot               1     -65.1    -2,060   1.51%  +5.2    -65.1    +19.9  40, 39
foot               2     -61.6    -2,851   1.24%  +16.2   -48.1    +21.7  38, 39
foot               3     failed
foot, box north    1     -124.1   -11,383  6.78%  -68.0   -124.1   -39.8  100, 103
head               1     +5.3     0        1.67%  +12.8   +5.3     +13.8  33, 44
head               2     +7.1     0        0.52%  +28.7   +15.4    +7.1   33, 45
head               3     -34.7    -831     1.94%  -11.4   -32.4    -34.7  105, 27
middle             1     +7.8     0        1.48%  +17.3   +9.5     +7.8   35, 44
middle             2     +5.9     0        1.63%  +10.5   +12.6    +9.6   32, 44
middle             3     -315.4   -15,598  2.01%  -97.0   -117.4   -50.1  107, 26
head, box west     1     -129.0   -558     1.03%  +4.7    -21.3    +6.0   32, 46
head, box west     2     -31.7    -59      1.54%  +2.0    -31.8    +6.8   32, 46
head, box west     3     -28.5    -208     1.66%  +42.9   -17.3    +13.7  32, 46
middle, box west   1     -60.1             1.94%  +11.9   -60.1    +23.4  32, 46
middle, box west   2     -43.5             1.97%  +29.1   -43.5    +23.4  32, 46
middle, box west   3     -41.5             2.03%  +22.4   -41.5    +9.9   32, 46
middle, box band   3     failed
=================  ====  =======  =======  =====  ======  =======  =====  ==========

Foot, middle and head say where the top-row context macros stand in their tier.
The global route of the foot's seed 3 failed (GRT-0232: 12% of the die asked for
more than detailed routing can fill, up to 148% near x 82, y 54 um), and that of the
middle's seed 3 with a box in the band between the tiers with GRT-0116.
Setup is the worst path of ``make family-paths LOOP_STAGE=grt``, over is the share of
the die's gcells over capacity after the repair, and ctx top and ctx array are the
top-row and array-row context reads; the file centroid is that of the central
file's registers (um). Boxes for those registers: north, x 80 to 125 and y 93 to
113 um, under the banks; west, x 21.5 to 44 and y 28 to 63 um; band, x 60 to 126
and y 46 to 57.7 um, between the tiers.

Every family's worst path (ps) with the macros at the head of the tier, and for the
chosen seed again with its spare list:

===================  =====  =====  =====  =======  =====  =======  ======  =======
seed                 loop   mul E  mul    ctx top  ctx    closure  port    port
                                   E2              array           in      out
===================  =====  =====  =====  =======  =====  =======  ======  =======
1                    +12.8  +10.9  +43.0  +5.3     +13.8  +143.0   +45.3   +220.6
2                    +28.7  +23.8  +74.2  +15.4    +7.1   +155.3   +49.3   +172.5
3                    -11.4  +11.8  +59.1  -32.4    -34.7  +134.5   +42.0   +152.5
2, own spare list    +11.7  +14.3  +34.4  +14.9    +8.2   +149.8   +62.1   +161.3
===================  =====  =====  =====  =======  =====  =======  ======  =======

Diagnosis
---------

At the foot of the tier (the released macro script) the top-row macros stand on the
row-1 tier and the free band of the top tier lies under the banks. The central file
went west under the instruction macros in two seeds, and the top row's context read
(context macro, register address, file read, operand register) crossed the die
twice; the third seed piled the file and the slots round T1's macro and did not
route. Boxing the file in the band under the banks, nearer the slots on paper, took
the rows that the slots' operand registers need and was worse everywhere.

With the macros at the head of the tier, the free band lies between the two macro
tiers, where the file, the slots' operand registers and row 1 meet. The top row's
context read gained 50 to 80 ps and the TNS went to 0 in two seeds of three. In the
third seed, under either alignment, placement put the file in the south-east
quarter, as in the grade, and that seed lost 40 ps (head) or 320 ps (middle). A box
for the file's registers where the good seeds had put them pulled the file there in
every seed, but packed 1,024 registers into 790 um2 while their read logic spread
round it, and the file's own read paths (``u_crf.g_reg`` to ``g_top[0].opb``,
134 um) took over: -28 to -129 ps. The box was dropped.

Decision
--------

The level takes the macros at the head of the tier (``TOP_ROW_ALIGN = top`` in
``flow/r1.mk``), no file box, and seed 2, which had the best slack and a third of
the overflow of the others. Its spare-avoidance list (``flow/spare_avoid_r1.tsv``,
393 gcells) is that seed's own congestion report. With the list, the same seed read
+8.2 ps at global route, TNS 0, 0.54% of gcells over capacity, with the central
file's registers at x 1.4 to 77.5 and y 19.4 to 73.2 um (middle 80%: x 6.3 to 69.4,
y 24.3 to 68.6 um): west of column 0, between the row-1 tier and the instruction
macros, beside slot 0 (x 69 to 103, y 61 to 98 um) and 40 to 90 um west of slots 1
to 3.

One more layout of the released script was routed (seed 2 at the foot, -61.6 ps at
global route): 0 router violations, and the repair on extracted wires took it from
-16.2 to +22.2 ps. Global route reads this level about 40 to 80 ps short of the
routed result, as it did the grade.
