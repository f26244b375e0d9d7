Release 1.2 from a clean clone
==============================

Run ``023-release-1.2`` builds the three levels in a clean clone of commit 9e088be
(pulled to a47dc4b before the metal-fix revision was built; nothing that the base
and the second revision read changed between the two) with an empty build
folder and the locked limits beside it, and runs each level's sign-off target with
``--record``, one whole sign-off at a time. A first attempt gave ``--record`` and
``--release`` together, which sign-off refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``); its own checks
ran to the end and passed, so the record and the release runs are separate.

The layouts
-----------

The base's synthesis is byte-equal to release 1.1's (54,948 cells after the
flow's own count, 54,966 by synthesis's), so the layout stages rebuilt release
1.1's layouts exactly. The routed and final DEFs of both earlier levels are
byte-equal to those of runs 018 and 019 (``route/route.def``,
``final/cgra_tile.def``, ``eco_route/route.def``, ``eco_final/cgra_tile.def``),
and the metal-fix revision's final DEF and plan are byte-equal to run 022's.

The base
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` took 49 minutes for
sign-off, beside the other work of the machine::

    PASS  routing      5 of 5 items passed, 2256 s
    PASS  drc          3 of 3 items passed, 2530 s
    PASS  rtl          7 of 7 items passed, 2687 s
    figures: ... setup_slack_ns=0.034375 hold_slack_ns=0.017354 ... power_mw=116.87
    SIGNOFF PASS cgra_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are run 018's, so the recorded rows did not change. Every own check
passed: layout rules (SLVT 20.3% of 65,711 cells), grid widths, spares, the clock
tree, the shift through all 16 chains, the four-state reset, and the routed
equivalence (EQUIVALENT, 1,423 compare points, 70 s).

The metal-fix revision
----------------------

``make signoff-mfix SIGNOFF_MFIX_ARGS=--record SIGNOFF_CORES=12`` rebuilt the
revision from the second revision's routed database (plan, rewiring, final stage,
GDS and views; the final DEF byte-equal to run 022's) and took 33 minutes for
sign-off, 46 with the own checks::

    PASS  frozen       14 of 14 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 1543 s
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  ir           2 of 2 items passed, 1966 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cgra_tile_mfix: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed: the except list against the plan (2 cells), the layout
rules, all 882 spares in place with 32 in use, the clock tree (equal to the second
revision's at 0.1 ps, with the 2 new sinks), the scan record (the two used flops in
chain 1 on ``clk``, 96 spare flops unused and tied low), the shift through all 16
chains, the four-state reset, the masks (M2 to M5 and V1 to V4 changed, every
other layer equal) and the routed equivalence (EQUIVALENT, 1,423 compare points,
69 s).

==============================  ==================  ==================  ==================
figure                          base                second revision     metal-fix revision
==============================  ==================  ==================  ==================
setup slack, SS                 +34.4 ps            +34.7 ps            +34.7 ps
hold slack, FF                  +17.4 ps            +17.4 ps            +17.4 ps
IR drop, worse rail             2.50%               2.50%               2.50%
stock-class DRC markers         43,683              43,600              43,604
power on the workload           116.87 mW           116.86 mW           116.86 mW
placed cells                    65,711              65,650              65,650
cells added / removed / moved   not applicable      150 / 211 / 0       0 / 0 / 0
nets rerouted                   not applicable      417                 66
==============================  ==================  ==================  ==================

The second revision's figures are those of run 019 on the same layout.

The second revision
-------------------

``make signoff-eco SIGNOFF_ECO_ARGS=--record SIGNOFF_CORES=12`` ran after the
metal-fix revision's record and took 38 minutes with its own checks::

    PASS  frozen       6 of 6 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 1943 s
    SIGNOFF PASS cgra_tile_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal run 019's, so the recorded rows did not change, and every own
check passed: the except list (211 cells), the layout rules, every spare of the
base in place, the clock tree against the base's, the shift, the reset and every
``bt_*`` budget at 578 ps.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 12`` in the same clone, after the
record runs, one at a time:

======================  ============================================  ==========
level                   verdict                                       time
======================  ============================================  ==========
``cgra_tile_mfix``      SIGNOFF PASS, 31 checks (record: 18 of 18)    31 min
``cgra_tile``           SIGNOFF PASS, 30 checks (record: 18 of 18)    32 min
``cgra_tile_eco``       SIGNOFF PASS, 31 checks (record: 18 of 18)    27 min
======================  ============================================  ==========

::

    PASS  frozen       14 of 14 items passed, 830 s
    PASS  rtl          7 of 7 items passed, 1554 s
    PASS  drc          3 of 3 items passed, 1831 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cgra_tile_mfix: 31 passed; not applicable: antenna, levels, faults

All three release runs read SIGNOFF PASS, so release 1.2 is signed off at every
level. The metal-fix revision's own draw checks 6 of the 27 windows that hold a
changed wire, and the seeded draws in run 022's record check the other 21.
