Top to detailed placement
=========================

``make scupper_fcb`` takes the top through synthesis (``fcb_port`` a black box, the 17
SRAMs as macros), scan flop swap, floorplan, taps, power grid, global placement with its
48 chains stitched, and detailed placement with repair at the slow corner. The eight
partitions are the abstract and the functional timing view of the placed partition of
``fcb_port_place.rst``. The SRAMs have only a typical view, derated by 10%, so every
figure on an SRAM path is an estimate. Timing is from placement estimates with ideal
clocks. The congestion figures are those of the report stage's global route, on M2 to M7
with a quarter of each layer reserved.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 30,350 (4,929 um2) of the top's own, 11,233 of them scan flops in 48 chains of
       234 to 235
   * - die, core
     - 603.504 x 311.040 um, core 601.344 x 308.880 um (1.94:1)
   * - utilization
     - 53.0% at synthesis (cells, SRAMs and partitions over the core), 54% placed
   * - partitions
     - 63.936 x 119.880 um each, 11.664 um apart, 5.1 um below the north edge
   * - SRAM columns
     - each bank's pin edge 2.0 um west of its partition's first bank word pin (port 4's
       5.0 um further east, to make room for the tag table), the context SRAM on the bank,
       the column's top 24 um below the partition row, the tag table's 12 um
   * - cells placed
     - 40,093 and 22,578 taps, 6,892 um2 without the taps; 9,776 repair buffers, 2,245 of
       them at the ports
   * - threshold voltage
     - LVT 93.8%, RVT 6.2%, SLVT 16 cells
   * - global route
     - 19.9% of the resources used, overflow 1 (one gcell on M5)

.. list-table:: Setup slack at the slow corner
   :header-rows: 1

   * - clock
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ps)
   * - core_clk
     - -146.6
     - +2.2
     - 0
   * - fc_rx_clk_0 to 7
     - +901.7
     - +901.7
     - 0
   * - fc_tx_clk_0 to 7
     - +1,065.3
     - +1,065.3
     - 0

The worst path of each clock is in ``scupper_fcb_paths.txt``, the layout and the
congestion of the global route in ``scupper_fcb_layout.png`` and
``scupper_fcb_congestion.png``. The floorplan check passes every item.

The two worst core_clk endpoints are still the outputs ``s_axis0_tready`` (+2.2 ps) and
``s_axis1_tready`` (+13.1 ps), which the RTL drives from about ten gates behind the
inbound channels' input registers. The next are register to register:
``u_cfg_decode.malformed_count`` to itself at +78.0 ps (it was +19.7 ps before this
floorplan).

Congestion under the partition row
----------------------------------

The earlier floorplan placed each port's context SRAM (pins east) and its bank (pins
west) side by side, both 12 um under the partition, with an 8 um logic strip between
them. The global route of that placement overflowed by 4,125, all but 120 of it on the
horizontal layers, in the band under the partition row and around the strips::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2603331        490204           18.83%             4 /  0 / 1474
  M4             2518216        495098           19.66%             4 /  0 / 958
  M6             2046536        571339           27.92%             4 /  0 / 1573
  Total         15251717       3620577           23.74%            14 /  6 / 4125

Each partition has its 1,040 core-side pins on its south edge, and its 512 bank word pins
(``rxb_wdata``, ``txb_rdata``) lie on the east 25 um of that edge, above the bank itself.
The strip that held the bank controller lay 10 to 40 um further west, under the tag,
configuration and descriptor pins, so every word wire of every port ran west through the
band. The SRAMs block M1 to M4 and the partitions M1 to M6, so the band was the only
place with M2 and M4 for them, and for the descriptor, tag and configuration wires that
run along the row. The placer kept half of the top's cells within 19 um of the partition
row and put a tenth of them in the south third of the die.

The fix took three steps. After each, the global route's congestion report located what
was left.

#. Each bank is now mirrored (pins east) and placed so that its pin edge stands just west
   of the partition's first bank word pin. The logic strip between the bank and the next
   column then lies under the word pins, and the bank's 512 data pins face it. The
   context SRAM moved onto the bank. The overflow fell to 667, and the wire demand by
   14%. The rest lay at the context SRAMs' pin edges on ports 2, 3, 5 and 6 (283 of the
   337 tracks of overflow within 4 um of that edge), from 132 um up to the row, where only
   M6 crosses the SRAM. These gcells carried the receive descriptors on their way to the
   outbound channels and the tag and configuration wires::

     violation type: Horizontal congestion
     	srcs: net:_00700_ net:_00722_ net:u_bank_ctrl3.rxd_data\[39\] net:u_ctx2.wdata\[25\] ...
     	comment: capacity:6 usage:7 overflow:1

#. The columns now stand 24 um below the partition row, which leaves that band with all
   layers. The tag table stays 12 um below the row, since its height sets the die
   height, and a column with its 24 um still needs 25 um less than the table with its 12.
   The overflow fell to 79, now mostly vertical on M5 (60), in the gcells along the
   context SRAMs' pin edges that carried the 140 context wires of each port down from the
   row, and along the banks' read data pins.

#. The context SRAM now has its pins west and sits flush with the bank's east edge, so
   its pin edge faces the open area under the partition's context pins. The context
   wires drop straight into that area and reach the pins from the side, without running
   along the SRAM's edge. The overflow fell to 1::

     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
     M2             2601290        407981           15.68%             0 /  0 /  0
     M4             2518859        415527           16.50%             0 /  0 /  0
     M5             2750935        647879           23.55%             0 /  1 /  1
     M6             2046536        505388           24.69%             0 /  0 /  0
     Total         15256648       3036908           19.91%             0 /  1 /  1

The context SRAM no longer stands under its partition's context pins. Its pin edge is
at their east end instead, 0.8 um short of the last one (on port 4, 4.3 um past it).
Both SRAMs keep R0 or MY, and the die and the partition row did not change.

A placement density of 0.40 in place of 0.62 was tried with the first two steps. It cut
the overflow from 667 to 538 with the 12 um band and changed nothing with the 24 um band
(79 against 78), so 0.62 was kept. The columns cost 2,131 more repair buffers than
before (298 um2, or 4.5% of the top's placed cell area). They were not broken down by
net.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM columns
     - density
     - overflow (M2, M4, M5, M6)
     - core_clk WNS (ps)
   * - before
     - side by side, 12 um band
     - 0.62
     - 4,125 (1,474, 958, 57, 1,573)
     - -15.9 (``s_axis1_tready``)
   * - step 1
     - bank under the context SRAM, both pins east, 12 um band
     - 0.62
     - 667 (54, 382, 3, 216)
     - -21.4 (``s_axis1_tready``)
   * - step 1
     - the same
     - 0.40
     - 538 (59, 312, 4, 145)
     - -16.8 (``s_axis1_tready``)
   * - step 2
     - the same, 24 um band
     - 0.40
     - 79 (3, 11, 60, 5)
     - -5.0 (``s_axis1_tready``)
   * - step 2
     - the same
     - 0.62
     - 78 (2, 23, 48, 5)
     - -7.4 (``s_axis1_tready``)
   * - step 3
     - context SRAM pins west, flush with the bank's east edge, 24 um band
     - 0.62
     - 1 (0, 0, 1, 0)
     - +2.2 (``s_axis0_tready``)

Global placement with ``-routability_driven`` was tried on the floorplan of step 1. It
was stopped from outside after 13 minutes, at iteration 2,200 with a density overflow of
0.58 and its snapshots being reverted, and was not repeated, because the overflow lay in
the few gcells next to SRAM pin edges, which inflating cells does not reach.

Earlier runs
------------

The first top run read a view of the partition written from its placement as it was.
With no clock tree, the model took the latency of the bare clock nets::

  u_port7/core_clk (fcb_port)
  -6558.5 -5343.5   macro clock tree delay
                           -6311.2   slack (VIOLATED)

The views are now written after a clock tree built in the view's session only, which
gives core_clk 208 to 251 ps (``fcb_port_place.rst``).

The second run placed every scan output on the east edge. The chains of port 0 then
crossed the die, and ``u_port0/scan_out[0]`` missed the functional-mode budget of its
chain (375 ps) by 20 ps after repair. The scan ports of each partition's chains now sit
on the edge nearer to it, ports 0 to 3 west and 4 to 7 east, with the top's own chains
below them. The run after it, still with 4 um between the partition row and the SRAMs,
overflowed by 15,823, and a 12 um band brought that to about 4,100, the starting point
above. Timing the partition's scan ports at 40% of their clock, in place of 30%, then
moved core_clk WNS from -55.3 to -15.9 ps.

Not run or not met
------------------

One gcell on M5 still overflows by one track. The same global route run again without
timing, with its congestion report, put it at the tag table's northwest corner
(290.1, 173.3 um), where the tag controller's wires turn down from the band toward the
table's pins::

  violation type: Vertical congestion
  	srcs: net:_01044_ net:_19830_ net:tag_read\[1\] net:tag_read\[5\] net:net13153 ...
  	comment: capacity:10 usage:12 overflow:2

No fix was tried for it, and detailed routing was not run to see whether it matters.
``signoff run --early`` on this placement gave SIGNOFF PARTIAL (placement, exceptions,
constrained and sdc passed, lock was not compared). Hold, the clock tree, routing and the
fast corner were not run. The top's functional SDC sets no clock groups: no path at this
level runs between core_clk and an fc clock, and a group that matches no path fails the
sign-off exceptions check. The crossings are bounded inside the partitions. The
functional timing view makes each partition's reset pins uncheckable on purpose, and the
top bounds the wire to them by ``set_max_delay``. The top is 30,350 cells of its own
against the plan's 15,000, within the 45,000 that the specification's size check allows,
and its die is 603.5 x 311.0 um against the planned 555 x 290 um, because the partitions
came out 63.9 x 119.9 um.
