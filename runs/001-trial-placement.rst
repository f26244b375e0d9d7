Trial placement at full size
============================

Run ``001-trial-placement``, commit 6e5e88d, ``make place picture`` from a clean
build folder (4 threads), ARRAY_ROWS = 2, outline 160 x 190 um. It decided the number
of array rows and showed that the RTL meets 1111 ps at placement.

Size
----

Synthesis at SS, registers kept, gave these counts for each legal number of rows.

============  =======  =========  =============================
ARRAY_ROWS    cells    registers  area with macros (um2)
============  =======  =========  =============================
1             44,834   5,063      14,225
2             55,026   5,716      16,862
3             65,677   6,369      19,538
============  =======  =========  =============================

Two rows come nearest the planned 50,000 instances and keep the throughput floor at
9.6 operations per cycle. The committed RTL gives 54,966 cells. After scan swap,
buffering and repair the placed design holds 62,625 cells and 7,123 taps.

Timing
------

Placed timing at SS with ideal clocks, scan flops, clock gates, 5% derate (10% on the
SRAMs) and 33 ps setup uncertainty:

==================  ==========
figure              value
==================  ==========
worst setup slack   +62.0 ps
total negative      0 ps
SLVT share          18.5%
utilization         54.1% (plan's definition; 8,410 of 15,552 um2)
placer overflow     0.099
==================  ==========

The three path groups that limit the tile are all inside the units:

- the multiplier's first stage (``g_top[3].u_fu.opa[10]`` to
  ``g_top[3].u_fu.u_mul.high_product[19]``, 973 ps arrival, about 800 ps of it in
  the full-adder tree);
- the array unit's context path (``g_row[r].g_col[c].u_ctx.u_ram`` read data through
  the select decode, operand mux and ALU to the local file), 240 ps of it in the
  derated SRAM;
- the top row's context word into the central file's read and the operand
  registers, with 170 to 200 ps of wire for the round trip to mid-row.

Earlier runs of the same flow on intermediate RTL gave +39 to +70 ps.

What is open
------------

The placement does not yet follow the floorplan well. The central file's registers
land at the bottom right rather than mid-row, and for several array units the
nearest load on a context macro's read pins is 40 to 92 um away, against the plan's
20 um. Timing passes regardless, but the margin on the context path rests on it.
Hold, the clock tree and routing were not run here.

.. image:: cgra_tile_place.png
