Static IR drop fed at the bumps
===============================

Run ``009-bump-feed-ir`` is ``signoff run signoff/cgra_tile.toml --only power,ir -j 4``
on a layout built outside the checkout from commit 2d23cda with the frozen outline of
161 x 191 um, and the supply fed at the SoC's power bumps (``[power] sources`` from
``scripts/power_sources.py``: 16 VDD and 12 VSS bumps, four points each on the M9
strap under the pad). It took 16.5 minutes.

::

    FAIL  ir           0 of 2 items passed, 986 s
            fail drop/VDD: 5.1027 % (at most 3), 32.1 mV at g_bank[2].u_spm.u_ram (105.009, 168.096)
            fail drop/VSS: 5.7679 % (at most 3), 36.3 mV at g_row[2].g_col[0].u_ctx.u_ram (12.18, 22.8)
    figures: power_mw=116.29

==========================  =================  ==================
figure                      whole M9 straps    bumps
                            (run 008)          (this run)
==========================  =================  ==================
drop on VDD                 2.67%              5.10%
drop on VSS                 2.59%              5.77%
median cell drop, VDD                          13.4 mV
median cell drop, VSS                          21.8 mV
==========================  =================  ==================

Sign-off feeds a net over its whole pins when it is given no sources, which on this
tile means along every M9 strap from end to end. That hid most of the drop. With
the bumps as the only feed, the median cell already sees 13 to 22 mV, so the
weakness is the spreading of current from M9 down to M5 over the whole tile, not
only the supply of the SRAMs (which hold the worst points). The VSS rail is worse
because it has 12 bumps against 16. The next step is a denser M6 to M8 mesh; the
limit stays open in ``signoff/pending`` until a whole run meets it.
