Changed registers of the metal fix by equivalence
=================================================

The metal-fix plan starts from the registers whose next state the changed RTL
alters. ``flow/mfix/plan.py`` found them by simulating 32,768 random words through
the second revision's routed netlist and the resynthesised one. ID bit 8
(``u_axi.read_data[8]``) changes only on a read of word 9, which those words never
reached, so the list lacked it and only the final equivalence showed the change
(review item F1).

The list now comes from equivalence. ``make mfix-changed`` builds the job as
``equiv-final`` does, with the reference from the changed RTL (``design_mfix.json``)
and the second revision's routed netlist cleaned by ``scripts/equiv_netlist.tcl``,
but pairs the registers by name and sweeps every compare point once. Each register
whose point differs, and each register that only the RTL has, goes into
``mfix_changed/changed.txt``. A point left undecided, or any other end of the job,
fails the target. The plan reads the list (``--changed``), and the simulation only
checks it. Both must name the same registers, and the simulation draws up to
three more sets of words for a listed register that the first set does not
separate.

A first run with paired registers ended undecided after 2 min 9 s, because the
reference names each register after a numbered cell and the netlist's flops store
the complement (the register's value is at QN). ``tools/equiv_pairs.py`` now
names each register of the reference after its Q wire, stores inverted the bits
that the netlist stores inverted, and gives the netlist an unread stand-in flop
for each register of the RTL alone. Bits 11 to 15 of ``a_reg`` and ``s_reg`` in
the four ``g_top`` units (40 registers), which synthesis removed as unread, need
none.

Results
-------

The runs used a metal-fix build folder of their own (``MFIX_BUILD``) with release
1.2's synthesis of the changed RTL copied in, 4 threads, and the tree of commit
2c5bead (the change was uncommitted on 93ac3cd when it ran). Make got ``-o`` for that netlist and the second
revision's DEF, so neither stage ran again.

=========================  =============================  =============================
register                   simulation, 32,768 words       equivalence
=========================  =============================  =============================
``u_axi.read_data[1]``     next state differs             next state differs
``u_axi.read_data[4]``     next state differs             next state differs
``u_axi.read_data[8]``     not found                      next state differs
``u_axi.irq_bit``          next state differs             next state differs
``u_axi.lost_bit``         new register                   new register
``u_axi.irq_lost_enable``  new register                   new register
=========================  =============================  =============================

``make mfix-changed`` (36 s, of which the job took 20 s)::

    equivalence: 6 compare points differ and none is undecided, with 5717 registers
    paired by name and 2 new, 20 s

``make mfix-plan`` with the list (2 min 31 s) drew one more set of words, and its
``edits.tcl`` is byte-equal (``cmp``) to release 1.2's, as are ``touched.txt``,
``chains.txt``, ``except.toml``, ``registers.txt`` and ``used_spares.tsv``::

    registers that differ from the second revision, by equivalence with the changed RTL: 6
      the simulation on 65536 random words names the same 6

Bad inputs and a control
------------------------

``make mfix-changed-bad`` (1 min 38 s) runs the plan on the first set of words
alone, the old method, and requires it to stop::

    plan.py: the simulation on 32768 random words disagrees with equivalence; by
    equivalence alone: u_axi.read_data[8]; by the simulation alone: none

The same job with a wall budget of 3 s ended without an answer, and
``tools/equiv_report.py --changed`` refused it (exit 1, "equivalence gave no list
of the points that differ"). Against the second revision's own RTL
(``design.json``, the target's recipe in a folder of its own, 29 s) the job passed
register by register with its proof checked, and no point differed, so the
pairing adds no difference of its own. For comparison, the job of
``equiv-final`` without hints on the changed pair, with free registers, took
470 s and named only the port ``s_axi_rdata[8]``, in frame 2670.

Not checked
-----------

Where the job does not pass, its points are the sweep's findings, not a checked
proof. The simulation confirms each of the six with a word that separates it,
and finds no other register that differs on 65,536 words. A register of the old
netlist alone gets no stand-in, so a change that removes one ends undecided and
fails the target. No such case was run.
