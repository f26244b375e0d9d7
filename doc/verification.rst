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
                                       order, ready toggling, STATUS set against clear
``test=rst_core`` (both phases)        ``rst_n`` alone in mid-traffic, during a kernel,
                                       as a one-cycle pulse, with loads in flight; the
                                       stage timing of the interface document; the
                                       first beat and the first AXI4-Lite transfer at
                                       their exact edges after the release
``test=rst_axi`` (both phases)         ``s_axi_aresetn`` alone in mid-traffic and during
                                       a kernel; the first transfers at F3
=====================================  ==================================================

An assertion in every run requires each AXI4-Lite output of the tile to change only
at an edge of the SoC's own AXI4-Lite clock, which catches a tile clock one core
cycle off the SoC's. The twelve runs take under a second together in Verilator.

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

Figures
-------

The figures below are from ``signoff run signoff/cgra_tile.toml --only
design,bench,coverage,mutants -j 4`` at commit 884d1ba (run folder
``build/bench_so``). The lock group passed on its own at the same commit. The whole
sign-off of run 014 gave the same figures.

===========================  ===========================================
figure                       value
===========================  ===========================================
operations per cycle         10.597 (chest), sad 11.000, fir 11.098
lines                        100% (665 of 665)
branches                     100% (349 of 349)
mutants, all                 30 of 30 caught
mutants, control logic       20 of 20 caught
===========================  ===========================================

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

Glitches on clocks and resets, and scan mode, are not judged by this job. Sign-off's
own check is unchanged and still prints its note.

Known weaknesses
----------------

- The block-transfer port and AXI4-Lite traffic are not in the reference model; the
  bench checks them against the interface document directly.
- The full-buffer check allows every scratchpad beat to wait one cycle, because the
  bench cannot see the stores' merged writes. A port that lost a cycle on a beat for
  another reason passes as long as the readies still fit some order.
- The first transfers after a one-cycle ``rst_n`` pulse are not timed; only the
  readies are checked edge by edge.
