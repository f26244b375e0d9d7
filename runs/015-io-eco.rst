The I/O ECO as the second revision
==================================

Run ``015-io-eco`` is ``make signoff-eco SIGNOFF_ECO_ARGS=--record`` (``-j 4``) in the
clone of run 014 at commit 5e9a856 (the second revision's files; no base
input changed). ``make eco`` read the base's routed database of run 014 and wrote
the revision in 2.5 minutes on 4 threads; sign-off took 58 minutes.

::

    PASS  frozen       6 of 6 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 565 s
    PASS  slack        36 of 36 items passed, 1164 s
    PASS  rtl          7 of 7 items passed, 2897 s
    PASS  mutants      2 of 2 items passed, 3494 s
    SIGNOFF PASS cgra_tile_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The own checks passed on the revision's layout: the [frozen] except list against the
ECO's plan, pin order with the read channel's 84 pins on the east edge (north 82,
west 112, south 33, east 84), keep-out, layers and SLVT share, clock skew and
insertion against the targets and against the base's, the shift through all 16
chains, the four-state reset, and every ``bt_*`` budget at 578 ps in
``constraints/func_eco.sdc``.

What the ECO changed
--------------------

``flow/eco/plan.py`` traces each read-channel port to its register and
``flow/eco/edit.tcl`` makes the edits on the routed database. The pins move to the
south half of the east edge in the base's order, north to south. The repeaters of
the old north route and the north port buffers go (247 cells, the [frozen] except
list), and each moved port gets one new port cell. The paths from
``bt_rd_rsp_ready`` through the outstanding count to ``u_bt.rdp_req_ready`` missed
578 ps by 22 ps after the move, so ten of their cells were swapped to SLVT in place.
The new input paths are short and the request registers are clocked about 27 ps
after the mean at FF, so 60 BUFx2 hold buffers went in front of them. Only touched
nets were routed again, with 0 router violations. No flop, macro, clock-tree cell
or clock net moved.

============================  ======
sign-off's [frozen] figure    value
============================  ======
cells added                   144
cells removed                 247
cells resized                 10
cells moved                   0
nets rerouted                 445
============================  ======

That touches 401 instances, 0.62% of the base's 64,560 (the limit is 4%).

Ports at 578 ps
---------------

``make port-slack`` with ``constraints/func_eco.sdc`` and sign-off's SS and FF
parasitics of this run, against run 014's base with the same budgets:

==========================  ==================  ==================
group                       base, SS / FF       revision, SS / FF
==========================  ==================  ==================
write data and valid (in)   +186.4 / +26.9 ps   +194.0 / +23.9 ps
``bt_wr_ready`` (out)       +89.1 / +149.1 ps   +88.2 / +141.0 ps
read request (in)           +200.7 / +35.0 ps   +278.8 / +22.4 ps
``bt_rd_req_ready`` (out)   +77.2 / +160.5 ps   +323.6 / +34.5 ps
read response (out)         +35.1 / +108.3 ps   +223.2 / +38.5 ps
``bt_rd_rsp_ready`` (in)    -18.5 / +38.7 ps    +47.8 / +28.5 ps
==========================  ==================  ==================

==============================  ==================  ==================
figure                          base, run 014       revision, run 015
==============================  ==================  ==================
setup slack, SS                 +13.0 ps            +13.0 ps
hold slack, FF                  +13.2 ps            +13.2 ps
IR drop VDD / VSS               1.54% / 2.49%       1.54% / 2.49%
clock skew / insertion, SS      36.3 / 265.4 ps     36.3 / 265.4 ps
SLVT share                      20.5% of 64,560     20.6% of 64,457
stock-class DRC markers         52,886              52,800
power on the workload           116.8 mW            116.7 mW
==============================  ==================  ==================

The clock tree is the base's: skew and insertion at both corners equal the base's
to 0.1 ps. The whole design's worst paths are the base's (a top-row context read at
+13.0 ps, the same hold path at +13.2 ps).

The repair targets of the ECO (10 ps of setup and 16 ps of hold on global-route
estimates) were set on this one base, and each DRC draw covers 68 of 340 windows, so
the changed east strip may not have been in the deck's windows; the router reported
no violation there.
