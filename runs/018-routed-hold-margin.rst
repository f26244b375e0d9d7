Hold margin after routing: the base's sign-off of release 1.1
=============================================================

Run ``018-routed-hold-margin`` is the base's sign-off of record for release 1.1:
``make signoff SIGNOFF_ARGS=--record`` (``-j 12``) on a fresh clone of commit
8daeb01 with an empty build folder and the locked limits beside it, 43 minutes from
synthesis to the last own check. It differs from run 017 only in the repair after
routing, which now aims hold at 15 ps (``ROUTE_HOLD_MARGIN``) in every round.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 617 s
    PASS  gatesim      24 of 24 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1868 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS cgra_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================  ==============  ==============  ==============
figure                             run 014 (1.0)   run 017         run 018
=================================  ==============  ==============  ==============
setup slack, SS                    +12.974 ps      +34.531 ps      +34.375 ps
hold slack, FF                     +13.236 ps      +13.058 ps      +17.354 ps
IR drop, VDD / VSS                 1.54% / 2.485%  2.503% (VSS)    1.550% / 2.503%
leakage, SS (sign-off)             3.42 mW         3.462 mW        3.464 mW
power on the workload, SS          116.759 mW      116.861 mW      116.873 mW
stock-class DRC markers            52,886          43,668          43,683
placed cells                       64,560          65,018          65,711
cell area                          8,358 um2       8,478 um2       8,530 um2
=================================  ==============  ==============  ==============

The hold rounds added 693 cells against run 017 and cost 0.16 ps of setup. The worst
hold path is now 4.1 ps above release 1.0's, and setup keeps 21 ps more than 1.0's.
The IR drop rose by 0.02 points on VSS with the narrower M6 straps (run 014:
2.485%), within the 3% limit.

Own checks on the same layout, all passing:

=====================================  ===============================================
check                                  result
=====================================  ===============================================
floorplan and layers (check-layout)    utilization 54.9% routed, SLVT 20.3% of 65,711
                                       cells, pins north 166, west 112, south 33
supply widths (check-grid-widths)      every layer within its table, M6 at 0.544 um
spares (check-spares)                  882 cells in 49 groups, 1.34%; reach 19.33 um
                                       worst, 16.53 um at the 99th percentile
clock tree (check-clock-tree), SS      clk skew 36.4 ps, latest 268.0 ps; clk_axi
                                       3.7 ps, latest 245.1 ps
scan shift, four-state reset           all 16 chains pass; every control output known
routed equivalence (equiv-final)       EQUIVALENT, 1,423 compare points, 51 s
=====================================  ===============================================

Sign-off's ``rtl`` check again left 406 of 18,355 compare points to 20,000 random
cycles, and its power figures at SS were 106.10 mW of stated macro power, 1.66 mW in
the clock network, 3.31 mW in registers and 5.80 mW in combinational logic, with
3.46 mW of leakage among them. The decap fill of this layout (``make decap-report``
on the same DEF) holds 36,991 cells, 85.8 pF between the rails at SS and 0.44 uW of
leakage, which no Liberty figure includes.

The global route of this layout ends with 2,037 entries over capacity after repair,
on 2,023 distinct gcells (2.15% of the die, against 1.35% in run 014). Read against run 014's over-capacity
gcells (``flow/spare_avoid.tsv``), 897 of them were over capacity then too, and
1,003 of the other 1,126 lie within 3 um of one. Only 14 lie within 2 um of a spare
group. The hot spots over and beside the context macros of columns 1 and 2 grew
wider rather than moved, and no spare group stands in them. No run isolated the
cause further, and the detailed route ends with no violation.
