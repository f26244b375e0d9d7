Release notes
=============

Release 1.5
-----------

Release 1.5 mends two faults that every level of release 1.4 carried, and builds
all five levels again from the RTL. Their functions, pins, outlines and budgets are
release 1.4's.

- A core reset lost a block-transfer write beat that the port had taken at the
  edge at which its readies fall, whenever reads or a bank held by a store's merged
  write were still ahead of it. The port now performs every write it has taken, in
  the first cycles of the reset or, after a reset of two cycles, in the first cycle
  after it, ahead of any later beat (interface, Resets at the ports). Read requests
  and owed responses are still dropped in reset.
- The constraints held ``scan_en`` by case analysis, so its paths to the SE pins
  and clock-gate test pins were timed at no corner. Both modes now time them, with
  445 ps outside the tile in the functional mode (400 ps in the grade) and 4000 ps
  in shift.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - second revision
     - metal-fix revision
     - 1 GHz grade
     - one-row derivative
   * - layout
     - run 031
     - run 031 (ECO on the base's)
     - run 031 (metal fix on the second revision's)
     - run 031
     - run 031
   * - sign-off with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup / hold slack
     - +33.3 / +16.2 ps
     - +33.8 / +16.1 ps
     - +33.8 / +16.3 ps
     - +30.3 / +17.6 ps
     - +14.4 / +16.6 ps
   * - throughput of the loop set
     - 10.597 (floor 9.6)
     - 10.597 (floor 9.6)
     - 10.597 (floor 9.6)
     - 10.597 (floor 9.6)
     - 6.503 (floor 6.4)
   * - hand-off views
     - ``views/cgra_tile/``
     - ``views/cgra_tile_eco/``
     - ``views/cgra_tile_mfix/``
     - ``views/cgra_tile_1ghz/``
     - ``views/cgra_tile_r1/``

What changed from 1.4:

- ``rtl/bt_port.sv``: in a core reset the write head goes whatever reads wait
  ahead of it, and the write count is cleared in the reset's third cycle.
- A bench of its own for writes across a core reset (``make bench-port-reset``,
  ``make bench-port-reset-bad``), counted by sign-off for coverage and mutants on
  every level and run in CI.
- ``constraints/func*.sdc`` and ``constraints/shift.sdc`` hold ``scan_en`` by no
  case analysis, and placement's repair builds its tree.
- The metal fix's patch takes two word bits and the ID select's complement in
  place of nets that the rebuilt second revision lacks, and its touched nets are
  routed first, so that no other net's M6 to M9 wiring moves.
- The grade's clock ECO splits a leaf again while a sink stays over 55 ps, gives
  the fetch group two buffers of useful skew, and is followed by a repair at SS and
  FF. The grade's hold at FF is +17.6 ps, against +5.3 ps in release 1.4.
- ``make check-released`` holds all five levels to run 031's sums.

Sign-off: run 031 built the five levels in the working tree, and each level's
``make signoff-*`` with ``--record`` read SIGNOFF PASS with every own check. A
clean checkout of commit a2e1864 built all five levels byte for byte equal to them,
and ``signoff run --release`` read SIGNOFF PASS on each level there, with ``lock``
compared.

Open:

- The one-row level's channel estimation has 1.6% of margin over the floor.

Release 1.4
-----------

Release 1.4 adds a fifth level, ``cgra_tile_r1``, the tile with one array row for the
SoC family's lower-cost baseband member. It carries the metal-fix revision's function
at one row (ID 0x4347_0101) with the second revision's pins and budgets at 900 MHz,
in an outline of its own. The four released levels keep their layouts.

.. list-table::
   :header-rows: 1

   * - item
     - base, second and metal-fix revisions
     - 1 GHz grade
     - one-row derivative
   * - layout
     - runs 018, 019 and 022's
     - run 027's
     - run 029
   * - sign-off with ``--record``, one clean checkout
     - run 030, SIGNOFF PASS each
     - run 030, SIGNOFF PASS
     - run 030, SIGNOFF PASS
   * - routed DEF in a clean build
     - byte-equal to run 023's
     - byte-equal to run 027's
     - new
   * - outline
     - 161 x 191 um
     - 161 x 191 um
     - 160 x 161.5 um
   * - setup / hold slack
     - +34.4 / +17.4 ps (base)
     - +22.8 / +5.3 ps
     - +27.4 / +17.5 ps
   * - throughput of the loop set
     - 10.597 (floor 9.6)
     - 10.597 (floor 9.6)
     - 6.503 (floor 6.4)
   * - hand-off views
     - ``views/cgra_tile/``, ``views/cgra_tile_eco/``, ``views/cgra_tile_mfix/``
     - ``views/cgra_tile_1ghz/``
     - ``views/cgra_tile_r1/``

What changed from 1.3:

- ``ARRAY_ROWS`` takes its default from the define ``CGRA_ARRAY_ROWS`` (2 when no
  design file gives it). The released syntheses are byte-equal with it.
- The one-row level: ``design_r1.json``, ``flow/r1.mk`` (``make r1-TARGET``,
  ``make signoff-r1``), ``signoff/cgra_tile_r1.toml``, the loop set scheduled for
  eight units in the model, its cases in ``tests/cases_r1/``, its own testbench top
  and three bad-input targets, and a fourth CI lane.
- Two floorplan settings that only the one-row level reads: the top-row context
  macros at the head of their tier, and a central-file box (tried, not used).
- The grade's clock ECO stage reads setup at SS and hold at FF before and after
  itself and stops below 0 and 4 ps; its layout is unchanged.
- ``make check-released`` now holds the grade's files to run 027's sums as well.
- A beat to a context word of a row that is not built stalls a running tile for a
  cycle; the interface now says so.

Sign-off: one clean checkout of commit 39329f6 (run 030) built all five levels from
the RTL, and each level's ``make signoff-*`` with ``--record`` read SIGNOFF PASS
with every own check; the released levels' netlists and routed DEFs equal their
release runs'. ``signoff run --release`` read SIGNOFF PASS for the one-row
level and the second revision; those of the base, the metal-fix revision and the
grade were not run in this session.

Open:

- ``signoff run --release`` on the levels that run 030 lists as not run.
- The one-row level's channel estimation has 1.6% of margin over the floor.
- The grade's thin hold (+5.3 ps at sign-off) stays as released.

Release 1.3
-----------

Release 1.3 adds a fourth level, the 1 GHz grade ``cgra_tile_1ghz``, for the SoC's
faster bin. It takes the tile's slot with the second revision's pins and the
metal-fix revision's function, cycle for cycle at every port, so software and the
SoC's floorplan see the same tile. The three released levels are release 1.2's
layouts.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - second revision
     - metal-fix revision
     - 1 GHz grade
   * - core clock
     - 1111 ps
     - 1111 ps
     - 1111 ps
     - 1000 ps
   * - layout
     - run 018's
     - run 019's
     - run 022's
     - run 027
   * - routed DEF in a clean build
     - byte-equal to run 023's (run 027)
     - byte-equal to run 023's (run 027)
     - byte-equal to run 023's (run 027)
     - new
   * - sign-off of record
     - run 023, SIGNOFF PASS
     - run 023, SIGNOFF PASS
     - run 023, SIGNOFF PASS
     - run 027, SIGNOFF PASS
   * - release run
     - run 023, SIGNOFF PASS
     - run 023, SIGNOFF PASS
     - run 023, SIGNOFF PASS
     - run 027, SIGNOFF PASS
   * - setup / hold slack
     - +34.4 / +17.4 ps
     - +34.7 / +17.4 ps
     - +34.7 / +17.4 ps
     - +22.8 / +5.3 ps
   * - hand-off views
     - ``views/cgra_tile/``
     - ``views/cgra_tile_eco/``
     - ``views/cgra_tile_mfix/``
     - ``views/cgra_tile_1ghz/``

What changed from 1.2:

- The grade's RTL behind the top-level parameter ``SPEED_GRADE``, set by the define
  ``CGRA_SPEED_GRADE`` in ``design_1ghz.json``: every context macro read a cycle
  early into a word register, with block-transfer writes forwarded into it one
  cycle late; one block-transfer read select for each pair of units; the write-port
  collision check on the bundle word alone; and a radix-4 Booth multiplier. With
  the parameter off, synthesis gives release 1.2's netlists byte for byte, which CI
  checks (``make check-released-synth``).
- The grade's flow, from its own design file, constraints (``constraints/func_1ghz.sdc``)
  and build folder, with the second revision's pins and the top-row context macros
  in pairs (``flow/grade.mk``; ``make grade-TARGET`` runs any stage or check on it).
- A differential simulation of the grade against the released function
  (``make diff-sim``), its bad inputs, and 105 mutants of the new logic
  (``make mutants-grade``).
- The metal fix's changed registers now come from equivalence (``make mfix-changed``),
  with the random-word simulation as a cross-check (review F1).
- The worst path of each path family with its threshold flavours
  (``make family-paths``).
- CI runs the grade beside the base in three lanes.

Known limits of this release:

- The limits of release 1.2 stand for the three released levels.
- The grade's layout closes only after the repair on extracted wires: its global
  route reads 84 to 97 ps short over three seeds (run 026). Its hold at FF is
  +5.3 ps after the clock ECO, against +16.7 ps before it.
- From a clean clone the grade's layout was built again, DEF for DEF equal to the
  one signed off, and the released levels' netlists and routed DEFs equal run
  023's. Sign-off ran on the grade's layout in the working tree alone, and the
  released levels' sign-off was not run again (run 027).
- The Booth multiplier is shown equal to the released one by simulation alone.

Release 1.2
-----------

Release 1.2 adds a third level, the metal-fix revision ``cgra_tile_mfix``: a
change of function made in metal alone on the second revision's released layout,
with its spare cells. Software sees three changes, and the pins see none:

- STATUS bit 4, LOST: a CTRL write with START = 1 while BUSY is 1 sets it; write 1
  to clear; the core reset clears it.
- IRQ_EN bit 1: a lost START also sets STATUS.IRQ, and so ``irq``.
- ID bits [15:8] give the metal revision: 0x4347_0102 here, 0x4347_0002 in the
  base and the second revision.

The base and the second revision are release 1.1's layouts. Their RTL now holds
the new function behind ``METAL_REV``, off in their design file, and their
synthesis is byte-equal to 1.1's.

=======================  ==========================  ==========================  ==========================
item                     base                        second revision             metal-fix revision
=======================  ==========================  ==========================  ==========================
layout                   run 018's                   run 019's                   run 022, on run 019's
sign-off of record       run 023, SIGNOFF PASS       run 023, SIGNOFF PASS       run 023, SIGNOFF PASS
release run              run 023, SIGNOFF PASS       run 023, SIGNOFF PASS       run 023, SIGNOFF PASS
setup / hold slack       +34.4 / +17.4 ps            +34.7 / +17.4 ps            +34.7 / +17.4 ps
new logic, worst paths   not applicable              not applicable              +59.4 ps setup, +29.5 ps
                                                                                 hold (own extraction)
change                   not applicable              I/O ECO, 0.56%              32 spares, 66 nets,
                                                                                 masks M2 to M5, V1 to V4
hand-off views           ``views/cgra_tile/``        ``views/cgra_tile_eco/``    ``views/cgra_tile_mfix/``
=======================  ==========================  ==========================  ==========================

What changed from 1.1:

- The RTL's metal-fix function, selected per level by the define
  ``CGRA_METAL_REV`` in the level's design file (``design_mfix.json``), with the
  bench checking the new behaviour at that setting and the old one at the others;
  60 mutants of the new logic are each caught (``make mutants-lost``).
- The metal-fix stage (``flow/mfix/``): the plan finds the tapped nets by
  simulation against a model of the register block, maps 30 gates and 2 flops
  onto the nearest spares, and the layout stage rewires them and routes only the
  changed nets on M2 to M5. The flops hang on the clock leaf of their neighbours
  and join scan chain 1, which grows to 359 flops.
- A per-layer comparison of two layouts (``make check-mfix-masks``), which
  refuses a change outside the allowed layers.
- The routed equivalence has a bad input that it must refute with a counterexample
  (``equiv-final-bad-axi``), and each level's own proof of its routed netlist.
- Review of release 1.1 (E1 to E3 in the design review): 1.1's larger global-route
  overflow is the spread between placements (run 021).

Known limits of this release:

- The limits of release 1.1 below stand for all three levels.
- The deck samples 68 of 340 windows a run. The 27 windows that hold a wire that
  the metal fix changed are checked by the own draw and six seeded draws, listed
  in run 022's record. A later metal fix needs its own draws.

Release 1.1
-----------

Release 1.1 keeps the two revisions of release 1.0 and makes them ready for late
fixes and for the SoC's power budget. Both revisions carry spare-cell groups for a
metal-only change, decap in the row fill, M6 straps at a width that the technology
allows, and leakage in their timing models. The next change planned is a
metal-only functional fix on the second revision that uses these spares.

=======================  ================================  ================================
item                     base                              second revision
=======================  ================================  ================================
sign-off of record       run 018, SIGNOFF PASS             run 019, SIGNOFF PASS
release run              run 020, SIGNOFF PASS             run 020, SIGNOFF PASS
setup / hold slack       +34.4 ps (SS) / +17.4 ps (FF)     +34.7 ps (SS) / +17.4 ps (FF)
IR drop, worse rail      2.50%                             2.50%
spare cells              882 in 49 groups, 114.3 um2       the same cells in the same places
hand-off views           ``views/cgra_tile/``              ``views/cgra_tile_eco/``
=======================  ================================  ================================

What changed from 1.0:

- Spare cells: 49 groups of 18 (inverters and buffers in two strengths, NAND2,
  NOR2, AOI21, OAI21, AOI22, AO22, XOR2, XNOR2, two scan flops and a tie cell),
  1.35% of the cells, every logic cell within 19.3 um of a group. The list is a
  hand-off view (``cgra_tile_spares.csv``), and the specification's section on late
  changes gives the mix and its reasons.
- Decap in every gap of four sites or more: 36,991 cells, 85.8 pF between the rails
  at SS, 0.44 uW of leakage.
- M6 grid straps of 0.544 um, a width of the M6 table, with the old top edge kept, so
  their centres sit 16 nm above the old ones (run 021).
- Each timing model carries its corner's leakage; the integration notes give the
  workload power at SS by part.
- A buffer on each input port that drives gates (``s_axi_bready``,
  ``s_axi_rready``), and margins of 20 ps of setup and 15 ps of hold in the repair
  after routing: setup +34.4 ps and hold +17.4 ps, against 1.0's +13.0 ps and
  +13.2 ps.
- The routed netlist is proved equal to the RTL as a whole (``make equiv-final``).
- The ECO script keeps the spares and takes a hold target of 21 ps on global routes
  (16 ps in 1.0).

Known limits of this release:

- Paths through the SRAMs, their power and their share of the IR drop rest on
  typical-only views derated by 10%, and are estimates. So is the SRAMs' share of
  the models' leakage.
- The deck reports 43,683 markers (run 018) in rule classes that stock blocks also
  break; sign-off does not judge them.
- The decaps' capacitance and leakage are simulated from the kit's netlists and
  are in no Liberty figure.
- The models have no internal or switching power tables.
- The testbench's known weaknesses are listed in ``doc/verification.rst``.

Release 1.0
-----------

Release 1.0 hands the tile to chip integration in two revisions. The base,
``cgra_tile``, is the tile with today's pins and block-transfer budgets of 445 ps.
The second revision, ``cgra_tile_eco``, is the SoC's I/O ECO on the base's routed
database: the read channel's 84 pins move to the south half of the east edge and
both block-transfer channels take 578 ps. The SoC integrates the second revision.

Both revisions build from a clean checkout with ``make signoff`` and
``make signoff-eco``, which run sign-off and the own checks.

=======================  ================================  ================================
item                     base                              second revision
=======================  ================================  ================================
sign-off of record       run 014, SIGNOFF PASS             run 015, SIGNOFF PASS
release run              run 016, SIGNOFF PASS             run 016, SIGNOFF PASS
setup / hold slack       +13.0 ps (SS) / +13.2 ps (FF)     +13.0 ps (SS) / +13.2 ps (FF)
IR drop, worse rail      2.49%                             2.49%
hand-off views           ``views/cgra_tile/``              ``views/cgra_tile_eco/``
=======================  ================================  ================================

Contents:

- RTL (``rtl/``), frozen since the outline was set, with its testbench, reference
  model and cases.
- Constraints by mode, and the second revision's functional constraints.
- The flow from synthesis to GDS, the ECO script (``flow/eco/``) and the views.
- Hand-off views of both revisions: LEF abstract, Liberty at SS, TT and FF,
  constraints of both modes, pin order and scan chains. GDS, netlists and SPEF are
  built by ``make views`` and ``make views-eco`` and are not kept in the repository.
- Specification, interface, integration notes, verification notes and the design
  review, in ``doc/``.

Known limits of this release:

- Paths through the SRAMs, their power and their share of the IR drop rest on
  typical-only views derated by 10%, and are estimates.
- The deck reports 52,886 markers (run 014) in rule classes that stock blocks also
  break. Sign-off does not judge them; run 014's record attributes them to the
  kit's cells, the router and the grid's via stacks.
- The M6 grid straps are 0.576 um wide, which the technology LEF's M6 width table
  does not list; the deck's width rules pass them (0.544 um in release 1.1).
- The Liberty models have no power tables (leakage in release 1.1).
- The testbench's known weaknesses are listed in ``doc/verification.rst``.
