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

Fourth tree: chains ordered by clock, a scan_clk trunk
------------------------------------------------------

The third tree was built again on the placement of the partition's new pinout and its
hold was repaired in a trial copy of the flow. Repair stopped again at its buffer limit::

    0 |  0 | 0 | 0 | +0.0% | -202.081 | -113584.844 | m_axis0_tdata[25]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 12638 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The registers' arrivals at the slow corner spread from 700 to 889 ps, but 98% of them lie
between 751 and 843 ps. The misses came from the chains: stitched by location before the
tree, each chain crossed from leaf to leaf in no order, so thousands of shifts ran from an
early leaf into a later one. Four changes followed.

- After the tree, each chain visits its flops leaf by leaf, the latest leaf first, and
  keeps the stitched order within a leaf (``order_chains_by_clock``). Every shift from one
  leaf to the next then runs from a later clock to an earlier one. 8,719 scan inputs
  moved and 178 buffers that had served the old scan wires were removed. The hold
  endpoints fell from 7,865 to 2,662 and repair completed with 7,564 buffers.
- Leaves more than 25 ps ahead of the registers' mean get delay buffers at their driver's
  clock input (``pad_early_leaves``), which lifts the inbound channels' gated leaves.
- Of the 2,662 endpoints left, 512 were the partitions' ``mac_rx_data`` pins, 47 ps short
  at FF. The top has no register on the FC clocks, so its budget for those pins counts
  from the clock's edge at the port, while the partition counts its own from the mean
  arrival at its registers, as the specification's budgets do. For one partition build the
  partition counted from the edge at its pin instead; the sign-off command's sdc check then
  failed it (``fail input_delay/func: mac_rx_ctl[0] ... [-0.1256, 0.7844] ns against the
  mean clock arrival at SS (min at most 0, max at least 0.91)``), and the change was
  reverted. The top's hold repair takes up the difference on the MAC inputs.
- In shift mode the partitions' flops take scan_clk from their own pin, about 100 ps
  after the port, and the top's registers through the top's mux and tree. A check of the
  shift mode with the partition's shift views found 278 ns of hold misses, worst -280 ps
  from the partitions' outputs into the top's registers and ports. The partitions'
  scan_clk pins now have a trunk of their own, built like core_clk's, with delay buffers
  that bring the partitions' flops to the top's registers: 376 ps early before, 18 ps
  early after 19 buffers. The shift-mode repair reads the partition's shift views, in
  which its pins are timed against scan_clk; in the trial it repaired 734 endpoints with
  2,010 buffers.

The trial's figures come from placement parasitics on the placement of
``scupper_fcb_place.rst`` with the early views of the new partition; the full run is
recorded in ``scupper_fcb_route.rst``.

Fifth tree: taps with local trees
---------------------------------

The four trees above are one family: one tree below the top's mux across the whole core,
and a trunk that meets it in the middle of the row. Their registers waited for the trunk
and then for a die-wide tree, so their arrivals spread over about 300 ps and the latest
came near 900 ps. The fifth tree follows the plan in the specification's clock section:
the mux at the corner, the top's registers and gates grouped into 18 taps by column and
band, a tree built from each tap alone (each tap a clock of its own for the tree builder,
removed again afterwards), a north and a south run from the mux, the partitions' pins on
trunks of their own, and delay buffers that bring every tap and partition to the latest.
The clock gates move to the centre of their registers and take ICGx3.

Three runs on the placed top of ``ad6c950`` (4 threads, placement parasitics, the kit's
clock wire estimate on M5) found three faults before the build.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - what the tree stage showed
     - fix
   * - first
     - registers at 1,235 ps: each run between two columns was shorter than the repeater
       step, so the corner's buffer drove the whole lane and nine branch buffers alone
       (536 ps over 566 um)
     - a repeater at each column beside the branch buffer
   * - second
     - lane at 57 ps per 100 um, registers at 939 ps; the south taps were fed down from the
       lane, about 240 um further than from the corner
     - a south run from the mux along the south edge; a buffer beside the mux and beside
       each port, which had driven the first 120 um themselves
   * - third (shift stage)
     - shift-mode registers at 2,496 ps: the gate that combines ``scan_clk`` with
       ``test_mode`` ahead of the mux stayed in the middle of the row, 300 um from the mux
     - the gates ahead of the mux's inputs move with it

The balance also overshot once (one tap 69 ps past the target, which then rose for all),
and now aims at the latest item as built and rounds each count down.

Tree stage of the build (``4_1_cts``, commit ``195f4d1`` of the top's flow, 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fourth tree
     - fifth tree
   * - registers, slow corner, placement parasitics
     - 700 to 889 ps
     - 718 to 850 ps
   * - spread of the registers
     - 189 ps
     - 132 ps
   * - partitions' clock pins
     - not recorded
     - 483 to 513 ps
   * - SRAM pins off their offset
     - up to 9.4 ps (the third rebuild's tree stage)
     - up to 16.7 ps
   * - delay buffers (taps, leaves, SRAMs)
     - 24 and 4
     - 260, 205 and 4

The register spread fell, but the latest sink moved only from 889 to 850 ps. The runs
measure about 57 ps per 100 um along both runs, 25 ps for each branch buffer, about
300 ps for a tap's tree through a clock gate (up to 380 ps to its latest register), and
297 ps inside the partition. The gated trees are the largest term: each staging bank
controller's 257 registers behind a gate spread over about 240 x 200 um, so the gate at
their centre still reaches registers 150 um away. The specification's insertion budget
sets these figures against a plan for 600 ps.

Trial: a copy of each clock gate in each group
----------------------------------------------

To keep each gate's tree within one group, a trial copy of the flow gave each top-level
clock gate a copy (same cell, same enable and test inputs) in every group that held 16 or
more of its registers, beside them, and moved smaller sets to the nearest such group.
95 copies were made. It ran on the same placed top at the tree stage only, and was not
kept in the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (tree stage)
     - fifth tree
     - with the copies
   * - registers
     - 718 to 850 ps
     - 706 to 803 ps
   * - a gated group's tree, tap to mean register
     - 283 to 315 ps
     - 170 to 225 ps
   * - SRAM pins off their offset
     - up to 16.7 ps
     - 17 to 78 ps late; with a run of their own from the trunk, 14.5 ps
       early to 23.2 ps late

The copies brought the registers within 97 ps and the latest to 803 ps. Sets below 16
registers had first stayed on the gate, which kept its tree wide (the latest register at
872 ps); moving them to the nearest group fixed that. The SRAM feeds then failed: the
taps' trees are shallower, so no tree buffer near an SRAM arrives early enough for its
offset, and feeds taken from the trunk's buffers, far away, missed their predicted
arrival by up to 172 ps. A last trial gave each SRAM a run of its own from the nearest
trunk repeater that reaches it by 560 ps, built before the taps are balanced, with
measured delay buffers ahead of the SRAM's buffer. The SRAMs then came within 23.2 ps
(``u_bank7`` the latest), and the registers at 743.7 to 825.8 ps, 82 ps apart, but the
runs' loads on the lane made the latest group 44 ps later before balancing (783.5 ps
against 739.8). Sixteen SRAM runs took 144 delay buffers. The sign-off command's equivalence
check proves clock gates as enables, so copies should pass it, but no copy has been
routed or checked.

Sixth tree: a gate copy in each group, SRAM runs from the trunk, each mode at its own latency
---------------------------------------------------------------------------------------------

The third plan for the tree, after the die-wide family and the fifth tree's taps. It keeps
the fifth tree's trunk and taps and changes three things (``flow/common/top.tcl``):

- Each top clock gate gets a copy, with the same cell, enable and test inputs, in every tap
  group that holds at least 16 of its registers, beside them; smaller sets join the copy
  whose registers' centre is nearest (``copy_clock_gates``). The trial above showed the
  gated groups' tree falling from about 300 ps to about 200 ps with this.
- Each SRAM clock is fed by a run of its own from the trunk: a BUFx8 beside a trunk buffer
  of its own clock (its only load on the trunk), then delay buffers beside the SRAM's own
  buffer. The feed is chosen in three passes from the measured share behind it, and the
  delay buffers are measured in three more. In the trial above, feeds from the tree's own
  buffers came up to 172 ps late once the gates had copies, and runs that started at a
  lane repeater loaded the lane with their wires.
- The partition's register latency behind each clock pin is measured on the routed
  partition (``scripts/partition_latency.tcl``): 186.2 ps from core_clk and 335.3 ps from
  scan_clk (``runs/fcb_port_route.rst``). The shift-mode stage had balanced the partitions'
  scan_clk trunk with the functional 184.4 ps, so each partition's registers came about
  150 ps after the top's in shift mode, and its hold repair took 8,595 buffers in the
  fourth rebuild. The shift stage now measures the latest partition in that mode; where it
  comes after the top's registers' median, delay buffers on the top's own scan_clk ahead
  of its mux (a path that functional mode does not use) bring the top's registers to it,
  and the partitions' trunk is balanced to that target.

Trial on a placed top
~~~~~~~~~~~~~~~~~~~~~

In a separate work tree and build folder, the top was placed on partition views written
from the partition's placed database with a tree built in the session (as CI makes them),
and the tree, repair and shift stages were run on it with 4 threads. The figures are from
that top, not the build of record, and its partition views differ from the routed ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - what it showed
   * - tree, SRAM feeds from the tree's buffers, the taps and their delay chains
     - 92 copies, 5,133 registers moved; taps 308.0 to 719.3 ps before balancing; SRAM
       pins up to 157.3 ps late: the groups' ungated trees hold no buffer early enough
   * - tree, SRAM runs from the trunk
     - SRAM pins -24.5 to +51.2 ps after the first choice of feeds, +0.0 ps after the
       second; then a delay count rounded up from a first buffer that added only 5 ps
       (it lightens the feed's wire) overshot by 40 ps, and a first step of 25 ps left pins
       24 ps early unpadded; both fixed (18 ps first step, every count rounded down)
   * - ``make clock_checks DB=4_1_cts.odb``
     - registers 684.0 to 777.0 ps, mean 722.1 ps; skew 93.0 ps off the schedule
   * - the taps at SS and FF (own script on the tree database)
     - each tap's tree, tap to its registers' mean, 105 to 222 ps at SS; the taps' means
       within 8 ps at SS (tap1 723.1, tap16 731.1) but 67 ps apart at FF (413.2 and
       479.9): the east taps hang on about 550 um of trunk wire, whose delay does not
       shrink at FF, and the west taps on delay buffers, whose delay does
   * - ``cts_repair`` (hold)
     - 4,471 endpoints, 11,263 hold buffers; before repair the worst at FF were the top's
       scan inputs into the first flop of a chain (-104.7 ps, ``scan_in[213]`` to
       ``u_bank_ctrl7.hold_data0[10]`` SI, with the 60 ps advance) and the MAC inputs into
       the partitions' pins (712 endpoints, mean -55.7 ps, the FC budgets counting from the
       clock's edge at the port)
   * - ``shift_hold``
     - shift-mode median 734.7 ps, latest partition 819.0 ps; 5 delay buffers on the top's
       scan_clk brought the top to 827.4 ps (one step of 18.5 ps, where 15 was counted:
       the first step is now 18 ps); partitions 809.1 to 840.0 ps; 2,317 endpoints and
       3,963 hold buffers, against 8,595 in the fourth rebuild

Tree stage of the build
~~~~~~~~~~~~~~~~~~~~~~~

``make fcb_port NUM_THREADS=12`` from an empty build folder, then the top placed with
``make place_dp LEVEL=scupper_fcb NUM_THREADS=8`` and its tree stage run with 8 threads,
on the routed partition's views, with this flow (the commit that adds this record).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS, placement parasitics)
     - fifth tree (fourth rebuild)
     - sixth tree
   * - gate copies
     - none
     - 95 (5,224 registers moved)
   * - taps before delay buffers
     - 335.0 to 764.6 ps
     - 308.6 to 719.5 ps
   * - registers (``make clock_checks DB=4_1_cts.odb``)
     - 718 to 850 ps
     - 675.3 to 777.9 ps, mean 721.5 ps
   * - skew off the schedule
     - 132 ps
     - 102.5 ps
   * - SRAM pins off their offset, as the stage measured them
     - up to 25.5 ps
     - -17.9 to +4.9 ps against 608.2 ps
   * - SRAM pins against the clock check's mean
     - 3 outside 20 ps
     - 5 outside 20 ps, farthest -131.9 ps (``u_bank3``)
   * - ``cts_repair`` hold buffers
     - 8,317
     - 7,440

The latest registers are now the top's transmit read registers (``txb_rdata``, 777.9 ps)
rather than a staging bank controller's gated word register. The balance aims at the
latest item at its first pass (719.5 ps): the top's north group of the east column, the
only tap that the balance left without delay buffers, whose tap hangs on the north run's
last branch (``clock_top_north_branch8``). In the trial, whose taps were read one by one,
the latest registers sat in a small south tap (84 registers, the stream side of the tag
table's column) whose mean came 46 ps after that goal once the SRAM runs and legalization
had followed the balance, and other taps' registers reached up to 35 ps over their mean;
the build's taps were not read one by one.

The SRAM pins were placed at 100 ps before the registers' mean as the stage measured it
(708.2 ps); the stage's legalization and the later steps moved the mean to 721.5 ps, so
that five pins read 21 to 32 ps early against it. The SRAM step should measure the mean
again after legalization.

Against the specification's 600 ps the sixth tree is still 178 ps over. The terms, read
from the trial's trunk at the tree stage: the port, mux and root buffer about 52 ps; the
north run up the west edge to the lane about 95 ps; the lane east at 63 ps per 100 um in
the kit's estimate (a repeater and a branch buffer at each of eight columns, 145.8 ps at
the corner to 510.7 ps at the last branch); a branch and tap buffer about 25 ps; then the
tap's tree, 175 to 220 ps to its registers' mean, or the partition's 186.2 ps. Two terms are
left to cut on this floorplan: the lane, whose estimate does not see the trunk's double
width (the routed figure decides), and the number of repeaters on it, one at each column
where the budget assumed one every 120 um.

The tree stage of the trial was run again (2 threads) after the delay chains were put into
one procedure (``insert_delay_chain``): the copies, the taps, the balance passes and the
feeds repeated line for line, and the SRAM padding, with its first step of 18 ps, left the
trial's pins within 10.2 ps of their offset (24.5 ps with the first step of 25 ps).

Seventh tree: the SRAM clocks set again after legalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth tree with one step added at the end of the top's tree stage
(``trim_macro_clocks`` in ``flow/common/top.tcl``): the stage legalizes, measures every
SRAM clock pin again against 100 ps before the new registers' mean, and puts delay
buffers ahead of the SRAM's own buffer where a pin is 10 ps or more early (18 ps a buffer
in the first pass, the pin's own step in the second, counts rounded down). The trunk rule
is the spacing-only rule (the specification's clock section). Run on the fifth rebuild's
placed database with ``make do-cts LEVEL=scupper_fcb NUM_THREADS=8`` and the stages after
it (``runs/scupper_fcb_route.rst``, sixth rebuild).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS)
     - sixth tree (fifth rebuild)
     - seventh tree (sixth rebuild)
   * - registers' mean before and after the stage's legalization
     - 708.2 ps, then 721.5 ps
     - 708.2 ps, then 721.5 ps
   * - SRAM pins off their offset at the end of the stage
     - -17.9 to +4.9 ps against 608.2 ps, measured before legalization
     - -16.7 to +14.7 ps against 621.5 ps, measured after it; 10 trim buffers
   * - SRAM pins at global routing (``make clock_checks DB=5_1_grt.odb``)
     - 10 of 17 within 20 ps, 7 early by 22.2 to 33.1 ps
     - 17 of 17 within 20 ps, farthest -117.9 ps (``u_ctx2``)
   * - registers at global routing
     - 674.8 to 776.7 ps, mean 721.3 ps, skew 101.9 ps
     - the same figures
   * - hold buffers at global routing (``make cell_checks DB=5_1_grt.odb``)
     - 8,923, 7.41% of the cell area
     - 10,253, 8.44% (7,327 after the tree, 72 in shift mode, 2,854 at global routing)

The registers' figures repeat to the tenth of a picosecond: the tree, the trunk and the
balance are the same steps on the same placement. The trim overshot one pin, ``u_ctx0``,
from 29.3 ps early to 14.7 ps late: its first buffer added only 6.8 ps (as in the trial,
a first buffer at the end of a long feed wire lightens the feed's load), so the second
pass counted its step at the 10 ps floor and added two buffers, which took 18.6 ps each;
global routing then began its hold repair at
-81.0 ps on that SRAM's write-data inputs (``u_ctx0.u_macro/wd_in[34]``, 1,704 endpoints,
against 1,335 on the sixth tree), and the hold buffers rose by 1,330.
