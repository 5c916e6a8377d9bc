=========================
Scupper-FCB design review
=========================

The plan was reviewed twice before design work, by working concrete cases
through it and recomputing its budgets. Rows R1 to R11 come from the first
review and S1 to S6 from the second. Every fix is part of the specification,
and every row names the run or check that covers it. A later change to the
structure of the design gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All four ports of channel 0 at line rate. A packet came from one bank,
       which the channel reached once in four cycles, and without ``tdest``
       packets could not interleave, so the channel carried 64 bits a cycle
       where four ports need about 140.
     - serious
     - ``tdest[1:0]`` on all four streams, ports interleaved beat by beat, and
       each bank in its own slot of the channel's rotation.
     - ``+test=workload`` (``line_rate_pct``)
   * - R2
     - 2,048-byte frames on receive with transmit at line rate. Two slots gave
       a BB credit of 2, an R_RDY could wait a whole transmit frame (about
       600 ns) for a gap, and the peer ran out of credit. Minimum frames at
       one per 8 cycles needed a credit loop of about 28 cycles against 16.
     - serious
     - A receive data field of 512 bytes, eight slots of 16 words and a credit
       of 8, and a transmit ring for two 2,048-byte packets. The credit loop
       and the link length it supports (about 40 m) are derived.
     - ``+test=workload``, ``+test=overdrive`` (``frame_cycles``),
       ``+test=credits``
   * - R3
     - Port 2's peer withholds R_RDY, or ``fc_tx_rst_n_2`` is asserted. Its
       ring fills, ``s_axis0_tready`` falls in mid-packet, and ports 0, 1 and
       3 get nothing for as long as port 2 is stuck.
     - serious
     - Per-port credits on ``s_axisC_credit[3:0]``, holding entries per port,
       and beats for a port in transmit reset discarded with their credits
       returned.
     - ``+test=stall``, ``+test=resets``
   * - R4
     - A receive request for RX_ID 17 loses its read to a write-back and
       commits in cycle 5. A transmit request for RX_ID 17 arriving in cycle 1
       stalled on the address match and committed in cycle 9 or 10, against
       the bound of 6.
     - serious
     - The write-back register is forwarded into the check on an RX_ID match,
       no stall remains, and reads are at least two cycles apart.
     - ``model/ctx_loop.m``, commit assertion in ``ctx_engine``,
       ``+test=collide``
   * - R5
     - Eight ports finish a command in one cycle, both inbound channels present
       a header and configuration has a packet. Round robin over eleven users
       returned the last lookup after about 13 cycles, where 8 were allowed.
     - serious
     - Inbound lookups first, a lookup within 5 cycles, ports and
       configuration in turn after them, and a command's descriptor released
       only after its tag write is granted.
     - ``+test=collide``, lookup assertion in ``tag_ctrl``
   * - R6
     - Power-up with ``core_rst_n`` low. The receive-path clock gate stayed
       closed during reset, so ``rx_parse`` kept random state, and a random
       valid bit caused a write-back to a random RX_ID in the first cycle
       after release.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``scripts/reset_xprop.tcl``, gate-level runs from random and all-ones
       starts
   * - R7
     - A core reset alone while tag (1, 37) has a lookup in flight. Its entry
       still read valid afterwards, and the next inbound packet for it was
       framed with the old OX_ID toward an empty login. At power-up the valid
       bits are random.
     - serious
     - A sweep writes all 2,048 entries invalid after every core reset, with
       ``s_axisC_tready`` low and commands held. A lookup that finds an
       invalid entry drops its packet and counts it.
     - ``+test=resets``, ``+test=restart``
   * - R8
     - ``FIFO_DEPTH`` set to 6. Binary-to-Gray conversion of a 0 to 11 count
       changes three bits at the wrap, so the core side could take a wrong
       pointer and read stale words, R_RDYs among them.
     - serious
     - Even depths only, with a cyclic Gray code of 2 x ``FIFO_DEPTH`` states.
     - ``+test=fifo``
   * - R9
     - A die 285 um tall. After the 5 um north gap and 110 um partitions,
       170 um remained for the 166.6 um tag table, its two halos and the south
       margin.
     - serious
     - The die height is derived from the tag table (289.7 um with
       partitions of 56.4 x 107.1 um), and the width from 53% (552 um). Built
       on the synthesized partition of 67.824 x 126.360 um, the die is
       317.520 um tall and 634.608 um wide.
     - ``scripts/check_floorplan.tcl``
   * - R10
     - The partition units summed to 22,600 cells at depth 8, and one depth
       step moves about 270 cells, not 200.
     - minor
     - Estimates corrected. The first synthesis sets the depth.
     - run records "FIFO depth of the port partition" and "Cell count by
       unit"
   * - R11
     - Header beats and configuration responses take channel cycles. With all
       four ports of a channel at 64 bits a cycle, the channel is over
       capacity.
     - minor
     - The channel load is stated (about 0.58 beats a cycle at line rate), and
       the receive credits throttle the peers without loss when it is
       exceeded.
     - ``+test=overdrive`` on all four ports of each channel
   * - S1
     - ``m_axis0_tready`` held low while port 1 sends a 2,048-byte frame. The
       bank's single read register held its word for the stream, the port's
       ring reads stopped, the transmit FIFO ran dry and the frame went out
       with a gap.
     - serious
     - Separate receive and transmit read registers per bank, of which only
       the receive one holds for ``tready``. A frame starts only when all its
       ring words are in the ring.
     - ``+test=stall``
   * - S2
     - A core reset in mid-traffic. The NVMe side kept the credits it held and
       finished the packet it had started, so its next beats overran the
       emptied holding entries, and a payload beat was taken as a header.
     - serious
     - After the sweep each outbound channel sends RESTART. Until RESTART_ACK
       the inbound channel discards all but configuration without returning
       credits, and the NVMe side drops its tags and partial packets and
       restarts at 2 credits per port.
     - ``+test=restart``, ``+test=resets``
   * - S3
     - An initiator aborts a command before any frame of the exchange reached
       it, so its ABTS carries RX_ID 0xFFFF. The lookup by RX_ID alone dropped
       it and left the exchange open. An ABTS with a stale RX_ID from another
       login aborted an exchange it did not own.
     - serious
     - For RX_ID 0xFFFF a background search of the port's tag entries by OX_ID
       and login, lowest RX_ID first. Otherwise both fields are compared with
       the tag entry.
     - ``+test=aborts``, ``model/exchange.m``
   * - S4
     - A command frame with a bad CRC. Its RX_ID, tag entry and descriptor were
       produced before the CRC verdict, so the dropped frame left an open
       exchange behind, and 256 such frames emptied the pool.
     - serious
     - RX_ID allocation, tag write, context update and descriptor only after
       the EOF with a good CRC.
     - ``+test=errors``
   * - S5
     - One holding entry and one credit per port. Each beat waited for the
       previous beat's credit to go round through the NVMe side, a loop longer
       than the 7.3 cycles a beat that line rate allows. Beats discarded for
       an invalid tag returned no credit, and configuration packets used a
       port's credit that never came back.
     - serious
     - Two holding entries and two starting credits per port, no credit for
       configuration, and every discarded beat returns its credit.
     - ``+test=workload``, ``+test=errors``, ``+test=config``
   * - S6
     - The core side of the receive FIFO used the receive domain's
       synchronized reset directly. Its release is asynchronous to
       ``core_clk`` and could fall in the setup window of the read pointer,
       leaving some bits cleared and others not, so the FIFO read stale
       words.
     - serious
     - Every reset that acts in another running domain passes through two
       plain flops on the receiving clock, and only their output is used.
     - ``+test=resets``, ``+test=fifo``, the clock-domain crossing check of
       sign-off


Review of the design as built
=============================

The specification was reviewed again after the first RTL, by the same method,
because two changes altered its structure: the top gained clock gates on its
wide registers in place of enable multiplexers, and received frames now leave
only after their EOF and a good CRC. Rows T1 to T12 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The partition's core-side pins, about 1,040, all stand on its 56 um
       south edge, which needs a pitch of 54 nm. M5 alone has about 1,175
       tracks there, before its own straps.
     - serious
     - South pins alternate between M3 and M5. The macro columns and the
       logic strip under each partition are placed from the pin groups.
     - ``scripts/check_floorplan.tcl``, global route of ``fcb_port``
   * - T2
     - At 22,000 cells with a quarter of them flops, 20 chains of 250 cannot
       hold the partition, and one domain per chain lowers the capacity
       further: 4,000 core flops at ``FIFO_DEPTH`` 8.
     - serious
     - ``FIFO_DEPTH`` 6, which the cell count also chose, leaves the receive
       domain two chains and the core domain 17 (4,250 flops). Each unit was
       held to a flop budget.
     - flop count record in ``runs/``, chain check of
       ``scripts/check_floorplan.tcl``
   * - T3
     - A single frame, then an idle link. The receive-path gate closed a few
       cycles after the EOF while the tag write, the abort search and the
       descriptor were still pending, so the R_RDY was never sent.
     - serious
     - The gate covers ``rx_decode``, ``rx_crc`` and ``rx_parse`` only, and
       its enable includes every pending record, request and search of
       ``rx_parse``. ``rx_pack`` is not gated.
     - ``scripts/reset_xprop.sh`` (gate enables), ``+test=aborts``
   * - T4
     - A schedule of 400 ps of trunk and 200 ps of partition tree puts the
       mean flop at the 600 ps insertion limit, so half the flops exceed it
       within the skew allowance.
     - serious
     - Insertion is budgeted against the latest sink: trunk at most 340 ps,
       schedule at most 540 ps.
     - insertion and skew scripts after the clock tree
   * - T5
     - A slow peer holds all 8 frames and ``fc_tx_rst_n`` pulses. The
       transmit credit restarts at 8 while the peer's buffers are full, and
       the R_RDYs that follow leave a permanent over-count.
     - serious
     - The interface requires the MAC to re-initialize the link after a core
       or transmit reset, which restores the credit on both sides.
     - ``+test=resets``
   * - T6
     - The top's scan margin counted only its wide registers.
     - minor
     - The built top has 11,237 flops, 11,234 of them on its 48 chains,
       against 12,000.
     - top synthesis record in ``runs/``
   * - T7
     - The top's clock gates were not in the clock plan, the cell estimate or
       the ``tready`` budget.
     - minor
     - The specification lists the gates and their enables. The tree budget
       carries one gate stage.
     - ``scripts/reset_xprop.sh``, placement timing of ``scupper_fcb``
   * - T8
     - Each command costs three tag-table accesses, so eight ports of
       commands shorter than about 45 bytes exceed one access a cycle.
     - minor
     - The limit is stated. A FC-NVMe command is 96 bytes and needs 0.67
       accesses a cycle.
     - ``+test=collide``
   * - T9
     - Three ABTS frames with RX_ID 0xFFFF within one search. The third is
       dropped and the initiator waits for its own time-out.
     - minor
     - None yet. The drop is counted in ABORT_NOMATCH and stated in the
       interface.
     - ``+test=aborts``
   * - T10
     - The top's scan pins budget 30% of the period outside the top, and the
       partition's scan pins also 30%, but the wire from the west edge to
       partition 7 takes about 0.3 ns more.
     - minor
     - The partition's scan pins budget 40% outside.
     - ``signoff/fcb_port.toml``
   * - T11
     - Two credits keep line rate only if the NVMe side answers a credit
       within about 8 cycles, which nothing stated.
     - minor
     - The bound is stated under the NVMe side's rules.
     - ``+test=workload`` with a sender that registers credits
   * - T12
     - The transmit valid was said to fall at once on a core reset, but it
       reaches the transmit domain through two flops.
     - minor
     - The interface gives the latency in edges.
     - ``scripts/reset_xprop.sh``, ``+test=resets``
   * - T13
     - With the FC clocks at the core period, a payload word that just misses
       its bank slot keeps the pin register busy for 5 cycles while the next
       word arrives in 4, so a quarter of the frames with payload were lost.
       Holding both words needs 64 more core flops, and the core domain then
       holds about 4,307 flops against 4,250 in 17 chains.
     - serious
     - A fourth lane register in ``rx_pack``, and 21 chains in each partition
       (18 of ``core_clk``). The top's scan ports grow from 208 to 216.
     - ``+test=overdrive``, chain check of ``scripts/check_floorplan.tcl``
   * - T14
     - With each context SRAM under its context pins and the bank beside it,
       the 512 bank word wires of every partition ran west through the 12 um
       band under the partition row, together with the descriptor, tag and
       configuration wires, and global routing overflowed by 4,125 there.
     - serious
     - The bank's pin edge faces a strip under the bank word pins, the context
       SRAM stands on the bank, and the columns stand 24 um below the row.
     - global route of the placed top, ``runs/scupper_fcb_place.rst``
   * - T15
     - The partition's south edge carried about 1,000 pins on 64 um, 20 a
       micron at the bank word pins, and its global route overflowed by 2,233
       there.
     - serious
     - The core-side groups stay on the south edge, spread to about 17 pins a
       micron, and the partition's global route holds back 15% of each layer.
       Moved to the foot of the west edge instead, the context, tag and
       configuration wires overflowed the top's channels by 28,157. The
       detailed route still stalls near the edge, where the pin registers need
       more room (open).
     - global route of ``fcb_port`` and of the placed top,
       ``runs/fcb_port_route.rst``
   * - T16
     - The first stage of each reset synchronizer also fed the FIFO clear
       logic (``rst_next``), so a metastable first stage could reach logic.
     - serious
     - A third stage. ``rst_next`` comes from the second, and every domain
       leaves reset on the third or fourth edge of its own clock.
     - crossings check of the sign-off command, ``+test=resets``

Review of the clock plan
========================

The ``core_clk`` plan of the specification's clock section (taps with local
trees, the mux at the corner, north and south runs, the partitions' own
trunks and the insertion budget) was reviewed against the requirements and the
architecture alone, by working cases through it and recomputing its budget
with and without the 5% late derate. Rows C1 to C17 are its findings. The
tree built on the plan meets none of the serious rows yet, and each row that
is still open stands in ``signoff/pending`` under the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The built tree stage reaches 762 ps on the north run and 797 ps on the
       south run before delay buffers, and 850 ps once balanced. The plan's
       own south run sums to 572 ps, which is 601 ps with the derate.
       With the partition's tree at 297 ps the trunk would need 28.6 ps per
       100 um.
     - serious
     - Derive the budget back from 571 ps without the derate. The partition's
       tree gets 210 ps to its latest flop, which leaves 296 ps for 740 um of
       trunk at 40 ps per 100 um. The partition's part is met: its own tree
       steps take it to 195.9 ps routed (184.4 ps mean). The trunk's part is
       open, and with the new partition the top's latest sinks are the gated
       groups of C2 (848.3 ps at global routing). With C2's copies the tree
       stage reads 675.3 to 777.9 ps, the latest tap being the east column's
       north group at the end of the lane, which runs at 63 ps per 100 um in
       the kit's estimate. Open.
     - tree-stage measurement of both levels, ``make clock_checks``, the
       sign-off clocks check
   * - C2
     - Each staging bank controller's word, hold and transmit gates drive 257
       registers each over about 240 x 200 um, so one gate's registers lie in
       several groups. Its tree takes about 300 ps.
     - serious
     - A copy of each gate in every group that holds its registers, with one
       enable, or a region for each gate's registers. Target 200 ps from the
       tap through the gate. A trial of the copies reached 706 to 803 ps at
       the tree stage, but the SRAM feeds then missed their offset by up to
       172 ps (``runs/scupper_fcb_cts.rst``). The flow now makes the copies
       (95) and feeds each SRAM by a run of its own from the trunk: the SRAM
       pins came within 17.9 ps of their offset as the tree stage measured
       them, the taps' trees took 105 to 222 ps in a trial, and the registers
       675.3 to 777.9 ps. Fixed at the tree stage; no copy has been routed or
       through the equivalence check yet.
     - tree-stage measurement of each gated group, ``make clock_checks``
   * - C3
     - Balanced, the registers come at 718 to 850 ps, 132 ps against 100 ps.
       Only early leaves are padded, so the gated groups' late leaves stay.
       An SRAM 100 ps ahead of the mean is then up to 169 ps ahead of a late
       read register.
     - serious
     - Bring every leaf within 25 ps of its group's mean both ways, after C2.
       Measure each SRAM's offset against the registers that it serves too.
       Open.
     - ``make clock_checks`` (skew and schedule), the sign-off clocks check
   * - C4
     - The delay buffers are sized on the kit's wire estimate of 57 ps per
       100 um. A routed trunk that runs faster or slower moves the far taps
       by 50 to 130 ps against the near ones, which are mostly delay buffers,
       and nothing balances the taps after routing.
     - serious
     - Size the delay buffers from the trunk's routed parasitics, and balance
       the taps and SRAM feeds again by an ECO on the routed top. Open.
     - ``make clock_checks`` on the routed top, the sign-off clocks check
   * - C5
     - The partitions take ``core_clk`` and ``scan_clk`` on trunks of their
       own ahead of the mux, so in neither mode do they share a trunk with the
       top's registers, against the requirement that both modes use the same
       trunk.
     - serious
     - Drive both of each partition's clock pins from a branch of the muxed
       north run, which changes one connection of the top's RTL and needs its
       equivalence and RTL checks again. Open.
     - sign-off clocks check in both modes, ``make clock_checks``
   * - C6
     - A path from a partition's pin register to the top shares only the
       port, and one between the north and south bands only the mux. The
       derate on about 730 ps of unshared clock costs about 73 ps of setup at
       SS and about 40 ps of hold at FF, which no budget holds.
     - serious
     - Share the run up to each column between the partition and its
       column's taps (C5), and put the rest into the pin budget. Open.
     - sign-off slack at SS and FF, ``make flat_timing``
   * - C7
     - The stage formula gives 43.4 ps for the measured 72 um line with the
       table's inputs, not 45.5 ps, so the measured stages are 13 to 22%
       over it. The cell's delay should be taken at the stage's own slew
       (about 27 ps), and M7's wire figures are not given.
     - moderate
     - The budget takes t0 at the stage's slew and the measured excess, and a
       routed trunk stage replaces the estimate. Twice the width is not a
       legal width in the kit; the trunk now routes at the layers' own width
       with twice the spacing, and the sixth rebuild routed it clean. Read
       routed, its column stages (about 75 um, a lane buffer and a branch
       buffer) took 28 to 38 ps along the south lane and 30 to 54 ps along the
       north lane, where the placement estimate gave 32 to 46 and 31 to 51 ps
       (runs/scupper_fcb_route.rst); the top's ECO round now balances the taps
       on these routed stages. A wire of five times the width (a legal one) is
       the next to weigh. Open.
     - routed trunk stages measured on the routed top
   * - C8
     - The trunk may take any of M5 to M7, and the rates quoted differ by
       about 150 ps over the north run. Each layer has one direction, so the
       north run's rise and east leg cannot share one layer.
     - moderate
     - Give each leg a layer in its direction and route the trunk first with
       its rule. Read on the sixth rebuild's routed trunk: the router took M6
       for the runs across and M5 for the runs up and down in both lanes (M7
       for 1 um of about 1,000), so the legs do keep one layer each; the
       lanes still differ by up to 60 ps over their length, which the ECO
       round's routed balance takes up. Open.
     - routed trunk stages, the layers of the trunk nets
   * - C9
     - In shift mode the partitions' trunk is brought to the median of the
       top's registers, which span 132 ps, and its only shared point is the
       port. Where the partitions' chains meet the top's is not planned, and
       the chain order follows tree-stage arrivals at SS.
     - moderate
     - C5, then order each chain joint from a later clock to an earlier one
       on routed arrivals at FF. Open.
     - sign-off hold in shift mode at FF, ``make flat_timing``, ``make
       scan_shift``
   * - C10
     - Each SRAM's clock path is one buffer and up to 150 um of wire against
       about 100 ps more of tree cells for its registers, so the offset
       shrinks at FF, and the 50 ps SRAM hold rests on the data path and a
       typical-only view.
     - moderate
     - Feed each SRAM from a tree buffer one level above its registers' leaf
       drivers within 50 um, give the offset at SS and FF, and mark the SRAM
       hold as an estimate. Open.
     - sign-off hold at FF on the SRAM inputs, the schedule at SS and FF
   * - C11
     - A 150 um feed at default width has about 100 ps of slew from the wire
       alone, and the plan gives no slew for any stage.
     - moderate
     - The sign-off clock slew limit bounds each stage in the budget, and SRAM
       feeds stay within 50 um or are repeated. Open.
     - sign-off clocks check (clock slew), tree-stage slew per stage
   * - C12
     - The routed top's cells take 9,046 um2 against 5,748 um2 at synthesis,
       and the plan does not split the growth into repair, clock and hold
       buffers, while the 10% limit allows 905 um2 of hold buffers.
     - moderate
     - Report hold buffers apart from repair and clock buffers in every run,
       and estimate them from the unshared derate before the tree. Open.
     - ``make cell_checks``
   * - C13
     - The near taps are balanced by delay buffers, which are all cell delay,
       while about 30% of the far end's trunk is wire. At FF the far taps then
       arrive about 60 ps after the near ones.
     - moderate
     - Build the delay ahead of near taps from trunk-like stages of buffer and
       wire, or balance at both corners and record the rest. Open.
     - ``make clock_checks`` at FF, sign-off hold at FF
   * - C14
     - Each gate's clock pin arrives 250 to 290 ps before its registers, and
       its enable carries the synchronized core reset from the corner, up to
       750 um away. Neither is budgeted.
     - minor
     - Budget each enable from its launch to the gate's clock, and bring the
       reset to each group through a register of that group. Open.
     - sign-off setup at SS on the gating checks
   * - C15
     - The root path is 38 ps on the north run and 80 ps on the south,
       although both leave the same mux, and the means in the text do not
       agree with the table.
     - minor
     - The north column's root is the partitions' own trunk, ahead of the
       mux, and the text now names the mean of each run. The ``scan_clk``
       port's place at the corner is stated in the floorplan. Done in the
       specification.
     - tree-stage measurement record
   * - C16
     - The context SRAMs' input registers are the partition's pin registers,
       across the boundary and on another trunk, so the 100 ps setup cost
       and the derate fall in the top's share of the pin budget.
     - minor
     - Treat the context SRAM inputs as partition pin paths with the offset
       and derate in their budget. Open.
     - ``make flat_timing`` on ``ctx_addr``, ``ctx_we``, ``ctx_wdata``
   * - C17
     - The FC clocks' insertion and skew are stated as met with no figure.
     - minor
     - Give the FC figures from the partition's tree stage and its clocks
       check. Done in the README's table.
     - ``make clock_checks LEVEL=fcb_port``
