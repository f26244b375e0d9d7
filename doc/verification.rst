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
                                       r28 to r31, sequencing
``test=bt_traffic`` (two seeds and     block-transfer traffic and back-to-back bursts
phases)                                during fir, late instruction and context words
                                       used from their next read on (bt_late)
``test=axi`` (both phases)             every register, SLVERR, strobes, W1C, AW and W
                                       order, ready toggling, STATUS set against clear
``test=rst_core`` (both phases)        ``rst_n`` alone in mid-traffic, during a kernel,
                                       as a one-cycle pulse, with loads in flight; the
                                       stage timing of the interface document; an access
                                       in the first cycle after reset
``test=rst_axi`` (both phases)         ``s_axi_aresetn`` alone in mid-traffic and during
                                       a kernel; an access in the first cycle after it
=====================================  ==================================================

An assertion in every run requires each AXI4-Lite output of the tile to change only
at an edge of the SoC's own AXI4-Lite clock, which catches a tile clock one core
cycle off the SoC's. The twelve runs take under a second together in Verilator.

Figures
-------

The figures below are from ``signoff run signoff/cgra_tile.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit 29b0db9.

===========================  ===========================================
figure                       value
===========================  ===========================================
operations per cycle         10.597 (chest), sad 11.000, fir 11.098
lines                        100% (665 of 665)
branches                     99.43% (347 of 349)
mutants, all                 29 of 30 caught
mutants, control logic       20 of 20 caught
===========================  ===========================================

Known weaknesses
----------------

- One mutant of that draw survives: ``u_bt.bt_mem_req`` stuck at 1 in the
  context memories' block-transfer request (``rtl/cgra_tile.sv``, the term
  ``bt_mem_req && bt_mem_sel``). Its condition was seen held for 58 cycles during an
  array loop with no change at any output. The proof was undecided, so it is not
  shown to be harmless.
- Two branches stay unreached: the "buffer full" arms of the block-transfer write
  and request channels (``rtl/bt_port.sv``, lines 134 and 166). Back-to-back beats
  while the banks are busy did not fill the buffers.
- The bench allows 6.5 cycles for the first AXI4-Lite access after reset (6 seen)
  and 5.5 cycles for the first block-transfer beat (4 seen), so a one-cycle slip
  there would pass.
- The block-transfer port and AXI4-Lite traffic are not in the reference model; the
  bench checks them against the interface document directly.
