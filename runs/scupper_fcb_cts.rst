Top clock tree
==============

The top's ``core_clk`` enters at the southwest corner and drives the eight partitions'
clock pins and the top's clock mux, behind which sit 11,234 registers, 52 clock gates
and the 17 SRAM clock pins. The tree was built three times on the placed top of
``2448a2f`` (the floorplan of ``scupper_fcb_place.rst``), each time with the kit's
clock wires estimated on M5 and the slow corner.

First tree: taps and listed nets
--------------------------------

A trunk of BUFx16f every 50 um, then a tap per column, with the registers of each
column and every gated net listed for the tree builder (``-clk_nets``). Each trunk stage
took 28 ps, so the partition pins were reached at 581 ps, and the gated registers came
up to 1,282 ps (a clock gate's input slew of 1,054 ps behind a leaf buffer that drove
140 fF across the die). With the mux moved to the middle of the row and BUFx12f every
80 um the pins came at 473 ps, but the listed gated nets are not balanced against the
rest: the registers spread from 12 to 1,042 ps.

Second tree: the same with the tree below the mux listed
--------------------------------------------------------

``cts_repair`` found 7,944 hold misses, the worst -219 ps, nearly all on scan inputs
between registers of gated and ungated branches::

    0 |  0 | 0 | 0 | +0.0% | -219.369 | -182965.047 | u_bank_ctrl3.word_last$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12667 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Third tree: stock tree below the mux, trunk after it
----------------------------------------------------

The partitions' pins leave the port's net and the mux moves to the middle of the row.
The tree builder then makes the tree below the mux alone, with its own balancing of
the gated branches (it put 13 delay buffers ahead of the ungated registers). The trunk
is built afterwards from the corner to the middle of the row, where it feeds the mux
and a binary tree to the eight partition pins; the three wire buffers that the tree
builder had put on the corner net are removed first. Delay buffers ahead of the
partition branches then bring the partitions' registers, 268 ps behind their pins, to
the top registers' mean arrival: the first measurement left them 65 ps early, four
BUFx2 closed it to 18 ps late. Each SRAM clock pin gets a buffer of its own, fed from the
tree buffer within 150 um whose arrival gives the 100 ps offset.

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ps)
     - partition pins (ps)
     - SRAM offset error (ps)
   * - first, taps and listed nets
     - 12 to 1,042
     - 473
     - up to 315
   * - third, stock below the mux
     - 595 to 898, mean 816
     - 566 after the delay buffers
     - up to 41

The third tree still misses the specification's 600 ps insertion and 100 ps skew, and its
gated branches leave scan paths short of hold, so hold repair is off at the top in this
pass (``signoff/pending``). After ``cts_repair`` (setup repair only) core_clk setup is
-73.2 ps on ``m_axis1_tready`` into the enable of a clock gate, which the tree clocks
about 300 ps ahead of the registers that the port budget counts from. The insertion
figures are tree-stage estimates; no flat measurement on routed netlists was run.
