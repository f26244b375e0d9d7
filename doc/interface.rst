Vologda-CGRA tile: interface
============================

This document gives what is seen at the tile's ports and registers. Cycle numbers are
rising edges of ``clk``; AXI4-Lite signals change and are sampled at edges of
``clk_axi``, which are every second edge of ``clk`` (see the specification, Clocks).

Ports
-----

Every data, address and valid input, and every ready output, is registered at the
boundary with no logic between pin and flop. A ready input of a sending channel
(``s_axi_bready``, ``s_axi_rready``, ``bt_rd_rsp_ready``) drives the enables of its
channel's valid and data registers directly.

==================  ====  =====  ==========  ==================================================
port                dir   width  clock       meaning
==================  ====  =====  ==========  ==================================================
clk                 in    1                  core clock, 1111 ps
rst_n               in    1      clk         core reset, active low, synchronous
aclk_phase          in    1      clk         1 in the core cycle that begins with an AXI4-Lite
                                             clock edge of the SoC; alternates
done                out   1      clk         a program has halted; held until cleared
irq                 out   1      clk         interrupt; held until cleared
s_axi_aresetn       in    1      clk_axi     AXI4-Lite channel reset, active low
s_axi_awvalid       in    1      clk_axi     write address valid
s_axi_awready       out   1      clk_axi     write address ready
s_axi_awaddr        in    12     clk_axi     byte address
s_axi_wvalid        in    1      clk_axi     write data valid
s_axi_wready        out   1      clk_axi     write data ready
s_axi_wdata         in    32     clk_axi     write data
s_axi_wstrb         in    4      clk_axi     byte strobes
s_axi_bvalid        out   1      clk_axi     write response valid
s_axi_bready        in    1      clk_axi     write response ready
s_axi_bresp         out   2      clk_axi     OKAY (0) or SLVERR (2)
s_axi_arvalid       in    1      clk_axi     read address valid
s_axi_arready       out   1      clk_axi     read address ready
s_axi_araddr        in    12     clk_axi     byte address
s_axi_rvalid        out   1      clk_axi     read data valid
s_axi_rready        in    1      clk_axi     read data ready
s_axi_rdata         out   32     clk_axi     read data
s_axi_rresp         out   2      clk_axi     OKAY (0) or SLVERR (2)
bt_wr_valid         in    1      clk         write beat valid
bt_wr_ready         out   1      clk         write beat ready
bt_wr_addr          in    16     clk         64-bit word address
bt_wr_data          in    64     clk         write data
bt_rd_req_valid     in    1      clk         read request valid
bt_rd_req_ready     out   1      clk         read request ready
bt_rd_req_addr      in    16     clk         64-bit word address
bt_rd_rsp_valid     out   1      clk         read response valid
bt_rd_rsp_ready     in    1      clk         read response ready
bt_rd_rsp_data      out   64     clk         read data
scan_en             in    1      clk         scan shift enable (0 in func)
scan_in             in    16     clk         scan chain inputs
scan_out            out   16     clk         scan chain outputs
==================  ====  =====  ==========  ==================================================

Handshakes
----------

A transfer happens at a clock edge at which valid and ready are both high. A sender
holds valid and its data until the transfer. The receiving channels of the tile (AW,
W, AR, block-transfer write and request) register their ready and keep a two-entry
buffer behind it, so the ready falls one cycle after the buffer fills and a sender
may see ready high although the tile is busy. A receiving channel's ready for the
next edge is high when its buffer will hold no entry, or one entry while the ready is
low now. A transfer enters the buffer one edge after it is taken, because the inputs
are registered at the pin, so the transfer at the current edge is not counted. The
sending channels (B, R and block-transfer response) hold valid and data until the
transfer and change them only then.

While the logic behind a receiving channel is in reset, its ready is low. The ready
rises in the first cycle in which the channel can accept, and a transfer in that
cycle is taken.

Block-transfer port
-------------------

Map
~~~

Addresses are 64-bit word addresses.

================  ===================  ================================================
address           target               layout
================  ===================  ================================================
0x0000 - 0x03FF   scratchpad           bank ``addr[1:0]``, row ``addr[9:2]``; 32-bit
                                       word ``2 * addr`` is bits [31:0]
0x1000 - 0x13FF   instruction memory   bundle ``addr[9:1]``; ``addr[0] = 0`` is bits
                                       [63:0] (slots 0 and 1), 1 is bits [127:64]
0x2000 - 0x27FF   context memories     entry ``addr[7:0]`` of units ``2p`` (bits
                                       [31:0]) and ``2p + 1`` (bits [63:32]),
                                       ``p = addr[10:8]``
any other         none                 writes are ignored, reads return 0
================  ===================  ================================================

Context words of units that are not built (rows beyond ``ARRAY_ROWS``) are ignored on
write and read as 0. The port decodes the whole context range, so a beat to such a
word takes the context memories' port like a beat to a built pair (Meeting other
traffic).

Instruction writes: the instruction macros have no write mask, so a write with
``addr[0] = 0`` only sets a staging register, and a write with ``addr[0] = 1`` writes
the whole bundle with the staging register as its low half. A bundle is therefore
written low half first. Reads return the addressed half.

Order
~~~~~

The port performs the beats of both channels one at a time in the order in which they
were accepted; a write and a read request accepted at the same edge are performed
write first. A read therefore returns the data of every write accepted before it.
Responses are returned in request order. On an idle port the response valid of a read
taken at edge ``e`` rises at edge ``e + 3``. At most four read requests are outstanding
(accepted and their response not yet taken). The request ready is registered, so the
port decides it one edge ahead: ``bt_rd_req_ready`` is high at the next edge only if
a request accepted there would leave at most four outstanding, where a request at the
current edge is counted as accepted whenever the ready is high now.

The block-transfer port and AXI4-Lite keep no order between them. A driver that loads
a program therefore reads a word back over the port (its response follows every
earlier beat) before it writes START.

Meeting other traffic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a beat and slot requests on one bank in one cycle
     - the beat is granted first, and the slots' requests stall (specification, Bank arbitration)
   * - a beat and a store's merged write on one bank
     - the merged write first, the beat the next cycle
   * - a beat writing a scratchpad word that a load of the same cycle reads
     - the order of the grants decides: a load granted later sees the beat's data
   * - a write of a bundle's high half, or a read, of the instruction memory while it
       runs
     - the tile stalls one cycle, and a written bundle is fetched from its next read
       on. A write of a low half only sets the staging register and does not stall.
   * - a write into a context memory during array mode
     - the tile stalls one cycle, and the new word is used from its next read on
   * - a write or read of a context word of a unit that is not built, while the
       tile runs
     - the tile stalls one cycle as for a built pair; in array mode ``CYCLES`` and
       ``STALLS`` each count that cycle, ``OPS`` and the results are unchanged, no
       macro is written and a read returns 0
   * - a beat while ``rst_n`` is asserted
     - not accepted (ready low)

AXI4-Lite registers
-------------------

Byte addresses; every register is 32 bits wide and word-aligned. Write strobes select
bytes of the R/W registers. An access to an address that is not listed, a write to a
read-only register, or an access performed while the core is in reset gets SLVERR
(2); a read then returns 0. Every other access gets OKAY. Bits outside a register's
listed fields read as 0 and ignore writes.

=======  ========  ======  ===============================================================
offset   name      access  fields
=======  ========  ======  ===============================================================
0x000    CTRL      W       bit 0 START: starts the program at ENTRY if the tile is idle;
                           ignored while busy, and then sets LOST in the metal-fix
                           revision. Reads as 0 (OKAY).
0x004    STATUS    R/W1C   bit 0 BUSY (read-only), bit 1 DONE, bit 2 IRQ, bit 3 ARRAY
                           (read-only), bit 4 LOST. Writing 1 to DONE, IRQ or LOST
                           clears it.
0x008    ENTRY     R/W     bits [8:0]: first bundle of a program. Reset 0.
0x00C    IRQ_EN    R/W     bit 0: HALT also sets IRQ. Bit 1: a lost START also sets
                           IRQ. Reset 0.
0x010    CYCLES    R       cycles of the last array run (specification, Counting)
0x014    OPS       R       operations of the last array run
0x018    STALLS    R       stall cycles of the last array run
0x01C    PC        R       bits [8:0]: address of the bundle last in D. After HALT it
                           reads the HALT bundle's address, because the bundle behind
                           HALT never enters D.
0x020    SCRATCH   R/W     32 bits, no function. Reset 0.
0x024    ID        R       0x4347_MMRR, MM = metal revision, RR = ARRAY_ROWS
=======  ========  ======  ===============================================================

``done`` is STATUS.DONE and ``irq`` is STATUS.IRQ. HALT sets DONE, and IRQ when
IRQ_EN bit 0 is 1. Both hold until written with 1, and a set and a clear in one cycle
leave the bit set.

A START performed in cycle ``c`` puts the ENTRY bundle in F1 in cycle ``c + 2``. When
the HALT bundle leaves D in cycle ``d``, BUSY falls at edge ``d + 6`` and DONE (with
IRQ under IRQ_EN bit 0) rises at edge ``d + 7``, both later by any stall cycles in
between.

LOST, IRQ_EN bit 1 and the metal revision in ID exist only in the metal-fix revision
(``cgra_tile_mfix``). In the base and the second revision LOST and IRQ_EN bit 1 read
as 0 and ignore writes, a START while busy changes nothing, and ID reads 0x4347_00RR.

=============  ======================  ======================  ======================
ID field       base                    second revision         metal-fix revision
=============  ======================  ======================  ======================
MM             0x00                    0x00                    0x01
ID at 2 rows   0x4347_0002             0x4347_0002             0x4347_0102
ID at 1 row    --                      --                      0x4347_0101
=============  ======================  ======================  ======================

The 1 GHz grade (``cgra_tile_1ghz``) reads 0x4347_0102 and the one-row derivative
(``cgra_tile_r1``) 0x4347_0101; both carry the metal-fix revision's function.

Lost starts
~~~~~~~~~~~

A CTRL write with START = 1 (strobe 0 set) is performed in one core cycle, like every
access. If BUSY is 0 in that cycle, the program starts. If BUSY is 1, the write is
lost: LOST is 1 from the next core edge on, and so is IRQ (and ``irq``) when IRQ_EN
bit 1 is 1 in that cycle. Either way the write gets OKAY. LOST holds until a STATUS
write with bit 4 set and strobe 0 clears it, or until the core reset. A set and a
clear in one cycle would leave LOST set, as they leave DONE, but the two are separate
accesses and never share a cycle. A START while idle never sets LOST, and neither does
a CTRL write with START = 0 or with strobe 0 clear. Clearing IRQ leaves LOST as it is,
and clearing LOST leaves IRQ.

Channels and order
~~~~~~~~~~~~~~~~~~

The slave performs one access at a time. Writes need both AW and W, which may arrive
in either order. When a write and a read are both ready to perform, the one whose
address was accepted first goes first, and the write on a tie. Each access is
performed once, in the core cycle after the clk_axi edge that issued it, and a read
returns the register's value after every earlier write. A read and a write of one
register never meet in one cycle.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

``rst_n`` alone leaves the AXI4-Lite channels up. The core's two reset stages move
on the core edges half-way between clk_axi edges, so that the registered readies can
fall at a clk_axi edge before the core enters reset. In the table ``s`` is the edge
at which ``rst_n`` is first sampled low, for a one-cycle pulse. A ready that rises at
edge ``e`` is high from the next edge on, so the first transfer after the reset is
taken at the channel's next edge after ``e``, provided the sender holds valid then.

==============================  =====================  =====================
event                           ``s`` is a clk_axi     ``s`` is a mid edge
                                edge
==============================  =====================  =====================
first stage (request) set       s + 1                  s + 2
AW, W, AR, ``bt_wr_ready`` and  s + 2                  s + 3
``bt_rd_req_ready`` low (a
transfer at this edge is still
taken and performed normally)
core in reset                   s + 3                  s + 4
``done`` and ``irq`` low        s + 4                  s + 5
both stages released            s + 5                  s + 6
readies high                    s + 6                  s + 7
==============================  =====================  =====================

For a longer pulse the release is counted from ``h``, the first edge at which
``rst_n`` is sampled high again. The core stays in reset for at least two cycles, so
both stages are released at the edge in the table, or two cycles after the core
entered reset if that is later. The readies rise one edge after the release. A sender
that holds valid from ``h`` on has its first block-transfer beat taken two edges after
the release and its first AXI4-Lite transfer three edges after it. For example, a
pulse of two cycles from a mid edge ``s`` (``h = s + 2``) puts the core in reset at
``s + 4``, so both stages are released at ``s + 6`` and not at ``h + 2``.

==============================  =====================  =====================
event                           ``h`` is a clk_axi     ``h`` is a mid edge
                                edge
==============================  =====================  =====================
both stages released            h + 3                  h + 2
readies high                    h + 4                  h + 3
first block-transfer beat       h + 5                  h + 4
taken
first AXI4-Lite transfer taken  h + 6                  h + 5
==============================  =====================  =====================

A request that is performed while the core is in reset gets SLVERR with no effect
(read data 0). In reset the block-transfer port drops the read requests that it has
accepted and not performed, and its owed responses, so a response valid can fall
without a transfer. Every write beat taken up to and including the edge at which the
readies fall is still performed, in the order of acceptance, whatever reads were
ahead of it: in the first cycles of the reset, or after a reset of two cycles in the
first cycle after it, ahead of any later beat.
``aclk_phase`` must toggle for a core reset to take effect, and ``s_axi_aresetn``
must be applied at power-up.

``s_axi_aresetn`` alone, counted in clk_axi edges: sampled low at A0, the readies fall
at A1, the channel logic is in reset from A2 and performs no access, and at A3 the
buffers, B valid and R valid are dropped. Sampled high at F0, the channel logic leaves
reset at F1, the readies rise at F2, and a request held valid from F0 on is taken at
F3, six core cycles after F0. A pulse of one period (F0 = A1) keeps the channel logic
in reset from A2 to A3, so its readies rise at F3 and the first request after it is
taken at F4. The core keeps running, and an access already performed keeps its
effect.

AXI4-Lite details
~~~~~~~~~~~~~~~~~

- A read may pass a write that still waits for its W beat, and a write may pass a
  read that waits for its R to be taken. The older goes first only when both can be
  performed, and the write on a tie.
- A request is performed only when its B or R register is empty, so back-to-back
  reads run at one per two AXI4-Lite periods. A request taken at a clk_axi edge
  ``w``, with no request ahead of it and its B or R register empty, is performed in
  the core cycle that begins at ``w``, and its B or R valid rises at ``w + 2``.
- Address bits [1:0] are ignored. A write with no strobe set is OKAY and changes
  nothing (a write to a read-only register is still SLVERR). START, the W1C bits and
  IRQ_EN are in byte 0, ENTRY[8] is in byte 1.
- Block-transfer reads of an unmapped address return 0, and reads of the instruction
  memory return its contents (never the staging register).

Pin order
---------

``flow/pins.csv`` is the pin order for the top and the floorplan's only source of
pin places. The block-transfer port takes the north edge in the router's order,
west to east: the write channel (``bt_wr_valid``, ``bt_wr_ready``, ``bt_wr_addr``,
``bt_wr_data``), then the read request (``bt_rd_req_valid``, ``bt_rd_req_ready``,
``bt_rd_req_addr``), then the read response (``bt_rd_rsp_valid``,
``bt_rd_rsp_ready``, ``bt_rd_rsp_data``), each bus from its high bit to its low bit.
The west edge holds AXI4-Lite, then ``done``, ``irq``, ``aclk_phase``, ``clk`` and
``rst_n``, north to south. The south edge holds ``scan_en``, ``scan_in`` and
``scan_out``, west to east. The east edge has no pins in the first revision.

Second revision
~~~~~~~~~~~~~~~

The second revision of the tile (``cgra_tile_eco``, December 20, 2026) moves the read
channel's 84 pins to the south half of the east edge, where its port registers
already stand, and raises the input and output delays of both block-transfer channels
from 445 ps to 578 ps (52% of the 1111 ps period). ``flow/pins_eco.csv`` is its pin
order. The read channel keeps the router's order as one sequence and now runs from
north to south, each bus from its high bit to its low bit, with the pins about 1 um
apart on M4. Every other pin keeps the place it has in the base, so the write channel
stays on the north edge and the places that the read channel left there stay empty.
AXI4-Lite, ``done``, ``irq``, the clock, the resets, ``aclk_phase`` and scan are
unchanged.

.. list-table::
   :header-rows: 1

   * - pins
     - base
     - second revision
   * - ``bt_wr_valid``, ``bt_wr_ready``, ``bt_wr_addr``, ``bt_wr_data``
     - north edge, west to east, x = 4.4 to 67.4 um
     - unchanged
   * - ``bt_rd_req_valid``, ``bt_rd_req_ready``, ``bt_rd_req_addr``,
       ``bt_rd_rsp_valid``, ``bt_rd_rsp_ready``, ``bt_rd_rsp_data``
     - north edge, west to east, x = 68.1 to 132.6 um
     - east edge, north to south, y = 91.0 to 4.5 um
   * - block-transfer input and output delay
     - 445 ps
     - 578 ps

1 GHz grade
~~~~~~~~~~~

The 1 GHz grade, ``cgra_tile_1ghz``, has the second revision's pins in the same
places and order, and the metal-fix revision's registers (ID 0x4347_0102, LOST and
IRQ_EN bit 1). Every port behaves cycle for cycle as in the metal-fix revision, so
this document holds for it unchanged. Only the clock and the port budgets differ:

.. list-table::
   :header-rows: 1

   * - item
     - second and metal-fix revisions
     - 1 GHz grade
   * - ``clk``, ``clk_axi``
     - 1111 ps, 2222 ps
     - 1000 ps, 2000 ps
   * - block-transfer input and output delay
     - 578 ps
     - 520 ps
   * - AXI4-Lite input and output delay
     - 1,000 ps
     - 1,000 ps
   * - ``done``, ``irq`` output delay
     - 390 ps
     - 390 ps
   * - ``rst_n``, ``aclk_phase`` and scan pins in functional mode
     - 445 ps
     - 400 ps

One-row derivative
~~~~~~~~~~~~~~~~~~

The one-row derivative, ``cgra_tile_r1``, has one array row (eight units), the
metal-fix revision's registers (ID 0x4347_0101) and the second revision's clocks,
budgets, pin edges and pin order, in an outline of its own (160 x 161.5 um). The
context words of pairs 4 to 7 (units 8 to 15) are not built: writes are ignored,
reads return 0, and a beat to them while the tile runs stalls it one cycle as a beat
to a built pair does. Programs for array mode must be written for one row, because
the top row's registers r28 to r31 then read row 1. Pins, from the level's pin view:

.. list-table::
   :header-rows: 1

   * - group
     - edge and span
   * - ``bt_wr_valid``, ``bt_wr_ready``, ``bt_wr_addr``, ``bt_wr_data``
     - north edge, west to east, x = 4.8 to 131.2 um
   * - ``bt_rd_req_*``, ``bt_rd_rsp_*``
     - east edge, north to south, y = 76.3 to 4.4 um
   * - AXI4-Lite, ``clk``, ``rst_n``, ``aclk_phase``, ``done``, ``irq``
     - west edge, y = 4.7 to 156.8 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south edge, x = 6.3 to 153.7 um
