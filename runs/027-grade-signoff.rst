1 GHz grade: detailed route, clock ECO and sign-off
====================================================

Run 026's seed 1 (-83.7 ps, TNS -8.6 ns at global route) went on to detailed
routing in the grade's build folder, from the same stage databases (commit 390ff58,
``PNR_THREADS=4`` through global route and 8 from the route on, as ``flow/grade.mk``
now pins them). The released levels were built again in a clean clone beside it.

Route
-----

The router finished with 0 violations and the repair on extracted wires took the
grade from -47.7 ps to +15.0 ps in two rounds (the third was undone)::

    [INFO RCX-0910] Routed: setup slack -47.662, total -2929.393, hold slack 9.683
    [INFO RCX-0911] Round 1 kept: setup slack 4.072, total 0.000, hold slack 14.492
    [INFO RCX-0911] Round 2 kept: setup slack 14.991, total 0.000, hold slack 17.455

Global route had read the same placement 84 ps short. Its estimate of the long
central-file and bypass wires is pessimistic at this density, and the repair on
extracted wires could upsize and move to SLVT the cells of the D stage and the
branch, which the global-route repair had left.

``make grade-family-paths LOOP_STAGE=final`` (SS, the final stage's SPEF), on the
first route and after the clock ECO below:

==============  =============  ============  ================  =====================
family          first route    after ECO     cell / wire (ps)  stages by flavour,
                (ps)           (ps)          after ECO         after ECO
==============  =============  ============  ================  =====================
loop            +29.0          +18.2         871 / 20          LVT 8, RVT 4, SLVT 5
multiply E      +31.3          +21.7         868 / 17          LVT 5, RVT 7, SLVT 4
multiply E2     +32.5          +33.7         860 / 24          LVT 2, SLVT 25
context, top    +21.3          +13.4         812 / 103         LVT 5, SLVT 16
context, array  +29.9          +29.8         858 / 24          LVT 9, RVT 1, SLVT 9
port in         +37.8          +57.6         807 / 11          LVT 3, SLVT 5
port out        +131.2         +114.5        299 / 11          LVT 1, RVT 1
worst           +15.2          +12.0         851 / 28          LVT 2, SLVT 26
==============  =============  ============  ================  =====================

On the first route the worst path ran from slot 0's W register into a local-file
register of row 1 through the unit's operand select and ALU. The flow's own
timing reads about 19 ps below sign-off's on these layouts.

First sign-off: the clock slew at the typical corner
----------------------------------------------------

``make signoff-1ghz SIGNOFF_ARGS=--record`` (51 minutes with the own checks) passed
28 checks and failed one::

    FAIL  clocks       14 of 16 items passed, 2502 s
            fail slew/func/TT: 87.53 ps (at most 60), u_crf.g_reg[0].q[20]$_DFF_P_/CLK; 5 of 6810 pins over
    SIGNOFF FAIL cgra_tile_1ghz (not signed off): 28 passed; failed: clocks

Setup was +34.1 ps at SS and hold +16.7 ps at FF, DRC had no marker outside the
stock classes, and every own check passed. The failing leaf drives 13 flops of
the central file's register 0, spread over 40 by 37 um, with 37.5 fF of wire. The
tree builder aims at 60 ps with its own estimates at SS, and only the typical corner
went over.

Clock ECO
---------

``flow/clock_eco.tcl`` is a stage between the route and the final stage. It
extracts the routed database, reads every register clock pin's slew at the typical
corner, and splits each leaf with a pin over 55 ps: the sinks are cut in two along
the longer side of their box, and the far half gets a copy of the leaf buffer, fed
from the leaf buffer's input and legalised with every other cell locked. Only the
touched nets are routed again, and the stage fails if a sink is still over::

    clock ECO: 4 leaves with sinks over 55 ps at the typical corner
    clock ECO: clknet_leaf_8_clk, 15 sinks, 8 to clkbuf_eco_0
    clock ECO: clknet_leaf_1__007708_, 13 sinks, 7 to clkbuf_eco_1
    clock ECO: clknet_leaf_2__007739_, 9 sinks, 5 to clkbuf_eco_2
    clock ECO: clknet_leaf_2__007714_, 10 sinks, 5 to clkbuf_eco_3
    router violations: 0
    clock ECO: 0 leaves left with sinks over 55 ps

The margin of 5 ps covers the stage's extraction, which read the failing pin at
84.8 ps against sign-off's 87.5 ps. ``make grade-clock-eco-bad`` runs the stage
without splitting and must stop on the late sinks. In-session extraction alone read
the pin at 8.6 ps, so the stage reads its slews from a SPEF that it writes and
reads back, as the final stage does.

Second sign-off
---------------

``make signoff-1ghz SIGNOFF_ARGS=--record`` on the layout with the clock ECO (55
minutes with the own checks) read SIGNOFF PASS with 29 checks::

    PASS  slack        36 of 36 items passed, 1045 s
    PASS  clocks       16 of 16 items passed, 2486 s
    PASS  ir           2 of 2 items passed, 2749 s
    PASS  drc          3 of 3 items passed, 3006 s
            note: 59676 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS cgra_tile_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed: layout rules (utilization 60.4% against the grade's
ceiling of 62%, SLVT 22.3% of 71,879 cells, 0 cells or shapes in the keep-out, pins
on their edges), grid widths, spares (864 cells, 1.20%, every logic cell within
18.7 um), the clock tree, the shift through all 16 chains, the four-state reset,
and the routed netlist's equivalence with the grade's RTL (43 s).

=============================  =====================  =====================
figure                         first sign-off         after the clock ECO
=============================  =====================  =====================
setup, SS                      +34.1 ps               +22.8 ps
hold, FF                       +16.7 ps               +5.3 ps
clock slew, worst pin          87.53 ps (TT)          49.42 ps
clock skew, SS (own check)     44.2 ps                45.5 ps
insertion, ``clk`` / ``axi``   281.6 / 256.0 ps       282.9 / 256.0 ps
IR drop, worse rail            2.85%                  2.85%
power on the workload, SS      132.0 mW               132.0 mW
placed cells                   71,875                 71,879
=============================  =====================  =====================

The split leaves moved the flops of each half by a few ps against their
neighbours, and hold lost 11 ps, at a scan link between two operand registers of
slot 1 in the flow's own timing. It still passes with 5.3 ps at FF after the 8 ps
uncertainty. The grade's IR drop, with the macro power scaled to 1 GHz, is 2.85%
(17.9 mV). Sign-off's ``ir`` could not judge the grid from the floorplan on: on a
placed DEF of the grade (``--only ir -D layout=...place.def``) it stopped with
"extraction found no routed net". The same check on the second revision's routed
layout, whose grid is the grade's, with the grade's macro power, read 2.77% before
the grade was routed, so M8 and M9 were left as they are.

Released levels
---------------

A clean clone of commit 178ebc2 with an empty build folder ran ``make
check-released`` (8 threads, 15 minutes 53 seconds): synthesis of the base and the
metal-fix setting, and the whole flows of the base, the second revision and the
metal fix. All eight files equal run 023's sums in ``runs/release-1.2.sha256``::

    build/cgra_tile/synth/cgra_tile.v: OK
    build/cgra_tile_mfix/synth/cgra_tile.v: OK
    build/cgra_tile/route/route.def: OK
    build/cgra_tile/final/cgra_tile.def: OK
    build/cgra_tile_eco/eco_route/route.def: OK
    build/cgra_tile_eco/eco_final/cgra_tile.def: OK
    build/cgra_tile_mfix/mfix_route/route.def: OK
    build/cgra_tile_mfix/mfix_final/cgra_tile.def: OK

Their sign-off was not run again: their layouts are run 023's byte for byte, where
each read SIGNOFF PASS with ``--record`` and ``--release``.

Release run
-----------

With the record committed, ``signoff run signoff/cgra_tile_1ghz.toml --release``
(-j 8, 37 minutes) read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cgra_tile_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The grade from a clean clone
----------------------------

The same clean clone, at commit 9d8bfbf, built the grade from its RTL to the final
stage with an empty grade folder (``make grade-final``, 17 minutes 36 seconds). Every stage's
DEF equals the one signed off above: synthesis, floorplan, global placement,
placement, global route, route, clock ECO and the final DEF (sha256 fcd68181...
for the last two). Sign-off was not run on the clone's copy.
