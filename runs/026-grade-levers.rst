1 GHz grade: the paths the early read brought, at global route
===============================================================

Run 024 left the grade at -99 to -197 ps at global route with alternative A and the
early read, and named the paths that took over. This run takes four RTL changes at
them, all behind ``SPEED_GRADE`` (commit 390ff58), and judges the result over the
same three seeds (``make grade-grt``, ``PNR_THREADS=4``, clones of the tree):

- The block-transfer write goes into the context word register one cycle late, in
  the stall that every block-transfer access to a busy tile brings. Each macro's
  wrapper registers the write, and the head logic of the block-transfer buffers
  ends at those registers instead of at 384 word registers.
- One block-transfer read-select register for each pair of units, so that the read
  of a context memory has neither a decode nor one select net across twelve macros.
- The write-port collision check decodes the bundle word alone, since it holds a
  bundle only in VLIW mode, which takes the context word off the path to fetch.
- The radix-4 Booth multiplier (E: 13 ps better at placement in its own trial).

A variant (3b) shared one copy of the write's address and data among all twelve
macros, to save 416 registers.

The released syntheses stayed byte-equal (``make check-released-synth``), the
differential simulation passed every run, and the locked testbench passed on the
grade (``signoff run signoff/cgra_tile_1ghz.toml --only design,bench``).

Figures
-------

==============  =======  ========  =====  =======  =====  =====  ======  ======  ======  =======  =======
variant, seed   setup    TNS       hold   over     util   loop   mul E   mul E2  ctx     ctx      port
                (ps)     (ps)      (ps)                                          top     array    in
==============  =======  ========  =====  =======  =====  =====  ======  ======  ======  =======  =======
3, seed 1       -83.7    -8,598    +10.0  4.21%    62.2%  -92.4  -1.5    +12.4   -85.2   -50.0    +3.4
3, seed 2       -96.6    -6,889    +10.8  4.15%    62.1%  -63.0  +3.4    -8.7    -96.4   -38.9    +29.5
3, seed 3       -84.0    -13,121   +10.1  4.63%    62.2%  -15.8  +7.0    +4.0    -91.7   -42.5    -5.0
3b, seed 1      -152.0   -45,365   +11.3  5.71%    61.7%  -85.2  -38.8   -44.7   -141.6  -166.2   +57.5
3b, seed 2      -139.6   -28,447   +10.5  5.07%    61.6%  -76.0  -1.6    -41.6   -128.4  -91.9    +94.0
3b, seed 3      -149.5   -39,908   +11.2  5.18%    61.9%  -70.0  +9.2    -7.4    -130.6  -75.0    -5.7
==============  =======  ========  =====  =======  =====  =====  ======  ======  ======  =======  =======

Columns as in run 024. The worst setup averages -88 ps over the three seeds (run
024's A with the early read: -137 ps), and the seeds now lie within 13 ps of each
other. The forwarding, read-select and collision paths no longer appear among the
worst. 3b is 50 to 70 ps worse everywhere: one register driving twelve macros
across the die adds long wires over the congested macro columns, so the shared copy
was taken back and the per-macro registers kept.

What is left
------------

The worst paths of variant 3 all run through the top row's D stage or the fetch
stage:

- the VLIW branch in D: ``u_seq.bundle_q`` through slot 0's read address, the
  central-file read, the zero test and the taken decision into ``u_seq.f1_pc``
  (-109.0 ps, seed 2; ``u_seq.arr_active`` into ``f1_pc``, -100.7 ps, seed 3);
- the D stage of either mode into the operand registers, from the bundle register
  or the context word register through the central-file read (-85 to -96 ps);
- the loop through the load return register (``r_rd``) and the bypass (-16 to
  -92 ps).

The central file lies where placement puts it. This record first put it between
the array's macro columns 1 and 2 (x 50 to 80 um), which was read from no report and
is wrong: on seed 1's placement its registers lie at x 97.5 to 155.6 and y 0.8 to
72.4 um (middle 80%: x 101.1 to 154.4, y 7.6 to 66.2 um; ``scripts/unit_box.py``,
release 1.4), in the south-east quarter beside and east of column 3, while the
slots lie in the middle channel of the top tier (y 75 to 161 um), so each of these
paths crosses 40 to 90 um twice. The gcells over the adjusted
capacity rose to 4.2 to 4.6% of the die, over the array's macro columns 1 to 3,
where the SRAMs leave M5 and up to the horizontal wires; the router still
reported 0 edges short of real tracks.

Result
------

Variant 3 is the grade's RTL. Setup was not nearly met at global route, but three
attempts (the floorplan with and without the early read, columns, and these four
changes) had left it 84 ps short, so the plan's fallback applied and the best
placement, seed 1 (-83.7 ps, TNS -8.6 ns), went on to detailed routing (run 027). What is left needs the D stage restructured (the central file's
read selects decoded a cycle ahead of the read) or a floorplan that brings the
file into the top tier, which the outline does not leave room for (run 013); neither
was tried in this release.
