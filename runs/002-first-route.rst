First route: a bank facing the keep-out
=======================================

Run ``002-first-route`` took the placed tile through the new clock tree, global
route and detailed route for the first time (flow before commit 6a87cf6, 8 threads).
Detailed routing stopped at 152 violations and did not converge:

::

    [WARNING DRT-9934] 72 pins can be entered only through a routing blockage or too near one (first: g_bank\[3\].u_spm.u_ram/ce_in).
    [WARNING DRT-9910] 152 violations are left after 7 rounds; this layout does not close.
    violation type: Short
        srcs: net:_052307_ obstruction:
        bbox = (135.9480, 165.8100) - (136.0670, 165.8160) on Layer M4

Cause
-----

148 of the violations were shorts with the keep-out's M1 to M5 obstruction at
x = 135.95 um, on nets of ``g_bank[3]``. The north tier placed the banks in
back-to-back pairs, and the last bank was mirrored (MY), so its pin edge stood
flush against the keep-out. Its pins above y = 165.8 um could only be reached
through the obstruction. The other four violations were spacing faults between
M5 pins on the north and south edges and the M5 supply straps.

Fix
---

``flow/macros.py`` now turns the last two banks both to face west, and shares the
free width of the tier among three channels of 6.6 um instead of two of 7.8 um.
``flow/pins.py`` now places pins after the power grid and moves a pin to the
nearest track that keeps 72 nm from every strap of its layer.

==========================  ===============  ==============================
figure                      this run         after the fix (run 007)
==========================  ===============  ==============================
router violations           152              0
shorts with the keep-out    148              0
pin to strap spacing        4                0
global route, WNS at SS     +0.8 ps          +5.6 ps
==========================  ===============  ==============================

With only the bank turned, one pin to strap violation was left (``scan_in[3]``
against VSS on M5 at the south edge). Timing was taken from global-route estimates
only, and sign-off was not run on this layout.
