Port hold on extracted wires
============================

Run ``004-port-hold`` was the first to reach the final stage and a GDS (flow before
commit 6a87cf6). Timing on extracted wires showed hold misses of up to 39.4 ps at
SS on input ports, while the router's own repair had reported +13 ps on the same
layout.

::

    Startpoint: scan_in[13] (input port clocked by clk)
    Endpoint: g_row[1].g_col[2].u_fu.out[6]$_DFF_P_
       0.8  123.2 v scan_in[13] (in)
      10.7  133.9 ^ rebuffer11295/Y (INVx1_ASAP7_75t_R)
       8.7  142.6 v rebuffer11296/Y (INVx1_ASAP7_75t_R)
                -39.4   slack (VIOLATED)

Cause
-----

Two things were wrong in the final stage. The constraints were read before any
parasitics existed, so ``at_mean_arrival`` chose its reference register by
timing without wires. And when they were read after extraction instead, their
``set_load`` took the parasitics off every port net, so the long input wires above
read as 0 ps. The hold repairs before routing had the same fault in a milder form.

Fix
---

Every stage now reads the constraints again once its own parasitics exist
(estimates, global routes or extraction), and estimates again or reads the SPEF
again behind them. The final stage writes the SPEF, reads the constraints and
reads the SPEF once more.

=======================  ==============  ==============
final stage at SS/FF     before          after
=======================  ==============  ==============
worst setup slack        +108.0 ps       +35.3 ps
worst hold slack         -39.4 ps        +13.1 ps
=======================  ==============  ==============

The setup figure fell because the port nets now carry their wires. The partial
sign-off of this layout (run 005) agreed within 10 ps.
