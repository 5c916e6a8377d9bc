Receive path repair
===================

Five faults of the receive path and the partition's flow were mended together, and
both levels are laid out again on the result. Each of the first four has a test in
the project's testbench that fails on the RTL before the repair (commit ``23f7f82``)
and passes after it.

Causes and fixes
----------------

Frame records. ``rx_parse`` kept two frame records, and a frame held its record until
its dispatch ended, which waits for the tag table and for a place in the three-entry
descriptor queue of ``rx_pack``. A frame that started while both records were held got
none and was dropped at its end as OTHER, with its R_RDY sent, although slots were
free. ``rx_parse`` now keeps eight records in a ring in arrival order, one for each
receive slot, so a frame that finds a slot always finds a record. Each record holds
one 3-bit check code in place of the five status flags, 86 bits in all.

Header-only descriptors. An ABORT or ERROR descriptor freed its slot and owed its
R_RDY at once, so nothing bounded the descriptors that waited behind a held channel.
Such a frame now keeps its slot until the top takes its descriptor, and the peer's
credit of 8 bounds them. The ABORT of an ABTS with RX_ID 0xFFFF still frees its slot
when it is queued for the search, since at most two searches wait.

Receive reset at a frame's end. ``rx_crc`` and the CRC stage of ``rx_parse`` were
cleared by the receive reset, so a frame whose EOF had been taken lost its CRC
verdict and was dropped as a CRC error, counted and answered with an R_RDY. Both now
clear on the core reset alone; the CRC register restarts at every SOF.

Ordered sets. ``rx_decode`` merged the two halves' OTHER events of one MAC word into
one. Each half is now its own event, and the login table's counters take six events
a cycle.

Partition clock layers. The partition's tree, repair and ECO stages estimate clock
wires on M5, but the partition routed its clock nets on M2 to M6. The partition's
``clock_layers`` are now M5 and M6.

Tests
-----

Each new test is selected by ``+test=`` and runs after an existing test in one of the
twelve bench runs, since the command takes at most twelve. Each line is the test's
first failure of its own check when it runs alone on the old RTL.

.. list-table::
   :header-rows: 1

   * - test
     - fault
     - RTL of ``23f7f82``
     - repaired RTL
   * - ``held_commands``
     - records, eight commands behind a held channel
     - ``STATUS shows 7 slots in use with eight commands held by m_axis0 (expected 8)``
     - pass
   * - ``tag_busy``
     - records, three ABTS behind a busy tag table
     - ``no BA_RJT for the ABTS with OX_ID 6b71 RX_ID 004d while the tag table was busy``
     - pass
   * - ``sof_pairs``
     - records, sixteen cut frames each followed by a command
     - ``8 CMD packets for 16 commands ... (expected 16)``
     - pass
   * - ``command_stream``
     - records, 120 commands a port at the overdrive clocks
     - ``95 CMD packets for 120 commands at the FC clocks' overdrive``
     - pass
   * - ``held_errors``
     - header-only descriptors, 7 and then 40 failed data frames
     - ``6 R_RDYs with one ERROR descriptor out of the port (expected 1)``
     - pass
   * - ``eof_reset``
     - receive reset swept across a command's EOF
     - ``fc_rx_rst_n low 0.20 ns after FC edge 14 of a command: 0 CMD packets, FRAMES_RX +1, 1 R_RDYs (expected all or none)``
     - pass, dropped to edge 13 and delivered from edge 14
   * - ``os_pairs``
     - two unknown ordered sets in one word, between and inside frames
     - ``OTHER rose by 1 for two unknown ordered sets in one word between frames (expected 2)``
     - pass

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on commit ``7301f0e``,
the merge of the tests, passed at both levels (the partition's figures were repeated by
the command's full run on the layout of ``5aa830b``, ``fcb_port_route.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``fcb_port``
     - ``scupper_fcb``
   * - bench items
     - 18 of 18
     - 32 of 32
   * - line rate, frame cycles
     - 100%, 7.49
     - 100%, 7.49
   * - coverage, lines / branches
     - 97.98% / 97.30%
     - 98.32% / 97.06%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The survivors are the ones that ``mutants.rst`` gives reasons for (the receive gate's
test enable, ``ev_bb_scs`` in ``busy``, ``fill[0]``, ``entry_pending``, ``unusable``
and ``head_words_written``), at the line numbers of the repaired RTL. The twelve
bench runs of the partition took 39.6 s of CPU under a load of about 7, against 34.2 s
before the new tests. ``eof_reset`` then went from 20 to 15 steps, which keeps edge 14
and still fails on the old RTL; its run went from 7.45 to 6.82 s.

Cost
----

Synthesis of the partition (``flow/synth.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``23f7f82``, before
     - ``2049b2f``
     - ``5aa830b``, laid out
   * - cells
     - 29,146
     - 31,526
     - 31,998
   * - flops
     - 4,832
     - 5,356
     - 5,356
   * - ``core_clk`` flops
     - 4,310
     - 4,834
     - 4,834
   * - per ``core_clk`` chain
     - 239.4 in 18
     - 241.7 in 20
     - 241.7 in 20

At 18 chains the core domain would have held 268.6 flops a chain, over the
specification's 250, so each partition has 23 chains and the top 232 scan ports.

Icarus could not compile two lines of the repaired ``rx_parse`` for the four-state reset
simulation (a bit written through a variable record index, and an enumerated element
read without a cast). Commit ``5aa830b`` writes a command's dir bit with the rest of its
record's param word instead. The logic is the same, but synthesis then builds a
multiplexer for the whole word of each record: 31,998 cells and 4,320 um2 at synthesis
against 31,526 and 4,267 um2 for commit ``2049b2f``. A write of the one bit under a
constant record index would avoid that cost; it has not been made, because the layout
below was already under way on ``5aa830b``.

The partition's outline grows with its cells at the planned 58%: the layout of
``5aa830b`` has a die of 67.824 x 126.360 um (8,570 um2) against 64.368 x 120.960 um
before, over the locked 7,790 um2. At the specification's 53% the top's floorplan in
the same build then gives a die of 634.608 x 317.520 um (201,500 um2), over the locked
189,600 um2. Both bars were set from the frozen design's cells, and both misses are
listed in ``signoff/pending``. The floorplan and scan check on the partition's final
database passes: 57.8% at synthesis, 1:1.86, 23 chains of 93 to 242 flops.

The partition's core_clk tree, estimated on M5 at the tree stage (145.1 to 190.6 ps),
reached its flops at 166.9 to 186.6 ps once routed on M5 and M6 and extracted (``make
clock_checks LEVEL=fcb_port``).
