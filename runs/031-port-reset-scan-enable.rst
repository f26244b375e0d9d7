Release 1.5: writes across a core reset, scan_en timed, every level rebuilt
===========================================================================

Two faults reached every released layout. A write beat that the block-transfer
port took at the edge at which its readies fall was lost whenever reads, or a bank
held by a store's merged write, were still ahead of it when the core entered reset.
And the constraints held ``scan_en`` by case analysis in both modes, so its budgets
timed nothing and its paths to every SE pin and clock-gate test pin were checked at
no corner. Both mends change the RTL or the constraints of every level, so all five
levels were built again from the RTL in the working tree (``PNR_THREADS`` as each
level's make include pins them), and each went through ``make signoff-*`` with
``--record`` and every own check.

The port
--------

In a core reset the write head now goes whatever reads wait ahead of it (they are
dropped, as before), the buffered writes' read tags are cleared, and the write count
is cleared only in the reset's third cycle, so that the buffer drains first and is
still known after power-up. A merged store holds a bank only in the reset's first
cycle, so two buffered writes are gone by the third; after a reset of two cycles the
last one goes in the first cycle out of reset, ahead of any new beat.

The new bench (``make bench-port-reset``, verification notes, Writes across a core
reset) was written from the fault's description and the interface, apart from the
RTL. On the RTL before the mend 32 of its 40 runs over the four design files failed,
each with the beat at the readies' fall lost::

    BENCH FAIL directed: pulse 1, s at a clk_axi edge, lead 4: 0x0004 reads
    0xeb8a207f871f76ac, expected 0x7ea72e8205bfd99c from the beat taken at s + 2
    BENCH FAIL store: store loop, pulse 1, s at a mid edge, lead 5: 0x000c reads ...,
    expected ... from the beat taken at s

The 8 writes-alone runs passed there, as the fault predicts, and after the mend all
40 pass. ``make bench-port-reset-bad`` reverts the write head's reset term in a copy
and sees the runs with reads fail.

scan_en
-------

With the case analysis taken out of ``constraints/func*.sdc`` and
``constraints/shift.sdc``, sign-off's timing checks on release 1.4's base layout
failed at once::

    fail setup/func/SS: -1.0092 ns (at least 0), scan_en to
         g_row[2].g_col[3].u_fu.u_out_gate.u_icg/SE; 3949 of 18373 endpoints miss

The repair had built the net as a chain of 20 buffers, 1.4 ns deep at SS, since no
stage timed it: only the electrical repair saw it free. With the constraints free
from the start, placement's repair builds a tree (seven levels and about 280 ps to
the AXI4-Lite registers' SE pins on the base at global route). Sign-off's timing
checks pass in both modes on every level, and ``make port-slack``, which now
reports scan_en, reads its worst paths on the routed layouts at the functional
budget (own extraction, SS for setup and FF for hold):

======================  ==========  =========  ============================================
level                   setup (ps)  hold (ps)  worst setup endpoint
======================  ==========  =========  ============================================
base                    +35.6       +35.9      an array unit's local-file clock gate, 211 um
1 GHz grade (400 ps)    +28.7       +53.9      an array unit's output clock gate, 219 um
one-row derivative      +92.9       +28.4      a central-file clock gate, 73 um
======================  ==========  =========  ============================================

The clock gates' test pins are the tight ends, since the gates sit a level up the
clock tree and see the edge earlier than the flops. No exception was added.

The 1 GHz grade
---------------

The grade came out short. Global route read -117.7 ps (TNS -19.9 ns) on seed 1,
and the route's repair ended at -14.9 ps by the flow's own timing, -3.5 ps at
sign-off on 7 endpoints, all fetch registers (the branch decision from the bundle
and the context word of D into ``f1_pc``). Seeds 2 and 3 read -106.4 and -99.1 ps at
global route, and seed 3 ended at -23.9 ps after its route. Holding scan_en at 0
during global placement alone read -154.8 ps. Seed 1 stays.

The clock ECO stage then failed twice on its own checks. Its split left one leaf
with a sink over 55 ps, since the leaf fed four lower buffers as well as sinks, so a
leaf still late is now split again, up to three rounds. And the fetch registers
needed time: their capture came 10 to 15 ps after the launch of the registers that
feed them, with over 160 ps on their own launch, so ``CLOCK_ECO_LATE`` moves the
fetch group (``f1_pc``, ``f1_valid``, ``bundle_valid``) behind two copies of its leaf
buffer. The ECO's session holds the typical corner alone, so a second script of the
stage repairs on extracted wires at SS and FF, as the route's last round does:

=========================================  ===========  ===========
stage's reads (own extraction)             setup, SS    hold, FF
=========================================  ===========  ===========
after the route                            -14.9 ps     +17.3 ps
one buffer of skew, no repair              -4.8 ps      +11.5 ps
two buffers, the group without f1_valid    -8.6 ps      +3.1 ps
two buffers, the whole group, no repair    -2.9 ps      +0.3 ps
the same, then the repair (two rounds)     +16.9 ps     +17.8 ps
=========================================  ===========  ===========

The metal fix
-------------

The metal-fix plan maps its patch onto nets of the second revision by simulation,
and the rebuilt netlist has no net on M5 or below that carries ``word[0] | word[1]``
nor the ID register's select, while its STATUS write select has a new name. The
patch builds the first from the two word bits (NOR2, then INV), takes the select's
complement through an INV, and names the new net. The plan's simulation of the
patched netlist reads 0 registers that differ from the changed RTL (35 spares, 2 of
them flops, 71 nets). The first route of it put two vias to M6 on untouched
neighbours, which sign-off's ``[frozen]`` refused::

    fail layer/V5: 2 changes: _036533_ (VIA56 new at 33.996 93.584), net12579 (...)

With the touched nets routed first and giving way last (a hook of its own), no
net's M6 to M9 wiring differs from the second revision's.

Results
-------

The figures of record are sign-off's, from ``make signoff-*`` with ``--record``:

==================  ===================  ==========  =========  ========  ========
level               verdict              setup, SS   hold, FF   IR drop   power
==================  ===================  ==========  =========  ========  ========
``cgra_tile``       PASS, 29 checks      +33.3 ps    +16.2 ps   2.51%     117.2 mW
``cgra_tile_eco``   PASS, 30 checks      +33.8 ps    +16.1 ps   2.51%     117.2 mW
``cgra_tile_mfix``  PASS, 30 checks      +33.8 ps    +16.3 ps   2.51%     117.2 mW
``cgra_tile_1ghz``  PASS, 29 checks      +30.3 ps    +17.6 ps   2.86%     132.5 mW
``cgra_tile_r1``    PASS, 29 checks      +14.4 ps    +16.6 ps   2.31%     95.3 mW
==================  ===================  ==========  =========  ========  ========

Hold is the worst over both modes, and the IR drop is the worse rail (VSS on every
level). The bench reads 10.597 operations per cycle on the two-row levels and 6.503
at one row, with coverage 100% of lines and branches and mutants 30 of 30 and 20 of
20 (the grade 29 of 30), now with the core-reset bench counted. DRC found nothing
beyond the stock classes (55,425 markers on the base), and the router left 0
violations on every level. The second revision's ECO added 153 cells, removed 245
and resized 7 (0.59% of the base's 68,677), and the metal fix used 35 spares and
rerouted 76 nets in M2 to M5 and V1 to V4 alone.

Every own check passed: floorplan and keep-out, supply widths, spares, skew and
insertion, scan shift through all 16 chains, the four-state reset, and the routed
netlist proved equal to its level's RTL (1,423 compare points on the two-row levels,
1,191 at one row). Two runs needed a second look. The second revision's first run
was started without ``--record`` (its make target takes ``SIGNOFF_ECO_ARGS``), so
its record check compared the new figures with release 1.4's and failed on cell
area, exceptions, cells, endpoints and wire length alone (30 other checks passed);
it was run again with the record. The metal fix's ``check-mfix-except`` refused its
configuration because the plan listed the two spare flops in the other order;
``make mfix-except`` wrote the plan's order, the check passes, and sign-off's
``frozen`` passes on the rewritten list.


``make family-paths`` read each family's worst path on the five routed layouts
(README), ``make port-slack`` the port groups and scan_en, and ``make decap-report``
the base's row fill (36,873 decaps, 82.1 pF at SS).

A clean clone of commit a11591a ran ``.ci/run`` with an empty home folder on an
otherwise idle machine: 24 passed, 0 failed, in 17 minutes 34 seconds, the
core-reset bench and its bad input among them.

Release runs from a clean checkout
----------------------------------

A clean clone of commit a2e1864, beside the folder that holds the locked limits so
that ``lock`` is compared, built all five levels into an empty build folder (``make
gds views``, ``make eco views-eco``, ``make mfix views-mfix``, ``make grade-gds
grade-views``, ``make r1-gds r1-views``). ``make check-released`` there found all
fifteen files equal to run 031's sums, so the clone's layouts are the working tree's
byte for byte. ``signoff run --release`` then ran on each level, one at a time:

==================  =====================================  =======
level               ``signoff run --release``               minutes
==================  =====================================  =======
``cgra_tile_r1``    SIGNOFF PASS, 30 checks; record 18/18  14
``cgra_tile_1ghz``  SIGNOFF PASS, 30 checks; record 18/18  16
``cgra_tile``       SIGNOFF PASS, 30 checks; record 18/18  11
``cgra_tile_eco``   SIGNOFF PASS, 31 checks; record 18/18  11
``cgra_tile_mfix``  SIGNOFF PASS, 31 checks; record 18/18  14
==================  =====================================  =======

``lock`` passed on every level. A release run counts no extra bench, so coverage
and mutants there were met by each level's own bench without the core-reset bench.
