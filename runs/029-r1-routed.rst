One-row level: routed layout and sign-off in the working tree
=============================================================

Run 028's choice (seed 2, top-row context macros at the head of their tier, the
level's own spare list) was taken through global route again, routed and finished
(``make r1-final``, commit a5f14c2, 4 threads through global route and 8 for the
router). Sign-off then ran on it in the working tree without the function checks,
which ran separately, and the own checks and their bad inputs ran on the same
layout.

Layout
------

Global route read +8.2 ps (``make r1-grt-judge``) with 0.54% of gcells over
capacity. The router finished with 0 violations. The repair on extracted wires took
setup from +9.0 to +21.2 ps and hold from +2.7 to +17.6 ps in one round::

    [INFO RCX-0910] Routed: setup slack 8.990, total 0.000, hold slack 2.749, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 21.231, total 0.000, hold slack 17.631, pins at or over limits 0.
    router violations: 0

The central file's registers lie at x 1.4 to 77.5 and y 19.4 to 73.2 um (middle
80%: x 6.3 to 69.4, y 24.3 to 68.6 um), west of column 0 between the row-1 tier and
the instruction macros; slot 0's at x 69 to 103, y 61 to 98 um, slots 1 to 3 east of
x 104 um (``scripts/unit_box.py`` on the final DEF). The picture is
``runs/cgra_tile_r1_units.png``.

The worst path of each family at SS on the extracted layout (``make r1-family-paths
LOOP_STAGE=final``)::

    loop           +38.0       983 / 21          89         g_top[0].opb[1]                 g_top[3].opa[1]
    multiply_e     +22.8       1003 / 7          22         g_top[3].e_mul_sel[0]           g_top[3].u_mul.high_product[17]
    multiply_e2    +54.1       955 / 20          146        g_top[1].u_mul.high_product[0]  u_seq.f1_pc[4]
    context_top    +20.9       952 / 71          38         g_top[3].u_ctx.u_ram            g_top[3].opb[0]
    context_array  +21.2       1004 / 19         20         g_row[1].g_col[3].u_ctx.u_ram   g_row[1].g_col[3].g_local[0].q[7]
    closure        +145.4      843 / 37          157        g_row[1].g_col[0].out[11]       g_top[2].opb[11]
    port_in        +58.2       953 / 4           31         bt_rd_rsp_ready                 u_bt.queue_count[1]

Sign-off
--------

``signoff run signoff/cgra_tile_r1.toml`` with every check but the function
checks, the lock, ``levels``, ``goals``, ``faults`` and ``record`` (-j 8, 27 minutes
on a loaded machine) passed all 22 that it ran; ``antenna`` is not applicable::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=44366 die_area_um2=25840 core_area_um2=25825 cell_area_um2=7004.1
             power_mw=94.992 setup_slack_ns=0.027414 hold_slack_ns=0.017518

IR drop is 2.31% (14.6 mV) on the worse rail with 12 VDD and 12 VSS bumps, DRC finds
nothing beyond 42,793 stock-class markers, and the power on the workload is 95.0 mW,
85.9 mW of it the SRAMs with the stated figures.

Sign-off's design, bench and coverage (folder ``so_3`` of the bench's development)
passed 14, 15 and 3 items with ``FIGURE ops_per_cycle`` 6.503, 100% of lines and
branches; ``mutants`` caught 30 of 30 and 20 of 20.

Own checks
----------

``make r1-own-checks`` passed: utilization 53.9% of 13,295 um2 (ceiling 58%), SLVT
11.1% of 52,829 cells, keep-out empty, every pin on its edge and in order, supply
widths on every layer, 40 spare groups of 720 cells (93.3 um2) with every logic
cell within 19.4 um of one, skew 30.5 ps and insertion 252.1 ps on ``clk`` and
4.9 ps and 234.9 ps on ``clk_axi`` (SS), all 16 chains (316 and 317 flops) shifted,
every control output known after reset, and the routed netlist proved equal to the
level's RTL (1,191 compare points, 60 s). ``make r1-bad-checks`` refused every bad
input; the deep local-file swap ended undecided after 883 s, which the target
accepts as refused.

Not run here
------------

The whole sign-off with ``--record``, ``gatesim``, ``levels``, ``goals`` and
``faults``, and the release run, belong to the clean checkout (run 030).
