Vologda-CGRA tile: specification
================================

The design
----------

The tile is one of four identical compute tiles of a baseband and video SoC. It is a
four-slot VLIW core whose four functional units also form the top row of a
coarse-grained array, in the style of the ADRES processor ("Design and Tool Flow of
Multimedia MPSoC Platforms", Section 3.1). Below the top row sit ``ARRAY_ROWS`` rows
of four array units. In VLIW mode the top row issues 128-bit bundles from the
instruction memory and works on the central register file. In array mode every unit
reads one 32-bit context word from its own context memory in every cycle, and that
word drives the unit's operation and operand selects. Both modes share the central
register file and the load/store path to four scratchpad banks. The SoC loads
programs, contexts and data over the block-transfer port and controls the tile over
AXI4-Lite.

The tile is closed flat in ASAP7 at 900 MHz (1111 ps) at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, as one hardened level named ``cgra_tile``.

Throughout this document a *cycle* is one period of ``clk``, and cycle numbers count
rising edges of ``clk``. A register loaded "at the end of cycle n" changes at edge
n+1.

Sizes
-----

========================  ==========================================================
item                      value
========================  ==========================================================
slots (top-row units)     4, numbered 0 to 3 from west to east
array rows                ``ARRAY_ROWS`` (1 to 3), planned 2; row 0 is the top row
array units               4 per row; unit ``u = 4 * row + column``
central register file     32 registers of 32 bits (``r0`` to ``r31``), 8 read and
                          4 write ports
local file                4 entries of 32 bits in every array unit
instruction memory        512 bundles of 128 bits (two 256 x 128 macros)
context memory            256 words of 32 bits per unit, ``4 * (ARRAY_ROWS + 1)``
                          macros
scratchpad                four banks of 256 x 64 bits (8 KiB), 2,048 32-bit words
throughput floor          ``3.2 * (ARRAY_ROWS + 1)`` operations per cycle (9.6 at 2)
========================  ==========================================================

``r0`` is an ordinary register. There is no hard-wired zero.

VLIW mode
---------

Bundles
~~~~~~~

A bundle is 128 bits. Slot ``s`` takes bits ``[32*s+31 : 32*s]``. All four slots of a
bundle issue together. Control operations are legal in slot 0 only. In slots 1 to 3 a
control opcode is executed as a NOP.

The program counter is 9 bits, so fetch wraps from bundle 511 to 0, and an ``ARR`` at
511 returns to 0.

Operation word
~~~~~~~~~~~~~~

===========  ========  =========================================================
bits         field     use
===========  ========  =========================================================
[31:26]      op        major opcode
[25:21]      rd        destination register, or the store data register
[20:16]      ra        first source register
[15:11]      rb        second source register (register forms)
[10]         simd      2 x 16-bit lanes (register ALU form)
[4:0]        func      ALU function (register ALU form)
[15:0]       imm       16-bit immediate (immediate forms), sign-extended
===========  ========  =========================================================

Unused bits are ignored.

=====  ========  ==============================================  =========  =========
op     name      action                                          writes rd  latency
=====  ========  ==============================================  =========  =========
0x00   NOP       nothing                                         no         
0x01   ALU       ``rd = func(ra, rb)``, lanes if simd            yes        1 or 2
0x04   LW        ``rd = mem[ra + imm]``                          yes        4
0x05   SW        ``mem[ra + imm] = rd``                          no         
0x06   LWA       ``rd = mem[A]``, then ``A = A + S``             yes        4
0x07   SWA       ``mem[A] = rd``, then ``A = A + S``             no         
0x08   SETA      ``A = ra + imm``                                no         
0x09   SETS      ``S = ra + imm``                                no         
0x0A   MOVHI     ``rd = {imm, ra[15:0]}``                        yes        1
0x0B   MOVI      ``rd = imm``                                    yes        1
0x10   HALT      stop (slot 0)                                   no         
0x11   BR        ``pc = imm[8:0]`` (slot 0)                      no         
0x12   BNZ       if ``ra != 0``: ``pc = imm[8:0]`` (slot 0)      no         
0x13   BZ        if ``ra == 0``: ``pc = imm[8:0]`` (slot 0)      no         
0x14   ARR       run the array (slot 0), see Array mode          no         
0x20+  ALUI      ``rd = f(ra, imm)``, f = op[4:0], scalar only   yes        1 or 2
=====  ========  ==============================================  =========  =========

Every other opcode is executed as a NOP. ``mem[x]`` is the 32-bit scratchpad word at
word address ``x[10:0]``; higher address bits are ignored. ``A`` (address) and ``S``
(stride) are the 16-bit address registers of the slot's address generator; only bits
[10:0] of ``A`` address the scratchpad.

ALU functions
~~~~~~~~~~~~~

Every unit, top row and array rows alike, has the same ALU. A function with the simd
bit works on two independent 16-bit lanes (lane 0 is bits [15:0]). Shifts take their
amount from ``b[4:0]`` (scalar) or ``b[3:0]`` (both lanes). Results wrap.

====  =======  ===============================================================
code  name     result
====  =======  ===============================================================
0     ADD      ``a + b``
1     SUB      ``a - b``
2     AND      ``a & b``
3     OR       ``a | b``
4     XOR      ``a ^ b``
5     SLL      ``a << b``
6     SRL      ``a >> b``, logical
7     SRA      ``a >> b``, arithmetic
8     SLT      1 if ``a < b`` signed, else 0 (per lane with simd)
9     SLTU     1 if ``a < b`` unsigned, else 0 (per lane with simd)
10    MIN      signed minimum
11    MAX      signed maximum
12    MINU     unsigned minimum
13    MAXU     unsigned maximum
14    ABSD     ``|a - b|`` of signed values; per lane the 16-bit magnitude
15    CLIP     ``min(max(a, ~b), b)``, signed; with ``b = 32767`` per lane it
               saturates to Q15
16    PASS     ``a``
17    PACKL    ``{b[15:0], a[15:0]}``
18    PACKH    ``{b[31:16], a[31:16]}``
19    SWAP     ``{a[15:0], a[31:16]}``
20    HADD     ``sext(a[15:0]) + sext(a[31:16])``
21    MULLL    ``a[15:0] * b[15:0]``, signed 16 x 16 to 32 bits (top row only)
22    MULLH    ``a[15:0] * b[31:16]`` (top row only)
23    MULHL    ``a[31:16] * b[15:0]`` (top row only)
24    MULHH    ``a[31:16] * b[31:16]`` (top row only)
====  =======  ===============================================================

The simd bit changes only codes 0 to 15. With simd, SLT and SLTU give 0 or 1 in each
lane, and both lanes shift by ``b[3:0]`` of the whole operand. Scalar ABSD wraps to 32
bits. Codes 25 to 31, and the multiply codes in an array-row unit, give 0. Latency is 1 for every function except the multiplies, which
take 2 (stages E and E2).

Pipeline
~~~~~~~~

A bundle passes F1 (program counter to the instruction memory), F2 (memory read into
the bundle register), D (decode, eight register reads and bypass into the operand
registers), E (execute, address generation), then per operation:

=========  ======================  ===================  =====================
operation  stages after E          writes the file      visible to a bundle
                                   (W) in cycle         issued (in D) at
=========  ======================  ===================  =====================
ALU        W                       d + 2                d + 1 or later
multiply   E2, W                   d + 3                d + 2 or later
load       X, M, R, W              d + 5                d + 4 or later
store      X, M, then its write
=========  ======================  ===================  =====================

Here ``d`` is the cycle in which the producing bundle is in D. A result is visible to
a later bundle through the bypass network from the cycle given in the last column.
There is no interlock on data: a bundle that reads a register earlier than that sees
the register's older value. "Older value" means the value of the most recent write
that is visible at that cycle. Writes become visible in the order of their W cycles,
and where two slots write one register in the same cycle the higher slot wins.

``SETA`` and ``SETS`` change ``A`` or ``S`` at the end of their E cycle, so the slot's
``LWA`` or ``SWA`` in the next bundle uses the new value.

Load stages: E forms the address, X crosses the crossbar and bids for the bank, M
reads the macro, and R returns the word through the crossbar. The word reaches the
operand registers of a bundle in D at ``d + 4`` directly from the return crossbar,
and the file at W.

Write-port collisions
~~~~~~~~~~~~~~~~~~~~~

Each slot has one write port. If a bundle in D would write in the same cycle as an
earlier operation of the same slot (for example ``MULLL r5`` at d followed by
``ADD r6`` at d + 1, both writing at d + 3), the decoder holds the bundle in D for one
cycle and checks again. A held bundle reads its operands again in the cycle in which
it leaves D. Hold cycles are ordinary cycles of the program, not stalls. Stores, NOPs and address-generator operations do not
write.

Branches
~~~~~~~~

A branch is decided in D, with the bypassed value of ``ra``. The two bundles fetched
behind a taken branch are discarded, so a taken branch costs two cycles. A branch that
is not taken costs nothing. ``HALT`` in D stops fetching; the tile becomes idle when
every operation ahead of it and in its own bundle has written, then sets ``done``.

Array mode
----------

Starting and sequencing
~~~~~~~~~~~~~~~~~~~~~~~

``ARR ra, rb`` in slot 0 runs the array. ``ra`` holds four context addresses:
``start = ra[7:0]``, ``end = ra[15:8]``, ``lstart = ra[23:16]``, ``lend = ra[31:24]``,
and ``count = rb[15:0]`` (0 is taken as 1). The array executes one *step* per cycle,
with the context addresses::

    start, start+1, ..., lend,
    (count - 1) more passes of lstart, ..., lend,
    lend+1, ..., end

The program must keep ``start <= lstart <= lend <= end``. The other three slots of the
``ARR`` bundle execute as VLIW operations. The bundles behind ``ARR`` are discarded
and fetched again after the array returns, from the address after ``ARR``.

If ``ARR`` leaves D in cycle ``a``, step ``k`` (counting from 0) executes in cycle
``T(k) = a + 4 + k`` plus the stall cycles before it. The array returns to VLIW mode
after the last step; the next bundle enters F1 in the cycle after the last step's
execution. Operations of the last steps that are still in E2, X, M, R or W complete
normally.

Array-row units
~~~~~~~~~~~~~~~

An array-row unit reads context word ``k`` from its own context memory and executes it
in ``T(k)``: the macro's read data drive the operation and the operand selects
directly, and the result is registered in the unit's output register at the end of
``T(k)``. A unit in step ``k + 1`` reads its neighbours' and the row above's output
registers as they were after step ``k``.

=======  ====  ===============================================================
bits     name  use
=======  ====  ===============================================================
[31]     en    1: execute; 0: NOP (output and local file hold)
[30]     simd  2 x 16-bit lanes
[29:25]  func  ALU function (codes 0 to 20; others give 0)
[24:21]  srca  source of operand a
[20:17]  srcb  source of operand b
[16:15]  la    local entry read when srca = 3
[14:13]  lb    local entry read when srcb = 3
[12]     lwe   write the local file
[11:10]  lwa   local entry written
[9]      lws   0: write the result; 1: capture the source chosen by csel
[8:6]    csel  capture source
[5:0]    imm   immediate, sign-extended to 32 bits (with simd: to 16 bits in
               each lane)
=======  ====  ===============================================================

Sources (``srca``, ``srcb``): 0 the unit's own output, 1 the left neighbour, 2 the
right neighbour, 3 the local file, 4 to 7 the output of the unit in column 0 to 3 of
the row above, 8 the immediate, 9 to 15 zero. Capture sources (``csel``): 0 own
output, 1 left, 2 right, 3 the immediate, 4 to 7 the row above, column 0 to 3.

Left and right wrap around the row: the left neighbour of column 0 is column 3. For
row 1 the row above is the top row, whose unit output is the slot's W register: the
value that the slot writes to the file in the current cycle, or wrote last. A row-1
unit in step ``k + 1`` therefore sees a top-row ALU result of step ``k``, a multiply of
step ``k - 1`` and a load of step ``k - 3``. A write lost to a collision does not
change the W register. A captured immediate (``csel = 3``) is extended as the operand
immediate is. The local file is written at the end of the step, so
a step that writes entry e and reads entry e reads the old value.

Top-row units
~~~~~~~~~~~~~

A top-row unit keeps its VLIW pipeline in array mode. Its context word has the format
of a VLIW operation word. It is read one cycle ahead, in the cycle before ``T(k)``,
takes the place of the slot's bundle word in D, and executes in E in ``T(k)``. Loads,
stores, multiplies, the address generator and the write-port rule work as in VLIW
mode, with one addition: in array mode, source register numbers 28 to 31 read the
output register of the bottom-row unit in column 0 to 3 instead of the file. This
holds for every source field of a context word, the store data of ``SW`` and ``SWA``
included, and never for a VLIW bundle, the ``ARR`` bundle among them. Because
the top row's D stage of step ``k + 1`` coincides with the bottom row's execution of
step ``k``, such a read sees the bottom unit's result of step ``k - 1``.

Control operations in a top-row context word are NOPs. A write-port collision in
array mode is a program error: the decoder does not hold, the later write is lost,
and the model flags it.

Counting
~~~~~~~~

The sequencer's counters run on ``clk``. ``ARR`` clears ``CYCLES``, ``OPS`` and
``STALLS``. ``CYCLES`` counts the cycles from ``a + 1`` up to and including the last
step's execution cycle, stalls included. ``OPS`` counts, in each such cycle that is
not stalled, the units that execute a non-NOP operation: top-row E stages holding a
defined opcode other than NOP and the control opcodes (the other three slots of the
``ARR`` bundle, in E in ``a + 1``, included), and array-row units with ``en = 1``.
``STALLS`` counts the stall cycles within the same window. All three hold their values after the array
returns, until the next ``ARR``. The throughput of a loop is ``OPS / CYCLES``.

Memories and stalls
-------------------

Scratchpad banks
~~~~~~~~~~~~~~~~

A 32-bit word address ``x`` lies in bank ``x[2:1]``, row ``x[10:3]``, half ``x[0]``
(0 is bits [31:0] of the 64-bit bank word). A load reads the bank word and returns its
half. A store is a read-modify-write: the bank reads the word at the store's grant, and
the merged word takes the bank in the next cycle, ahead of every other request. The
bank is therefore busy for two cycles in a row.

Bank arbitration
~~~~~~~~~~~~~~~~

In every cycle each bank grants one request, in this priority:

1. the merged write of a store granted on the bank in the previous cycle;
2. a request of the block-transfer port;
3. load and store requests of the slots in X, slot 0 first.

A slot request that is not granted stays in X, and the tile stalls for that cycle.
Requests granted in a stall cycle are not made again. So a bundle whose X stage holds
``n`` requests to one bank, with no other traffic, stalls ``n - 1`` cycles. Within a
bundle the slots' accesses to one bank take effect in slot order, and a later bundle's
access takes effect after every access of an earlier bundle. A load that follows a
store to the same word therefore reads the merged word from the macro; no forwarding
is needed.

The stall
~~~~~~~~~

A stall cycle is a cycle in which no pipeline stage advances, in either mode: F1 to
W, the array-row units, the sequencer and the counters (but ``CYCLES`` and
``STALLS``) hold. No register of the file is written. Only memory reads already
granted complete: their words are caught in a three-entry return queue per slot and
released to the bypass and the write port at the load's own R and W cycles, counted
in cycles that are not stalled. A stall therefore delays every later event of the
program by exactly one cycle and changes no relative timing. The instruction and
context memories read the held address again, so no word on a macro's output is lost.

Causes of a stall: an ungranted slot request in X; a block-transfer access to the
instruction memory or a context memory in the previous cycle (the macro's port was
taken, and its output is not valid in this cycle).

Block-transfer accesses
~~~~~~~~~~~~~~~~~~~~~~~

The port's map is given in the interface document. A scratchpad access takes one
grant of its bank. An instruction- or context-memory access takes the macro's port
for one cycle and stalls a running tile in the next cycle. A write of a low
instruction half only sets the staging register, so it takes no port and does not
stall. An idle tile does not stall. A context word written while the array runs is
used from the next read of that address on; an instruction written while the core
runs is fetched from the next read of that bundle on.

Clocks, resets and modes
------------------------

``clk`` is the only clock input. ``clk_axi`` is made by a clock gate (ASAP7's ICG
cell behind the wrapper ``clk_gate``) in ``clk_rst``, enabled by ``aclk_phase``
registered on ``clk``. ``aclk_phase`` is 1 in the core cycle that begins with a rising
edge of the SoC's AXI4-Lite clock, and alternates every cycle. The registered value
is 1 in the following cycle, so the gate passes the next rising edge of ``clk``, which
is the SoC's next AXI4-Lite edge. The two clocks therefore share their edges, and
paths between them are timed in one core period. The gate's test enable is
``scan_en``.

::

    clk          _|‾|_|‾|_|‾|_|‾|_|‾|_|‾|_
    SoC aclk     _|‾‾‾|___|‾‾‾|___|‾‾‾|___
    aclk_phase   _|‾‾‾|___|‾‾‾|___|‾‾‾|___   (1 in the cycle after an aclk edge)
    phase reg    _____|‾‾‾|___|‾‾‾|___|‾‾‾
    clk_axi      _|‾|_____|‾|_____|‾|_____

The divider has no reset.

Resets
~~~~~~

==================  =========  ===============================================
reset               clock      scope
==================  =========  ===============================================
``rst_n``           ``clk``    the core: sequencer, units, crossbar, banks'
                               pipelines, block-transfer port and the registers
                               behind AXI4-Lite
``s_axi_aresetn``   clk_axi    the AXI4-Lite channel logic alone
==================  =========  ===============================================

Both are synchronous and active low, and no flop has an asynchronous reset.

``rst_n`` is registered at the port on ``clk``. Each low sample is stretched by one
core cycle into a reset request, so a pulse of one core cycle still lasts a whole
AXI4-Lite period. The request is registered in two stages, which move at the core
edges half-way between clk_axi edges:

- the first stage drops the ready registers of the AXI4-Lite request channels (AW,
  W, AR) and of the block-transfer request channels;
- one AXI4-Lite period later the second stage resets the core.

Both stages release together. The interface document gives the edge of each event
(interface, Resets at the ports). An AXI4-Lite request accepted before its channel's
ready dropped is performed before the core enters reset, unless it still waits for
its B or R register to empty (a request is performed only when that register is
empty). It is then performed when the register frees, normally if the core has left
reset by then. A request performed while the core is in reset, whether taken from the
channel's buffer or held by a full response register, is answered without effect: a
write gets SLVERR and changes nothing, a read gets SLVERR and data 0. The channels
themselves stay up, and responses already owed are delivered.

``rst_n`` clears the sequencer with PC and the counters, the valid bits of every
pipeline stage, the buffers and queues, the array units' output registers and the
registers behind AXI4-Lite. The central file, the address registers ``A`` and ``S``,
the local files, the slots' W result registers, the instruction staging register
and the contents of every memory keep their values. START changes none of these
either, so a program finds them as the last program or the reset left them. The
block-transfer port drops its read requests and owed responses in reset, and still
performs every write beat that it took up to the edge at which its readies fell
(interface, Resets at the ports).

``s_axi_aresetn`` is registered twice on ``clk_axi``. The first stage drops the
channel readies, the second resets the channel logic, its buffers and any response
it owed. The core, its memories and the block-transfer port carry on, and a program
keeps running.

Modes
~~~~~

============  ============  ===========  =========================================
mode          clock period  ``scan_en``  notes
============  ============  ===========  =========================================
``func``      1111 ps       0            the design's function
``shift``     10 ns         1            scan chains shift; every clock gate open
============  ============  ===========  =========================================

Neither mode's constraints hold ``scan_en`` by case analysis. The functional
mode times its paths to every scan flop's SE pin and every clock gate's test pin at
the core clock, with 445 ps outside the tile (400 ps in the 1 GHz grade), so that a
capture can follow the last shift at speed. The shift mode times shift and capture
paths together at 10 ns, with 4000 ps outside the tile.

Every flop is a scan flop, stitched into 16 chains of near-equal length after
placement (``scan_in[i]`` to ``scan_out[i]``). ASAP7's scan flop has only an inverted
output, so a chain inverts. In the RTL ``scan_out`` is driven low and ``scan_in`` is
unused.

Units and their boundaries
--------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - u_clk_rst
     - clk_rst
     - clock gate for clk_axi (``u_axi_gate``), phase register, reset registers
   * - u_axi
     - axi_regs
     - AXI4-Lite channels (clk_axi), registers (clk)
   * - u_bt
     - bt_port
     - block-transfer write and read channels
   * - u_seq
     - seq
     - program counter, fetch, decode, collision check, branch, array sequencing, stall, counters
   * - u_imem
     - imem
     - ``u_ram0``, ``u_ram1`` (fakeram_256x128)
   * - u_crf
     - crf
     - 32 x 32 file, 8 read, 4 write ports, bypass
   * - u_xbar
     - lsu_xbar
     - request crossbar, bank arbitration, return crossbar, return queues
   * - g_bank[b].u_spm
     - spm_bank
     - ``u_ram`` (fakeram_256x64), read-modify-write
   * - g_top[c].u_fu
     - fu_top
     - ALU, multiplier, address generator
   * - g_top[c].u_ctx
     - ctx_mem
     - ``u_ram`` (fakeram7_256x32)
   * - g_row[r].g_col[c].u_fu and .u_ctx
     - fu_array, ctx_mem
     - array unit and its context memory

Every clock gate is an instance of ``clk_gate`` (one ASAP7 ICG cell,
``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test enable). There is one per
register of the central file, one per local-file entry, one per array-row unit's
output register and the divider. The read channel's port registers in ``bt_port`` have
names that start with ``rdp_``; the floorplan places them by that name.

The internal interfaces between units follow from the rules above. The following
are fixed so that units can be written apart:

- ``bt_port`` to ``lsu_xbar``: one request at a time (``bt_bank_req``, ``bt_bank_we``,
  ``bt_bank_addr[9:0]`` as a 64-bit word address, ``bt_bank_wdata[63:0]``), granted by
  ``bt_bank_gnt`` in the same cycle; read data ``bt_bank_rdata[63:0]`` arrive with
  ``bt_bank_rvalid`` two cycles after the grant.
- ``bt_port`` to ``imem`` and ``ctx_mem``: ``bt_mem_req``, ``bt_mem_we``,
  ``bt_mem_sel`` (0 instruction, 1 context), ``bt_mem_addr[10:0]``,
  ``bt_mem_wdata[63:0]``, always taken in the cycle it is asserted; read data
  ``bt_mem_rdata[63:0]`` in the next cycle. ``seq`` sees the request and stalls the
  next cycle if running.
- ``axi_regs`` to ``seq``: ``start`` (one-cycle pulse), ``entry[8:0]``, and from
  ``seq``: ``busy``, ``array_mode``, ``halted`` (one-cycle pulse when HALT
  completes), ``cycles[31:0]``, ``ops[31:0]``, ``stalls[31:0]``, ``pc[8:0]``.
- ``clk_rst`` gives ``clk_axi``, ``aclk_edge`` (1 in a core cycle that ends with a
  clk_axi edge), ``core_rdy_n`` (first stage of the core reset), ``core_rst``
  (second stage), ``axi_rdy_n`` and ``axi_rst`` (the two stages of
  ``s_axi_aresetn``, on clk_axi).

Floorplan
---------

The floorplan follows the data flow from north to south in tiers. The block-transfer
pins are on the north edge, so the four scratchpad banks stand in a row under it,
with the crossbar below them. The two instruction macros stand at the north-west
corner above the sequencer. The top row lies under the banks, each slot beside its
context macro, and each array row is a tier of its own below the row that feeds it,
so the four columns run north to south. Each context macro stands at its unit's west
side, mirrored so that its pin edge faces the unit. AXI4-Lite, ``done``, ``irq`` and
the clock enter on the west edge, scan on the south edge. The 24 x 24 um keep-out
takes the north-east corner.

============================  ===================================================
item                          place (um, from the south-west corner)
============================  ===================================================
die                           161 x 191 (aspect 1.19), set at RTL freeze
instruction macros            x 8 to 45, y 105 to 189 (two, side by side)
scratchpad banks              y 147 to 189, east of the instruction macros
top-row context macros        y 94 to 136
row 1 context macros          y 48 to 90
row 2 context macros          y 2 to 44
keep-out                      x 137 to 161, y 167 to 191, no rows, an M1 to M5
                              obstruction for the grid and the router
read-channel port registers   a 4 um strip on the south half of the east edge
array-unit registers          a strip along each context macro's pin edge
============================  ===================================================

Every macro has a 2 um halo and uses R0, MX, MY or R180 only, because its pins lie
on M4 along one edge. Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and
M6 straps, M7 connecting straps, and M8 and M9 straps that carry the supply pins.

The read channel's port registers (``rdp_*``) sit where the second revision's pins
will be, on the south half of the east edge, and reach today's north pins through
buffered wire. The ECO can then move the pins and their buffers without moving a
flop or touching the clock tree.

Utilization is the standard-cell area, taps included, over the core less the macros
with their halos and the keep-out. At RTL freeze synthesis gives 7,227 um2 of
standard cells (54,966 cells at ARRAY_ROWS = 2, macros not counted), and the taps
add about 100 um2. At 46% that asks for 15,940 um2 of free core. The outline of
161 x 191 um has a core of 160.97 x 190.89 um (30,728 um2); the macros with their
halos take 14,228 um2 and the keep-out 576 um2, which leaves 15,924 um2, so the
tile starts at 46.0%. The trial outline of 160 x 190 um started at 47.1%. Scan,
buffering and repair raise the figure to about 53% after placement.

Power grid and supply
---------------------

The grid has M1 and M2 rails under every row, and straps for each net on M5 (0.12 um
every 4.32 um), M6 (0.544 um every 8.64 um), M7 (0.544 um every 4.32 um), M8 (2 um
every 10.8 um) and M9 (2 um every 21.6 um). Every strap width is one that its
layer's width table in the technology LEF lists (0.544 um is the widest on M6 and
M7), or, on M8 and M9, which have no table, at most the layer's maximum width.
``make check-grid-widths`` holds the routed layout to this. The M8 and M9 straps are the tile's
supply pins. M6 and M7 give up about a seventh and a quarter of their tracks to the
grid, because the bump feed leaves most of the drop in spreading the current from
M9 down to M6 (runs 009). Each SRAM has its own M5 straps
over it, joined to its M4 pins. The keep-out has no rails and no M1 to M5 shapes.

The via arrays between the straps are kept short on purpose. The deck marks every
V5 and V7 cut that does not touch a strap end, so a full array at each M5-M6 and
M7-M8 crossing added about 49,000 markers in rules that stock blocks also break.
The M5-M6 arrays have at most 2 rows of cuts in the core and 4 over the SRAMs, and
the M7-M8 arrays at most 4 rows, at a cost of about 0.15 points of drop (run 014).

The SoC supplies the tile from its power bumps. We take the bumps of each rail to sit
over every second M9 strap of that rail, 43.2 um apart across the straps and 50 um
apart along them, with the VSS bumps offset by half a pitch in both directions. That
gives 16 VDD and 12 VSS bumps over the tile. Each bump is a 16 um pad on its strap,
and sign-off feeds the net at four points 4 um apart along the strap under each pad
(``[power] sources``, written by ``scripts/power_sources.py`` from the routed DEF).
The SoC's floorplan must keep its bumps on the tile's M9 straps for this to hold,
and the integration notes say so. Feeding the net over whole straps instead, as
sign-off does without sources, would hide most of the drop along M9.

The limit is 3% of 0.63 V (18.9 mV) on each rail at the slow corner, with the
workload's activity, 2.5 mW in each context macro and 5 mW in each other macro. The
tile's figure is its own drop; the SoC's grid above the bumps adds its own, so the
SoC must budget the two together.

Row fill
--------

The rows are filled after routing. Every gap of four sites or more takes the widest
decap cell that fits (``DECAPx10`` down to ``DECAPx1``), and the gaps of one to
three sites take filler. So the central file, the top-row units and the clock
tree's last buffers, whose rows have the most gaps, get decap as every other row
does. The kit's Liberty has no decap cells, so their capacitance between the rails
and their leakage are simulated from the kit's transistor netlists
(``make decap-char``) and summed over the routed fill (``make decap-report``).

Late changes
------------

A fix after the base layers are made must be possible in metal alone, so the tile
carries groups of spare cells from global placement on. Each group holds the gates
that a small control or datapath fix needs and two flops:

=================  =====  ==========================================================
cells              count  use
=================  =====  ==========================================================
``INVx1``          2      inversion, a polarity fix on a select or enable
``INVx4``          1      a stronger driver for a net that gains loads
``BUFx2``          1      a repeater or a delay on a short net
``BUFx4``          1      a repeater for a longer net
``NAND2x1``        2      gating a term (with ``INVx1``, an AND)
``NOR2x1``         2      merging terms (with ``INVx1``, an OR)
``AOI21x1``        1      an and-or term, such as a qualified set or clear
``OAI21x1``        1      an or-and term, such as a qualified enable
``AOI22x1``        1      a two-way select with one inverter (the kit has no mux)
``AO22x1``         1      a two-way select without inversion
``XOR2x1``         1      a comparison or a parity bit
``XNOR2x1``        1      an equality bit
``SDFHx1``         2      a pipeline stage or a state bit, of the design's scan flop
``TIELOx1``        1      the tie of every input of the group
=================  =====  ==========================================================

A group is 18 cells of LVT, 2.33 um2 on two rows, or on four rows in the narrow
channels between the SRAM banks. The groups stand on a regular array of 24 um
pitch over the standard-cell area. A point of the array moves to the nearest place
within 6 um that is clear of the macros and their halos, the keep-out, the taps,
the read-channel strip and the gcells that ran over capacity in the global route of
release 1.0 (over and beside the context macros of columns 1 and 2, listed in
``flow/spare_avoid.tsv``). A point with no such place is dropped, and groups are
then added wherever a logic cell would be more than 20 um from the centre of the
nearest group. The groups are placed FIRM, so legalisation moves the logic around
them and no later stage moves them.

Every input of a group is tied to the group's own ``TIELOx1`` and every output is
open. The gates and the tie cell are dont_touch from their insertion, and the flops
from the clock tree on, since the tree builder stops on a dont_touch flop. A spare
flop's clock pin is tied low like its other inputs, so it is no sink of the clock
tree, and it joins no scan chain because the chains are stitched before the groups
exist. A metal-only fix disconnects the inputs that it needs from the tie net and
wires them, and a spare flop it uses gets its clock from the nearest leaf net of the
tree. The list of every spare cell, with its place and ties, is a hand-off view
(``views/*/cgra_tile_spares.csv``).

The metal-fix revision
~~~~~~~~~~~~~~~~~~~~~~

The third level, ``cgra_tile_mfix``, is the first such fix. It reports a START that
arrives while the tile is busy (STATUS.LOST, with an interrupt under IRQ_EN bit 1)
and gives its metal revision, 1, in ID bits [15:8] (interface, AXI4-Lite registers).
The RTL holds both functions behind the top-level parameter ``METAL_REV``, which
the define ``CGRA_METAL_REV`` of a level's design file sets: ``design.json`` gives
none, so the base and the second revision synthesize to the netlist that they were
laid out with, and ``design_mfix.json`` gives 1.

The change is built on the second revision's routed layout. Synthesis of the
changed RTL shows which registers change: ``irq_bit``, ``read_data[1]``,
``read_data[4]`` and ``read_data[8]`` get a new term, and ``lost_bit`` and
``irq_lost_enable`` are new. Every old gate keeps its function, and the new terms
join at the data pins of those four registers, so no gate of an old cone is left
driving nothing. The patch (``flow/mfix/patch.txt``) names the gates in the
spares' kinds and the nets of the access decode that they tap:

==============================  =====  ================================================
function                        gates  taps
==============================  =====  ================================================
a START while busy              5      register write, word address 0, strobe 0,
                                       data bit 0, BUSY
LOST and its clear              5      STATUS write, data bit 4, core reset
IRQ_EN bit 1                    6      register write, word address 3, data bit 1
IRQ set by a lost START         2      the old next state of ``irq_bit``
read of IRQ_EN bit 1            4      access performed, word address 3
read of STATUS bit 4            4      access performed, word address 1
read of ID bit 8                4      read performed, word address 9
==============================  =====  ================================================

That is 30 gates and 2 flops. ``flow/mfix/plan.py`` gives each gate the nearest
free spare of its kind and each flop a spare ``SDFHx1`` beside the register whose
clock leaf it shares (``start_pulse`` and ``irq_enable``, on the ungated clock). The
two flops enter scan chain 1 behind ``start_pulse``, so that chain grows by two
flops and every other chain stays as it was. Only the nets that gain or lose a pin
are routed again, on M2 to M5, and every other wire, every cell and every layer
from V5 up stay as they are.

The 1 GHz grade
---------------

The fourth level, ``cgra_tile_1ghz``, is the tile for the SoC's faster bin. It takes
the same slot and shows software the same tile, so everything the SoC sees is fixed
and only the inside changes:

==============================  ===================================================
item                            value
==============================  ===================================================
core clock                      1.0 ns; ``clk_axi`` 2.0 ns, divided in the tile
scan shift                      10 ns
uncertainty, derate             33 ps setup, 8 ps hold; 5% OCV, 10% on the SRAMs
block-transfer ports            520 ps (52% of the period)
AXI4-Lite ports                 1,000 ps on ``clk_axi``
``done``, ``irq``               390 ps
other functional ports          400 ps (40%)
outline, keep-out               161 x 191 um, 24 x 24 um at the north-east corner
pins and pin order              the second revision's (read channel on the south
                                half of the east edge)
function                        the metal-fix revision's (``METAL_REV`` = 1,
                                ID 0x4347_0102), cycle for cycle at every port
ALU loop, load-to-use           one cycle, 5 cycles at most
clock tree                      skew 80 ps, insertion 350 ps (``clk``) and
                                420 ps (``clk_axi``)
SLVT share                      28% of cells at most
IR drop                         3% per rail at SS, 2.78 mW per context macro and
                                5.56 mW per other macro
throughput floor                9.6 operations per cycle
==============================  ===================================================

The RTL holds the grade behind the top-level parameter ``SPEED_GRADE``, which the
define ``CGRA_SPEED_GRADE`` of the level's design file sets (``design_1ghz.json``
gives 1, together with ``CGRA_METAL_REV`` = 1). The other design files give
neither, so the three released levels synthesize to the netlists they were laid
out with. The grade's flow settings (constraints, pin order, macro plan, build
folder) are read only by ``flow/grade.mk``.

Budget at 1.0 ns
~~~~~~~~~~~~~~~~

The period is 111 ps shorter, so a path family that closed with less than 111 ps
at 900 MHz fails unless something changes. The worst path of each family on the
base's routed layout (release 1.2, SS, ``make family-paths``) gives the budget:

================================  ==========  ==========  ======================  ==========
family                            at 1.111    at 1.0      stages, LVT / RVT /     lever
                                  ns (ps)     ns (ps)     SLVT
================================  ==========  ==========  ======================  ==========
top-row context read to operand   +21.5       -89.5       3 / 1 / 10              early read
array-row context read to unit    +41.7       -69.3       7 / 1 / 10              early read
ALU loop, opa to opb              +45.6       -65.4       9 / 0 / 11              floorplan,
                                                                                  SLVT
multiply, E                       +22.5       -88.5       11 / 4 / 7              Booth
multiply, E2 (through bypass)     +52.2       -58.8       12 / 0 / 20             Booth
================================  ==========  ==========  ======================  ==========

The block-transfer ports keep 480 ps inside the tile at 520 ps, against 533 ps at
578 ps and 1.111 ns, so the second revision's worst port path (``bt_rd_rsp_ready``,
+47.8 ps) comes to about -5 ps and needs a few SLVT cells, as the second revision
did. AXI4-Lite keeps 1,000 ps of a 2,000 ps period inside the tile.

The levers, in the order of what they buy:

1. *Early context read.* Every context macro is read one cycle earlier and its word
   held in a register, so the unit sees a register's clock-to-output (about 45 ps)
   and a forwarding select (about 25 ps) where it saw the SRAM's derated 240 ps.
   That is about 170 ps on both context families: +80 ps for the top row and
   +100 ps for the array rows at 1.0 ns. The SRAM's read now ends in a register,
   about 300 ps of 1,000. It costs 384 flops (12 macros of 32 bits) and two address
   registers a macro.
2. *Floorplan.* The top-row context macros stand in pairs at the ends of their
   tier (x 49.4 and 61.8 um facing east, 138.3 and 150.6 um facing west, y 94 to
   136 um) and the four slots share the channel between them, with the central file
   where placement puts it. At 900 MHz this gained 59 ps on the loop at global
   route and lost on the context read, which the early read removes.
3. *Loop.* Eleven of the loop's twenty stages are SLVT already, so the nine LVT
   stages give about 70 ps at most, and are spent first on the loop, the
   multiplier and the port paths. The loop starts and ends in one register group, so
   useful skew cannot help it, and the tree is built balanced with no useful skew
   anywhere. A same-slot bypass and a merged select were held in reserve and not
   built, because the routed loop closed without them (+18.2 ps, run 027).
4. *Multiplier.* A radix-4 Booth multiplier compresses its eight partial products
   and a correction row in carry-save form in E, adds only the low 8 bits there,
   and registers their carry with the upper 24 bits of sum and carry. E2 adds those
   in 25 bits, in the same cycle as today, so the latency stays two cycles. Every
   multiply is signed 16 x 16, so eight digits suffice. The estimate was about 250 ps
   off E for the carry-propagate adds. Synthesis already builds the released
   product as one compressed tree, so the measured gain is 13 ps on E at placement
   and nothing on E2, which the repair closes with SLVT.

The grade's worst paths at global route stayed 84 to 97 ps short over three seeds
(runs 024 and 026), in the top row's D stage and the branch into fetch, and the
routed layout closed them by repair on extracted wires (run 027).

Early context read
~~~~~~~~~~~~~~~~~~

In the released design the sequencer gives the top-row macros the step address in
each cycle that is not stalled, and every array row's macros the address that the
top row was given one cycle before. In a stall every macro is given the address it was
given in the cycle before, so it reads the same entry again and the word on its
output survives the stall. A block-transfer access to an instruction or context
macro takes that macro's port in its cycle and the read of that cycle is lost, and
the sequencer stalls the next cycle whenever the tile is busy, VLIW mode included,
so the lost read is made again.

In the grade each macro is given, in cycle t, the address that the released design
gives it in t + 1, and reads in every cycle, stalled or not. For the top row that is
the next value of the step register (the start address while ``ARR`` is in E), and
for every array row it is the top row's released address. Each macro's word
register loads the macro's output at the end of every cycle that is not stalled and
holds in a stall. A step therefore uses the word it uses in the released design,
from a register instead of the macro. The first read of a run falls in the cycle in
which ``ARR`` is in E, and a block-transfer access in that cycle is followed by a
stall as in any other cycle of a program.

A block-transfer write takes the macro's port as before, and the stall that follows
is unchanged. Only a word that was read before the write, but in the released design
would be read after it, needs care. That is the word on the macro's output when the
write comes (a read in flight, which the released design would make in the write's
cycle), or, in a stall, the word already held (which the released design reads
again after the stall). Each macro's wrapper keeps the address of the word in its
register and registers every write to its macro. In the cycle after a write of data
d to entry e, the word register loads d if it holds a word of entry e:

=============================  ======================================================
cycle of the write             word register in the next cycle
=============================  ======================================================
not stalled                    it loaded the word in flight at the end of the write's
                               cycle, and now takes d in its place if e matches
stalled                        it held its word, and now takes d if e matches
=============================  ======================================================

The cycle after a block-transfer access to a busy tile is always stalled, so no
step uses the word register in between, and the block-transfer head logic ends at
the write register instead of the 384 word registers. In a one-step loop
(``lstart = lend``) the held word is used in the write's cycle and the next step
gets d, as in the released design. In the released timeline without the write's own
stall, a write in T(k) - 1 hits the read of step k in flight, and a write in T(k) - 2
takes the port from step k's read, so that read is made again after the write. A
block-transfer write is one 64-bit beat to a pair of units, each macro taking its
32-bit half whole (there are no strobes), so each wrapper forwards its own half.

Block-transfer reads of the context memories see the macro's output as before. The
grade keeps one read-select register for each pair of units, loaded with the pair's
decoded select, so that neither a decode nor one select net spans the twelve macros
on the way to the read register. The write-port collision check, which holds a
bundle only in VLIW mode, decodes the bundle word alone, which keeps the context word
off the path to the fetch stage. A differential simulation of the grade against the
released function checks these cases port by port (verification notes).

The one-row derivative
----------------------

The fifth level, ``cgra_tile_r1``, is the tile for the SoC family's lower-cost
baseband member. It has one array row, the bottom of the range that the sizing
parameter accepts, so it has eight units and eight context macros (14 SRAMs in
all). Everything that the SoC sees follows what has shipped:

==============================  ===================================================
item                            value
==============================  ===================================================
array rows                      1 (``ARRAY_ROWS``, from the define
                                ``CGRA_ARRAY_ROWS`` of ``design_r1.json``)
function                        the metal-fix revision's (``METAL_REV`` = 1) at one
                                row; ID 0x4347_0101
core clock, divided clock       1111 ps and 2222 ps in ``func``, 10 ns in ``shift``
uncertainty, derate             33 ps setup, 8 ps hold; 5% OCV, 10% on the SRAMs
block-transfer ports            578 ps (52%, the second revision's budget)
AXI4-Lite ports                 1,000 ps on ``clk_axi``
``done``, ``irq``               390 ps
other functional ports          445 ps; every port 4.0 ns in ``shift``
pins and pin order              the second revision's: write channel north in the
                                router's order, read channel on the south half of
                                the east edge, AXI4-Lite, status and clock west,
                                scan south
keep-out                        24 x 24 um at the north-east corner
ALU loop, load-to-use           one cycle, 5 cycles at most
clock tree                      skew 80 ps, insertion 350 ps (``clk``) and
                                420 ps (``clk_axi``)
SLVT share                      28% of cells at most
IR drop                         3% per rail at SS, 2.5 mW per context macro and
                                5 mW per other macro
throughput floor                6.4 operations per cycle (3.2 x 2)
outline                         near-square (aspect 1.0 to 1.2), set at the level's
                                RTL freeze from 46%; at most 26,500 um2
==============================  ===================================================

The RTL was written for any row count, and ``ARRAY_ROWS`` now takes its default
from the define ``CGRA_ARRAY_ROWS`` (2 when no design file gives it), as
``METAL_REV`` does from ``CGRA_METAL_REV``. That hook is the only RTL change of the
level, and the four released levels synthesize to their release netlists with it
(``make check-released-synth``). The ID register carries the row count, so the
level's testbench catches a netlist built with two rows. The level's flow settings
(design file, outline, pin order, constraints, macro alignment, seed, spare list)
are read only by ``flow/r1.mk``.

Context words of units that are not built keep the released map: a block-transfer
write to pairs 4 to 7 (units 8 to 15) is ignored and a read returns 0. A write beat
into the context range stalls a running tile for one cycle whether or not its row is
built, because the stall is decided from the address range alone, so ``STALLS`` and
``CYCLES`` count that cycle as they count any other stall (interface, Meeting other
traffic).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

Synthesis at one row gives 44,380 cells, 14 of them SRAMs, and 5,773 um2 of
standard cells. With the taps of the outline, ``make r1-check-outline`` counts
6,115 um2, and at 46% that asks for 13,295 um2 of free core. The 14 macros with their
2 um halos take 11,954 um2 and the keep-out 576 um2, so the core is about
25,825 um2.

The width is fixed by the north tier. The released macro script puts an 8 um
channel on the west, the two instruction macros and the four banks (108.3 um with
the halos between pairs), three channels of at least 6 um and the 24 um keep-out in
one row, which needs 158.3 um; every narrower tile fails the script. A width of
about 156 um or more keeps the fourth column of ground bumps (below). We take 160 um,
which leaves 6.54 um channels in the north tier, and the height that gives 46%:

==========================  ====================================================
item                        value (um, from the south-west corner)
==========================  ====================================================
die                         160 x 161.5 (25,840 um2, aspect 1.01), 46.0% at
                            freeze
instruction macros          x 8 to 45, y 75.5 to 159.5 (two, side by side)
scratchpad banks            y 117.5 to 159.5, east of the instruction macros
top-row context macros      y 71.5 to 113.5, one at each slot's west side
row 1 context macros        y 2 to 44
keep-out                    x 136 to 160, y 137.5 to 161.5
read-channel registers      a 4 um strip on the south half of the east edge
central-file registers      where placement puts them (run 028: x 1 to 78,
                            y 19 to 73, beside slot 0)
==========================  ====================================================

Floorplan
~~~~~~~~~

The released tiers lose the bottom row, so the bank tier, the top row and row 1
take 138 of the 161.5 um and leave a taller top tier (67.5 um for 42 um of macros).
The top row keeps one context macro per column at its unit's side, as in the base:
the grade's pairs paid only with the early context read, which this level does not
have.

Where the top-row macros stand in their tier decides where the band of free rows
lies. At the foot of the tier (the released script's place) the band lies under
the banks, away from the file's readers, and global route read the worst path
-62 to -65 ps over two seeds; the third did not route. At the head of the tier the
band lies between the two macro tiers, where the file, the slots' operand
registers and the array row meet, and the same seeds read +5.3 and +7.1 ps
(run 028). The level therefore stands the top-row macros at the head of the tier
(``TOP_ROW_ALIGN = top``).

The central file goes where placement puts it. In two seeds of three that was west
of the first column, under the instruction macros and between the two macro tiers,
beside slot 0 and 40 to 90 um from slots 1 to 3; in the third it went to the
south-east quarter, as in the grade, and the top row's context read lost 40 ps. A box
for its registers where the good seeds had put them held the file there in every
seed, but packed its 1,024 registers into 790 um2 while their read logic spread round
them, and the file's own read paths lost 30 to 130 ps. A box in the band under the
banks, nearer the slots on paper, took the rows where the slots' operand registers
stand and cost 124 ps. The level therefore routes the seed that placed the file west
(seed 2), and each run record states the file's placed box.

The grid and the bumps
~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's. Counted by ``scripts/power_sources.py``'s rule on the
lattice that the integration notes assume, the 160 x 161.5 um tile has four VDD
columns (x 7.0, 50.2, 93.4 and 136.6 um) and four VSS columns (x 25.6, 68.8, 112.0
and 155.2 um), each with three bumps: 12 VDD and 12 VSS bumps against 16 and 12 on
the base. The VDD row at y = 175 falls off the tile, so the north tier's macros are
fed from the row at y = 125. The heights tried at freeze (158 to 162 um) give the
same count, since the VSS row at y = 150 needs the straps up to 156 um and the next
VDD row lies at 175 um. At about 96 mW (four context macros and a row of cells
fewer than the base's 117 mW) each bump carries about 8 mW against 7.3 mW (VDD) and
9.7 mW (VSS) on the base, so both drops should come out near 2%. Sign-off read
95.0 mW on the workload and 2.31% (14.6 mV) on the worse rail of the first routed
layout (run 029), so the grid stays the base's.

Timing families at 1111 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 30 um shorter, so every family was expected to gain a little on the base.
The worst path of each family at the slow corner (``make family-paths``) on the
base's routed layout (release 1.2), and on this level at global route and routed:

================================  ============  ============  ============  ============
family                            base, routed  estimate at   one row,      one row,
                                  (ps)          one row (ps)  global route  routed
                                                              (run 028)     (run 029)
================================  ============  ============  ============  ============
top-row context read to operand   +21.5         +20 to +40    +14.9         +20.9
array-row context read to unit    +41.7         +40           +8.2          +21.2
ALU loop, opa to opb              +45.6         +45           +11.7         +38.0
multiply, E                       +22.5         +22           +14.3         +22.8
multiply, E2 (through bypass)     +52.2         +52           +34.4         +54.1
array closure, row 1 to top row   +136.8        +150          +149.8        +145.4
block-transfer input at 578 ps    +87.1 (445)   +50           +62.1         +58.2
================================  ============  ============  ============  ============

The context reads did not gain: the top row's stayed at the base's figure, and the
array row's is 20 ps worse. Its worst path (column 3's macro to a local-file entry,
20 um) has 19 ps of wire against the base's 22 and 1,004 ps of cells against 977, so
the difference lies in the cells that repair left on it, not in the floorplan.
The one family that changes in kind is the closure: the top row's operand muxes read
the bottom row's outputs, which now come from row 1, one tier away instead of two.

Loop set and throughput
-----------------------

The floor is 9.6 operations per cycle at ``ARRAY_ROWS = 2`` (12 units). The loop set
is three kernels, each run in array mode after a VLIW set-up that loads its constants
and address registers. Each is scheduled by hand as a modulo schedule: a prologue, a
kernel of ``II`` steps unrolled to a whole number of register rotations and repeated
by ``ARR``'s count, and an epilogue with the edge iterations disabled. The programs
are generated by ``model/kernels/`` and run in the reference model, which gives the
figures below (``python3 model/gen_cases.py``). The testbench measures the same
counters on the RTL.

Notation: T0 to T3 are the top row, A0 to A3 row 1, B0 to B3 row 2. Offsets count
steps from an iteration's first step.

==========  ====  =======================  ==========  ======  =====  ======  =========
loop        II    operations/iteration     iterations  steps   OPS    CYCLES  OPS/CYCLE
==========  ====  =======================  ==========  ======  =====  ======  =========
sad         1     12                       132         138     1551   141     11.00
fir         2     23                       256         528     5893   531     11.10
chest       2     22                       256         528     5627   531     10.60
==========  ====  =======================  ==========  ======  =====  ======  =========

None of the three stalls. The prologues spend a few counted operations building
constants in the local files (32767 from one ``SRL`` of the immediate -15, and 2^14 in
two steps), which changes the figures by less than 0.02.

16x16 SAD against five candidates (II = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A current block of 16 x 16 pixels is stored row by row as 128 words of two 16-bit
lanes (pixel values 0 to 255). Candidate ``m`` (0 to 4) is the 128 words that start
``m`` words later in a reference buffer of 132 words. The loop computes the five
SADs.

======  ======  ==============================================================
offset  unit    operation
======  ======  ==============================================================
0       T0      ``LWA`` current word ``c[k]`` into ``r8 + k mod 8``
0       T1      ``LWA`` reference word ``r[k]`` into ``r16``
4       A0      ``ABSD`` simd of T0 and T1 (candidate 0)
4       A1-A3   ``ABSD`` simd of local entry ``(k - m) mod 4`` and T1
                (candidate ``m``), capturing T0 into entry ``k mod 4``
4       T2      ``ABSD`` simd of ``r8 + (k - 4) mod 8`` and ``r16`` (candidate 4)
5       T3      ``ADD`` simd accumulate of T2 (candidate 4)
5       B0-B3   ``ADD`` simd accumulate of the unit above (candidates 0 to 3)
======  ======  ==============================================================

The current word rotates through eight registers because four would make ``c[k]``
visible exactly when T2 reads ``c[k - 4]``. The kernel is eight contexts. The lane
sums are added by ``HADD`` of r28 to r31 and of T3's accumulator in the last steps,
in array mode, because only then does the top row see the bottom row. The five
stores follow in VLIW mode. The current and reference buffers lie 4 words apart
modulo 8, so the two loads of a step never meet in one bank.

Complex FIR, two taps (II = 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples are complex Q15 words (real part in lane 0) with magnitudes below 2^14, and
the filter starts from zero history (``x[-1] = 0``). Each product uses the
three-multiply form: for data ``a + jb`` and coefficient ``c + jd``,
``k1 = c(a + b)``, ``k2 = a(d - c)``, ``k3 = b(c + d)``, real part ``k1 - k3``,
imaginary part ``k1 + k2``. The constants of both taps stand in central registers.
Outputs are rounded, shifted by 15 and saturated to Q15.

======  ==================  =====================================================
offset  units               operation
======  ==================  =====================================================
0       T0                  load ``x[m]`` into ``r1 + m mod 3``
4       A1                  ``HADD`` (a + b)
5       B1                  pass a + b down, where the top row reads it as r29
5       T0, T1, T2          second tap's three products from a + b and ``x[m-1]``
7       A0, A3              second tap's real and imaginary parts
8       A1, B3              capture them
8       T1, T2, T3          first tap's three products from ``x[m]`` and a + b
10      A0, A3              first tap's real and imaginary parts
11      A1, B3              add the taps
12-14   A2, B0, B2, B3      round, shift right by 15, saturate (``CLIP``)
15      B2                  ``PACKL``
17      T3                  ``SWA`` of r30
======  ==================  =====================================================

The output buffer is placed so that the store of a step never meets the load in one
bank (``X + 9 - Y = 5 mod 8`` for input base X and output base Y).

Channel estimation (II = 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Least-squares estimate ``H[k] = Y[k] conj(P[k])`` on 256 subcarriers with
unit-magnitude pilots in Q15, followed by a three-tap smoothing
``(H[k-1] + 2 H[k] + H[k+1]) / 4`` in 2 x 16-bit lanes. Received values must stay
below 2^12 per part so that the smoothing sum fits a lane. Only the 254 inner
subcarriers get a smoothed estimate; output words 0 and 255 are left at zero.

======  ==================  =====================================================
offset  units               operation
======  ==================  =====================================================
0       T0, T1              load ``Y[k]`` and ``P[k]``
4-5     T0 to T3            the four products
7       A0, A3              real combine (``ADD``), imaginary combine (``SUB``)
8-10    A0 to A3, B2        round, shift right by 15, saturate
11      B1                  ``PACKL`` gives ``H[k]``
12      B1, B0              double ``H`` (D); pass ``H`` on and keep it in the
                            local file
13      B2                  pass D to B3
15      B0                  ``H[k+1] + H[k-1]`` (E)
16-17   B3                  ``E + D``, then shift right by 2
19      T2                  ``SWA`` of r31
======  ==================  =====================================================

The loads of step ``k + 10`` must not share a bank with the store of step ``k``.

Loop set at one row
-------------------

The fifth level, ``cgra_tile_r1``, has ``ARRAY_ROWS = 1``: the top row and one array
row of four units, eight units in all, with the function of the metal-fix revision.
Row 1 is then the bottom row, so the top row's registers r28 to r31 read row 1 in
array mode, and a program written for two rows does not run unchanged. The floor is
6.4 operations per cycle. The three loops are scheduled again for eight units by
``model/kernels/*_r1.py`` on the same data as at two rows, and
``python3 model/gen_cases.py`` writes their cases, like every other case at one row,
to ``tests/cases_r1/``. Notation and offsets are as in "Loop set and throughput".

Every unit executes at most one operation per step. Eight units therefore cap any loop
at 8.0 operations per cycle before the prologue, the epilogue and the three cycles ahead
of the first step are counted. A loop of ``w`` operations per output therefore needs
at least ``w / 8`` steps per output. The complex FIR has 23 operations per output at
two rows and so needs at least 2.875 steps, which means 3 whole steps. At 4 steps it
would give 23 / 4 = 5.75 before its edges and about 5.4 after them, under the floor.

==========  ==============  ==============  =====  ======  =====  ======  =========
loop        steps per       operations per  units  paper   OPS    CYCLES  OPS/CYCLE
            output          output                 figure
==========  ==============  ==============  =====  ======  =====  ======  =========
sad         1.75 (4 in 7)   12              8      6.86    1547   235     6.58
fir         3               22              8      7.33    5633   785     7.18
chest       3               20              8      6.67    5118   787     6.50
==========  ==============  ==============  =====  ======  =====  ======  =========

The paper figure is the operations per output over the steps per output, so fir uses
22 of its 24 unit-steps, chest 20 of 24 and sad 48 of 56. OPS, CYCLES and OPS/CYCLE
are the reference model's counters for the generated cases, none of which stalls. The
workload's figure, the lowest of the three, is 6.50 in the model. As at two rows the
prologues of fir and chest build the rounding and ``CLIP`` constants in the local files
with six operations each.

Two rules shape the top row. A slot that multiplies in step ``k`` must not execute an
ALU operation in step ``k + 1``, and a slot that loads in step ``k`` must not execute one
in step ``k + 3``, because each pair would write in the same cycle. And a product
reaches row 1 only through its slot's W register, which the slot's next write
replaces, so a row-1 unit reads a product two steps after the multiply, or later while
the slot does not write again.

Complex FIR, two taps (3 steps per sample)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Iteration ``m`` makes the first tap's products of ``x[m]`` for ``y[m]`` and the second
tap's products of ``x[m]`` for ``y[m+1]``. The top row computes a + b itself, so the
pass that took it to the bottom row at two rows is gone and an output takes 22
operations. Every register is read before the next iteration's write becomes visible,
and nothing rotates. The kernel is three contexts.

======  ==================  =====================================================
offset  units               operation
======  ==================  =====================================================
0       T0                  load ``x[m]``
4       T0                  ``HADD`` (a + b)
5       T1, T2, T3          second tap's three products
6       T1, T2, T3          first tap's three products
7       A1, A2              second tap's real and imaginary parts Q(m)
8       A0, A3              first tap's c(a + b) plus Q(m - 1), capturing Q(m)
9       A0, A3              real and imaginary parts of ``y[m]``
10      A0, A3              round
11-12   A1, A2              shift right by 15, saturate (``CLIP``)
14      T0                  ``PACKL`` of r29 and r30
16      T1                  ``SWA``
======  ==================  =====================================================

The second tap's products are visible in row 1 at offset 7 only, the first tap's at 8
and 9. T1 to T3 only multiply and store, and T0 loads and does both ALU operations.
The loads fall in steps ``3j``, the stores in steps ``3j + 1`` and their merged writes in
cycles without a bank request. The buffers may therefore lie anywhere.

Channel estimation (3 steps per subcarrier)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An estimate takes 15 operations and a smoothed output 5 more. The smoothing is added
up as ``(2 H[k] + H[k-1]) + H[k+1]`` in A1, which keeps ``H`` of two subcarriers in
local entries ``k mod 2`` (captured from A2 at offset 12) and the partial sum in a
third. The kernel is six contexts.

======  ==================  =====================================================
offset  units               operation
======  ==================  =====================================================
0       T0, T1              load ``Y[k]`` and ``P[k]``
4-5     T2, T3              the four products
6       A0                  real combine (``ADD``)
7-8     A0                  round, shift right by 15
7       A3                  imaginary combine (``SUB``)
8-9     A3                  round, shift right by 15
9       A1                  saturate the real part
10      A2                  saturate the imaginary part, keeping the real part
11      A2                  ``PACKL`` gives ``H[k]``
12      A2                  ``2 H[k]``
13      A1                  ``2 H[k] + H[k-1]``, kept from offset 14
17      A1                  plus ``H[k+1]``
19      T0                  shift right by 2 (simd, r29)
21      T3                  ``SWA``
======  ==================  =====================================================

The store of subcarrier ``k`` shares its step with the loads of ``k + 7``, which lie in
banks two apart. The output therefore starts at word 521, one past a multiple of 8,
which keeps every store off both loads' banks. Two captures at the edges have no
operation to ride on and execute as ``PASS``.

16x16 SAD against five candidates (4 reference words in 7 steps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A period of 7 steps takes reference words ``k = 4q`` to ``4q + 3``. The top row makes
the differences of candidates 1 to 4 from the file (current words in r8 to r15, modulo
8, reference words in r16 to r19) and the unit under each slot adds them one step
later into a local entry. A0 takes candidate 0 straight from T0's and T1's W
registers when the two words arrive, and A1 adds it up. Offsets count from the
period's first step, and ``w:m`` is word ``w`` of the period against candidate ``m``.

======  ==================  =====================================================
offset  units               operation
======  ==================  =====================================================
0-6     T0, T1              load ``c[k]`` and ``r[k]`` at 0, 2, 3 and 6
4-10    A0                  candidate 0 of words 0 to 3 at 4, 6, 7 and 10
5-11    A1                  candidate 0's sum, one step after A0
4-10    T2                  0:1, 0:3, 1:1, 1:3, 2:1, 2:3, 3:1
5-11    T3                  0:2, 0:4, 1:2, 1:4, 2:2, 2:4, 3:2
11      T0                  3:4
15      T1                  3:3
5-16    A2, A3, A0, A1      the sums, one step after each difference
======  ==================  =====================================================

T2 and T3 carry seven differences a period. The fourth word's differences of
candidates 3 and 4 go to T1 and T0 instead, and A1 and A0 keep a second sum that is
added to A2's and A3's at the end. Each difference is thus summed by the unit under its
slot, and candidate 0's by A0's right neighbour. The 8 idle unit-steps of a period are two in each of T0, T1, A0 and A1, and
one of T0's and T1's comes three steps after a load, where no ALU operation may go.

Period 0 loads its four words in steps 0 to 3, and every later period starts three
steps early. The last period loads no current words. Its reference words are loaded
before it into free load slots (``LW`` into registers of their own), and the
differences of words 127 to 131 take the slots that the missing loads and the edge
candidates leave. Two ``ADD`` join the split sums and five ``HADD`` in the top row
take the lane sums into the file, the last in step 231 of 232. The five stores follow
in VLIW mode.
