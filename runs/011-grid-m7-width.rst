Grid with legal M7 straps
=========================

Run ``011-grid-m7-width`` is ``make signoff SIGNOFF_OUT=build/signoff_whole4
SIGNOFF_ARGS=--record`` (``-j 4``) on the tile rebuilt at commit 19efda0, whose grid
has M7 straps 0.544 um wide every 4.32 um in place of the 1.0 um straps that broke
M7.W.2 in run 010. The flow took 5.5 minutes to GDS (2.0 GB) and sign-off with the
own checks 57 minutes (9.2 GB in one process).

::

    PASS  ir           2 of 2 items passed, 2344 s
    FAIL  drc          3 of 4 items passed, 3203 s
            fail pending/rule/M7.W.2: nothing fails under the pending row cgra_tile:drc:rule/M7.W.2: remove the row
    SIGNOFF FAIL cgra_tile (not signed off): 27 passed; failed: drc

The deck finds nothing beyond the rules that stock blocks break too, so the only
item left is the open-items row of run 010, which now covers nothing. Without it
the run reads SIGNOFF PASS.

==========================  =====================  =====================
figure                      run 010 (1.0 um M7)    this run (0.544 um M7)
==========================  =====================  =====================
setup slack, SS             +47.9 ps               +29.7 ps
hold slack, FF              +13.1 ps               +13.3 ps
IR drop, VDD                1.52%                  1.38% (8.7 mV)
IR drop, VSS                2.45%                  2.29% (14.4 mV)
DRC markers beyond stock    36 (M7.W.2)            0
global route over 100%      2.5% of the die        1.9% of the die
clock skew, SS (own check)  44.1 ps                34.5 ps
insertion, SS (own check)   272.6 ps (clk)         259.0 ps (clk),
                                                   245.2 ps (clk_axi)
SLVT share                  23.1%                  18.6% of 64,568 cells
utilization (plan's)        54.7%                  53.9%
power on the workload       117.3 mW               116.6 mW
==========================  =====================  =====================

The own checks passed on this layout: floorplan rules, pin order, keep-out and
layers, clock skew and insertion, the shift through all 16 chains and the
four-state reset.

The worst setup path is again an array unit's context path
(``g_row[2].g_col[1].u_ctx.u_ram/rd_out[24]`` to its local file). The deck also
reports 90,706 markers in rules that stock blocks break too (40,988 in run 008),
which sign-off does not judge. Paths through the
SRAMs and their share of power and drop rest on typical-only views, as before.
