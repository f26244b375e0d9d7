Verification
============

The tile is verified against a Python reference model of the specification
(``model/tile.py``). The model runs every directed case and the three workload
loops, and ``model/gen_cases.py`` writes their load images, expected memory words and
expected counters into ``tests/cases/``. Each case also carries expected results
worked out in plain Python apart from the model, and the generator stops when the
two disagree. ``python3 model/gen_cases.py --check`` regenerates every case and
fails when the committed files differ.

The testbench (``tb/cgra_tile_tb.sv``) was written from the specification and the
interface document, not from the RTL. It drives the block-transfer port and an
AXI4-Lite master on a SoC clock of its own, made apart from the tile. Every input
changes at the falling edge of ``clk``, half a period after the edge that launched
it, so that the bench is free of races against the tile's gated clocks. Outputs are
judged from values sampled at the edges.

Runs
----

=====================================  ==================================================
run                                    what it covers
=====================================  ==================================================
``test=workload``                      sad, fir and chest; the tile's CYCLES and OPS
                                       against the model's; ``FIGURE ops_per_cycle``
``test=vliw``                          vliw_alu, vliw_hazard, vliw_slots, vliw_ports:
                                       every function in every slot, bypass, visibility,
                                       latencies, write-port collisions, branches
``test=conflict``                      conflict and stallq: bank conflicts, the store's
                                       merged write, a conflict with a load in M, three
                                       loads of one slot queued across a stall
``test=array``                         array_ops, array_units, array_funcs: every source,
                                       local entry, capture and function in every unit,
                                       r28 to r31, sequencing; array_units again with
                                       both request addresses on context words and
                                       their valids low; array_funcs again with both
                                       block-transfer buffers full
``test=bt_traffic`` (two seeds and     block-transfer traffic and back-to-back bursts
phases)                                during fir, late instruction and context words
                                       used from their next read on (bt_late)
``test=axi`` (both phases)             every register, SLVERR, strobes, W1C, AW and W
                                       order, ready toggling, STATUS set against clear;
                                       lost starts, LOST and IRQ_EN bit 1 (below)
``test=rst_core`` (both phases)        ``rst_n`` alone in mid-traffic, during a kernel,
                                       as a one-cycle pulse, with loads in flight; the
                                       stage timing of the interface document; the
                                       first beat and the first AXI4-Lite transfer at
                                       their exact edges after the release; LOST and
                                       IRQ_EN bit 1 cleared by the core reset
``test=rst_axi`` (both phases)         ``s_axi_aresetn`` alone in mid-traffic and during
                                       a kernel; the first transfers at F3; LOST kept
                                       across the channel reset
=====================================  ==================================================

An assertion in every run requires each AXI4-Lite output of the tile to change only
at an edge of the SoC's own AXI4-Lite clock, which catches a tile clock one core
cycle off the SoC's. The twelve runs take about a second together in Verilator
(0.94 s at the older setting and 1.07 s at the metal-fix setting in the runs under
Figures).

Three of the cases above work differently from the rest.

- While array_units runs, both request addresses of the block-transfer port move to
  a random context word in every cycle with their valids low. An address without its
  valid must not take a context memory from the array, so the case must end with the
  model's exact counters and results. A port whose context request followed the
  address alone fails here on OPS.
- While array_funcs stores, read requests are offered at every edge and write beats
  in pairs with two idle edges between, with the response channel held low for the
  first 24 edges. The reads get ahead of each pair, and a scratchpad beat can wait a
  cycle behind a store's merged write, so both two-entry buffers fill and stay full
  for a cycle. The bench cannot see the merged writes, so it follows every order in
  which the port may have performed the beats and keeps those that explain the
  readies seen at each edge. A ready that no order explains is a failure, and so is a
  run in which some remaining order never had both buffers full. Every read must
  return the word as left by the writes accepted before it.
- The first block-transfer beat and AXI4-Lite transfer after a reset are expected
  at exactly the edges of the interface document (Resets at the ports): ``h + 5`` and
  ``h + 6`` when ``h`` is a clk_axi edge, one cycle earlier otherwise, and F3 after
  ``s_axi_aresetn``. In a scratch copy of the bench with any one of the three
  expected values moved by one cycle, ``test=rst_core`` or ``test=rst_axi`` failed.

Two scratch versions of the port with a changed ready were also run against the
burst: a write ready that waits for an empty buffer, and a read ready that allows
only three outstanding reads. Both failed the ready check within ten edges.

Lost starts and the metal revision
----------------------------------

The metal-fix revision adds STATUS.LOST, IRQ_EN bit 1 and the metal revision in ID
(interface document, AXI4-Lite registers and Lost starts). Sign-off passes
``CGRA_METAL_REV=1`` to the RTL and the bench alike for that revision and no define
for the base and the second revision. The bench takes its setting from the define,
and 0 when it is absent, so it builds the same way in any file order. Its register
mirror holds IRQ_EN bit 1 and the LOST and IRQ that lost starts have set since their
last clear, so every STATUS read and the end of every case check LOST as well.

Every check below runs at both settings. At the metal-fix setting it expects the
behaviour of the interface document. At the older setting the same sequence must
leave LOST and IRQ_EN bit 1 at 0, the START while busy without effect, and ID at
0x4347_0002.

===========================================================  ============================
check                                                        runs
===========================================================  ============================
IRQ_EN bit 1 read back alone and with bit 0, kept through    ``test=axi``
writes with strobe 0 clear and writes of ENTRY and SCRATCH
ID 0x4347_0102 (0x4347_0002), read alone, pipelined, during  ``test=axi``,
traffic and across ``rst_n``                                 ``test=rst_core``,
                                                             ``test=rst_axi``
START while idle with IRQ_EN at 3 leaves LOST at 0           ``test=axi``, and every case
                                                             through the mirror
while busy, no LOST from CTRL with START = 0, CTRL with      ``test=axi``
strobe 0 clear, STATUS bit 0, SCRATCH bit 0, or a START
parked on the idle AW, W and AR lines with valids low
lost START with IRQ_EN at 1 sets LOST, not IRQ, and ``irq``  ``test=axi``
stays low
lost START with IRQ_EN at 2, AW and W taken at one edge,     ``test=axi``
sets LOST and IRQ, and ``irq`` rises at the edge that ends
the write's cycle
LOST kept through its W1C with strobe 0 clear, the W1C of    ``test=axi``
DONE and IRQ, and bit 4 written to SCRATCH and CTRL; its
own W1C clears it
clearing IRQ leaves LOST, and IRQ stays clear with bit 1     ``test=axi``
still set; clearing LOST leaves IRQ and ``irq``
HALT with IRQ_EN at 2 sets DONE alone, and PC shows that     ``test=axi``
no lost START restarted the program
LOST, IRQ and both IRQ_EN bits set when ``rst_n`` comes,     ``test=rst_core``
all read 0 after it
lost START while fir runs, LOST still set after              ``test=rst_axi``
``s_axi_aresetn``
===========================================================  ============================

Sign-off draws its mutants over the whole design, and at the metal-fix setting only
one of the 50 fell in the new logic (``start_lost && irq_lost_enable`` stuck at 0,
caught by ``test=axi,phase=1,seed=3``). ``scripts/mutate_lost.py`` therefore applies
each simple mutant of the new lines of the AXI4-Lite register block, one at a time,
to a copy of the RTL, builds the bench with sign-off's simulator options and the
metal-fix define, and runs the twelve runs. A mutant is caught when some run fails
or hangs, and the script fails when any mutant survives. ``make -f
flow/mutants_lost.mk mutants-lost`` runs it, and ``mutants-lost-bad`` runs it without
the two axi runs on two mutants that only those runs reach, where it must fail.

====================================================  =======  ======  ====================
mutants of the new lines                              count    caught  first failing run
====================================================  =======  ======  ====================
START while busy: each term inverted or stuck at 1,   15       15      axi 9, workload 6
each AND made an OR, the whole stuck at 0
LOST's clear: each term inverted or stuck at 1, the   6        6       axi 6
AND made an OR, the whole stuck at 0
LOST's next state: terms inverted or stuck, the       8        8       axi 4, workload 4
operators swapped
resets of LOST and IRQ_EN bit 1 lost or inverted      4        4       rst_core 2, axi 1,
                                                                       workload 1
IRQ_EN bit 1's write: data inverted, stuck, from      4        4       axi 4
bit 0
IRQ from a lost START: each term inverted or stuck,   6        6       axi 6
the AND made an OR, the term stuck at 0
STATUS.LOST and IRQ_EN bit 1 read stuck or inverted   6        6       axi 4, workload 2
ID: the shift reversed, the OR made an AND, each of   10       10      axi 10
bits 8 to 15 flipped
LOST and IRQ_EN bit 1 left out of the metal-fix       1        1       axi 1
revision
total                                                 60       60
====================================================  =======  ======  ====================

Without the two axi runs the other ten runs caught 50 of the 60 (folder
``/var/cache/cgra_tile/mutants_lost_no_axi``). The ten left need the writes while
busy that hold no START, the parked START, the W1C of DONE and IRQ with LOST set, the
IRQ_EN writes, or an IRQ from a lost START, and only ``test=axi`` has those.

The first pass, before the bench parked a START on the idle channels, caught 59 of
the 60. The survivor was ``reg_write`` stuck at 1 in the START-while-busy term, a
tile that would take the address and data lines of idle channels for a write and set
LOST from them. Random idle values almost never form a START at CTRL, so the bench
now holds the AW and AR addresses at CTRL and the W lines at 1 with every strobe,
valids low, for eight SoC cycles while the tile is busy, and ``test=axi`` catches it.

Figures
-------

The figures below are from ``signoff run signoff/cgra_tile.toml --only
design,bench,coverage,mutants -j 4 --out /var/cache/cgra_tile/bench_base`` (the base
and the second revision share its RTL) and the same with
``signoff/cgra_tile_mfix.toml`` and ``--out /var/cache/cgra_tile/bench_mfix``, both
with the bench of commit 47c5f98 and the RTL of commit 6ab4b5f. Both passed. The
mutants of the new lines are from ``make -f flow/mutants_lost.mk mutants-lost`` with
the script of commit d002b9b (folder ``/var/cache/cgra_tile/mutants_lost``).

===========================  ========================  ========================
figure                       base, second revision     metal-fix revision
===========================  ========================  ========================
operations per cycle         10.597 (chest), sad       10.597 (chest), sad
                             11.000, fir 11.098        11.000, fir 11.098
lines                        100% (665 of 665)         100% (673 of 673)
branches                     100% (349 of 349)         100% (353 of 353)
mutants, all                 30 of 30 caught           30 of 30 caught
mutants, control logic       20 of 20 caught           20 of 20 caught
mutants of the new lines     not built                 60 of 60 caught
===========================  ========================  ========================

The mutant that survived at commit 29b0db9, ``u_bt.bt_mem_req`` stuck at 1 in the
context memories' request, is caught by ``test=array``. The two branches left then,
the full write and read buffers of the block-transfer port holding their second entry,
are reached by the full-buffer burst.

Equivalence
-----------

Sign-off's ``rtl`` check pairs each register of the final netlist with the RTL's by
name and proves its next state, clock and reset, and every output and macro input.
It spends a fixed effort on each compare point and leaves a point that it cannot
decide to random simulation (64 runs of 20,000 cycles), which is evidence, not a
proof. On the routed netlist of release 1.0 it left 395 of 18,355 points so; on the
placed netlist of the same state, 403:

=====================================================  ======
registers left to random cycles (placed netlist)       points
=====================================================  ======
top-row multiplier products                            160
top-row operand and write-back registers               90
array output registers, rows 1 and 2                   84
array local files, rows 1 and 2                        28
sequencer operation counter, fetch address and valids  41
=====================================================  ======

Every one of them is fed by arithmetic: the multiplier's partial products, the
ALU's adders, compares and shifts behind the twelve-way operand select, the central
file's bypass, and the counter and address adders. Synthesis rebuilds these cones
for timing, most of all on its worst paths (the context reads of array row 1 into
its local files), and the repair in placement and routing resizes and buffers them
again, so the two sides of such a point share too little structure for a proof
point by point. Clock gates, resets and X are not the cause: every register's clock
and reset is proved, and the reference holds no X.

``make equiv-final`` closes these points with the project's own equivalence job. It
proves the routed netlist equal to the RTL as a whole, at every output and macro pin
and over all input sequences, with the registers matched by the job and the
synthesis stages as its guide. It works on a copy of the netlist without the scan
outputs, fill, decap and tap cells, and spares that drive nothing, and holds
``scan_en`` at 0. Any outcome but a proof of every compare point fails.

Two bad inputs show that the job can fail. Each turns the gate in front of one
register bit into its opposite. In ``make equiv-final-bad-axi`` it is the AND2 in
front of the AXI write-address ready, one register from ``s_axi_awready``, and the
job must refute the netlist with a counterexample. On run 018's routed netlist it
did so within three minutes, with ``s_axi_awready`` different in frame 6. In
``make equiv-final-bad`` it is the gate in front of bit 5 of row 1's first local
file, deep in the array, and the job is only required to leave it unproved. On the
placed netlist of release 1.0 it ended undecided after about 15 minutes, without a
proof or a difference. On run 018's netlist, where another gate sits there, both
runs found a difference at a scratchpad write-data pin in frame 760 (after 655 and
1,042 s). A gate in front of a bit of the scratch register, which only a read of
that one address shows, stayed undecided after 20 minutes, so it is not used as the
shallow input. The last three rows below were run with the recipes of commit
5e588af, the scratch bit with the same recipe aimed at ``u_axi.scratch[19]``, at
four threads with two jobs side by side.

=============================================  ======  ===================  =======
netlist                                        cells   result               time
=============================================  ======  ===================  =======
placed, release 1.0 state                      62,849  equivalent           32 s
globally routed, release 1.0 state             64,123  equivalent           36 s
placed, one local-file gate swapped            62,849  no proof, refused    881 s
routed, run 018 (spares taken off the copy)    64,829  equivalent           51 s
routed, run 018, write-address ready gate      64,829  refuted, frame 6     141 s
routed, run 018, local-file gate swapped       64,829  refuted, frame 760   655 s
routed, run 018, scratch bit 19 gate swapped   64,829  no proof             1,205 s
=============================================  ======  ===================  =======

On run 018's layout sign-off's own check left 406 of 18,355 points to random
cycles, of the same kinds as above, and ``make equiv-final`` proved all 1,423
compare points of the job.

The metal-fix revision's routed netlist is proved against the changed RTL by
``make equiv-mfix``, the same job on its own copy. Two things differ. The two
spare flops that became ``u_axi.lost_bit`` and ``u_axi.irq_lost_enable`` take
those names in the copy, from the plan, since the job pairs registers by name
first. And the job runs without synthesis's stages as its guide: the netlist
descends from the base's synthesis with 30 gates that no synthesis made, and with
either synthesis's stages the job found no relation between the registers. On
run 022's layout:

=============================================  ======  ===================  =======
job                                            cells   result               time
=============================================  ======  ===================  =======
spare flops under their own names, with the    64,818  no proof             1,170 s
stages of the changed RTL's synthesis
flops renamed, same stages                     64,818  no proof             1,001 s
flops renamed, the base's stages               64,818  no proof             916 s
flops renamed, no stages                       64,818  equivalent           57 s
=============================================  ======  ===================  =======

Sign-off's ``rtl`` check on the same netlist left 413 of 18,361 points to random
cycles, and its ``equiv`` check against the resynthesised netlist passed.

Glitches on clocks and resets, and scan mode, are not judged by this job. Sign-off's
own check is unchanged and still prints its note.

Differential simulation of the 1 GHz grade
------------------------------------------

The grade must behave like the metal-fix revision's function at every port, cycle
for cycle (specification, The 1 GHz grade). ``tb/cgra_tile_diff_tb.sv`` places two
tiles side by side, ``u_ref`` (``METAL_REV`` = 1, ``SPEED_GRADE`` = 0) and ``u_dut``
(``SPEED_GRADE`` = 1), drives both with the same inputs and compares every output at
every falling edge of ``clk``. The first difference stops the run with the port, the
cycle, both values and what the last context write hit. The bench has no model of
the results, so after each program run it reads them back over the block-transfer
read channel, and CYCLES, OPS, STALLS, PC and STATUS over AXI4-Lite. Both tiles start
from zeros, so data outputs with their valid low must agree as well. ``make
diff-sim`` runs the following four at a time, in about 50 s:

==================  =========================================================  =====
run                 stimulus                                                   time
==================  =========================================================  =====
``sweep``           one context write per program run, at each cycle of a      33 s
                    loop program, for all six pairs and five entries, then
                    around a loop of one step (2,082 runs)
``modes``           two writes in consecutive cycles, at each cycle of a       30 s
                    VLIW loop around two array runs (924 runs)
``mul``             multiplies of all pairs of sixteen corner values in the    2 s
                    four half selections
``random``          random programs under random block-transfer and AXI4-Lite  5-8 s
(seeds 1 to 3)      traffic, STARTs while busy and ``rst_n`` pulses
==================  =========================================================  =====

The random traffic stays legal: a top-row context word is replaced only by one of the
same write latency, so that array mode never meets a write-port collision, and a
program bundle keeps its control slot.

A monitor reads ``u_ref``'s sequencer and memory ports. A write in the cycle in which
a row's macros read the entry of step k hits T(k) - 1, and one in the unstalled cycle
before it T(k) - 2. A cover point that a run requires and never hits fails the run.

=====================================================================  ======================
cover point                                                            hits
=====================================================================  ======================
T(k) - 1 and T(k) - 2 in each row (sweep)                              13 steps each
the same where the step before uses the entry too (sweep)              9 and 9
write in a bank-conflict stall, and to the entry re-read then (sweep)  372 and 16
two writes in consecutive cycles at T(k) - 1 or T(k) - 2 (modes)       32
writes at -2 to +2 unstalled cycles around ARR, the return, a taken    at least 14 in each
branch, the last pass and the loop exit (modes)                        of the 25 bins
=====================================================================  ======================

``make diff-sim-bad`` cuts the forwarding of a write into the word register
(``ctx_mem``'s late copy never taken) in a copy of the RTL and runs the T(k) - 1
sweep of each row. Each run stopped at step 0 with a port difference (row 0:
``bt_rd_rsp_data`` in cycle 352, 0x35fa against 0x342c). The T(k) - 2 sweep of the
loop program passes on the cut design, since the stall after the write makes the
read again, and fails at the loop of one step, where T(k) - 2 of a step is T(k) - 1
of the step before. The target then gives ``u_dut`` its write data one cycle late,
which stops at ``done`` in cycle 170.

``make mutants-grade`` runs 105 mutants of the grade's lines of ``ctx_mem``,
``seq``, ``mul16_booth`` and the grade's new lines of ``cgra_tile`` and ``fu_top``
against these runs and the testbench's twelve (about 10 minutes). 91 are caught, all
by the differential runs (71 by the T(k) - 1 sweep, 3 by the T(k) - 2 sweep, 4 by
``mul`` and 13 by random seed 1). The 14 others are equivalent: most add or drop a
macro read whose word no unit uses before it is read again, and the rest change an
address that is never read, the ``!d_array`` term that the sequencer's hold already
masks, the read-select enable, or swap the multiplier's sum and carry words, which
are only ever added. The script lists each with its reason and fails on any other
survivor. The testbench alone lets the mutant without forwarding survive, and
``make mutants-grade-bad`` requires that it does.

The bench runs at ``ARRAY_ROWS`` = 2 with ``scan_en`` at 0, never resets
``s_axi_aresetn`` and simulates in two states, so an unknown that one tile holds and
the other drops is not seen. A fault in the code that both grades share cannot show
here, and array-mode write-port collisions, a program error, are never run. The
multiplier is compared on corner and random operands, not exhaustively.

The one-row level
-----------------

The one-row level (``cgra_tile_r1``) has a testbench top of its own,
``tb/cgra_tile_r1_tb.sv``, which builds the tile at one row from the level's design
file and reads its cases from ``tests/cases_r1/``. ``model/gen_cases.py`` writes
those from the model at one row, and ``--check`` compares both folders. The top
includes the released run files unchanged and extends the released test class with
its own copies of every run that depends on the row count:

==================================================  =================================
run                                                 what it holds at one row
==================================================  =================================
``bt_traffic``: random traffic                      context words of a built pair
                                                    chosen by seed, free words of
                                                    pairs 0 to 3, and words of pairs
                                                    4 to 7, which must read 0
``bt_traffic``: context bursts, map edges           three free entries of each of
                                                    pairs 0 to 3; entries 0x00 and
                                                    0xFF of every pair, pairs 4 to 7
                                                    written after 0 to 3, read 0,
                                                    built words unchanged
``bt_traffic``: late-word reads                     the one-row ``bt_late`` case;
                                                    eight held reads, at least one of
                                                    which waits for the request ready
                                                    while four are outstanding
``array``: a beat to an unbuilt row                 one write to pair 5 during FIR:
                                                    results as the model's, ``CYCLES``
                                                    786 and ``STALLS`` 1 against 785
                                                    and 0, ``OPS`` 5633
every run                                           ID 0x4347_0101 read at the start
==================================================  =================================

Sign-off's own run of the level's bench (``signoff run signoff/cgra_tile_r1.toml
--only design,bench,coverage,mutants``) passed its twelve runs with ``FIGURE
ops_per_cycle`` 6.503 (sad 6.583, fir 7.176, chest 6.503), 100% of lines and
branches, and caught 30 of 30 and 20 of 20 mutants. Three targets show the new
checks fail on bad inputs, each requiring the bench's own message:
``bench-r1-bad-rows`` builds the tile at two rows (the ID check fails),
``bench-r1-late-bad`` gives the late-word run a case with four held reads and one
with a changed mark, and ``bench-r1-unbuilt-bad`` gives it RTL whose context range
covers only the built pairs (no stall) or drops address bit 10 (an unbuilt write
lands in a built pair). The cut range passed every other run.

Writes across a core reset
--------------------------

A bench of its own (``tb/cgra_tile_port_reset_tb.sv``, ``make bench-port-reset``)
offers block-transfer traffic at every edge around core resets and checks that every
write beat taken up to the edge at which the readies fall reaches the memory, on
every design file (two rows, the metal-fix setting, the 1 GHz grade and one row). It
drives the pins only. A beat counts as accepted at a rising edge with valid and ready
both high, and after each reset every word written is read back over the port and
compared with the last beat accepted there, with the instruction staging register
followed as the accepted beats leave it. Each run also requires both readies to stay
low from the edge after their fall to at least ``h + 2``, and counts a response that
never comes or a port that never settles as a hang. Read data are not checked,
since the interface lets the port drop owed responses in reset.

=====================================  ==================================================
run                                    what it covers
=====================================  ==================================================
``test=writes_alone`` (both phases)    a write beat at every edge and no reads, pulses
                                       of 1 to 6 cycles at 8 offsets each
``test=directed`` (both phases)        writes to new words and reads of 0xF000 at every
                                       edge, so that reads wait ahead of the last writes;
                                       16 words filled with old data first, pulses of 1
                                       to 6 cycles at 8 offsets each
``test=staging`` (both phases)         as ``directed``, with a low instruction half
                                       taken 0 to 2 edges before the fall, then its high
                                       half after the reset and both halves read back
``test=random`` (two seeds)            random valids and addresses over scratchpad,
                                       instruction halves, context pairs and unmapped
                                       words, random response ready, 40 resets of 1 to 14
                                       cycles at random phases
``test=store`` (both phases)           a loop whose slots store to bank 0 every cycle,
                                       started over AXI4-Lite, with bank-0 beats queued
                                       behind reads, pulses of 1 to 4 cycles; the loop's
                                       own stores are checked too
=====================================  ==================================================

A run also fails when, for some pulse length, no offset got a write beat taken at
the readies' fall, so a run cannot pass without reaching the case. On the RTL before
the port drained its writes in reset, 32 of the 40 runs failed with that beat lost
(the 8 ``writes_alone`` runs passed, as expected), and after it all 40 pass in about
27 s with the builds. ``make bench-port-reset-bad`` reverts the write head's reset
term in a copy of the RTL and requires ``directed`` to fail and ``writes_alone`` to
pass. Sign-off counts the bench for coverage and mutants on every level
(``[[extra_bench]]``), and CI runs both targets.

Known weaknesses
----------------

- The block-transfer port and AXI4-Lite traffic are not in the reference model; the
  bench checks them against the interface document directly.
- The full-buffer check allows every scratchpad beat to wait one cycle, because the
  bench cannot see the stores' merged writes. A port that lost a cycle on a beat for
  another reason passes as long as the readies still fit some order.
- The first transfers after a one-cycle ``rst_n`` pulse are not timed; only the
  readies are checked edge by edge.
- LOST is seen only through STATUS reads, which are performed several cycles after
  the lost START, so a LOST set one cycle late would pass. Its edge is checked only
  through ``irq``, which the interface sets at the same edge.
- No lost START is aimed at the cycle in which BUSY falls, and IRQ_EN bit 1 never
  changes within a few cycles of one.
- The new-logic mutants are the script's own list of textual mutants of the new
  lines. A fault elsewhere that only the new function would show is left to
  sign-off's draw. The script builds with its own model of the kit's clock-gate cell
  (a latch open while ``CLK`` is low, and an AND).
- The differential simulation of the 1 GHz grade runs at ``ARRAY_ROWS`` = 2 with
  ``scan_en`` at 0, never resets ``s_axi_aresetn``, and simulates in two states from
  zeros, so an unknown that one tile holds and the other drops is not seen. It runs
  in the simulator's Verilator build only. Array-mode write-port collisions are never
  run.
- At one row, the unbuilt-row beat is one write at one step of one kernel, and reads
  of unbuilt words during a kernel are checked for data, not for their stall count.
  Four of the eight held late-word reads read words that are 0, so a mix-up among
  those four would pass. The bad-input targets build with the simulator's own model
  of the clock-gate cell, not with sign-off's build.
- The core-reset bench sees the pins only, so it infers, and does not see, that
  reads were queued ahead of a write. Its runs take a beat at the readies' fall in a
  third to a half of the resets (``directed`` 24 of 48, ``staging`` 36 of 108,
  ``store`` 8 of 24, ``random`` 36 of 80). It sends context beats only while the
  tile is idle, stores to one bank with one constant value, never resets
  ``s_axi_aresetn``, runs two seeds of random traffic, and simulates in two states,
  so an unknown is not seen.
- The Booth multiplier is proved equal to the released one by no formal check: the
  equivalence checker found no relation between their registers, and a two-cycle SAT
  check ran out of its 600 s. ``make mul16-booth-test`` compares 7.8 million
  products (every pair of 26 boundary values in every half selection, every x
  against the boundary z values and the reverse, and 4 million random pairs), and the
  routed grade is proved equal to its own RTL.
