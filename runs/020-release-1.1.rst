Release 1.1
===========

Run ``020-release-1.1`` is ``signoff run --release`` on each configuration in the
clone of runs 018 and 019 (commit 8daeb01, built from a clean checkout with an empty
build folder and the locked limits beside it). The release bars add the comparison
of every main figure with ``runs/signoff.csv`` and fail on any open item; the
pending list is empty.

The base (``signoff/cgra_tile.toml``, ``-j 14``, 30 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  slack        36 of 36 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cgra_tile: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal run 018's: setup +34.375 ps at SS, hold +17.354 ps at FF, 2.503%
on VSS, 43,683 stock-class markers.

The second revision (``signoff/cgra_tile_eco.toml``, ``-j 8``, 33 minutes) was run
again to its end after the first attempt was stopped unfinished::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 582 s
    PASS  slack        36 of 36 items passed, 604 s
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cgra_tile_eco: 31 passed; not applicable: antenna, levels, faults

Its figures equal run 019's: setup +34.657 ps at SS, hold +17.354 ps at FF, 43,600
stock-class markers in its own draw of 68 windows.

The own checks were not run again in these runs: they passed on the same layouts in
runs 018 and 019.
