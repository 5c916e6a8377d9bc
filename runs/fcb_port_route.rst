fcb_port: clock tree, routing and GDS
=====================================

The partition of commit ``b8fbb03`` (29,143 cells at synthesis, die 64.368 x 120.960 um) was
taken from its placed database through the new stages ``cts``, ``cts_repair``, ``grt``,
``route``, ``final`` and ``gds`` with ``make fcb_port NUM_THREADS=8``. Three runs failed on the
way, and each failure changed the flow.

Global route overflow at the bank pins
--------------------------------------

The first global route, on the design of ``5b5f120`` with the hold buffers of a 15 ps margin,
stopped on congestion::

    Total           965534        378878           39.24%            13 / 11 / 2233
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 748 congested tiles lay within 15 um of the south edge between x = 40 and
65 um, under the bank word pins. The south edge then carried the context, tag, configuration,
descriptor and bank pins, about 1,000 pins on 64 um, and the bank group alone put 20 pins a
micron on M3 and M5. The context, tag and configuration groups (308 pins) moved to the foot of
the west edge on M4 and M6, so the south edge keeps the descriptors and the bank words. The next
global route ended with no overflow (``Total ... 35.80% 0 / 0 / 0``).

Pins without access
-------------------

Detailed routing then stopped before its first iteration with ``[ERROR DRT-0074] No access
point for PIN/tag_wdata[32]`` and 342 more, all on the west and east edges. The pin placement
gave every pin a shape 0.2 um deep along y, which on a horizontal layer is a stub across the
track. East and west pins now run 0.2 um into the die along their layer.

Hold buffers
------------

With a 15 ps hold margin and scan_en free, ``cts_repair`` inserted 3,213 hold buffers, 1,558 of
them on scan inputs, where a flop's output drives the next one's SI directly. The margin is
meant to cover the 4 to 6 ps by which flat timing reads hold inside a block worse than the
block alone, so it was lowered to 8 ps: 1,582 buffers on the same design, and 1,387 plus 274
after global routing on ``b8fbb03``.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (ps)
     - hold (ps)
     - note
   * - ``cts_repair``, placement parasitics
     - +124.6
     - +5.7
     - 1,387 hold buffers
   * - ``grt``, global-route parasitics
     - +80.5
     - +1.4
     - overflow 0, 274 hold buffers
   * - ``final``, extracted parasitics
     - +76.6
     - +2.1
     - fc_rx_clk +741.8, fc_tx_clk +941.9

Detailed routing took 26 minutes on 8 threads and ended with no violation. The core_clk tree
reaches its flops 228 to 300 ps after the pin (estimate at the tree stage), which leaves the
top about 300 ps of the specification's 600 ps from the corner. The clock muxes, which synthesis
maps to AO21x1, are given AO21x2 before the tree. The final database has 33,401 cells before
fill (4,706 um2, 64% of the core), and the GDS was streamed with every cell's layout found.
