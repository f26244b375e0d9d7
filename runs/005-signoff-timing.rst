Sign-off timing on the first routed layout
==========================================

Run ``005-signoff-timing`` is ``signoff run signoff/cgra_tile.toml --only timing
--out build/signoff_timing -j 4`` on the layout of run 004. It took 24.5 minutes,
with up to 2.4 GB in each of its sessions.

::

    FAIL  electrical   10 of 13 items passed, 792 s
            fail slew/func/SS: 17 pins over; worst g_row[1].g_col[0].u_fu.u_out_gate.u_icg/SE 0.3977 ns (at most 0.32), rebuffer392/A 0.3615 ns (at most 0.32)
            fail slew/shift/SS: 17 pins over; ...
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[8], scan_out[9]
    PASS  parasitics   3 of 3 items passed, 795 s
    PASS  slack        36 of 36 items passed, 796 s
    PASS  corners      11 of 11 items passed, 797 s
    PASS  exceptions   3 of 3 items passed, 1467 s
    PASS  clocks       16 of 16 items passed, 1468 s
    PASS  constrained  19 of 19 items passed, 1468 s
    PASS  sdc          20 of 20 items passed, 1468 s

======================  ================  ================
figure                  flow (run 004)    sign-off
======================  ================  ================
setup slack, SS         +35.3 ps          +45.5 ps
hold slack, FF          +13.1 ps          +12.9 ps
clock latency           259 ps (SS)       236 ps
clock skew              35 ps (SS)        24 ps
port skew                                 9.6 ps
clock pin slew                            51.5 ps (bar 60)
======================  ================  ================

Causes and fixes
----------------

The slew faults are all on the ``scan_en`` tree, at the test enables of the clock
gates. ``scan_en`` is held by case analysis in both modes, so only the placement
stage repaired it (with ``repair_design -case_ports``), and the later hold buffers
and routing loaded it past the limit. The global route and routed repairs now call
``repair_design -case_ports`` too, with a slew margin of 10%.

The last flop of a chain drives its ``scan_out`` pin and functional logic from one
net. ``buffer_ports -outputs`` in the placement stage now gives every output a
buffer of its own.

Only the timing group ran here. The layout checks, DRC, LVS, power and the
function group were left for the whole run.
