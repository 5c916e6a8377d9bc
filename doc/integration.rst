=============================
Scupper-FCB integration notes
=============================

Scupper-FCB is delivered to the chip as one hard block, ``scupper_fcb``, of
634.608 x 317.520 um in ASAP7. It holds eight placed copies of the hard
partition ``fcb_port``, each 67.824 x 126.360 um, in a row along its north
edge, and the 17 SRAM macros below them. The block sits between the SerDes and
port MACs on its north side and the PCIe controller on its south side. Its
ports, formats and reset behaviour are given in the Scupper-FCB interface, and
its structure, floorplan and budgets in the Scupper-FCB specification.

The top level is not signed off and has no layout of the current RTL. The
block's outline, pins and supply straps below are those of its floorplan stage in
the build of commit ``5aa830b``, and the top's figures of timing, clocks and
scan in these notes are those of its last layout, the sixth rebuild after its
third ECO round (flow of commit ``b62558a``, run record "Top: synthesis to
global routing"), which was built on the partition before the receive path
repair and will change. The partition's figures are those of its layout of
commit ``5aa830b``, built by ``make signoff RELEASE=1 NUM_THREADS=12`` from an
empty build folder (run record "fcb_port: clock tree, routing, GDS and
sign-off", section "Ninth pass: the receive path repair"). Timing is given at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with
5% on-chip variation and extracted parasitics, unless a table says otherwise.


Outline and pins
================

The block's abstract obstructs M1 to M9 over the whole die, so no wire of the
chip crosses the block, and every signal pin is reached at the die edge. Each
pin is a 0.2 um stub on the layer given below. The partitions stand
5.112 um below the north edge, partition ``N`` from x = 5.184 + 79.488 N um,
with channels of 11.664 um between them.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 30

   * - edge
     - pins
     - layer
     - place
   * - north
     - MAC group of port ``N`` (``macN_rx_*``, ``macN_tx_*``) with
       ``fc_rx_clk_N``, ``fc_rx_rst_n_N``, ``fc_tx_clk_N`` and
       ``fc_tx_rst_n_N``
     - M5
     - right above partition ``N``, x = 7.8 + 79.488 N to 70.4 + 79.488 N
       um, receive pins in the west half and transmit pins in the east half
   * - north
     - ``scan_in`` and ``scan_out`` of partition ``N``'s 23 chains (bits
       ``23N`` to ``23N+22``)
     - M5 and M7
     - ``scan_in`` over the gap west of partition ``N``, ``scan_out`` over
       the gap east of it
   * - south
     - ``core_clk`` and ``core_rst_n``
     - M5
     - x = 2.1 and 3.1 um, the southwest corner
   * - south
     - ``m_axis0_*`` and ``s_axis0_*``
     - M5 and M7
     - x = 5.4 to 311.2 um, under ports 0 to 3
   * - south
     - ``m_axis1_*`` and ``s_axis1_*``
     - M5 and M7
     - x = 323.4 to 629.1 um, under ports 4 to 7
   * - west
     - ``scan_clk`` (M4), ``scan_en`` (M6) and ``test_mode`` (M4)
     - M4, M6
     - y = 18.3, 21.0 and 157.4 um
   * - west
     - ``scan_in`` and ``scan_out`` of the top's chains 184 to 207
     - M4 and M6
     - y = 23.8 to 154.6 um
   * - east
     - ``scan_in`` and ``scan_out`` of the top's chains 208 to 231
     - M4 and M6
     - y = 18.3 to 157.3 um
   * - top
     - ``VDD`` and ``VSS``
     - M9
     - 29 straps for ``VDD`` and 30 for ``VSS`` over the full height (section Supplies)

The stream buses alternate between M5 and M7 bit by bit. ``tlast`` and
``tuser`` are on M5, and ``tready`` and ``tvalid`` on M7.

The partition's GDS and abstract are delivered as well, so its own pins are
listed here. The top connects all of them, and the chip connects none.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - pins
     - layer
   * - north
     - ``mac_rx_*`` with ``fc_rx_clk`` and ``fc_rx_rst_n`` (x = 2.6 to 31.4
       um), ``mac_tx_*`` with ``fc_tx_clk`` and ``fc_tx_rst_n`` (x = 33.0 to
       61.8 um)
     - M5
   * - south
     - from west to east ``ctx_*``, ``cfg_*``, ``tag_*``, ``core_clk`` and
       ``core_rst_n``, ``rxd_*``, ``tx_reset``, ``txd_*``, ``rxb_*`` and
       ``txb_*`` (x = 2.3 to 63.3 um)
     - M3 and M5
   * - west
     - ``scan_in`` (23 chains), ``scan_clk``, ``scan_en``, ``test_mode``
     - M4 and M6
   * - east
     - ``scan_out`` (23 chains)
     - M4 and M6
   * - top
     - ``VDD`` and ``VSS``, 22 horizontal straps each
     - M6

The top routes signals on M1 to M7 and the partitions on M1 to M6. M8 and M9
carry power only.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 16 28

   * - pin
     - connect to
     - period
     - insertion limit
     - insertion now, at SS
   * - ``core_clk``
     - chip clock generator
     - 1,250 ps
     - 600 ps from the corner to every flop and SRAM
     - latest flop 809.4 ps, mean 698.0 ps, SRAM clock pins within 20 ps
       of their offset of -100 ps
   * - ``fc_rx_clk_N``
     - recovered clock of SerDes lane ``N``
     - 2,290 ps
     - 350 ps
     - up to 136.0 ps
   * - ``fc_tx_clk_N``
     - transmit PLL clock of SerDes lane ``N``
     - 2,290 ps
     - 350 ps
     - up to 106.3 ps
   * - ``scan_clk``
     - tester
     - 10,000 ps
     - none set
     - not measured

The insertion figures come from ``make clock_checks LEVEL=scupper_fcb`` on the
routed netlists of the layout of record. The check times both levels flat, with
the partition's netlist and parasitics in each copy, so these figures do not
rest on the partition's abstract or timing view.

``core_clk`` enters at the southwest corner, where the chip's generator sits,
and the block's own trunk carries it to one tap for each column of a partition
and its bank, to taps for the tag table and configuration decoder and to taps
for the stream logic on the south edge; each tap drives a local tree of its own
registers (the specification's section "Clock tree and useful skew"). The chip
must balance its neighbours with the block's insertion. The stream budgets
count from the mean arrival of ``core_clk`` at the block's registers, so the
PCIe controller's registers on the stream channels must be clocked at that
mean for the budgets of section Interface timing to hold. In the current
layout the mean is 698.0 ps and the latest register arrives at 809.4 ps,
against the specification's limit of 600 ps. The chip's balancing must be
taken from the layout that is finally delivered.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - sinks
     - arrival from the corner
     - mean
   * - all 45,717 registers of both levels and the 17 SRAM clock pins
     - 666.7 to 809.4 ps at the registers
     - 698.0 ps
   * - the 17 SRAM clock pins, planned 100 ps ahead of the registers' mean
     - within 20 ps of the plan, the farthest 116.7 ps ahead (``u_ctx1``)
     -
   * - each partition's own tree, from its clock pin
     - up to 186.6 ps (layout of commit ``5aa830b``)
     - 178.3 ps

The check reports 142.7 ps of skew off the useful-skew schedule, against
100 ps, from ``u_port3/u_rx_parse.record_kind[0]`` at 666.7 ps to
``u_bank_ctrl4.read_requests[0]`` at 809.4 ps. The late registers hang on
leaves that the last ECO round's new leaf buffers slowed. The useful-skew
schedule delivered with the block (``make handoff``) lists each SRAM clock
pin's planned and routed offset at SS and FF.

Each pair of FC clocks enters right above its partition and reaches the
partition's pin without a buffer at the top, so their insertion is the
partition's own tree, the same in every copy (skew 6.1 ps on receive and
8.9 ps on transmit). The FC clocks are asynchronous to each other and to
``core_clk``. Every crossing lies inside a partition, so the chip needs no
phase relation between them. The top has no register on an FC clock, and its
MAC budgets count from the clock's edge at the block's pin. The FC registers
therefore sit up to 136.0 ps (receive) and 106.3 ps (transmit) behind the edge that the MAC's timing refers
to, and the top's hold repair on the MAC inputs covers that difference.

``scan_clk`` runs in shift mode only. In that mode the partitions' flops take
it from their own ``scan_clk`` pin, which has a trunk of its own with delay
buffers that bring the partitions' flops to the arrival of the top's
registers.


Resets and test inputs
======================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pin
     - connect to
     - notes
   * - ``core_rst_n``
     - chip reset controller
     - south edge, beside ``core_clk``
   * - ``fc_rx_rst_n_N``, ``fc_tx_rst_n_N``
     - chip reset controller, one per domain
     - north edge, beside the clock of the domain
   * - ``test_mode``, ``scan_en``
     - test controller
     - both 0 in functional mode and both 1 in shift mode

Every reset is active low, asserted asynchronously and released through a
three-stage synchronizer, so its domain leaves reset on the third or fourth
edge of its own clock after the pin rises. The resets may be asserted and
released in any order and at any time. The logic behind each synchronizer clears on the edges
of its clock, because no ASAP7 scan flop has an asynchronous reset, so a
domain's clock must run while its reset is asserted. The path from each reset
pin to its synchronizers is bounded at 1,250 ps and has no hold check, so the
reset controller needs no timing relation to any clock. The Scupper-FCB
interface (section Resets) gives what each reset does to traffic and the edges
at which each clear ends.

After ``core_rst_n`` the NVMe side must follow the restart handshake of the
interface (section Restart after a core reset). After ``core_rst_n`` or
``fc_tx_rst_n_N`` the MAC must re-initialize the link, as the interface
requires (section The NVMe side).

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and every
``scan_out`` bit is 0. In shift mode both are 1, the clock muxes select
``scan_clk``, the clock gates are open and the synchronized resets are held
off. Each of the 232 chains holds flops of one clock domain. The partition's 23
chains pass the scan shift simulation on its layout of commit ``5aa830b``
(``make scan_shift LEVEL=fcb_port``); the top's chains have not been stitched
and simulated on the current RTL.


Supplies
========

The block's supply pins are its M9 straps: 29 for ``VDD`` and 30 for ``VSS``,
1.6 um wide, running north to south from y = 1.071 to 316.449 um at a pitch of
21.6 um for each net (``VSS`` from x = 5.68 um, ``VDD`` from x = 8.88 um). The
chip's grid connects to them on M9. Inside the block, M8 straps of the same
pitch and M7 straps of 0.544 um at a pitch of 10.8 um carry the supply down to
the M1 and M2 rails of the top's rows and to each partition's M6 supply pins
(23 straps a net, 0.288 um wide, at a pitch of 5.4 um). M5 straps over each
SRAM reach its M4 supply pins.

The specification limits the static IR drop to 3% per rail from the block's
supply pins to any cell, shared between the levels because their drops add.
The chip's own drop up to the M9 pins is outside this budget and comes on top
of it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - level
     - share
     - measured drop
     - run
   * - ``fcb_port``, from its M6 pins
     - 1%
     - under the 1% share; the run gives no figure for a passed item, and 0.23%
       is the last one printed, on the layout before the receive path repair
     - layout of commit ``5aa830b``, ``signoff run signoff/fcb_port.toml``
   * - ``scupper_fcb``, from its M9 pins
     - 2%
     - under the 2% share on both rails; the run's summary gives no figure for a
       passed item, and 0.85% on ``VDD`` and 0.88% on ``VSS`` (6.1 mV) is the
       last one printed, on the top's third rebuild
     - layout of record, the command's full run
   * - both levels together
     - 3%
     - under 3% (the sum of the shares); at most 1.11% by the last printed
       figures
     -

Both drops are taken at the power of the workload run at the typical corner,
10.40 mW for the partition (layout of commit ``5aa830b``) and 217.1 mW for
the block (its last layout). At the top the SRAMs
count at the specification's powers (8 mW for each staging bank, 3 mW for each
context SRAM and 5 mW for the tag table, 93 mW in all), which are estimates, so
the block's power, the top's drop and the sum of the two are estimates too.


Interface timing
================

The block is timed with these budgets at its pins. Each counts from the mean
clock arrival at the block's registers, except the MAC budgets, which count
from the FC clock's edge at the block's pin (section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - pins
     - budget outside the block
   * - ``macN_rx_*``, ``macN_tx_ready`` in
     - 850 ps input delay of 2,290 ps, minimum 0
   * - ``macN_tx_*`` out
     - 800 ps output delay of 2,290 ps, minimum 0
   * - ``s_axis*`` in, ``m_axis*_tready`` in
     - 560 ps input delay of 1,250 ps, minimum 0
   * - ``m_axis*`` out, ``s_axis*_tready`` and ``s_axis*_credit`` out
     - 600 ps output delay of 1,250 ps, minimum 0
   * - ``scan_in``, ``scan_out``
     - 30% of the period of the chain's clock each way, in either mode
   * - resets
     - 1,250 ps from the pin to the synchronizers, no hold check

Inputs are driven by a BUFx4 cell. Outputs see 4 fF on the MAC pins (10 fF in
shift mode), 10 fF on the stream pins and 5 fF elsewhere. The chip's own
constraints replace these drivers and loads with the real ones.


SRAM timing views and estimates
===============================

The 17 SRAMs (``fakeram_256x64``, ``fakeram7_256x256`` and
``fakeram7_2048x39``) come with one Liberty view each, characterized at the
typical corner (0.7 V, 25 C), with a clock-to-output delay of 218 ps and setup
and hold of 50 ps, flat over slew and load. The flow reads that view at every
corner, in synthesis, in every repair stage and in the project's own checks,
and the sign-off command reads the same view for its slow, typical and fast
corners, since the sign-off configurations name the SRAMs alone and so take
the kit's view. The constraints of both modes derate the SRAMs' cell delays by
10%, 0.90 early and 1.10 late, which OpenSTA applies in place of the 5% that
every other cell takes, and the command's constraint check requires that
derate on every instance that has a typical view only. A read therefore counts as 196.2 ps early and 239.8 ps late
at SS, TT and FF alike. The setup and hold checks at the SRAM pins are not
derated and stay at 50 ps at every corner, and the pin capacitances and output
slews are those of the typical view as well.

Every timing figure on a path that starts or ends at an SRAM pin is therefore
an estimate at SS and FF, and at TT too. These are the bank reads into the
receive and transmit read registers, the context loop between each
partition's ``ctx_*`` pins and its SRAM, the tag table's request and response
registers, hold at the SRAM inputs and the SRAMs' minimum-period checks. The
worst paths of the top's setup and hold in the command's run do not pass
through an SRAM; the flat timing's shift-mode hold miss at FF on the context
SRAMs' write data (-8.8 ps at ``u_ctx7.u_macro/wd_in[26]``) does.
The slacks and routed offsets of the useful-skew schedule rest on the typical
view, and the schedule marks them as estimates. The port arcs of the block's
timing views do not pass through an SRAM.

At the top the partitions are seen through their abstract and their timing
view. The top's flow and the sign-off command time each partition by its
functional view of the corner, which leaves out the paths inside the partition
and models its pins by the view's arcs. Every top-level timing figure of the
sign-off command at the partitions' pins is therefore an estimate. The
project's flat timing (``make flat_timing``) reads both levels' netlists and
parasitics in place of the view: on the layout of record it reads +0.1 ps of
setup at func SS where the command reads +3.4 ps through the views, and hold
at func FF of -29.1 ps, as the command does. The top's own timing
views pass through the partitions' views on the MAC pins and on chains 0 to
167, and their arcs on those pins are estimates too.


Timing views by mode and corner
===============================

Each level has one abstract and five timing views, each written from the
level's final database in a session with one corner alone. A view is written
from the mode's constraints with the port drivers left out, so that its arcs
carry that corner's delays and no driving cell. The reset pins carry no check
in the views, because their paths end at the synchronizers inside and are
bounded there. The functional view leaves ``test_mode`` free, so that each
scan output keeps its arc from the clock of its domain.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - view
     - mode
     - corner
     - serves
   * - abstract (LEF)
     - both
     - none
     - placement and routing of the level above, pins and obstructions
   * - functional, slow
     - ``func``
     - SS, 0.63 V, 100 C
     - setup of the functional interfaces
   * - functional, typical
     - ``func``
     - TT
     - timing at the typical corner, which the sign-off command checks too
   * - functional, fast
     - ``func``
     - FF
     - hold of the functional interfaces
   * - shift, slow
     - ``shift``
     - SS
     - setup in shift mode
   * - shift, fast
     - ``shift``
     - FF
     - hold in shift mode
   * - parasitics
     - both
     - every corner
     - one extraction, since the kit has one set of extraction rules
   * - constraints
     - ``func`` and ``shift``
     - every corner
     - one SDC for each mode and level

The partition's views are the top's macro views. The top's flow reads the
functional views at every stage and the shift views in its shift-mode hold
repair. The sign-off command reads one view a corner for a hardened block and
times the partitions in both modes by their functional views, so the
partitions' pins in shift mode are judged only by the project's flat timing.
The top's views are the ones the chip reads.


Open items
==========

These items are open on the current layout. The sign-off command's full run on
the top ended ``SIGNOFF FAIL``, with 27 checks passed, slack failed on hold,
clocks open, and electrical failed only on a pending row that no longer
matched a miss and was then removed. Each miss of the command or of the
project's own checks stands in the sign-off pending list with its figure, and
the block is not signed off until one full build passes both at every level.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - item
     - figure now
     - effect on integration
   * - ``core_clk`` insertion
     - 809.4 ps at the latest register, against 600 ps, missed by three tree
       plans
     - the chip's balancing must wait for the delivered tree
   * - ``core_clk`` skew off the schedule
     - 142.7 ps against 100 ps
     - leads to the hold miss below
   * - hold
     - -29.1 ps at FF on 58 endpoints and -14.9 ps at TT on 7, both modes,
       worst ``u_bank_ctrl2.hold_data0[74]`` to ``txd_data[218]``; flat
       timing -29.1 ps at func FF, -25.6 ps at shift FF, -7.8 ps at shift SS
     - the block does not yet hold at FF; the worst paths lie inside the block
   * - clock pin slew and port register arrival (the command's clocks check)
     - one clock pin at 61.5 ps against 60 ps at TT, and one port register
       over the 62.5 ps port skew limit at SS (63.0 ps) and at FF (65.9 ps)
     - the port budgets count from a mean that one port register misses by
       up to 3.4 ps
   * - shift-mode timing of the partitions at the top
     - judged by the flat timing only (section Timing views by mode and
       corner)
     -
   * - partition ``scan_clk`` latency
     - 149 ps later than ``core_clk`` inside the partition, through an input
       buffer and the test-mode gate left where placement put them
     - none outside the block; the top's shift-mode trunk balances it
   * - SRAM timing views
     - typical only, derated by 10%
     - every figure on an SRAM path is an estimate
   * - release
     - no build from an empty folder has yet run ``make signoff`` and
       ``make handoff`` through, so no release has been made; the release build
       of commit ``68fae28`` reached the top's threshold swaps after its ECO
     - the views of ``make handoff`` are those of the build that ran it


Hand-off views
==============

``make handoff`` writes the views of both levels from the final databases of the
build folder into ``build/handoff/LEVEL/``, where ``LEVEL`` is ``fcb_port`` or
``scupper_fcb``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``LEVEL.gds``
     - layout of the final database. The SRAM cells are empty, since the kit
       has no layout for them, and the top holds the partition's layout.
   * - ``LEVEL.lef``
     - abstract with the outline, the signal pins, the supply pins ``VDD`` and
       ``VSS`` (M6 straps in the partition, M9 straps at the top) and the
       obstructions
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model of mode ``func`` or ``shift`` at corner ``ss``, ``tt`` or
       ``ff``, each written in a session with its corner alone and without
       driving cells at the inputs
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - final netlist without and with supply connections, fill and tap cells
       left out. The top's netlist instantiates ``fcb_port`` from the
       partition's.
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the final database. The kit has one set of extraction
       rules, so the three files hold one extraction.
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``,
       ``constraints/sdc.tcl``
     - constraints of both modes, and the file that both source as
       ``/opt/signoff/sdc.tcl``, which sets the port delays from the mean
       clock arrival
   * - ``LEVEL_skew_schedule.txt``
     - useful-skew schedule: each offset clock pin, its planned offset, its
       routed offset at SS and FF, and the paths that it serves
   * - ``readback.txt``
     - what each view gave when it was read back
   * - ``manifest.txt``
     - every file with its size and SHA-256, the commit and the final
       database that the views came from

Each view is read back once by the tool that consumes it before the manifest is
written, and a view that is missing or unreadable stops ``make``. OpenROAD reads
the abstract, whose pins must match the netlist's ports. KLayout opens the
layout, whose one top cell must span the abstract's outline. OpenSTA times a
path into each timing model and one out of it in a small netlist that
instantiates it, reads each SPEF on the netlist with every loaded net annotated,
reads both constraint files with the sourced file taken from beside them, and
links the netlist with supplies.
