Whole sign-off passes
=====================

Run ``008-signoff-pass`` is ``make signoff SIGNOFF_ARGS=--record`` on the tile as
built at commit 6c60a4b, with the unread AXI4-Lite address bits allowed (commit
d709759). The outline was still the trial's 160 x 190 um, and sign-off fed the
supply nets over their whole M9 straps, as it does without sources. It took 54 minutes with ``-j 4`` and up to 7.2 GB in one process, and the
flow had taken the tile from placement to GDS in 4.5 minutes before it.

::

    PASS  electrical   13 of 13 items passed, 1318 s
    PASS  slack        36 of 36 items passed, 1323 s
    PASS  clocks       16 of 16 items passed, 2307 s
    PASS  drc          3 of 3 items passed, 2887 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results against the targets
---------------------------

==============================  ====================  ============================
target                          limit                 measured
==============================  ====================  ============================
setup slack at SS               0 ps                  +26.2 ps (sign-off)
hold slack at SS and FF         0 ps                  +12.9 ps (sign-off, FF)
clock skew                      80 ps                 45.2 ps at SS (own check),
                                                      33.3 ps (sign-off)
insertion delay, clk            350 ps                267.1 ps at SS
insertion delay, clk_axi        420 ps                243.4 ps at SS
clock pin slew, TT              60 ps                 44.6 ps
port registers from the mean    55.6 ps at SS         14.8 ps
SLVT share                      28%                   20.5% of 64,883 cells
static IR drop                  3%                    2.67% (VDD), 2.59% (VSS)
router and DRC violations       0                     0 (40,988 stock markers on
                                                      64 of 320 windows)
utilization (plan's measure)    58% ceiling           55.4%
throughput floor                9.6 ops/cycle         10.6 (chest, the lowest)
==============================  ====================  ============================

The own checks ran behind sign-off on the same layout and passed: floorplan
rules, pin order, keep-out and layers on the routed DEF, clock skew and
insertion, a shift through all 16 chains (357 or 358 flops each) and the
four-state reset of the final netlist.

The worst setup path is an array unit's context path, from
``g_row[2].g_col[0].u_ctx.u_ram/rd_out[23]`` to its local file, and the worst
hold path is a scan path into ``g_row[1].g_col[3]``.

What rests on estimates
-----------------------

The SRAMs have a typical Liberty view only, so every path through them and their
share of power and IR drop are estimates. The DRC deck ran on a fifth of the die's
windows. LVS traced metal and vias to the cells' pins, and the SRAMs are black
boxes. The shift mode was not searched for crossings.
