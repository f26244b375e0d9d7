Whole sign-off at the frozen outline
====================================

Run ``010-freeze-signoff`` is ``make signoff SIGNOFF_OUT=build/signoff_whole3
SIGNOFF_ARGS=--record`` (``-j 4``) on the tile rebuilt at 161 x 191 um with the
denser grid of run 009-bump-grid (commit 7bf7a50) and the supplies fed at the SoC's
bumps. It took about 55 minutes.

::

    FAIL  ir      drop/VDD 1.5232 % (at most 3), drop/VSS 2.4544 % (at most 3) pass;
                  the two pending rows for the old grid now cover nothing
    FAIL  drc     rule/M7.W.2: 36 of 'Max. horizontal width of M7 : 640nm'

==========================  ======================  ======================
figure                      run 008 (160 x 190 um,  run 010 (161 x 191 um,
                            whole straps)           bumps, new grid)
==========================  ======================  ======================
setup slack, SS             +26.2 ps                +47.9 ps
hold slack, FF              +12.9 ps                +13.1 ps
IR drop (worst rail)        2.67%                   2.45%
clock skew                  33 ps                   37 ps
placed cells                64,883                  64,890
DRC markers beyond stock    0                       36 (M7.W.2)
==========================  ======================  ======================

Every other check passed. The drop rows were taken out of the open items. The DRC
markers come from the grid itself: its M7 straps are 1.0 um wide, and the kit allows
at most 0.64 um on M7. The trials of run 009-bump-grid found 0.544 um straps every
4.32 um as good (0.92% and 1.59% there), so that grid is the next layout, and its
whole run the next check. The rule stays open in ``signoff/pending`` until then.
