Release notes
=============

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
  does not list; the deck's width rules pass them.
- The Liberty models have no power tables.
- The testbench's known weaknesses are listed in ``doc/verification.rst``.
