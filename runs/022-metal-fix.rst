The metal-fix revision on the second revision's spares
======================================================

Run ``022-metal-fix`` is the first build of ``cgra_tile_mfix`` (``make mfix`` and
its checks) in the development folder, on the second revision's routed layout of
run 019 (the same DEF, byte for byte, as the clean build of that state), at
commits c3bfd4b to 34ed8d1. It answers review item E3: no run had yet put a spare
flop on the clock tree and a scan chain, or a spare gate into a path.

The plan
--------

Synthesis of ``design_mfix.json`` gave 55,699 cells, 5,719 registers; the base's
synthesis is byte-equal to release 1.1's (54,966 cells, 5,717 registers).
``flow/mfix/plan.py`` simulates the second revision's routed netlist and the
resynthesised one on 32,768 random words, with the registers of both taken by
name, and lists the registers whose next state differs::

    registers of the resynthesised netlist that differ from the second revision: 5
      u_axi.read_data[1]: next state differs
      u_axi.read_data[4]: next state differs
      u_axi.irq_lost_enable: new register
      u_axi.irq_bit: next state differs
      u_axi.lost_bit: new register

``read_data[8]`` (ID bit 8) changes too, but only on a read of word 9, which the
random words did not reach; the RTL's own difference names it, and the patch
covers it. This is a weakness of the simulation as a finder of changed cones, not
of the result, which equivalence proves. After the patch the same simulation finds
no register that differs.

The 21 anchors of the patch resolved to nets routed on M5 or below; four named
functions (BUSY, access performed, core reset, the data-buffer select) had several
candidates and took the one nearest the patch. The status-write anchor, which the
random words set only twice, is named in the patch and was checked against its
function. 30 gates and 2 flops went to spares of groups 015, 022, 023, 028, 029
and 034, all within 35 um of the west edge where the register block lies
(``runs/cgra_tile_mfix_spares.png``). The flops are ``spare_029_flop_0``
(``u_axi.lost_bit``) and ``spare_029_flop_1`` (``u_axi.irq_lost_enable``), on
``clknet_leaf_81_clk`` with ``start_pulse`` and ``irq_enable``, and in chain 1
behind ``start_pulse``. No gate of an old cone was left driving nothing, so none
joined the spare list.

A first plan put the second flop behind ``irq_enable`` in the chain. Its scan
link and that register's scan-enable net have wires on V5 and above, so the plan
refused it (a metal-only change could not route them again); both flops now
follow ``start_pulse``, whose nets lie on M5 and below.

The layout
----------

The layout stage rewired the 32 spares, and routed only the 66 nets that gained or
lost a pin, on M2 to M5, in 6 s of detailed routing with no marker left; with the
final stage and the GDS, ``make mfix`` took 2 minutes 19 s. Sign-off's frozen
check against the second revision's routed DEF::

    PASS  frozen       14 of 14 items passed, 708 s
            note: clock_tree: frozen.except allows 2 changes

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 66

``make check-mfix-masks`` compared the two GDS files layer by layer (XOR by shape).
Eight masks changed, all in the allowed set; every base layer, M1, and every layer
from V5 up is unchanged::

    layer            gds      xor_um2 xor_polygons xor_texts  status
    M2              20/0       2.8737          312         0  changed
    V1              21/0       0.0859          265         0  changed
    V2              25/0       0.1409          435         0  changed
    M3              30/0       6.7251          317         0  changed
    V3              35/0       0.1128          261         0  changed
    M4              40/0       8.2104          229         0  changed
    V4              45/0       0.1244          216         0  changed
    M5              50/0      20.9794           96         0  changed
    PASS: 8 of 50 layers changed, all in the allowed list: M2 V1 V2 M3 V3 M4 V4 M5

Clock tree, scan and timing
---------------------------

``check-mfix-clock-tree`` first failed because the comparison with the second
revision refused any change of the sink set, even with skew and insertion equal::

    MISS  clk at fast: the sinks differ (5507 before, 5509 after)

The comparison now takes the sinks that the plan adds by name and refuses any
other change; skew 36.4 ps and insertion 268.0 ps at SS (29.6 and 167.2 at FF)
are equal to the second revision's at 0.1 ps. The shift passes through all 16
chains, chain 1 with 359 flops (357 before). The four-state reset passes.

The worst paths through the used spares (``make mfix-paths``, the flow's own
extraction and ``constraints/func_eco.sdc`` with its derates, one corner a
session):

=====  =========  ========================================  =================
check  slack      start                                     end
=====  =========  ========================================  =================
setup  +59.4 ps   ``u_axi.aw_valid_in``                     ``read_data[4]``
setup  +82.8 ps   ``u_axi.aw_valid_in``                     ``read_data[1]``
hold   +29.5 ps   ``spare_029_flop_1`` (IRQ_EN bit 1)       ``irq_bit``
hold   +50.9 ps   ``u_seq.busy``                            ``spare_029_flop_0``
=====  =========  ========================================  =================

Equivalence
-----------

Sign-off's ``equiv`` (against the resynthesised netlist) and ``rtl`` (against the
changed RTL) passed; ``rtl`` left 413 of 18,361 compare points to random cycles,
all fed by arithmetic as before. The first run of ``make equiv-mfix`` ended with
exit 2 after 1,170 s: the two spare flops had no partner by name, and the checker
then found no relation between the registers. The checked copy now gives the
flops their registers' names. The second run still ended with exit 2 (1,001 s):
its hints came from the synthesis of the changed RTL, while the routed netlist
descends from the base's synthesis. A third run with the base's hints ended the
same way (916 s). Without hints the job proved the whole routed netlist
(``make equiv-mfix``, b538f24)::

    equivalence: EQUIVALENT, 1423 compare points (110 outputs, 1094 macro pins),
    5832 stores in the RTL and 5792 in the netlist, 57 s

Sign-off in the development folder
----------------------------------

``signoff run signoff/cgra_tile_mfix.toml -j 6`` on this layout (before the
record existed) passed every check but ``record``, which needs a recorded run
first; it took 53 minutes beside other work::

    PASS  frozen       14 of 14 items passed, 708 s
    PASS  equiv        6 of 6 items passed, 1097 s
    PASS  rtl          7 of 7 items passed, 2483 s
    PASS  gatesim      24 of 24 items passed, 2587 s
    PASS  drc          3 of 3 items passed, 3100 s
    PASS  mutants      2 of 2 items passed, 3147 s
    SIGNOFF FAIL cgra_tile_mfix (not signed off): 30 passed; failed: record

Setup +34.655 ps at SS and hold +17.354 ps at FF are the second revision's own
worst paths, which the change does not touch. The gate simulation runs the whole
bench, with the LOST, IRQ_EN and ID checks, on the routed netlist.

The changed windows in the deck's draws
---------------------------------------

The deck checks 68 of the die's 340 windows (a lattice of about 9.5 um over the
GDS's extent), drawn by a seed and weighted by the wires in each window.
``scripts/changed_windows.py`` takes the wires of the 66 rerouted nets in both
layouts (4,247 wire statements) and finds 27 windows that hold one, all within 38
um of the west edge, between y 9.5 and 143.2 um. A per-layer XOR of the two GDS
files gives the same 27 windows. A map of which windows each seed draws came from
sign-off runs stopped once their window layouts were written, seeds 1 to 417, 419
and 420, and the own draw (seed 0, read from run 023's drc folder).
``scripts/drc_windows.py`` knows each window layout by the lattice square whose
shapes in the whole layout have the same extent, layer by layer. Each chosen seed
then ran the deck in full (``signoff run --only drc --seed N``, own ``--out``) on a
copy of the revision's layout, its DEF byte-equal to this run's and to run 023's:

==========  ==========================  ========  ========================
draw        changed windows it checks   deck      stock-class markers
==========  ==========================  ========  ========================
own (0)     6                           pass      43,604
seed 62     15                          pass      45,387
seed 61     8                           pass      45,048
seed 3      13                          pass      44,513
seed 1      6                           pass      46,327
seed 9      8                           pass      46,632
seed 391    7                           pass      47,255
==========  ==========================  ========  ========================

Together they check all 27 windows, and no marker falls outside the stock classes
in any of them. The window at x 9.5 to 18.9 um, y 47.7 to 57.3 um took longest to
draw: it lies over array row 1's first context macro and holds only new M4, V4 and
M5 wires of the core reset's net ``net9361``, with few wires of its own. Of the 420
mapped draws only seed 391 checks it. Its full run (``-j 12``, 12 minutes) holds the
window among its window layouts and reads::

    PASS  drc          3 of 3 items passed, 739 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 47255 markers lie in 15 rules that stock blocks break too, and are not judged

The first map read each window from the extent of its cut shapes. Over a macro
those lie on one side, and 16 of the 340 windows of five draws read as their
neighbour. That reading listed two changed windows as unchecked, x 9.5 to 18.9 um
at y 47.7 to 57.3 and 76.4 to 85.9 um. Read again by shape, seed 1 checks the
second, and only the first needed another draw. The new reading refuses a window
layout with one V2 cut added 2 um beyond its edge ("matches 0 squares of the
lattice, not one", exit 1), and ``changed_windows.py`` ends with ``FAIL  1 windows
with changed wires are in no mapped draw`` on the map of the first six draws alone.
