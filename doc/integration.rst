Vologda-CGRA tile: integration notes
====================================

The tile ``cgra_tile`` is a hard block of 161 x 191 um in ASAP7, closed flat at
900 MHz (1111 ps) at the slow corner, and the SoC places four identical copies of
it. These notes give the SoC team what it needs to place, supply, clock, reset and
time the tile from its hand-off views. Ports and registers are described in the
interface document, and the design in the specification. The 1 GHz grade and the
one-row derivative, which have their own outlines or budgets, are described in
sections of their own at the end.

Figures
-------

Every figure that a layout run produces is kept in this one table. The base's
layout is the one of run 031 (``031-port-reset-scan-enable``), built from the
working tree at release 1.5 and signed off with ``--record``. Sign-off figures are at
SS unless a corner is named.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, SS
     - +33.3 ps
     - run 031, sign-off
   * - hold slack, FF
     - +16.2 ps in shift, +18.4 ps in the functional mode
     - run 031, sign-off
   * - clock insertion of ``clk`` at SS, min / mean / max
     - 236.4 / 248.3 / 271.3 ps
     - ``make views`` on the layout of run 031
   * - clock insertion of ``clk`` at FF, min / mean / max
     - 135.1 / 150.0 / 168.2 ps
     - ``make views`` on the layout of run 031
   * - clock insertion of ``clk_axi`` at SS, min / mean / max
     - 248.3 / 252.2 / 257.2 ps
     - ``make views`` on the layout of run 031
   * - clock insertion of ``clk_axi`` at FF, min / mean / max
     - 149.4 / 152.4 / 156.5 ps
     - ``make views`` on the layout of run 031
   * - static IR drop of the tile, fed at the bumps
     - 1.55% (9.8 mV) on VDD, 2.51% (15.8 mV) on VSS
     - run 031, sign-off ``ir``
   * - power on the workload, SS
     - 117.2 mW (see Power)
     - run 031, sign-off ``power``
   * - leakage in the timing models
     - 3.471 mW (SS), 2.496 mW (TT), 2.432 mW (FF)
     - ``make views`` on the layout of run 031
   * - spare cells
     - 49 groups, 882 cells, 114.3 um2
     - ``make check-spares`` on the layout of run 031
   * - scan chains
     - 16 chains, 9 of 357 flops (inverting) and 7 of 358
     - ``make views`` on the layout of run 031

Clocks
------

``clk`` is the tile's only clock input. The AXI4-Lite clock ``clk_axi`` is made
inside the tile by a clock gate that passes every second rising edge of ``clk``, so
the SoC's AXI4-Lite clock must be ``clk`` divided by two, with its rising edges on
rising edges of ``clk``. The SoC tells the tile which edges those are with
``aclk_phase``: it is 1 in the core cycle that begins with a rising edge of the
SoC's AXI4-Lite clock and 0 in the next, so it simply alternates. The tile registers
it on ``clk`` and opens the gate for the edge after that, which is the SoC's next
AXI4-Lite edge::

    clk          _|‾|_|‾|_|‾|_|‾|_|‾|_|‾|_
    SoC aclk     _|‾‾‾|___|‾‾‾|___|‾‾‾|___
    aclk_phase   _|‾‾‾|___|‾‾‾|___|‾‾‾|___
    tile's phase _____|‾‾‾|___|‾‾‾|___|‾‾‾
    clk_axi      _|‾|_____|‾|_____|‾|_____

``aclk_phase`` is an ordinary input on ``clk`` with the port budget of the other
core inputs. The gate has no reset, so ``aclk_phase`` must toggle from power-up on,
and a core reset takes effect only while it does.

The Liberty models have one clock pin, ``clk``, and relate the AXI4-Lite ports to
it, including the gate's delay. Paths between the SoC's AXI4-Lite registers and the
tile's ``s_axi_*`` ports, in both directions, therefore need a multicycle path of two
core cycles for setup and one for hold in the SoC's constraints, since their budgets
are set for the 2222 ps period of ``clk_axi``.

Clock balancing
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the tile's registers, so the
SoC's registers that talk to a tile should be clocked at that time. The insertion
figures in the table above are measured from the ``clk`` pin, with no driver at the
pin, as the middle of the early and late arrival at every register clock pin
(macros and clock gates left out). For balancing the four tiles, take the mean at
SS for setup and at FF for hold. The Liberty models give the spread as well, as
``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` pin.

Ports
-----

Every input is registered at the boundary except the three ready inputs of the
sending channels and the scan enable. Every output comes straight from a register
through buffers. A one-off trace of the routed netlist of run 011 from each port
through its buffers showed this; the trace is not kept as a script.

=========================================  ====  =============================================
ports                                      dir   at the boundary
=========================================  ====  =============================================
``bt_wr_*``, ``bt_rd_req_*`` (valid,       in    registered, no logic before the flop
address, data)
``s_axi_*`` valid, address, data, strobes  in    registered on ``clk_axi``
``rst_n``, ``aclk_phase``                  in    registered on ``clk``
``s_axi_aresetn``                          in    registered twice on ``clk_axi``
``bt_rd_rsp_ready``, ``s_axi_bready``,     in    logic into the enables of the channel's
``s_axi_rready``                                 valid and data registers
``scan_en``                                in    scan multiplexers and clock-gate test enables
``scan_in``                                in    first flop of each chain
every output                               out   registered
=========================================  ====  =============================================

The budgets are 445 ps outside the tile for the block-transfer port, the resets,
``aclk_phase`` and scan, 390 ps for ``done`` and ``irq``, and 1000 ps of the
``clk_axi`` period for AXI4-Lite, with 4 fF on each output and a BUFx4 driving each
input. The hand-off constraints carry them as the tile was closed.

Resets
------

Both resets are synchronous and active low, and no flop has an asynchronous reset.
``rst_n`` is sampled on ``clk``, and each low sample is stretched by one core cycle,
so a one-cycle pulse lasts a whole AXI4-Lite period. The request works through two
stages that move at the core edges half-way between AXI4-Lite edges: the first drops
the readies of the AXI4-Lite request channels (AW, W, AR) and of the block-transfer
request channels, and one AXI4-Lite period later the second resets the core. The
core is in reset from the third or fourth core edge after ``rst_n`` is first seen
low. Both stages are released two or three core edges after it is seen high again,
or two cycles after the core entered reset if that is later (the interface document
gives the edge-by-edge tables). After the release, the
first block-transfer beat can be taken two core cycles later and the first
AXI4-Lite transfer three cycles later. ``rst_n`` leaves the AXI4-Lite channels up,
and requests performed while the core is in reset get SLVERR.

``s_axi_aresetn`` resets only the AXI4-Lite channel logic, counted in ``clk_axi``
edges: sampled low at A0, the readies fall at A1, the channel logic is in reset from
A2, and at A3 its buffers and owed responses are dropped. Sampled high at F0, the
readies rise at F2 and the first transfer can be taken at F3, or for a pulse of one
period at F3 and F4 (interface, Resets at the ports). The core keeps running.

At power-up the SoC must assert ``s_axi_aresetn`` as well as ``rst_n``, with
``clk`` running and ``aclk_phase`` toggling. We hold both low for at least four
AXI4-Lite periods, which covers both sequences above, and release them together.

Floorplan
---------

The pins are on the north edge (block-transfer port), the west edge (AXI4-Lite,
``done``, ``irq``, ``aclk_phase``, ``clk``, ``rst_n``) and the south edge (scan),
all on M4 and M5. The east edge has no pins in this revision. The pin order file
lists every pin with its edge, its place in the edge's order and its coordinates.

The north-east corner holds a keep-out of 24 x 24 um (x 137 to 161 um, y 167 to
191 um, to the die's edges). It has no rows, cells or M1 to M5 shapes of the tile,
and the abstract leaves M1 to M5 and the implant layers open there. The SoC places
its process and thermal monitor in it and routes to the monitor on M1 to M5 from
the north and east. The tile's M6 to M9 straps pass over the keep-out and stay
obstructed, so nothing of the SoC's may use M6 or above there. The SoC's wires must
keep the kit's spacing from the keep-out's edges, which the abstract's obstructions
give.

Supply
------

The supply pins are the tile's M8 and M9 straps, 2 um wide, every 10.8 um on M8
and every 21.6 um on M9 for each net. The abstract shows them as VDD and VSS pins.
The tile was signed off with its supply fed from the SoC's power bumps: each rail's
bumps stand over every second M9 strap of that rail, 43.2 um apart across the
straps and 50 um apart along them, with the VSS bumps offset by half a pitch in both
directions, which gives 16 VDD and 12 VSS bumps over the tile, each a 16 um pad on
its strap. The SoC's bump plan must keep this pattern over every tile. Bumps off the
straps, or a sparser pattern, raise the tile's drop above the figures here.

The tile's limit is 3% of 0.63 V (18.9 mV) on each rail at SS, for its own drop from
the bumps down to the cells. The drop of the SoC's grid and package up to the bumps
comes on top of it. If the SoC holds the whole path to 3%, the tile's drop in the
table above leaves 1.45% (9.1 mV) on VDD and 0.49% (3.1 mV) on VSS for the SoC's
share. Otherwise the SoC budgets the two together.

Power on the workload (table above) is at SS with the activity of the sign-off
workload test, with 2.5 mW in each context macro and 5 mW in each other macro.

Scan
----

Every flop is a scan flop, stitched into 16 chains from ``scan_in[i]`` to
``scan_out[i]`` by location after placement. ``scan_en`` selects shift, and holds
every clock gate open. Shift runs at 100 MHz (10 ns) with 4000 ps budgets on every
port. ``scan_en`` is timed in both modes: with 445 ps outside the tile against
``clk`` in the functional mode (400 ps in the 1 GHz grade) and with 4000 ps in
shift. The scan flop of the kit has only an inverted output, so a chain of odd length
inverts. The scan chain file gives each chain's ports, its length, whether it
inverts, and its flops from ``scan_in`` to ``scan_out``. It is traced from the
routed netlist and checked against the stitching order.

Estimates
---------

The SRAM macros have only a typical Liberty view, which serves every corner with a
10% derate (twice the 5% of the cells). Every path through them, their power (an
abstract figure for each macro) and their share of the IR drop are estimates, and
so are the models' arcs that pass through them. The macros are empty in the tile's
GDS, and layout checks treat them as black boxes.

Power
-----

The SoC sums the tile's power over four copies. Each timing model carries the
tile's total leakage at its own corner as ``cell_leakage_power``, computed from the
cells' and macros' Liberty leakage in the session that writes that model:

=======  ==========  ===================  ==============
model    leakage     of it, SRAM macros   conditions
=======  ==========  ===================  ==============
SS       3.471 mW    2.320 mW             0.63 V, 100 C
TT       2.496 mW    2.320 mW             0.70 V, 25 C
FF       2.432 mW    2.320 mW             0.77 V, 0 C
=======  ==========  ===================  ==============

The SRAMs have one Liberty view, at typical conditions, so their 128.9 uW each
stands at every corner, and their share is an estimate. The decap cells of the row
fill have no Liberty; simulated from the kit's netlists they add 0.43 uW at SS
(82.1 pF between the rails, 36,873 decaps, ``make decap-report`` on run 031's
layout), which the figures leave out.

On the sign-off workload (the chest loop of the bench, at 1111 ps) the tile draws
117.2 mW at SS (run 031). Sign-off measures it on the routed netlist with its
extracted parasitics and the simulated activity of every pin, clocks and gating
included. For each SRAM it takes the internal power and leakage of the macro's
typical Liberty view at that activity and adds the stated figure of the
specification (2.5 mW for each context macro, 5 mW for each other macro), so the
macros' share is an estimate twice over.

========================================================  ========
part                                                      power
========================================================  ========
SRAM macros, from their Liberty view at the activity      46.1 mW
SRAM macros, the stated figures added                     60.0 mW
clock network                                             1.68 mW
registers                                                 3.28 mW
combinational logic                                       6.11 mW
total                                                     117.2 mW
of the total, internal power of cells and macros          49.0 mW
of the total, switching power of the nets                 4.56 mW
of the total, leakage of all cells and macros             3.58 mW
========================================================  ========

Hand-off views
--------------

The views are built from the routed layout in ``build/cgra_tile`` by
``make views``, which reads the final stage's database and SPEF and the scan
stitching order, and never rebuilds the layout. Those that are committed stand in
``views/cgra_tile/``. Each has a header line that names its generator.

==========================  =========  =================================================
file                        committed  contents
==========================  =========  =================================================
``cgra_tile.lef``           yes        abstract: pins, obstructions with the keep-out
                                       open on M1 to M5, M8 and M9 straps as VDD and VSS
``cgra_tile_SS.lib``,       yes        timing models of the functional mode, one per
``_TT.lib``, ``_FF.lib``               corner, each written alone
``cgra_tile_func.sdc``,     yes        constraints of each mode as read on the layout
``cgra_tile_shift.sdc``
``cgra_tile_pins.csv``      yes        pin order: edge, order, port, layer, coordinates
``cgra_tile_scan.txt``      yes        scan chains
``cgra_tile_spares.csv``    yes        spare cells: group, master, place, and what each
                                       input is tied to
``cgra_tile.v``             no         gate netlist without fill and taps
``cgra_tile_physical.v``    no         gate netlist with fill, taps and supply pins
``cgra_tile_SS.spef`` etc.  no         parasitics for each corner
``final/cgra_tile.gds``     no         layout, from ``make gds``
==========================  =========  =================================================

Each model is written in a session with only its own corner loaded, because a
session with several corners gave the fast model the slow clock-to-output. The
models come from a copy of the functional constraints without
``set_driving_cell``, so that the clock port's driver is not counted into every arc.
The SoC's own drivers apply. The kit has one set of extraction rules, so the three
SPEF files hold the same extraction of the final stage. In the constraint files,
the port budgets count from one register's clock pin, the one nearest the mean
arrival at SS.

==============================  ========================================================
make target                     what it does
==============================  ========================================================
``views``                       builds every view into ``build/cgra_tile/views``
``views-commit``                copies the committed views into ``views/cgra_tile``
``views-ports``                 sets the SS model's port slack against sign-off's
                                timing of the same layout (``VIEWS_SIGNOFF``, the output
                                folder of ``signoff run --only timing``)
``views-ports-bad``             the fast model against sign-off at SS, which must be
                                refused
``views-lef-bad``               an abstract with a pin in the keep-out, which must be
                                refused
==============================  ========================================================

The second revision is built in ``build/cgra_tile_eco`` by ``make eco``, and
``make views-eco`` builds its views by the same recipe from its layout and
``constraints/func_eco.sdc`` (``make views-eco-commit`` copies them into
``views/cgra_tile_eco/``). The SoC integrates the second revision's views. Its
clock tree is the base's, and its insertion delays lie within 0.1 ps of the base's.

The metal-fix revision
----------------------

``cgra_tile_mfix`` is the second revision with a change of function made in M2 to
M5 on its spare cells (specification, Late changes). Nothing changes at the pins:
the abstract, the pin order and the port budgets are the second revision's, and
``make views-mfix`` builds its views by the same recipe into
``views/cgra_tile_mfix/``. Take those views for a tile of this revision; the
abstract is equal to the second revision's, and the timing models and constraint
files differ only by the new internal paths and the reference register of the port
budgets, which follows the clock tree's two new sinks.

For software, three things change (interface, AXI4-Lite registers):

====================  ===============================  ===============================
register              base and second revision         metal-fix revision
====================  ===============================  ===============================
STATUS bit 4 (LOST)   reads 0                          a START while busy sets it;
                                                       write 1 to clear
IRQ_EN bit 1          reads 0, ignores writes          a lost START also sets IRQ
ID                    0x4347_0002                      0x4347_0102
====================  ===============================  ===============================

For test, scan chain 0 holds two more flops (359), between ``scan_in[0]`` and
``scan_out[0]``; the other fifteen chains are unchanged, and the chain view in
``views/cgra_tile_mfix/`` gives the order.

A driver can read ID bits [15:8] to learn whether LOST is there. A driver written
for the second revision runs unchanged on this one, since LOST and IRQ_EN bit 1
reset to 0 and raise no interrupt unless IRQ_EN bit 1 is set.

The 1 GHz grade
---------------

``cgra_tile_1ghz`` is the tile for the SoC's faster bin. It has the second
revision's outline, keep-out, pins and pin order, and the metal-fix revision's
registers and behaviour at every port, so a driver and the SoC's floorplan take it
as they take the metal-fix revision (interface, 1 GHz grade). Take its own views,
from ``views/cgra_tile_1ghz/`` (``make views-1ghz``): the abstract has the same pins
and straps, but the timing models, the constraint files, the scan chains and the
spare list are its own.

==============================  ====================================================
item                            1 GHz grade
==============================  ====================================================
``clk``                         1000 ps; ``clk_axi`` 2000 ps, divided in the tile
block-transfer ports            520 ps input and output delay (52%)
AXI4-Lite ports                 1,000 ps on ``clk_axi``
``done``, ``irq``               390 ps
``rst_n``, ``aclk_phase``,      400 ps
scan pins in functional mode
hold slack, FF                  +17.6 ps (sign-off, run 031)
clock insertion of ``clk``,     236.5 / 258.9 / 296.6 ps at SS, 136.3 / 157.1 / 180.3
min / mean / max                ps at FF (``make views-1ghz``, run 031)
clock insertion of              247.5 / 252.4 / 255.8 ps at SS, 145.5 / 150.2 / 152.8
``clk_axi``                     ps at FF
leakage in the timing models    3.870 mW (SS), 2.560 mW (TT), 2.473 mW (FF)
power on the workload, SS       132.5 mW, of it 117.7 mW SRAM macros with the stated figures at 1 GHz and
                                2.3 mW clock network (sign-off ``power``, run 031)
static IR drop, fed at the      2.86% (18.0 mV) on the worse rail (sign-off ``ir``, run 031)
bumps
==============================  ====================================================

The SoC's budgets at the tile's boundary are otherwise the second revision's. We
have not timed the grade flat inside a top, so these notes give no flat hold figure.
The SoC checks the tile's internal hold in its own flat timing against the sign-off
hold above. The grade's scan chains are 16 as before, stitched on its own placement,
so the test program takes their lengths and order from the grade's chain view.

The one-row derivative
----------------------

``cgra_tile_r1`` is the tile for the family's lower-cost baseband member: one array
row (eight units), the metal-fix revision's registers (ID 0x4347_0101) and the second
revision's clocks, budgets, pin edges and pin order, in an outline of its own. Take
every view from ``views/cgra_tile_r1/`` (``make views-r1``): abstract, timing models,
constraint files, pin list, scan chains and spare list. Programs for array mode must
be written for one row (interface, One-row derivative).

==============================  ====================================================
item                            one-row derivative
==============================  ====================================================
outline                         160 x 161.5 um (25,840 um2), keep-out at x 136 to
                                160, y 137.5 to 161.5 um
``clk``, ``clk_axi``            1111 ps, 2222 ps divided in the tile
block-transfer ports            578 ps input and output delay (52%)
AXI4-Lite ports                 1,000 ps on ``clk_axi``
``done``, ``irq``               390 ps
``rst_n``, ``aclk_phase``,      445 ps
scan pins in functional mode
clock arrival at the            210.8 / 222.5 / 248.1 ps at SS, 124.2 / 134.9 /
registers, ``clk``, min /       154.4 ps at FF (``make views-r1``, run 031)
mean / max
clock arrival, ``clk_axi``      220.9 / 222.4 / 223.5 ps at SS, 130.3 / 133.0 /
                                134.9 ps at FF
leakage in the timing models    2.392 mW (SS), 1.888 mW (TT), 1.857 mW (FF)
power on the workload, SS       95.3 mW, of it 85.9 mW SRAM macros with the stated
                                figures (sign-off ``power``, run 031)
static IR drop, fed at the      2.31% (14.6 mV) on the worse rail (sign-off ``ir``,
bumps                           run 031)
==============================  ====================================================

The bump lattice is the one assumed for the other levels (each rail's bumps over
every second M9 strap of that rail, 43.2 um across and 50 um along, VSS offset by
half a pitch). On this outline it gives four VDD columns (x 7.0, 50.2, 93.4 and
136.6 um) and four VSS columns (x 25.6, 68.8, 112.0 and 155.2 um) of three bumps
each: 12 VDD bumps at y 25, 75 and 125 um and 12 VSS bumps at y 50, 100 and 150 um.
The VDD row at y = 175 um of the larger levels falls off this tile, so the north
tier is fed from the row at y = 125 um. A bump plan that moves the lattice, or a
tile narrower than about 156 um, changes the count and the drop.

The scan chains are 16, stitched on this level's placement (316 and 317 flops), so
the test program takes their lengths and order from its chain view.

Open
----

- The models carry leakage but no internal or switching power tables; the workload
  power above stands in for them. On run 014's layout the SS model's port slack lay
  within 19.8 ps of sign-off's for setup and 25.3 ps for hold, and read hold 16.2 ps
  optimistic at ``bt_rd_req_addr`` (run 014's record), so keep that much hold margin
  at the read request's inputs.
- The SRAMs' figures rest on estimates, as above.
