Release 1.0
===========

Run ``016-release-1.0`` is ``signoff run --release`` on each configuration, in the
clone of runs 014 and 015 (built from a clean checkout with an empty build folder),
at commit 6963ab1, whose changes after those runs are records and documents only.
The release bars add the comparison of every main figure with ``runs/signoff.csv``
and fail on any open item; the pending list is empty.

The base (``signoff/cgra_tile.toml``, ``-j 4``, 53 minutes)::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 3086 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cgra_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The second revision (``signoff/cgra_tile_eco.toml``, ``-j 4``, 46 minutes)::

    PASS  frozen       6 of 6 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 627 s
    PASS  slack        36 of 36 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 2641 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cgra_tile_eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check was not applicable in the clone, which has no locked folder beside
it; the project's own checkout compares the locked limits on every landing. The own
checks were not run again in these two runs: they passed on the same layouts in
runs 014 and 015.
