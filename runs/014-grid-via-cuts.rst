Short grid via arrays, whole sign-off of the base
=================================================

Run ``014-grid-via-cuts`` is the base's sign-off of record. A fresh clone of commit
0d1defd with an empty build folder was built to GDS and its hand-off views (7
minutes, 8 threads), the views were committed (fa95135), and ``make signoff
SIGNOFF_ARGS=--record`` (``-j 4``) ran on that clone at commit 5c0a986, whose
changes after 0d1defd touch no flow input. Sign-off took 47 minutes.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  slack        36 of 36 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 2415 s
    PASS  drc          3 of 3 items passed, 2639 s
    PASS  mutants      2 of 2 items passed, 2730 s
    SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every own check passed on the same layout: floorplan rules, pin order, keep-out and
layers, clock skew and insertion, the shift through all 16 chains and the
four-state reset. The lock check was not applicable in the clone, which has no
locked folder beside it.

Stock-class DRC markers
-----------------------

The deck reported 90,706 markers in run 011 in rules that stock blocks also break,
against 40,988 in run 008, and sign-off judges none of them. ``scripts/drc_table.py``
over the three runs' deck output (each run samples 64 to 68 windows, so the counts
move with the windows drawn):

=================  ===========  ======  ======  ======  =====================================
rule               layer        008     011     014     source
=================  ===========  ======  ======  ======  =====================================
GATE.S.1           GATE         11      44      22      kit cells side by side
LIG.S.4-5          LIG          1,388   1,376   1,397   SDFHx1 and SDFHx2, one per instance
M1.S.2             M1           1,427   1,386   1,405   SDFHx1 one, SDFHx2 two per instance
M4.S.3 to S.5      M4           3,415   3,567   4,578   router wires, a few at grid via stacks
M5.S.5             M5           899     840     1,497   router wires
V0.S.1             V0           14      22      22      ICGx1, one per instance
V2.M3.AUX.2        V2/M3        4,320   4,587   4,607   grid M2-M5 via stacks
V4.M5.AUX.2        V4/M5        10,244  10,029  10,027  grid M2-M5 via stacks
V5.M6.AUX.2        V5/M6        12,718  17,648  17,781  grid and router V5 cuts
V6.M7.AUX.2        V6/M7        569     4,425   4,439   grid M6-M7 arrays
V7.M8.AUX.2        V7/M8        5,978   46,782  7,111   grid M7-M8 arrays
total                           40,988  90,706  52,886
=================  ===========  ======  ======  ======  =====================================

The markers of the kit's cells were located against instance boxes in the DEF, and
their counts per instance equal those of one plain instance of each master run
through the deck. The grid's markers were found by running the deck on the
floorplan alone (grid and macro pins, no cells) at 19efda0 and after the fix. The
deck checks V5.M6.AUX.2 and V7.M8.AUX.2 against the vertical edges of M6 and M8,
which run horizontally, so every V5 and V7 cut that does not touch a strap end is
marked. Run 011's denser grid put 26 x 7 cuts at each M7-M8 crossing and 8 x 2 at
each M5-M6 crossing, and the grid's own markers rose from 21,860 to 71,284 in the
sampled windows, the whole of the rise.

The fix (0d1defd) limits the M5-M6 arrays to 2 rows in the core and 4 over the
SRAMs, and the M7-M8 arrays to 4 rows; no strap width or pitch changed. On the
floorplan alone this cut the grid's V5 markers from 33,440 to 12,848 and its V7
markers from 235,690 to 36,260. In run 014 V7.M8 fell from 46,782 to 7,111. V5.M6
did not fall in run 014's windows (17,781), whose router markers on M4 and M5 also
rose, so the sampled windows hold more routing; this is not explained further. The
V2, V4 and V6 markers come with the same stacks as the kit's stock grid and stay.
The deck's M6.W.3 rule does not flag the 0.576 um M6 straps, although that width is
not in the technology LEF's M6 width table; this is listed as open.

==============================  ==================  ==================
figure                          run 012 (19efda0)   run 014 (0d1defd)
==============================  ==================  ==================
setup slack, SS                 +29.7 ps            +13.0 ps
hold slack, FF                  +13.3 ps            +13.2 ps
IR drop VDD / VSS               1.38% / 2.29%       1.54% / 2.49%
stock-class DRC markers         90,706              52,886
clock skew / insertion, SS      34.5 / 259.0 ps     36.3 / 265.4 ps
SLVT share                      18.6%               20.5% of 64,560
utilization (plan's)            53.9%               53.9%
power on the workload           116.6 mW            116.8 mW
==============================  ==================  ==================

Fewer cuts cost 0.2 points of drop on each rail. The worst setup path moved to a
top-row context read, ``g_top[0].u_ctx.u_ram`` to ``g_top[0].u_fu.opb[21]``, at
+13.0 ps: the layout changed with the grid's blockages and the repair ended on a
different path. Paths through the SRAMs, and their share of power and drop, rest on
typical-only views and are estimates.

Block-transfer ports at 578 ps on this layout
---------------------------------------------

``make port-slack`` with the 578 ps copy of the functional constraints and run 014's
SS and FF parasitics, as in run 012:

==========================  ===========  ==========
group                       setup, SS    hold, FF
==========================  ===========  ==========
write data and valid (in)   +186.4 ps    +26.9 ps
``bt_wr_ready`` (out)       +89.1 ps     +149.1 ps
read request (in)           +200.7 ps    +35.0 ps
``bt_rd_req_ready`` (out)   +77.2 ps     +160.5 ps
read response (out)         +35.1 ps     +108.3 ps
``bt_rd_rsp_ready`` (in)    -18.5 ps     +38.7 ps
==========================  ===========  ==========

The write channel keeps at least 89.1 ps at 578 ps, and only the read response's
ready, which the second revision moves, misses. This layout is the second
revision's base.

Timing model against sign-off
-----------------------------

``flow/views_ports.py`` (``make views-ports``) derives each interface's worst port
slack at SS from the SS Liberty model's arcs and the constraints' budgets, and sets
it against sign-off's timing of this layout and the flow's own flat timing:

====================  ===  =========================  ========  ======  ======  ==========
interface             dir  port                       sign-off  flat    model   model less
                                                                                sign-off
====================  ===  =========================  ========  ======  ======  ==========
block-transfer write  in   ``bt_wr_addr[14]``         +317.5    +314.3  +324.4  +6.8
block-transfer write  out  ``bt_wr_ready``            +253.3    +217.7  +234.0  -19.4
block-transfer read   in   ``bt_rd_rsp_ready``        +112.8    +110.9  +123.6  +10.8
block-transfer read   out  ``bt_rd_rsp_data[20]``     +199.1    +169.2  +187.3  -11.8
AXI4-Lite             in   ``s_axi_rready``           +778.3    +743.2  +758.6  -19.8
AXI4-Lite             out  ``s_axi_rvalid``           +953.1    +952.6  +945.9  -7.2
``done``, ``irq``     out  ``done``                   +415.0    +383.2  +399.9  -15.1
====================  ===  =========================  ========  ======  ======  ==========

Setup slack in ps. The model agrees with sign-off to between 19.8 ps pessimistic and
10.8 ps optimistic. The differences have three causes. The model's budgets count
from the mean register clock arrival with the 5% derate, where sign-off counts from
one register's clock pin. The model is written without ``set_driving_cell``, so the
input driver's delay is added back from the kit's tables for this comparison. And
the flow's timer, which writes the model, gives no reconvergence credit on port
paths, which sign-off's does: that is most of the AXI4-Lite and ``done`` gap. For
hold the model reads between 25.3 ps pessimistic (``s_axi_bready``) and 16.2 ps
optimistic (``bt_rd_req_addr[15]``); the SoC should keep that much hold margin at
the read request's inputs.
