Clean rebuild and sign-off of the run 011 state
===============================================

Run ``012-clean-signoff`` is ``make signoff SIGNOFF_ARGS=--record`` (``-j 4``) in a
fresh clone of commit 71ff137 with an empty build folder: synthesis, floorplan,
scan, placement, clock tree, routing, GDS and sign-off, then the own checks. The
flow took 25 minutes to GDS with 8 threads and sign-off 59 minutes. The final DEF
is byte-equal to run 011's (same synthesized netlist, same layout), so the flow
repeats exactly from committed files.

::

    PASS  slack        36 of 36 items passed, 1817 s
    PASS  ir           2 of 2 items passed, 3010 s
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  mutants      2 of 2 items passed, 3542 s
    SIGNOFF PASS cgra_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the same layout: floorplan rules, pin order, keep-out and
layers, clock skew and insertion, the shift through all 16 chains and the
four-state reset. The lock check was not applicable in the clone, which has no
locked folder beside it; the project's own checkout passes it.

====================================  ===================================
figure                                run            012
====================================  ===================================
setup slack, SS / hold slack, FF      +29.7 ps / +13.3 ps
IR drop, fed at the bumps             2.29% (14.4 mV), worse rail
clock skew / insertion, clk, SS       34.5 ps / 259.0 ps (own check)
placed cells / cell area              64,568 / 8,368 um2
DRC markers beyond stock / stock      0 / 90,706
power on the workload                 116.6 mW
throughput                            10.597 operations per cycle
====================================  ===================================

Block-transfer ports at 578 ps
------------------------------

The second revision raises every ``bt_*`` budget to 578 ps, and only the read
channel's pins move, so the write channel must meet 578 ps in this layout as it
stands. Sign-off's timing group ran on this layout with a copy of the functional
constraints at 578 ps (``--only timing``, its own output folder); its one failure
was ``bt_rd_rsp_ready`` to ``u_bt.rdp_req_ready`` at -31.0 ps. ``make port-slack``
with the same copy and sign-off's SS and FF parasitics gives each group's worst
path, one corner per session:

==========================  ==============  ===========  ==============================  ===========
group                       setup, SS       hold, FF     worst setup path ends           span
==========================  ==============  ===========  ==============================  ===========
write data and valid (in)   +204.0 ps       +24.6 ps     ``u_bt.wr_addr_in[5]``          124 um
``bt_wr_ready`` (out)       +77.5 ps        +150.9 ps    from ``u_bt.wr_ready``          177 um
read request (in)           +195.8 ps       +36.7 ps     ``u_bt.rdp_req_addr[3]``        186 um
``bt_rd_req_ready`` (out)   +88.8 ps        +154.1 ps    from ``u_bt.rdp_req_ready``     199 um
read response (out)         +28.0 ps        +104.2 ps    from ``u_bt.rdp_rsp_data[56]``  170 um
``bt_rd_rsp_ready`` (in)    -29.6 ps        +42.2 ps     ``u_bt.rdp_req_ready``          185 um
==========================  ==============  ===========  ==============================  ===========

The write channel meets 578 ps with 77.5 ps to spare, so the base needs no change
for it. The read response's ready misses because it crosses from the north pin to
the read-channel strip on the east edge, 185 um, and then through the outstanding
count; the revision moves that pin next to the strip. These are the ECO's starting
figures.

Scan chains
-----------

``make scan-record`` on this layout (``scripts/scan_record.py`` over the chain view
and the clock-tree report):

=======  ======  =========  =========  ============  ===============
chains   length  inverting  ``clk``    ``clk_axi``   domain changes
=======  ======  =========  =========  ============  ===============
0        357     yes        182        175           24
1        357     yes        304        53            8
2, 4, 5  357     yes        357        0             0
7, 8     357     yes        357        0             0
10, 11   357     yes        357        0             0
13, 14   357     yes        357        0             0
3, 6, 9  358     no         358        0             0
12, 15   358     no         358        0             0
=======  ======  =========  =========  ============  ===============

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. In shift mode ``scan_en`` holds
the divider's clock gate open, so the ``clk_axi`` flops see every edge of ``clk``,
245.2 ps after the clock pin at SS against 224.6 to 259.0 ps for the ``clk`` flops.
Shift-mode sign-off times every scan path between the two at both corners, and its
worst hold slack is +13.3 ps at FF, the same path as the functional mode's, so the
changes between domains in chains 0 and 1 need no lockup latch.
