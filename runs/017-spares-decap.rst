Spares, decap and 0.544 um M6 straps: first whole sign-off
==========================================================

Run ``017-spares-decap`` is ``make signoff SIGNOFF_ARGS=--record`` (``-j 10``) on a
fresh clone of commit 9aa05c1, with an empty build folder and the locked limits
beside it. It builds the base with the spare groups, the decap fill, the 0.544 um M6
straps and the input buffers, then its views, and runs sign-off and the own checks:
35 minutes in all. It read SIGNOFF PASS and every own check passed, but hold at FF
fell below release 1.0's margin, which run 018 mends.

::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  slack        36 of 36 items passed, 560 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1507 s
    PASS  ir           2 of 2 items passed, 1526 s
    SIGNOFF PASS cgra_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ==============  ==============
figure                          run 014 (1.0)   run 017
==============================  ==============  ==============
setup slack, SS                 +12.974 ps      +34.531 ps
hold slack, FF                  +13.236 ps      +13.058 ps
IR drop, worse rail (VSS)       2.485%          2.503%
leakage, SS (sign-off)          3.42 mW         3.462 mW
power on the workload, SS       116.759 mW      116.861 mW
stock-class DRC markers         52,886          43,668
placed cells                    64,560          65,018
==============================  ==============  ==============

Before this run
---------------

The development builds of the same changes found four faults, each fixed before
9aa05c1:

- The spare groups first went onto the legal placement as FIRM cells, and
  legalisation then pushed some logic up to 100 um away (setup -62.8 ps after
  placement against +55.5 ps). Inserted between global placement and the stage's
  legalisation instead, they cost nothing (+60.0 ps).
- The flops' clock pins are of type CLOCK, not SIGNAL, so they were left open until
  the spare list's check refused them.
- With the repair after routing stopping at 0 ps, the first complete build ended at
  +4.6 ps of setup in the flow's own timing (top-row context reads into ``opb``),
  below 1.0's margin. A setup margin of 20 ps in those rounds gave +19.4 ps.
- A first whole run at 6a6b742 was stopped after three failures: sign-off's netlist
  reader refused ``spare_000_tie``, which named both the tie cell and its net (the
  net is now ``spare_000_low``), and ``electrical/port_buffers`` found
  ``s_axi_rready`` driving a NOR2 with no buffer, which the repair had left so.
  Ready inputs that drive gates now get a BUFx2 under dont_touch at placement.

Hold at FF
----------

The worst hold path is a scan link, timed in both modes because the flop's SI hold
check does not depend on ``scan_en``::

    u_xbar.r_high[2][1]$_DFF_P_/CLK  0.1375  (clkbuf_leaf_18_clk)
    u_xbar.r_high[2][1]$_DFF_P_/QN   0.1676
    u_xbar.m_high[1][0]$_DFF_P_/SI   0.1677  data arrival
    u_xbar.m_high[1][0]$_DFF_P_/CLK  0.1599  (same leaf), required 0.1546
    slack                            0.0131 (MET)

The QN output drives the next flop's SI straight, on one leaf net. No spare group or
decap lies in its way; the link keeps whatever the flop's clock-to-output gives,
because every repair stage aimed hold at 10 ps, and 1.0's +13.236 ps was of the same
kind. The fix goes in at that cause: the repair rounds after routing aim hold at 15
ps (acabe1c), and run 018 is signed off with it.

Own checks and reports on this layout
-------------------------------------

- Supply widths (``make check-grid-widths``): every segment passes, M6 now at 0.544 um.

  =====  ========  =========  ==========  ========  ======================
  layer  width um  shape      direction   segments  allowed um
  =====  ========  =========  ==========  ========  ======================
  M1     0.018     FOLLOWPIN  wrong-way   3,368     0.018 or more
  M2     0.018     FOLLOWPIN  preferred   3,368     table 0.018 to 0.378
  M3     0.034     DRCFILL    wrong-way   14,153    0.018 or more
  M5     0.12      STRIPE     preferred   283       table 0.024 to 0.984
  M6     0.544     STRIPE     preferred   44        table 0.032 to 0.544
  M7     0.544     STRIPE     preferred   74        table 0.032 to 0.544
  M8     2         STRIPE     preferred   35        0.04 to 2
  M9     2         STRIPE     preferred   16        0.04 or more
  =====  ========  =========  ==========  ========  ======================

  The M3 DRCFILL patches are the grid's short wrong-way pads at its via stacks; the
  tables list preferred-direction widths only.
- Spares (``make check-spares``): 49 groups, 882 cells, 114.3 um2, 1.35% of the
  cells and of their area; worst reach 19.3 um, 99th percentile 16.5 um; none in the
  keep-out, near a macro or over run 014's congested gcells.
- Equivalence of the routed netlist (``make equiv-final``): EQUIVALENT, 1,423 compare
  points, 37 s, with 882 spare and 78,508 fill, decap and tap cells taken off the
  copy. Sign-off's own ``rtl`` check again left 406 of 18,355 points to random
  cycles.
- Clock tree, scan shift through all 16 chains, four-state reset: pass.

The global route of this base has 2,037 gcell edges over capacity (2.15% of the
die, run 014: 1.35%), over and beside the same context-macro columns, and the
detailed route ended with no violation (``runs/cgra_tile_congestion.png``).
