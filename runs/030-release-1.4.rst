Release 1.4: every level's sign-off from one clean checkout
============================================================

A clean clone of commit 39329f6 with an empty build folder (``build`` a link to a
new folder) ran, one sign-off at a time with 12 cores: ``make signoff-r1``, ``make
signoff-1ghz``, ``make signoff``, ``make signoff-eco`` and ``make signoff-mfix``,
each with ``--record`` and every own check, then ``make check-released``, then
``signoff run --release`` on each level as time allowed. The one-row level's
release run came straight after its record run. Every make target built its level
from the RTL, since the build folder started empty.

The clone did not lie beside the folder that holds the locked limits, so sign-off
read ``lock`` as not applicable there. ``signoff run --only lock`` on each of the
five configurations in the working tree, at the same commit, read PASS, and CI
compares the lock on every landing.

Results
-------

==================  =============================================  =====================  =======
level               ``make signoff-*`` with ``--record``           ``--release``          minutes
==================  =============================================  =====================  =======
``cgra_tile_r1``    SIGNOFF PASS, 28 checks; every own check       SIGNOFF PASS, 29       38, 20
                                                                   checks; record 18 of
                                                                   18
``cgra_tile_1ghz``  SIGNOFF PASS, 28 checks; every own check       not run                45
``cgra_tile``       SIGNOFF PASS, 28 checks; every own check       not run                36
``cgra_tile_eco``   SIGNOFF PASS, 29 checks; every own check       SIGNOFF PASS, 30       30, 26
                                                                   checks; record 18 of
                                                                   18
``cgra_tile_mfix``  SIGNOFF PASS, 29 checks; every own check       not run                34
==================  =============================================  =====================  =======

The one-row level's record run took 38 minutes because CI ran beside it for its
first 30; its routed DEF equals run 029's (sha256 0c4ace09...), so its figures are
run 029's: setup +27.4 ps SS, hold +17.5 ps FF, 95.0 mW, IR 2.31%, 0 DRC violations
beyond 42,793 stock-class markers, ``FIGURE ops_per_cycle`` 6.503, coverage 100% of
lines and branches, mutants 30 of 30 and 20 of 20, and the routed netlist proved
equal to the RTL (1,191 compare points, 26 s).

Every record run wrote figures equal to those already in ``runs/signoff.csv``
(the four released levels' rows are unchanged in the file). The own checks passed
on every level: floorplan and keep-out, supply widths, spares, skew and insertion
delay, scan shift through all 16 chains, the four-state reset, and the routed
netlist proved equal to the level's RTL (the base and the second revision 1,423
compare points in 36 s, the metal fix 1,423 in 43 s, the grade 1,423 in 40 s). The
grade's clock ECO stage read setup 15.2 to 12.0 ps at SS and hold 17.7 to 6.6 ps at
FF, above its floors of 0 and 4 ps.

``make check-released`` (71 s, every level already built) found all twelve files
equal to run 023's and run 027's sums::

    build/cgra_tile/route/route.def: OK
    build/cgra_tile_eco/eco_final/cgra_tile.def: OK
    build/cgra_tile_mfix/mfix_final/cgra_tile.def: OK
    build/cgra_tile_1ghz/final/cgra_tile.def: OK

and the one-row level's synthesis and DEFs equal the working tree's of run 029,
whose sums now stand in ``runs/release-1.4.sha256``.

Not run
-------

Each sign-off took 30 to 45 minutes with 12 cores, so ten runs did not fit in the
session with the level's work before them. ``signoff run --release`` was
not run on the base, the metal-fix revision and the grade; the base's was started
after the second revision's and stopped with the session. Their record runs above
passed on the same checkout, and the grade's release run of run 027 passed on the
same layout.

CI in a clean clone of 81efadd passed all 22 steps in 36 minutes 36 seconds, with
the one-row level's record run sharing the machine; its time on an idle machine
was not measured.
