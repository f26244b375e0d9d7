First whole sign-off
====================

Run ``007-first-signoff`` built the tile at commit 6a87cf6 from placement to GDS in
4.5 minutes (8 threads, 2.0 GB at most) and ran ``make signoff`` on it, which took
55 minutes with ``-j 4`` and up to 6.9 GB in one process.

Layout
------

===================================  =====================================
figure                               value
===================================  =====================================
setup slack, SS, extracted           +14.3 ps (flow), +45.5 ps in run 005
hold slack, SS and FF, extracted     +13.7 ps (flow)
router violations                    0
global route                         1.1% of the die over 100% of tracks,
                                     none over the real capacity
cell area                            18,456 um2 (utilization 55.5%)
SLVT share                           12.7% of 64,702 cells
clock skew and insertion, SS         42.6 ps and 266.3 ps (clk),
                                     5.3 ps and 243.5 ps (clk_axi)
===================================  =====================================

Sign-off
--------

::

    FAIL  structure    5 of 6 items passed, 97 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  electrical   11 of 13 items passed, 1312 s
            fail slew/func/SS: 23 pins over; worst load_slew17314/A 0.3827 ns (at most 0.32), u_clk_rst.u_axi_gate.u_icg/SE 0.3784 ns (at most 0.32)
    FAIL  mutants      2 of 3 items passed, 2972 s
            fail pending/*: nothing fails under the pending row cgra_tile:mutants: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cgra_tile: run once with --record, and commit it
    SIGNOFF FAIL cgra_tile (not signed off): 25 passed; failed: mutants, structure, electrical, record

Every other check passed, among them slack (setup +45.5 ps at SS, hold +12.9 ps
at FF), clocks (port skew 14.8 ps against 55.6 ps, clock pin slew 44.9 ps at TT),
routing, lvs, drc (no marker beyond the 39,186 that stock blocks also show, on 64
of 320 windows), power (116.4 mW on the workload at SS) and ir (2.67% on VDD and
2.59% on VSS, against 3%).

Causes and fixes
----------------

The two low bits of both AXI4-Lite addresses are read by nothing, as the interface
specifies for word-aligned registers. They are listed under ``[[allow]]`` with that
reason.

The slew faults are on the ``scan_en`` tree again, now behind a weak repair
inverter that drove 22 test enables over 150 um. The flow's repair never saw them,
because ``scan_en`` is constant under case analysis in both modes and the timer
then computes no slew on its nets. The global route stage and the last routed
round now lift that case analysis for the electrical repair. Timed with
``scan_en`` switching, the rebuilt layout has no slew over the limit.

The mutants row had already been taken out of the open items while this run was
going, and ``runs/signoff.csv`` gets its row from the next whole run with
``--record``.

The own checks (``check-layout``, ``check-clock-tree``, ``check-scan`` and
``check-reset``) ran after sign-off on the rebuilt layout of commit 6c60a4b and all
passed: see run 008.
