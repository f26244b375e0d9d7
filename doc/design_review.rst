Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, given
only the requirements and the plan. They worked concrete cases through it and reported
the faults below, each with its failing case. A second round of cases came in after
the specification was written. The table keeps the result: the failing case, its
severity, the fix that the specification now carries, and the test or run that covers
it. Bench runs are named by their plusargs (``test=conflict``), cases by their folder
under ``tests/cases/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - SAD with the top row loading, row 1 differencing and row 2 summing: the
       total stays in row 2, which can neither store nor write the central file.
     - high
     - The array is closed vertically: in array mode the top row reads the
       bottom row's outputs as registers 28 to 31.
     - case ``array_ops`` (top-row reads of r28 to r31); case ``sad`` stores its
       totals through the top row (``test=workload``)
   * - R2
     - The context-to-result stage of a top-row unit held the context read, the
       central-file read and 100 um of wire in series, 57 to 105 ps over.
     - high
     - Top-row units read their context word one cycle ahead and keep D and E;
       array-row units take their selects straight from the macro.
     - placed timing at the slow corner (runs/ record of the first placement)
   * - R3
     - ``MULLL r5`` then ``ADD r6`` in one slot, or a load then an add, write in
       the same cycle through one port.
     - medium
     - The decoder holds the later bundle one cycle in VLIW mode; in array mode
       the case is a program error and the model flags it.
     - case ``vliw_hazard`` (``test=vliw``); the model refuses a kernel with a
       collision
   * - R4
     - Counters on the divided clock see every second core cycle and miss
       one-cycle ``done`` pulses.
     - medium
     - ``CYCLES``, ``OPS`` and ``STALLS`` run on ``clk`` in the sequencer and hold
       after the array returns; ``done`` and ``irq`` are held levels.
     - ``test=workload`` compares the tile's counters with the model's
   * - R5
     - A 32-bit store's merged write meets a load issued one bundle later on the
       bank's single port.
     - medium
     - The merged write is the bank's highest-priority request in the next
       cycle; the load stalls by the ordinary rule and then reads the merged word.
     - case ``conflict`` (store then load of the same bank and of the same word)
   * - L1
     - With ``s_axi_rready`` registered at the port, a beat is presented twice
       or dropped; ``s_axi_bready`` and ``bt_rd_rsp_ready`` alike.
     - high
     - A sending channel's ready input drives its valid and data register
       enables; receiving channels keep a registered ready with a two-entry
       buffer.
     - ``test=axi`` and ``test=bt_traffic`` (ready toggling every cycle and held
       low for long stretches)
   * - L2
     - ``rst_n`` resets the AXI4-Lite slave with a read outstanding, and the
       divider restarts on an arbitrary edge.
     - high
     - The divider follows ``aclk_phase`` and has no reset; ``rst_n`` leaves the
       channels up, and they complete what they accepted.
     - ``test=rst_core``
   * - L3
     - The ECO moves the 84 read-channel port registers 150 to 190 um under a
       frozen clock tree, beyond the skew target.
     - high
     - The base places those registers (``rdp_*``) in a region along the south
       half of the east edge and reaches today's north pins through buffered
       wire.
     - placed timing of the read-channel ports at 40% (first placement record)
   * - L4
     - A stall while a load is in M loses its word; the instruction and context
       memories skip a word alike.
     - medium
     - A stall holds every stage; granted reads complete into per-slot return
       queues, and the macros read the held address again.
     - case ``conflict`` (a conflict while a load is in M, a conflict in array
       mode), case ``stallq``
   * - L5
     - ``rst_n`` falls before an edge at which a beat completes while the logic
       behind the port takes its reset.
     - medium
     - Two reset stages: the readies from the first, the logic from the second.
     - ``test=rst_core`` (reset in mid-traffic and an access in the first cycle
       after reset)
   * - B1
     - The tiers and the north edge do not fit a 160 um outline.
     - high
     - Utilization is defined over the core less macros with their halos and the
       keep-out; the outline follows from 46% of that at RTL freeze.
     - the floorplan check script on the placed design
   * - B2
     - IR drop judged at the typical corner passes a grid 23% too weak.
     - medium
     - Power and IR drop are analysed at the slow corner.
     - sign-off's ``ir`` check with ``[power] corner = "SS"`` (locked)
   * - B3
     - Rows, rails and M5 straps cross the keep-out corner.
     - medium
     - The rows are cut at the keep-out, and the grid and the router see an M1
       to M5 obstruction there.
     - the floorplan check script (no cells, no M1 to M5 shapes in the keep-out)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A load in slot 0 and an add two bundles later would write in different
       cycles; a conflict of two other slots holds the add, the load moves on,
       and both write in one cycle. With a return register that holds its word
       instead, back-to-back loads overwrite each other over a two-cycle stall.
     - high
     - A stall holds every stage of both modes; granted reads land in a
       three-entry return queue per slot and are released at the load's own R
       and W cycles counted in unstalled cycles, so a stall shifts every later
       event by one cycle.
     - case ``stallq`` (``test=conflict``)
   * - S2
     - The polarity of ``aclk_phase`` was open; the other reading puts the
       tile's AXI4-Lite edges one core cycle off the SoC's, which neither
       sign-off nor a bench of the same convention would see.
     - medium
     - ``aclk_phase`` is 1 in the core cycle that begins with the SoC's AXI4-Lite
       edge (specification, Clocks; interface, Ports).
     - every bench run: the SoC's AXI4-Lite clock is generated apart from the
       tile, and an assertion requires every AXI4-Lite output of the tile to
       change only at its edges
   * - S3
     - With the AXI4-Lite edges on even core edges, the core's second reset stage
       falls before the channel readies can; a write accepted at the next AXI
       edge is lost, and a one-cycle ``rst_n`` pulse never reaches the channels.
     - high
     - The reset request is held to a whole AXI4-Lite period, the readies fall at
       the first AXI4-Lite edge, and the core enters reset one AXI4-Lite period
       later; requests taken while the core is in reset get SLVERR.
     - ``test=rst_core`` at both phases and with a one-cycle pulse

Closure review
--------------

After run 011 the runs, the README, the specification, the constraints, the flow
and the pictures were read again for what a hand-off would not accept. Each case
below has its run or test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - No whole run on the committed state read SIGNOFF PASS, and the README's
       table took its figures from runs 007, 008 and 010 on four commits.
     - high
     - The tile is rebuilt from a clean checkout with an empty build folder and
       judged by one whole run with ``--record``; the README's table comes from
       that run and the own checks on the same layout.
     - run 012 (clean rebuild of the run 011 state), run 014 (the committed head)
   * - C2
     - The deck's markers in rules that stock blocks break rose from 40,988
       (run 008) to 90,706 (run 011). The new grid's V5 and V7 via arrays
       (8 x 2 cuts per M5-M6 crossing, 26 x 7 per M7-M8 crossing) gave 49,000 of
       them, since the deck marks every such cut off a strap end.
     - medium
     - M5-M6 arrays cut to 2 rows in the core and 4 over the SRAMs, M7-M8 arrays
       to 4 rows; strap widths and pitches unchanged.
     - grid-only deck runs before and after; run 014: 52,886 markers, IR drop
       2.49% on the worse rail
   * - C3
     - The central file sits in the array tiers (x 50 to 75 um), 40 to 60 um
       south of the top row, and the slots are not beside their context macros.
     - medium
     - Four floorplans at global route: context macros in pairs gain 59 ps on the
       loop but fail the context-to-operand path by 66.6 ps and raise congestion;
       a central-file region fails as in run 006. The base floorplan stays.
     - run 013; loop paths keep +40.7 ps at SS on the routed layout
   * - C4
     - The base had never been timed with the second revision's port budgets of
       578 ps, which the write channel must meet with its base layout.
     - high
     - Timed with every ``bt_*`` port at 578 ps: the write channel meets it
       (``bt_wr_ready`` +89.1 ps, write inputs +186.4 ps at SS). Only
       ``bt_rd_rsp_ready`` misses (-18.5 ps), on the read channel's north route,
       which the revision replaces. No base change was needed.
     - runs 012 and 014 (``make port-slack`` with a 578 ps copy of the
       constraints); run 015 times the revision
   * - C5
     - One mutant survived (``bt_mem_req`` stuck in the context memories'
       request), two buffer-full branches of ``bt_port`` were never reached, and
       the reset bounds allowed half a cycle of slip.
     - medium
     - The mutant is not equivalent: request addresses on context words with
       valids low during an array run kill it. A burst against stores with
       ``bt_rd_rsp_ready`` low fills both buffers. The interface states the exact
       reset latencies and the bench expects them.
     - ``test=array``, ``test=rst_core``, ``test=rst_axi``; coverage 100% and
       100%, mutants 30 of 30
   * - C6
     - The committed pictures showed only macros and the clock tree of the routed
       tile.
     - low
     - A placement picture coloured by unit and the global route's congestion map
       are committed, with the cause of the overflow over the macro columns.
     - ``make picture-units``, ``make picture-congestion``; run 013
   * - C7
     - The scan chains were not listed for the top.
     - low
     - The chain view and ``make scan-record`` list each chain's ports, length,
       inversion and its ``clk`` and ``clk_axi`` flops; shift hold between the
       two is timed in the shift mode.
     - run 012 record; ``views/cgra_tile/cgra_tile_scan.txt``

Review of release 1.0
---------------------

Release 1.0 was read again for what a chip team checks before it takes a hard
block for tapeout: a metal-only path for late fixes, decoupling in the rows, drawn
widths that the technology allows, and power in the views. Each case has its run
or test; the fixes make release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Release check: a clean checkout of f35915b with an empty build folder and
       the locked limits beside it ran ``make signoff``.
     - none
     - Nothing to fix: SIGNOFF PASS with 30 checks, lock and goals included, every
       own check passing, and every figure equal to run 014's (setup +12.974 ps,
       hold +13.236 ps, VSS drop 2.485%, 52,886 stock-class markers), in 69
       minutes. The same state rebuilt here to global route gave run 014's
       congestion map exactly (1,283 gcell edges over capacity, 1.35% of the die).
     - run 014; release check of f35915b
   * - D2
     - The M6 grid straps were 0.576 um wide, a width that the technology LEF's M6
       width table (0.032, 0.16, 0.288, 0.416, 0.544 um) does not list.
     - high
     - M6 straps of 0.544 um with the strap centres kept (0.128 um between the
       pair). ``make check-grid-widths`` holds every supply segment of the routed
       layout to its layer's table, or to WIDTH and MAXWIDTH where the layer has
       none, and refuses a bad layout.
     - run 018: every layer passes; IR drop 1.55% VDD, 2.50% VSS (run 014:
       1.54%, 2.49%)
   * - D3
     - No spare cell in either revision, so any fix after the base masks would need
       new base masks.
     - high
     - 49 groups of 18 cells (specification, Late changes) on a 24 um array after
       global placement, clear of the keep-out, halos, taps, the read-channel strip
       and run 014's congested gcells; inputs on the group's TIELO, outputs open,
       FIRM and dont_touch. 882 cells, 114.3 um2, 1.35% of the cells; every logic
       cell within 19.3 um of a group. The list is a hand-off view of both
       revisions, and the ECO must keep every spare in place.
     - ``make check-spares``, ``check-eco-spares``, scan record; runs 018 and 019;
       ``runs/cgra_tile_spares.png``
   * - D4
     - The rows were filled with filler cells only.
     - medium
     - The fill takes the widest decap that fits each gap of four sites or more,
       and filler the rest: 36,991 decaps, 85.8 pF between the rails at SS
       (98.6 pF at TT), 0.44 uW of leakage at SS, against sign-off's 3.42 mW
       (the kit's Liberty has no decap, so these are simulated from the kit's
       netlists). The deck, LVS and the router's checks pass with them, so no
       place keeps filler for a rule.
     - ``make decap-char``, ``decap-report``; runs 017 and 018
   * - D5
     - The timing models carried no power, which the SoC needs to sum over four
       tiles.
     - medium
     - Each model carries its corner's leakage as ``cell_leakage_power``, taken in
       the session that writes it. The integration notes give the workload power at
       SS by part, with the SRAMs' share marked as an estimate.
     - ``make views-power``, ``views-power-bad``; run 018
   * - D6
     - Sign-off's RTL comparison passed with 395 of 18,355 compare points resting
       on 20,000 random cycles, while the README and the verification notes
       claimed equivalence with the RTL.
     - medium
     - The points are registers fed by arithmetic (multiplier products, operand
       and result registers, local files, counters), whose cones synthesis and
       repair rebuild beyond a point-by-point proof. ``make equiv-final`` proves
       the routed netlist equal to the RTL as a whole, with every point proved;
       the documents say what each check proves.
     - runs 017 and 018 (own check ``equiv-final``), ``equiv-final-bad``
   * - D7
     - The second revision's changed east strip may not lie in the deck's 68
       sampled windows.
     - medium
     - Further draws of the deck with ``--seed`` on the revision's layout until
       every window over the strip was checked.
     - run 019: its own draw and seeds 2, 3, 16 and 161 check all ten windows of
       the strip and pass
   * - D8
     - The README's picture showed the macros and clock nets only.
     - low
     - The README shows the placed units of the routed base.
     - ``runs/cgra_tile_units.png`` (``make picture-units``)

Review of release 1.1
---------------------

Release 1.1 was read again before its spares were first used for a change of
function (release 1.2). Each case has its run or test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The base's global route ends 2.15% of the die over capacity against 1.35%
       in release 1.0 (run 018), and no run had isolated why, so an all-layer
       derivative would inherit it unexplained.
     - low
     - Nothing to take back. Each of 1.1's three changes ahead of global route
       (spare groups, input-port buffers, 0.544 um M6 straps), each pair and all
       three were taken back on the base at global route. No change or pair
       accounts for the growth, all three together give release 1.0's map gcell
       for gcell, and over placement seeds 1 to 3 the 1.1 flow averages 1,538
       entries against 1,576 for the 1.0 flow (615 to 2,155 from seed to seed).
       The growth is the spread of the figure from one placement to the next. An
       all-layer revision that wants less overflow must give the wires across the
       context-macro columns 1 and 2, where 92 to 99% of it lies, more than M6, and
       judge that over several seeds at the first route. The same reading found
       that the 0.544 um M6 straps keep the old top edge, so their centres sit
       16 nm above the 0.576 um straps', not on them as D2 said.
     - run 021
   * - E2
     - The routed equivalence job's only bad input (a gate in front of a bit of
       array row 1's local file) ended undecided after about 15 minutes on the
       placed netlist of release 1.0, so the job had never been seen to find a
       difference, and the metal change of release 1.2 rests on it.
     - medium
     - A second bad input, the AND2 in front of ``u_axi.aw_ready`` turned into an
       OR2, must be refuted with a counterexample: ``tools/equiv_report.py
       --refuted`` passes only on a NOT-EQUIVALENT verdict whose difference names
       the compare point and carries a witness. On run 018's netlist it was
       refuted at ``s_axi_awready`` in frame 6 in 141 s. The deep bad input stays
       and must end unproved; on the routed netlist of run 018 it was refuted too
       (frame 760, 655 and 1,042 s). A gate in front of ``u_axi.scratch[19]`` was
       tried first and ended undecided after 1,205 s.
     - ``make equiv-final-bad-axi``, ``equiv-final-bad``; doc/verification.rst
   * - E3
     - No run had put a spare flop on the clock tree and a scan chain, or a spare
       gate into a path: the spares of 1.1 were proven placed and tied, not
       usable.
     - high
     - Release 1.2 is that run: the metal-fix revision wires 30 spare gates and 2
       spare flops in M2 to M5 on the second revision's routed layout, with the
       flops on the clock leaf of their neighbours and in scan chain 1. No cell
       is added, moved or resized, 66 nets are routed again, and only M2 to M5 and
       V1 to V4 change. Sign-off passes with the frozen base layers, the
       equivalence of the routed netlist is proved, and the shift, the clock tree
       and the worst new paths (+59.4 ps setup, +29.5 ps hold) are in the record.
     - runs 022 and 023 (``make signoff-mfix`` with ``--record``: SIGNOFF PASS)


Review of the 1 GHz grade plan
------------------------------

The plan of the 1 GHz grade (specification, "The 1 GHz grade") was read twice by
reviewers who had no part in it. The first read the plan and the released records
(G1 to G5). The second got only the requirements and the specification's section,
and worked the early context read cycle by cycle and the budgets again (G6 to G16).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The floorplan first chosen (the central file between slots 1 and 2 in a
       widened top tier) was run 013's alternative B, which gained nothing on the
       loop and ran 2.92% of gcells over capacity, because the top tier has about
       3,700 um2 free for about 6,000 um2 of slots and file.
     - high
     - Alternative A (top-row context macros in pairs at the ends of the tier, the
       slots in the channel between, the file where placement puts it), judged with
       and without the early read over three seeds, and against columns.
     - run 024 (nine global routes)
   * - G2
     - The loop's listed restructuring (one-hot late result select, read addresses
       decoded ahead of the data) was already in the released RTL, so it could take
       nothing off the loop's -65 ps at 1.0 ns.
     - high
     - The VT mix of the released loop path was measured first: 9 LVT and 11 SLVT
       stages of 20 (+45.6 ps at 1.111 ns, release 1.2's routed base). SLVT and the
       floorplan are the loop's levers; no useful skew, since the loop starts and
       ends in one register group.
     - ``make family-paths`` on release 1.2's base; runs 024 and 026
   * - G3
     - The multiplier failed in both stages at 1.0 ns (E about -50 ps, E2 about
       -67 ps) with no lever in the plan; wire is 3% of them.
     - high
     - A radix-4 Booth multiplier with a carry-save tree in E, the low 8 bits added
       in E and a 25-bit add in E2, same latency. It gained 13 ps on E at placement
       and nothing on E2, because synthesis already builds the released product as a
       compressed tree. E2 is left to SLVT and repair: on the routed layout E reads
       +21.7 ps and E2 +33.7 ps.
     - ``mul16-booth-test`` (7.8 million products), ``diff-sim`` (``test=mul``);
       runs 026 and 027
   * - G4
     - A block-transfer write to a context entry in T(k) - 1 changes the word that
       step k uses once the macro is read a cycle early; the released testbench
       writes no entry in use, so it would pass.
     - high
     - The write is forwarded into the word register (one cycle late, in the stall
       that follows it); the stall is unchanged.
     - ``diff-sim`` (cover points T(k) - 1 and T(k) - 2 in every row),
       ``diff-sim-bad``, ``mutants-grade``
   * - G5
     - The locked pending row ``*`` lets any item be listed.
     - low
     - None: a listed item gives SIGNOFF OPEN, never PASS, and the release bars
       require nothing open, so the lock's job is to keep the testbench unchanged.
     - none needed
   * - G6
     - Read from the section alone, the two address rules could not both hold: if
       the released address were a register held in a stall, the array rows would
       skip a step after every stall.
     - high
     - The section states the released structure (in a stall every macro is given
       its last address again) and that every array row reads with the top row's
       released address. The RTL had it so.
     - ``diff-sim`` (writes in bank-conflict stalls, 372 of them, and random
       traffic)
   * - G7
     - The first early read falls in the cycle in which ``ARR`` is in E, which in the
       released design reads no context; a block-transfer access then would lose
       the read with no stall behind it.
     - high
     - The sequencer stalls after every block-transfer access to an instruction or
       context macro while the tile is busy, VLIW mode included, so the read is made
       again; the section says so.
     - ``diff-sim`` (``test=modes``: writes from two cycles before ``ARR`` on)
   * - G8
     - The multiplier's E2 (-58.8 ps) had Booth as its lever, but Booth leaves the
       final add in E2.
     - high
     - E2's add is cut to 25 bits by adding the low 8 bits in E, and E2 is
       otherwise left to SLVT and repair, which closes it on the routed layout
       (+33.7 ps).
     - runs 026 and 027
   * - G9
     - The forwarding table's rows overlapped in a one-step loop (the held word and
       the read in flight of one entry).
     - medium
     - One rule: the word register takes the written word in the cycle after the
       write if it holds a word of that entry.
     - ``diff-sim`` (``test=sweep``, the loop of one step)
   * - G10
     - The section did not say whether a macro reads in a stall; a gated read would
       lose a write during a stall of two or more cycles.
     - medium
     - Every macro reads in every cycle, stalled or not.
     - ``diff-sim`` (writes in bank-conflict stalls, and two writes in
       consecutive cycles in ``test=modes``)
   * - G11
     - The early address (the step register's next value, with the stall, the loop
       compare and the start) and the stall enable of about 576 new registers had
       no budget.
     - medium
     - Measured by family at global route: the stall into the array units' clock
       gates and the block-transfer head into the word registers were the failing
       ones; the second was cut by forwarding one cycle late.
     - runs 024 and 026
   * - G12
     - Only the block-transfer ports were budgeted again: AXI4-Lite loses 222 ps
       inside the tile, ``done`` and ``irq`` 111 ps, the other ports 67 ps.
     - low
     - The port families are read on the routed grade at 1.0 ns: the worst input
       +57.6 ps, the worst output +114.5 ps, and sign-off's port budgets pass.
     - run 027, sign-off ``slack``
   * - G13
     - T(k) counted without the write's own stall, so a bench written from the text
       would expect no forwarding for a write in T(k) - 2.
     - low
     - The section names the timeline it counts on and gives both cases.
     - ``diff-sim`` compares against the released RTL, not the text
   * - G14
     - "The word register loads d" was undefined for a partial write or a 64-bit
       beat over two macros.
     - low
     - Block-transfer writes have no strobes; each beat writes a pair of units, and
       each macro's wrapper forwards its own 32-bit half.
     - ``diff-sim`` (``test=sweep``, all six pairs)
   * - G15
     - The released levels' netlists were claimed, not shown, to stay unchanged by
       the grade's parameter.
     - low
     - The base's and the metal fix's syntheses are compared with release 1.2's
       sums in CI, and a clean build compares the routed DEFs.
     - ``check-released-synth``, ``check-released-bad``; run 027
   * - G16
     - Eight Booth digits hold only for signed operands.
     - low
     - Every multiply is signed 16 x 16 (specification, ALU functions), so eight
       digits and one correction row suffice.
     - ``mul16-booth-test`` (boundary values of both signs)

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The metal fix's changed-register finder (random words through both
       netlists) missed ID bit 8, because a read of word 9 never came up.
       Equivalence caught the result at the end, but a next metal fix could plan
       without a changed register.
     - medium
     - The list comes from equivalence of the old netlist against the new RTL,
       with registers paired by name and every compare point swept; an undecided
       point fails. The simulation must agree with it.
     - ``mfix-changed`` (six registers, ID bit 8 among them), ``mfix-changed-bad``
       (the simulation alone misses it); run 025
   * - F2
     - Run 021 showed global-route overflow varying from 0.65% to 2.3% of the die
       between placement seeds, so a floorplan judged on one seed is judged on
       noise.
     - medium
     - Each floorplan decision of the grade is judged over three seeds.
     - runs 024 and 026

Review of the derivative plans
------------------------------

A three-row derivative was planned first and read by a reviewer who had no part in
it, with the requirements, the plan and the released records (J1 to J5). J1 showed
that the three-row floor cannot be reached, so the plan was changed to one row, which
a second reviewer, also new to it, read the same way (K1 to K5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Only the top row loads, stores and multiplies, so the complex FIR (8 top-row
       operations of 23 per output) cannot go below 2 steps per output and is
       capped at 11.5 operations per cycle at any row count; channel estimation
       near 12.6. The three-row floor is 12.8.
     - high
     - The three-row derivative was set aside for one row, where eight units cap
       the loops at about 8.0 against a floor of 6.4.
     - specification, Loop set at one row (paper schedules)
   * - J2
     - The three-row example outline (175 x 205 um) kept the base's 16 and 12
       bumps for about 138 mW, which put the ground drop near 2.95%.
     - medium
     - Set aside with the three-row plan; the one-row outline's bumps are counted
       per candidate (K4).
     - none needed
   * - J3
     - Pairing the top row's context macros with row 1's left about 3,500 um2 of a
       175 x 46 um tier for about 8,350 um2 of logic and turned the row-to-row
       buses horizontal over macro pairs.
     - medium
     - The one-row plan keeps one context macro per column in each tier.
     - run 028 (the tiers as built)
   * - J4
     - Alternative A (top-row macros in pairs) at 1111 ps without the early read:
       run 013 read its top-row context path at -66.6 ps.
     - medium
     - The one-row level keeps the base's top tier, one macro per column.
     - run 028
   * - J5
     - The released traffic run writes 0x2600 to 0x27FF expecting 0, the context
       burst walks six pairs and the random traffic uses pairs 0 and 5, so a bench
       at another row count fails or never touches the macros that changed.
     - high
     - The level's bench has its own copies of every run that depends on the row
       count, over the built pairs 0 to 3, with the unbuilt pairs 4 to 7 read as 0.
     - ``cgra_tile_r1_tb`` (``test=bt_traffic``, map edges and context bursts)
   * - K1
     - A cap of 8.0 is not a schedule: the floor needs 80% of all eight units busy
       over the counted run, and 4 steps per FIR output give about 5.4.
     - high
     - FIR and channel estimation at 3 steps per output and SAD at 4 reference
       words in 7 steps, every operation needed, edges and stalls counted. The
       model reads 7.18, 6.50 and 6.58; the bench reads the same.
     - ``cgra_tile_r1_tb`` ``test=workload`` (``FIGURE ops_per_cycle`` 6.503,
       sign-off's goal of 6.4)
   * - K2
     - The copied traffic run ends in the late-word reads, whose task expects six
       first-step words and finds four at one row; four reads no longer exceed the
       port's four outstanding reads.
     - medium
     - A one-row late-word case and task with eight held reads, which also checks
       that the request ready held a read back while four were outstanding.
     - ``test=bt_traffic``; ``bench-r1-late-bad`` (four held reads, and a changed
       mark, each refused)
   * - K3
     - The released macro script needs 158.3 um for the north tier, so a 147 um
       wide example outline left 2.2 um channels and stopped the script.
     - medium
     - The outline is 160 um wide (6.54 um channels), about square.
     - ``make r1-check-outline``; ``gpl-check-r1`` in CI
   * - K4
     - The plan counted 9 ground bumps for a 160 um tile, which has the fourth
       ground column at x = 155.2 um: 12 and 12. A width under about 156 um would
       lose it.
     - low
     - The bumps are counted by the supply-source script's rule on the chosen
       outline: 12 VDD and 12 VSS; the north tier is fed from the row at
       y = 125 um.
     - sign-off's ``ir`` on the routed layout (run 029)
   * - K5
     - ``ARRAY_ROWS`` had no define hook, so ``CGRA_ARRAY_ROWS`` in the design file
       would have been ignored and sign-off's size check would pass a two-row
       netlist.
     - high
     - The hook (default 2), as for ``CGRA_METAL_REV``; the released syntheses are
       byte-equal with it, and the bench reads the ID with the row count.
     - ``check-released-synth``; ``bench-r1-bad-rows`` (a two-row tile fails on ID)

Also raised, without a failing case: the CI time with a fifth level's lanes (CI runs
the one-row level in a lane of its own); a beat to a context word of a row that is
not built still stalls a running tile for a cycle, which the interface did not state
(it now does, and ``test=array`` at one row checks the counters, with
``bench-r1-unbuilt-bad`` as its bad input); and the three-row stall and
block-transfer return families, which went with the three-row plan.

Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Run 026's record put the grade's central file between macro columns 1 and
       2 (x 50 to 80 um); its unit picture showed the file in the south-east
       quarter, while the slots that read and write it lie in the top tier.
     - medium
     - ``scripts/unit_box.py`` states the file's placed box from the DEF. The
       routed grade's registers lie at x 97.5 to 155.6, y 0.8 to 71.5 um; the
       three 900 MHz levels' at x 35.7 to 104.0, y 15.1 to 109.1 um. Run 026's
       record is corrected. A placement guide for the grade's file was not tried:
       the grade's layout is held byte-equal to run 027, and on the one-row level
       a box beside the slots cost 124 ps and a box where placement had put the
       file 30 to 130 ps (run 028).
     - runs 028 and 029 (the file's box in each record)
   * - H2
     - Release 1.3's sign-off of the three released levels was not repeated on
       its head, and the grade's ran in the working tree; ``rtl`` and ``equiv``
       read RTL files that changed, which byte-equal layouts do not show.
     - high
     - Release 1.4 runs every level's sign-off with ``--record`` and
       ``--release`` from one clean checkout. All five record runs passed with
       every own check on one clean checkout of 39329f6; the release runs of some
       levels did not fit in the session and are listed in run 030. Release 1.5's
       release runs read SIGNOFF PASS on all five levels from one clean checkout.
     - runs 030 and 031
   * - H3
     - The grade's clock ECO split four leaves for slew and took hold at FF from
       +16.7 to +5.3 ps without reading hold.
     - medium
     - The stage reads setup at SS and hold at FF on the extracted layout before
       and after itself, one corner a session, and stops below 0 ps of setup or
       4 ps of hold (``clock-eco-floor-bad`` shows it stop). On the grade it reads
       +15.2 to +12.0 ps setup and +17.7 to +6.6 ps hold. The hold path is a scan
       neighbour (``g_top[1].u_fu.opb[14]`` into ``opb[6]``) whose capture flop
       moved to the new buffer, which hangs at the end of a new wire from the
       leaf's feed: its clock arrives 18.7 ps later at FF (169.7 to 188.4 ps),
       the launch flop's 0.7 ps later. A new buffer placed beside the old one,
       driving its half over the old wire, or sized to keep that arrival, would
       give back about 18 ps of hold; it was not built, because the grade's layout
       stays as released.
     - ``grade-clock-eco``, ``grade-clock-eco-floor-bad``
