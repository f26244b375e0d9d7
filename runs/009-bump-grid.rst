A grid for the bump feed
========================

Run ``009-bump-grid`` answers the open IR drop items. Once sign-off fed the supply
nets at the SoC's bumps instead of over whole M9 straps, the grid of run 008 at the
frozen outline of 161 x 191 um dropped 5.10% on VDD and 5.77% on VSS, against 3%.

Cause
-----

Each rail is fed at 16 (VDD) or 12 (VSS) bumps, over every second M9 strap and
50 um apart along it. The current then spreads sideways on M9 and M8 and comes
down through M7 and M6, whose straps were narrow and sparse (M7 0.544 um every
17.28 um, M6 0.288 um every 8.64 um, M8 and M9 1.6 um every 21.6 um). The drop was
spread over the whole tile, not only around the macros.

Trials
------

Each grid was laid again on the same 161 x 191 um placement and solved with the
layout tool's own drop analysis, at the same bump points and an activity of 0.2,
which gives 80 mW against sign-off's 117 mW. The figures are for comparison.

==============================================  ========  ========
grid change from run 008                        VDD       VSS
==============================================  ========  ========
none                                            2.88%     3.99%
M6 0.576 um wide                                2.49%     3.63%
M7 every 8.64 um                                2.16%     3.16%
both                                            1.97%     2.94%
both, M8 2 um every 10.8 um, M9 2 um            1.07%     1.98%
the same, M7 1.0 um wide                        0.97%     1.69%
the same, M7 0.544 um every 4.32 um             0.92%     1.59%
the same, M6 every 4.32 um                      0.95%     1.69%
==============================================  ========  ========

M5 was no help, and M8 and M9 take no wider straps than 2 um. The kept grid is
the one with M7 1.0 um wide every 8.64 um: it takes about a quarter of the M7
tracks and a seventh of the M6 ones, where denser straps would take up to a third.
M9 keeps its 21.6 um pitch, on which the bumps are modelled.

Result
------

The whole tile was built again at the frozen outline (5.1 minutes to GDS, 2.1 GB)
with the new grid. Global route then had 2.5% of the die over 100% of its tracks,
detailed routing closed with no violation, and the flow read +36.6 ps of setup
and +13.2 ps of hold on extracted wires. The sign-off figures are in run 010.
