=========================
Scupper-FCB specification
=========================

Scupper-FCB is the bridge engine between eight 32GFC ports and the PCIe side of
the storage bridge chip. Each port receives FC-NVMe frames from its MAC, checks
them, tracks the exchange they belong to and stages their payload in an SRAM
bank, from which a 256-bit AXI4-Stream channel carries it to the NVMe side. In
the other direction the NVMe side sends read data, transfer-ready requests and
responses on two inbound streams, and each port builds the FC frames and sends
them to its MAC. The block is built in ASAP7 at 800 MHz as a top level,
``scupper_fcb``, with eight copies of one hardened port partition,
``fcb_port``, and 17 SRAM macros.

Everything seen at the ports and registers, with the formats, error outcomes
and reset behaviour, is specified in the Scupper-FCB interface. Figures marked
as planned rest on the plan's estimates, and the built figures beside them
come from the synthesis and layout of the design. Timing figures that rest on
the SRAMs' typical-only view are marked as estimates.


Data flow
=========

Receive
-------

The MAC word (64 bits with two ordered-set flags) enters the receive FIFO on
``fc_rx_clk`` and leaves it on ``core_clk``. The port finds frame boundaries and
primitives, checks the CRC, parses the 24-byte header and classifies the frame.
The payload is packed into 256-bit words and written into a 16-word slot of the
receive half of the port's staging bank while the frame arrives. After the EOF
and a good CRC, a command allocates an RX_ID from the port's free list and
writes its tag-table entry, and every frame makes one context request, indexed
by RX_ID, which checks sequence count, relative offset, remaining burst and
state and writes the entry back. The frame's descriptor (tag, kind, offset,
length) then goes to the outbound channel, which sends a header beat and the
slot's payload words on ``m_axis0`` (ports 0 to 3) or ``m_axis1`` (ports 4 to
7). Once the slot has been read out, the port returns R_RDY to the peer.

Transmit
--------

An inbound packet on ``s_axis0`` or ``s_axis1`` carries one frame's worth for
the port named by ``tdest`` and starts with a header beat naming the tag, the
kind (read data, transfer ready, response, BA_ACC) and the length. Packets for
different ports interleave beat by beat. The NVMe side sends a beat for a port
only while it holds a credit for that port, and the channel returns one credit
for every beat that leaves the port's holding entries, so a stalled or
resetting port never blocks its channel. The inbound channel looks the tag up
in the tag table (OX_ID, login, queue), writes the payload into the transmit
half of the port's bank and passes a descriptor to the port after the last
beat. The port splits the payload into frames of the login's maximum data
field, makes a context request for each frame, builds each header from the
descriptor, its login table and the context, appends the CRC and sends the
frame through the transmit FIFO while it holds a BB credit. Packets marked as
configuration go to the configuration decoder instead.


Throughput
==========

A port moves 64 bits per ``fc_*_clk`` cycle at 436.6 MHz in each direction,
which is 34.9 bits (4.37 bytes) per core cycle. Line time is counted in MAC
cycles. A frame of W transmission words from SOF to EOF, with the six
primitives that must separate frames, takes (W + 6) / 2 MAC cycles on receive.
On transmit every frame starts in the lower half of a MAC word, so it takes
(W + 6) / 2 rounded up.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - frame
     - words W
     - MAC cycles
     - time
   * - 512-byte data field, receive
     - 137
     - 71.5
     - 163.8 ns
   * - 2,048-byte data field, transmit
     - 521
     - 264
     - 604.7 ns

Each bank gives each of its four streams one 256-bit access in four cycles,
which is 64 bits per core cycle, 1.83 times the line rate. A channel serves four
ports. Taking every line byte as payload, four ports fill 4 x 4.37 / 32 = 0.546
beats a cycle, and a header beat for every 16 payload beats of a 512-byte frame
raises that to about 0.58 beats a cycle. At 64 bits a cycle on all four ports at
once a channel is over capacity, and the receive credits then throttle the
peers without loss.

The credit loop sets how far the peer may be. The peer may send eight frames on
its credit of 8, so the R_RDY for its first frame must arrive within
8 x 163.8 = 1,310 ns of that frame's start. The first frame's EOF leaves the
peer at 156.9 ns. The bridge's own part of the loop, from the EOF at
``mac_rx`` to the R_RDY at ``mac_tx``, is planned as follows.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - step
     - planned time
   * - receive FIFO crossing and decode
     - 8 core cycles
   * - CRC verdict, login match, completion and context commit
     - 14 core cycles
   * - descriptor to the channel and header beat
     - 6 core cycles
   * - 16 payload words, one read in four cycles
     - 64 core cycles
   * - slot release to R_RDY queued
     - 4 core cycles
   * - sum, 96 core cycles
     - 120 ns
   * - wait for a 2,048-byte transmit frame in progress
     - 605 ns
   * - transmit FIFO crossing
     - 7 ns
   * - bridge total
     - 732 ns

That leaves 1,310 - 157 - 732 = 421 ns for everything outside the bridge:
fibre both ways, both SerDes and MACs, and the peer's own R_RDY handling. At
5 ns per metre of fibre this supports links of about 40 m, less the SerDes and
MAC latencies, with 512-byte frames on receive and 2,048-byte frames on
transmit both at line rate. With transmit idle or at 512-byte frames the wait
falls to 165 ns and the link may be about twice as long. Two credits of 2,048
bytes could not hold line rate at any length, because a 2,048-byte frame, its
read-out and the R_RDY wait behind a transmit frame already take about 1,600 ns
against two frame times of 1,207 ns.

In the overdrive run the FC clocks run at the core period and the peer sends
minimum frames back to back. Each port accepts one frame per 8 core cycles, so
its credit of 8 allows 64 core cycles from a frame's start to its R_RDY. The
loop above without the payload read-out and the transmit wait is about 36
cycles, which fits while transmit carries no long frames.

Payload at 64 bits a cycle fills a bank word every four cycles, the rate of the
bank's receive-write slot. A word presented just after its slot's decision holds
the partition's pin register for five cycles, so ``rx_pack`` can keep a whole
word in its packing lanes besides the pin register, and the next word waits
there for one cycle. That wait puts the following words in step with the slot,
so no payload is lost at any phase of the bank.


Units
=====

Port partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - unit
     - function
     - cells planned
     - cells synthesized
   * - ``rx_fifo``
     - asynchronous FIFO from ``fc_rx_clk`` to ``core_clk``, ``FIFO_DEPTH``
       words of 66 bits, cyclic Gray pointers
     - 1,600
     - 2,346
   * - ``tx_fifo``
     - asynchronous FIFO from ``core_clk`` to ``fc_tx_clk``, same depth,
       registered output
     - 1,600
     - 2,246
   * - ``rx_decode``
     - ordered sets, frame boundaries, realignment of a frame that starts in
       the upper half-word
     - 1,200
     - 913
   * - ``rx_crc``
     - CRC-32 over 64 bits a cycle, verdict two cycles after the EOF
     - 1,800
     - 2,214
   * - ``rx_parse``
     - header fields, classification, login match, completion stage, tag
       pins, abort search, receive context requests
     - 1,500
     - 2,298
   * - ``rxid_alloc``
     - free list of 256 RX_IDs, lowest free first
     - 1,600
     - 1,991
   * - ``ctx_engine``
     - context arbitration, pin registers, checks, write-back, bypass
     - 2,800
     - 1,862
   * - ``bb_credit``
     - BB credit count, R_RDY owed, BB_SC_N recovery in both directions
     - 900
     - 818
   * - ``rx_pack``
     - slot allocation, 64-bit to 256-bit packing, receive descriptor queue
     - 2,000
     - 3,909
   * - ``tx_unpack``
     - transmit descriptor queue, ring reads, 256-bit to 64-bit unpacking
     - 1,800
     - 1,880
   * - ``tx_frame``
     - header build, CRC generation, SOF and EOF, primitive insertion,
       credit gating, transmit context requests, RX_ID release
     - 2,800
     - 3,334
   * - ``login_table``
     - 32 logins, port registers, counters, S_ID match
     - 2,800
     - 7,088
   * - wrappers
     - clock muxes, clock gate, reset synchronizers
     - 200
     - 37

The units were planned at about 22,600 cells at ``FIFO_DEPTH`` 8, and the
partition at about 22,000. Trial syntheses gave 27,934 cells at depth 6, 28,850
at 8 and 30,594 at 10 (run record "FIFO depth of the port partition"), so every
depth lies above the estimate, and the smallest, 6, is the one nearest 22,000
cells. Throughput does not depend on the depth. At depth 6 the partition's flops
first filled its 20 scan chains to within 16 flops of the core domain's 17 chains.
The fourth lane register of ``rx_pack``, which holds payload at 64 bits a cycle
when a word misses its bank slot, added 64 core flops, so the core domain was
given an eighteenth chain. The eight frame records of ``rx_parse``, one for each receive slot, added 524
core flops (4,834 at synthesis), so the core domain has 20 chains and each
partition 23.

FIFO pointers count through a cyclic Gray code of 2 x ``FIFO_DEPTH`` states (the
reflected code with its middle states removed), so that every step, the wrap
included, changes one bit.

The built partition, at depth 6, has 31,998 cells at synthesis (4,320 um2), of
which 5,356 are flops, and 37,436 once placed, clocked, repaired and routed. The
column of synthesized cells gives each unit's count from a synthesis, before the
receive path repair added the eight frame records to ``rx_parse``, with the
hierarchy kept, where optimization stops at the unit boundaries, so those counts
add up to 30,958 (run record "Cell count by unit"). The flops are fewer than the
quarter of 22,000 that the planned floorplan assumed, and the difference from the
estimate lies in the logic, for two reasons. ASAP7 has no flop with an enable,
and 3,716 of the flops load only when enabled, so each of them costs a feedback
multiplexer. Its only flop with a scan twin has an inverted output alone, and
1,716 inverters sit on flop outputs. Four units also hold more than their
estimates foresaw. ``login_table`` reads 864 login bits through a 32-way
multiplexer, compares S_ID with all 32 logins at once and adds up to six events
a cycle into each of its 13 counters. ``rx_pack`` gained the fourth lane
register, ``rx_parse`` the completion stage, the tag pins and the abort search,
and the two FIFOs hold six 66-bit entries on enables with a read multiplexer and
the clear handshake. ``ctx_engine``, ``rx_decode`` and ``bb_credit`` came out
under their estimates.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - unit
     - function
     - cells planned
     - cells synthesized
   * - ``bank_ctrl`` (8)
     - four-slot schedule, receive slot reads, transmit ring pointers, two
       holding entries, write-data mux, receive and transmit read registers,
       descriptor and beat credits, bank clock gate
     - 8 x 1,900
     - 25,781
   * - ``stream_out`` (2)
     - header beats, rotation over its four receive read registers, output
       register, RESTART and configuration responses
     - 2 x 900
     - 3,415
   * - ``stream_in`` (2)
     - input register, header decode and checks, tag lookup, steering by
       ``tdest``, credit return, restart window
     - 2 x 800
     - 2,138
   * - ``tag_ctrl``
     - arbiter, request and response registers, sweep after reset
     - 1,000
     - 726
   * - ``cfg_decode``
     - configuration packets, top registers, write bus to the ports
     - 1,200
     - 1,267
   * - wrappers
     - clock mux, clock gates, reset synchronizer
     - 200
     - 12

The top's own logic was planned at 15,000 cells and estimated again at about
21,000, about 10,700 of them flops of its 256-bit registers, when the second
holding entry and the separate transmit read register added 512 flops to each
bank controller. The built top has 30,298 cells of its own at synthesis
(4,929 um2), of which 11,237 are flops, and 65,285 once placed, clocked,
repaired and routed, 15,780 of them hold buffers. With the hierarchy kept the
units add up to 33,388 (run record "Cell count by unit"). The flops are close to
the estimate, and the difference lies in the cells around them. A bank
controller synthesized alone has 1,215 flops, 1,192 inverters and 256 write-data
multiplexers and little else, because its wide registers are clock-gated rather
than held by multiplexers. In the flat netlist 8,921 cells, 29% of the top, are
inverters. Of these, 4,489 sit on flop outputs, because the only flop with a
scan twin has an inverted output alone, and most of these registers feed the
partitions' pins (2,818 inverters drive nothing else), the block's ports (586)
or other registers and SRAM inputs, with no logic between that could take up
the inversion. Another 2,139 follow the word multiplexers, and 2,048 sit on the
partitions' bank write data where it enters the write-data multiplexers.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 8 18 28

   * - role
     - macro
     - words x bits
     - count
     - outline (um)
     - users
   * - context
     - ``fakeram_256x64``
     - 256 x 64
     - 8
     - 16.72 x 42.00
     - its port's ``ctx_engine``
   * - tag table
     - ``fakeram7_2048x39``
     - 2048 x 39
     - 1
     - 20.33 x 166.60
     - 8 ports, 2 inbound channels, configuration
   * - staging bank
     - ``fakeram7_256x256``
     - 256 x 256
     - 8
     - 33.25 x 84.00
     - its port and both channels of its port

All are single-port macros without a write mask, with their pins on one long
edge on M4 and a typical-only Liberty view (218 ps clock to output, 50 ps setup
and hold), so every timing figure that rests on them is an estimate. The flow
and the sign-off command read that view at every corner, with the SRAMs'
delays derated by 10% and their setup and hold taken as given, as the
Scupper-FCB integration notes describe (section SRAM timing views and
estimates). Each sits
behind its wrapper (``sram_256x64``, ``sram_2048x39``, ``sram_256x256``). Read
data is valid in the cycle after a read and is registered only then.

Words 0 to 127 of each bank are the receive half, eight slots of 16 words, one
frame each. The bridge advertises a receive data field of 512 bytes, so every
received frame fits one slot and the port grants a BB credit of 8. Words 128 to
255 are the transmit ring, which holds two packets of 2,048 bytes, so that one
is sent while the next is filled. Descriptors travel in flop queues in the
partition, not in the bank.

Each bank serves one access per cycle on a fixed schedule of four slots:
receive write, receive read, transmit write and transmit read. The phase of
bank ``p`` is offset by ``p``, so in every cycle each outbound channel reads one
of its four banks and each inbound channel writes one, without arbitration. The
receive read register holds its word until the channel sends it. The transmit
read register is separate and never waits for ``m_axisC_tready``, so a stalled
outbound channel cannot starve a frame that is being sent.


Pipelines and hazards
=====================

Context loop
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - action
   * - E0
     - request register at the partition pin loaded (``ctx_ce``, ``ctx_addr``)
   * - E1
     - SRAM takes the read, its clock 100 ps early
   * - E2
     - pin register takes ``ctx_rdata``
   * - E2 to E3
     - sequence, offset, burst and state checks, one cycle
   * - E3
     - write-back register loaded and driving ``ctx_wdata``, the request
       register holds the write, the requester gets its done pulse
   * - E4
     - SRAM takes the write

Each cycle the request register takes, in order of priority, a write-back
waiting from E3, or else a read from the requester whose turn it is. No read is
taken in the cycle right after a read. Receive and transmit requests alternate
when both wait. Every request writes back, and a failed check writes the entry
unchanged, so the write-back register always holds the current entry of the
exchange it names.

A request whose RX_ID equals the RX_ID in the write-back register takes the
write-back register's data in place of ``ctx_rdata`` at its check. This is the
only bypass. With the read spacing, every earlier request is either in the SRAM
or in the write-back register when a later one reaches its check. The context
loop model also finds no stale read without the spacing at the stated request
rates, so the spacing is kept for the SRAM's read and write pins rather than for
the bypass.

A request commits when its result enters the write-back register at E3. From
that edge every later request sees it. Counted from the first edge at which the
arbiter could take it, a request commits at most 6 cycles later, against the
bound of 6. The context loop model finds the worst case at 5, when both
requesters present in the same cycle. The SRAM write follows one cycle
after the commit. An assertion in ``ctx_engine`` checks the bound. The loop
takes a read every other cycle, four in eight cycles, where receive and transmit
each need one in eight at line rate.

Tag table
---------

The tag table is reached through a request register, the SRAM and a response
register, so an access taken into the request register has its entry in the
response register two cycles later. Inbound
lookups are served first (channel 0, then channel 1), and a lookup returns
within 5 cycles of its request, which an assertion in ``tag_ctrl`` checks. The
eight ports and configuration take the remaining cycles in round robin, and a
port's request waits in its pin register. A command's descriptor leaves the port
only after its tag write has been granted. A transmit RSP or BA_ACC writes its
tag entry invalid first, and only after that write is granted is the frame sent
and the RX_ID released, so a released RX_ID never meets a late invalidation.

After every core reset ``tag_ctrl`` writes all 2,048 entries invalid, one a
cycle, with ``s_axisC_tready`` low and port requests not granted. At power-up
the valid bits are random, and after a core reset in traffic the entries are
stale, so no entry is trusted before the sweep. The restart handshake then
brings the NVMe side back in step.

Each command costs three accesses: its write, the lookup of its RSP and the
invalidation. A command of 96 bytes, the FC-NVMe command size, lasts 19.5 MAC
cycles (about 36 core cycles) on the link with its gap, so eight ports of back-to-back commands need 0.67 accesses
a cycle, within the table's one. Commands shorter than about 45 bytes on all
eight ports at once would exceed it and are throttled through their late
descriptors and R_RDYs.

Banks and streams
-----------------

Bank read data arrives 218 ps after the SRAM clock, an estimate from the
typical-only view, and it is registered beside
each bank before it fans out to the port and to the outbound channel. The
outbound channel's rotation reads the receive read register of the port whose
slot came up two cycles before. Every core-side pin of the partition is
registered inside the partition. The pin registers of ``txb_rdata`` and
``txd_data`` take their pins in every cycle in which they are free, and
``txb_rvalid`` and ``txd_valid`` each drive a single flop beside them, so that
these pins, with 35% of the period inside, reach no wide enable.

The top passes a transmit descriptor only after the packet's last beat is in
the ring, so a frame never starts before all its words are stored. The ring is
read at 64 bits a core cycle, nearly twice the FC rate, so the transmit FIFO
never runs dry inside a frame at 436.6 MHz.

Exchange protocol
-----------------

The exchange protocol (command, transfer ready, data, response, abort) and BB
credit recovery are model-checked. The model led to these rules, which the RTL
follows:

- An RX_ID is released only after its tag invalidation is granted.
- A search result for an ABTS with RX_ID 0xFFFF is cancelled when its RX_ID is
  released before the abort is applied, so an abort never reaches the next
  exchange on that RX_ID.
- BB_SCs follows the frame that completes a period, and BB_SCr the R_RDY that
  completes one, with no frame or R_RDY between, so the receiver never counts
  a later frame or R_RDY into the period.
- The NVMe side sends a response for a write exchange only after the data of
  every open burst has arrived.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 18 20

   * - clock
     - source
     - period
     - setup, hold uncertainty
     - insertion
   * - ``core_clk``
     - port at the southwest corner
     - 1,250 ps
     - 35, 10 ps
     - 600 ps or less
   * - ``fc_rx_clk_N``
     - port above partition N
     - 2,290 ps
     - 70, 10 ps
     - 350 ps or less
   * - ``fc_tx_clk_N``
     - port above partition N
     - 2,290 ps
     - 70, 10 ps
     - 350 ps or less
   * - ``scan_clk``
     - port on the west edge
     - 10,000 ps
     - 100, 10 ps
     - none set

Inside the partition the clocks are ``core_clk``, ``fc_rx_clk``,
``fc_tx_clk`` and ``scan_clk``. The FC clocks are asynchronous to all others.
The only crossings are the two FIFOs, the reset synchronizers and the
synchronized foreign resets, all inside the partition. FIFO pointers are
Gray-coded, and every crossing is bounded by a maximum delay of 1,250 ps.


Resets
======

Each clock domain has its own active-low reset (``core_rst_n``,
``fc_rx_rst_n_N``, ``fc_tx_rst_n_N``), asserted asynchronously and released
through ``reset_sync``, three flops with asynchronous assertion. The FIFO clear
logic also reads the second flop, which holds the value that the reset takes at
the next edge. The first flop can go metastable and feeds only the second. All
other logic uses the synchronized reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. Where one domain's reset must clear logic in another
running domain, the synchronized reset passes through ``sync_2ff`` (two plain
flops on the receiving clock), and only that output is used. The clear of a
domain is its own reset or any such synchronized foreign reset. Each FIFO side
is thus cleared by both resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - state cleared
   * - ``core_rst_n``
     - all ``core_clk`` state of the ports and the top, both FIFOs of every
       port on both sides, then the tag-table sweep and the restart handshake
   * - ``fc_rx_rst_n_N``
     - port N's receive FIFO on both sides and the frame being received
   * - ``fc_tx_rst_n_N``
     - port N's transmit FIFO on both sides, the frame being sent, the
       transmit credit, and for as long as ``tx_reset`` is high the port's
       transmit descriptors, ring words and inbound beats

What each reset does to frames, exchanges, credits and transfers, and the
rule that no interface accepts a transfer while the logic behind it is in
reset, are stated in the Scupper-FCB interface (section Resets).

A transmit reset counts once in OTHER each transmit descriptor that the port
holds or takes during the clear, and each one whose frames the reset stops. A
descriptor that the port is already dropping when the clear starts, because
its frame failed the context check or because it has discard set, is not
counted in OTHER, and a failed frame stays counted in CTX_ERR alone. OTHER
counts such a descriptor only when the reset also stops a later frame of its
packet.


Test and scan
=============

Scan is full, with chains of at most 250 flops, each holding flops of one clock
domain only, so no lockup latch is needed. In shift mode ``test_mode`` is 1,
so the clock muxes select ``scan_clk``, the clock gates are transparent and the
synchronized resets are held off. ``scan_en`` is 1 in shift mode and 0 in
functional mode. Scan outputs are gated by ``test_mode`` and stay 0 in
functional mode. The shift-mode constraints define ``scan_clk`` alone. The RTL
declares the chains and ties their outputs to 0, and the flow stitches them.

Every partition has 23 chains. The receive FIFO's storage is written straight
from the ``mac_rx`` pins in the ``fc_rx_clk`` domain, and the transmit FIFO's
storage is on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - domain
     - flops
     - chains, depth 6
     - chains, depth 8
   * - fc_rx
     - receive FIFO storage, write pointer, synchronizers
     - 2
     - 3
   * - fc_tx
     - read pointer, synchronizers, output register
     - 1
     - 1
   * - core
     - everything else, at most 5,000 at depth 6 and 4,750 at depth 8
     - 20
     - 19

The top has 48 chains of its own, so its own flops must stay at or below
12,000. The built top has 11,237, of which 11,234 are on its chains and three
form its reset synchronizer.

Clock gates sit on each staging bank, enabled when the schedule has an access
for the next cycle, and on each port's receive path after the FIFO. The
receive-path gate clocks ``rx_decode``, ``rx_crc`` and ``rx_parse``, and is
enabled while the FIFO holds a word, a frame is open, or ``rx_parse`` has a
pending record, tag request, context request, descriptor or abort search.
``rx_pack`` and the units after it are not gated.

ASAP7 has no flop with an enable, so a held register costs a multiplexer per
bit. The top therefore gates its wide registers instead: in each bank
controller the bank itself, the two holding entries, the receive and transmit
read registers and the pending header, and in each stream unit its beat
register, about 52 gates in all. Each is enabled in the cycle before its
register loads. Every enable includes the domain's synchronized reset, so that
synchronous resets reach the gated registers.


Floorplan
=========

The partitions stand in a row along the north edge, port 0 at the west end, so
that each MAC group's pins sit right above its partition. The macros and the
top logic fill the area below them, and the stream channels run along the south
edge toward the PCIe controller. The plan derived the sizes below from its
cell estimates, and the floorplan derives them again from the synthesized
design. Both are given.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - planned
     - built
   * - partition cell area
     - 3,500 um2, 22,000 cells at about 0.16 um2 (a quarter of them 0.29 um2
       flops)
     - 4,710 um2, 31,998 cells with their scan flops
   * - partition core at 58%
     - 6,034 um2
     - 8,156 um2 at 57.8%, 65.664 x 124.200 um
   * - partition outline, about 1:1.9
     - 56.4 x 107.1 um (6,040 um2)
     - 67.824 x 126.360 um (8,570 um2), with a 1.08 um core margin
   * - row of eight with channels of about 12 um
     - 8 x 56.4 + 7 x 12 = 535.2 um
     - 8 x 67.824 + 7 x 11.664 = 624.240 um
   * - die height, the north gap, the partition, the gap to the 166.6 um tag
       table, the table and the south margin (planned with a 2 um halo on
       each side of the table)
     - 5 + 107.1 + 2 + 166.6 + 2 + 7 = 289.7 um
     - 5.112 + 126.360 + 12.008 + 166.6 + 7.440 = 317.520 um
   * - area to place (table below)
     - 84,670 um2
     - 105,659 um2
   * - die width at 53%
     - 84,670 / 0.53 / 289.7, rounded up to 552 um
     - 105,659 / 0.53 / 315.36 um of core height, rounded up to the site
       grid, and two 1.08 um margins, 634.608 um
   * - utilization
     - 52.9%
     - 53.0% at synthesis
   * - west and east margins of the row
     - 8.4 um each
     - 5.184 um each

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - planned (um2)
     - built (um2)
   * - 8 partitions
     - 48,320
     - 68,562
   * - 8 staging banks
     - 22,344
     - 22,344
   * - 8 context SRAMs
     - 5,618
     - 5,618
   * - tag table
     - 3,387
     - 3,387
   * - top cells, planned with repair and hold buffers, built at synthesis
       with scan flops
     - 5,000
     - 5,748
   * - total
     - 84,670
     - 105,659

The die is planned at about 2:1, width to height. The die of 634.608 x
317.520 um (the floorplan stage of commit ``5aa830b``) is 2.0:1, and its
201,500 um2 lie within the specification's limit of 201,600 um2. The tag table is the
tallest macro, so its height, with the partition row above it, fixes the die
height, and the 53% utilization then fixes the width. Partition N's west edge
lies at 5.184 + 79.488 N um, and its north edge 5.112 um below the die edge.
On the top's last layout, built before the repair, the top's own cells took
9,046 um2 once routed with their repair and hold buffers, and the core was
55.1% full.

Each partition's staging bank stands in a column below the partition, its pin
edge facing east into a logic strip that lies under the partition's 512 bank
word pins, so the word wires drop straight into the bank controller and its
read registers. The context SRAM stands on the bank, flush with its east edge
and with its pins west, toward the partition's context pins. The columns stand
24 um below the partition row, which leaves a band for the descriptor, tag and
configuration wires that run along the row, since the SRAMs block M1 to M4.
Macros keep R0 or MY. The tag table stands below the middle of the row, between
the columns of ports 3 and 4, 12 um below the row, with ``tag_ctrl`` at its pin
edge. The stream channels and the configuration
decoder run along the south edge, channel 0 under ports 0 to 3 and channel 1
under ports 4 to 7. Every macro has a 2 um halo. The gaps between the
partitions, and the margins beside the row, carry only wires: the partitions'
abstracts block M2 to M6 and M7 runs north-south, so no horizontal layer
crosses the row, and the top's global placement keeps its cells out of the
gaps from the row's foot to its top (soft placement blockages, which
legalization may still use for a cell that global placement left there).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - top pins
     - partition pins
   * - north
     - MAC groups in port order, each above its partition, with its FC clocks
       and resets, and each partition's ``scan_in`` and ``scan_out`` over the
       gaps beside it
     - ``mac_rx_*``, ``mac_tx_*``, ``fc_rx_clk``, ``fc_tx_clk``, FC resets
   * - south
     - stream channels, channel 0 under ports 0 to 3, ``core_clk`` and
       ``core_rst_n`` at the southwest corner
     - ``ctx_*``, then ``tag_*`` and ``cfg_*``, descriptors, ``tx_reset``,
       ``core_clk``, ``core_rst_n``, and the bank words on the east 53%
   * - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, and ``scan_in`` and
       ``scan_out`` of the top's chains 184 to 207
     - ``scan_in``, ``scan_clk``, ``scan_en``, ``test_mode``
   * - east
     - ``scan_in`` and ``scan_out`` of the top's chains 208 to 231
     - ``scan_out``

The partition's south edge carries about 1,050 pins on 62 um, about 17 a
micron, and the bank words 16 a micron. At 20 a micron the pin registers of a
group overflowed the partition's global route along the edge, and on the west
edge the context, tag and configuration wires found no room at the top, whose
12 um channels and the space beside port 0 must carry them down to the macros.

Partitions route on M1 to M6. The top routes signals on M1 to M7 and carries
power on M8 and M9. Routing over the SRAMs is free on M5 to M7.


Clock tree and useful skew
==========================

The ``core_clk`` tree is a trunk from the southwest corner with taps, and a
local tree below each tap. The top's clock mux stands at the corner beside the
``core_clk`` port (on the south edge, 2 um from the corner) and the
``scan_clk`` port (on the west edge, 18 um from the corner), with the gates ahead of its inputs, so
that both modes use the same trunk. The top's registers and clock gates are
grouped by position, in a column below each partition and one below the tag
table, each split at 100 um into a south band (the stream side) and a north
band. Each clock gate has a copy, with the same enable and test inputs, in
every group that holds at least 16 of its registers, and drives only those;
smaller sets join the nearest copy. Each gate and copy stands at the centre of
its registers and belongs to that group. Each group has a tap buffer at its
centre, and the tree below a tap is built from that tap alone.

Two runs leave the mux. The north run rises along the west edge to the band
between the macros and the partition row and runs east along it, with a branch
down to each column's north tap. The south run goes east along the south edge,
with a branch up to each south tap. The partitions' ``core_clk`` and
``scan_clk`` pins take their clocks ahead of the mux, as in the RTL, each from
a trunk of its own beside the north run, with a branch buffer below each pin.
Repeaters are BUFx12f about 120 um apart, and the trunk nets are routed at
twice the spacing on M5 to M7, at the layers' own width: the kit's width tables
allow no wire of twice the width on those layers (on M5 0.024, 0.12 and 0.216
um and so on; on M6 and M7 0.032 and 0.16 um and so on).

Delay buffers ahead of each tap and each partition branch, measured in three
passes, bring each group's registers and each partition's registers (the pin's
arrival and the partition's own mean latency) to the latest of them as built.
Leaves whose registers arrive more than 25 ps ahead of the mean then get delay
buffers at their driver. Each partition counts with its own mean register
latency behind its clock pin in each mode, measured on the routed partition
(186.2 ps behind ``core_clk`` and 335.3 ps behind ``scan_clk`` at SS). In shift
mode the partitions' ``scan_clk`` trunk is brought to the median arrival of the
top's registers in that mode; where the latest partition comes later, delay
buffers on the top's own ``scan_clk`` ahead of its mux bring the top's
registers to it first.

Every stage before detailed routing balances the tree on placement
estimates, which routing does not keep: on the sixth rebuild the south lane's
column stages took 28 to 38 ps routed against 32 to 46 ps estimated, while the
north lane's stayed near their estimate, so that the south-east taps came up
to 79 ps before their estimate. The top's ECO round on the routed database
therefore measures the clocks on the extracted parasitics before its repairs:
each tap and each partition branch is brought to the partitions' mean by delay
buffers behind it or by taking out delay buffers of the chain ahead of it, each
SRAM pin to its offset the same way (or by a feed one trunk stage earlier), and
registers over the clock slew limit at SS move to a leaf buffer of their own
fed from their leaf buffer's input. Everything is measured before anything
changes, and each change counts 18 ps a delay buffer.

The scan chains are stitched by location at placement. Once the tree is built,
each chain of the top visits its flops leaf by leaf, the latest leaf first, so
that each shift from one leaf to the next runs from a later clock to an earlier
one and needs no hold buffer.

Insertion budget
----------------

The 600 ps limit binds the latest sink at SS with the 5% late derate. A trunk
stage of spacing L takes t0 + Rd (c L + Cin) + 0.38 r c L\ :sup:`2` + 0.69 r L
Cin, with the cell's intrinsic delay t0, drive Rd and input capacitance Cin and
the wire's resistance r and capacitance c per micron.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - BUFx12f (LVT) at SS
     - t0 19.0 ps at a 20 ps input slew and 22 ps at 33 ps, Rd 0.455 ps/fF,
       Cin 2.26 fF (the kit's Liberty tables)
   * - M5 at default width
     - 19.3 ohm/um and 0.172 fF/um in the kit's estimate, 20.7 ohm/um and
       0.245 fF/um extracted on a routed trunk net (72 um, 1.49 kohm, 19.9 fF)
   * - measured line
     - stages of 72 um at default width on M5, routed: computed 43.4 ps, or
       45.5 ps with the derate, measured 49.1 and 52.8 ps, so 68 to 73 ps per
       100 um
   * - trunk at 120 um, twice the width and spacing
     - computed 41 ps per 100 um on M5 and 37 on M7, with c taken as
       0.2 fF/um, and 10% more for the measured line's excess; but twice the
       width is not a legal width in the kit (its width tables), so the
       routed trunk runs at the layers' own width, as the measured line; the
       legal wide wires are five times the width (0.12 um on M5, 0.16 um on
       M6 and M7), not yet tried
   * - kit's estimate at the tree stage
     - 57 ps per 100 um along the north run's east leg, with a branch buffer
       at each column

The latest sinks are the partitions' registers at the far end of the north
run and the registers behind the stream side's clock gates at the far end of
the south run. The table gives the tree stage of the top built with this plan
(runs/scupper_fcb_cts.rst, taps and local trees), before delay buffers, in ps,
against the plan for 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - segment
     - north run to ``u_port7``, built
     - plan
     - south run to the far south tap, built
     - plan
   * - port and root buffer (north: the partitions' own trunk, ahead of the
       mux), or port, mux and root buffer (south)
     - 38
     - 40
     - 80
     - 40
   * - trunk to the branch (about 740 and 580 um)
     - 402
     - 296
     - 332
     - 232
   * - branch and tap buffers
     - 25
     - 25
     - 67
     - 50
   * - the partition's tree, or the tap's tree through its clock gate
     - 297 (mean 268)
     - 180
     - 318 (mean 286)
     - 250
   * - latest sink
     - 762
     - 541
     - 797
     - 572

Three terms miss the plan. The trunk runs at 57 ps per 100 um in the kit's
estimate, where M7 at twice the width should have given about 40 (a width
that the kit does not allow). The tap's tree
through a clock gate takes about 300 ps, because each staging bank
controller's gated registers (257 behind each of its word, hold and transmit
gates) spread over about 240 x 200 um between the stream channel and the bank,
so that no single gate stands near all of them. A gate's tree stays within one
group only if its registers do, by a copy of the gate in each group or by
placing each gate's registers in their column. The partition's own tree took
297 ps to its last flop; with the partition's own tree steps (the mux beside its
clock pin with a spine, an SLVT tree) the routed partition takes 186.6 ps, mean
178.3 ps (runs/fcb_port_route.rst, ninth pass). Before delay buffers the north run's partitions
reached a mean of 733 ps and the far south group 765 ps. Once every group was
brought to the latest as built (756 ps at the first pass), the registers came
at 718 to 850 ps, and the spread inside the gated groups (up to 69 ps over
their mean) set the latest sink. The figures in this section exclude the
derate unless they say otherwise.

With a copy of each gate in each group and the SRAMs on runs of their own (the
sixth tree, runs/scupper_fcb_cts.rst), the tree stage placed the taps at 308.6
to 719.5 ps before delay buffers and the registers at 675.3 to 777.9 ps (mean
721.5 ps), against 718 to 850 ps for the fifth tree. The latest item before
balancing is now the top's north group of the east column, whose tap hangs on
the last branch of the north run, and the lane east of the corner runs at 63 ps
per 100 um in the kit's estimate with a repeater and a branch buffer at each
column. The trees built so
far do not reach the 600 ps limit on this floorplan.

Each FC clock enters right above its partition and has only that partition's
tree behind it, within 350 ps and 80 ps of skew.

The planned useful skew moves the clock pins of all 17 SRAMs 100 ps early and
offsets no flop. That gives each read path 100 ps, covers the SRAMs' 50 ps hold
at their inputs without hold buffers at the fast corner, and costs the input
paths 100 ps of setup, whose registers sit beside the macros.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - clock pins
     - path served
     - planned offset
   * - 8 staging banks
     - bank read data to the receive and transmit read registers
     - -100 ps
   * - 8 context SRAMs
     - ``ctx_rdata`` to the partition's pin register (E1 to E2)
     - -100 ps
   * - tag table
     - entry to the response register
     - -100 ps

Offsets are at most 150 ps, and routed arrivals must match the schedule within
20 ps. The SRAM clock pins leave the clock net before the tree is built, so
that the tree builder does not balance them with the registers. Each then gets
a buffer of its own beside its clock pin, fed by a run of its own from a trunk
buffer of its clock within 150 um (a feed buffer beside the trunk buffer, whose
input is its only load on the trunk), and delay buffers beside the SRAM bring
it to the planned offset. The feed is the trunk buffer that needs the least
padding plus 1 ps for each micron of feed wire, since a long feed's placement
estimate does not hold once it is routed; it is chosen again from measured
arrivals in three passes, and the delay buffers are measured in three more. The
tree stage then legalizes, measures each SRAM pin again against the registers'
new mean, and pads any pin that is 10 ps or more early. The schedule delivered
with the block lists each offset clock pin, the path it serves, and its planned
and routed offset.


Power grid
==========

The partition has M1 and M2 rails on every row and straps on M5 and M6, and its
M6 straps are its supply pins. The top has M1 and M2 rails in its own rows,
straps on M8 and M9 across the die, and M7 straps where the stacks need them:
over each partition to reach its M6 pins and over the top's rows to reach their
rails. Each macro is tied from its M4 supply stripes through M5 straps over it.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside the partition and 2% at the top, from the top's
supply pins. The top's analysis takes 8 mW for each staging bank, 3 mW for each
context SRAM and 5 mW for the tag table, 93 mW in all, which are estimates,
and the cells' power from the workload run's activity.


Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers. The FC
registers sit inside the partitions, whose views do not show their arrival, so
at the top the MAC budgets count from the clock's edge at the port, which
reaches the partition's pin unbuffered. The difference, the partition's own FC
tree latency, is taken up by the top's hold repair on the MAC inputs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path
     - budget
   * - ``macN_rx_*``, ``macN_tx_ready`` in
     - 850 ps input delay of 2,290 ps
   * - ``macN_tx_*`` out
     - 800 ps output delay of 2,290 ps
   * - partition ``mac_rx_*``, ``mac_tx_ready``
     - 910 ps input delay, 60 ps of it for the top-level wire
   * - partition ``mac_tx_*``
     - 860 ps output delay, 60 ps of it for the top-level wire
   * - ``s_axis*`` in, ``m_axis*_tready`` in
     - 560 ps input delay of 1,250 ps
   * - ``m_axis*`` out, ``s_axis*_tready`` and ``s_axis*_credit`` out
     - 600 ps output delay of 1,250 ps
   * - partition core-side pins
     - 35% of the period (437.5 ps) inside, 65% (812.5 ps) at the top
   * - scan ports
     - 30% of the ``scan_clk`` period each way

The budgets leave these margins on the paths that cross the boundary. The
request registers of the context loop reach their SRAM with 1,250 - 437.5 -
100 - 50 - 35 = 627.5 ps for the top-level wire, because the SRAM's clock is
early. The context read data leaves the SRAM 118 ps after the nominal edge, or
about 140 ps with the 10% derate on a typical-only view, far inside the 812.5
ps that the top has to reach the partition pin. These two margins take the
SRAM's clock-to-output delay and setup from its typical-only view and are
estimates. ``m_axisC_tready`` drives the
output register's hold and the take signals of four banks' receive read
registers about 230 um away, with about 620 ps left after its input delay. It
is the tightest stream path and is routed on the upper layers.
``s_axisC_tready`` and ``s_axisC_credit`` come straight from flops, so their
paths hold only the wire to the south edge.


Verification
============

A transaction-level reference model in SystemVerilog (``tb/fcb_ref_model.sv``)
is written from this specification and the interface before the RTL. It
predicts every outbound packet, transmitted frame, R_RDY, credit pulse and
counter. The self-checking top-level testbench (``tb/scupper_fcb_tb.sv``) is
written from the documents by someone other than the RTL's author. It drives
the MACs and the NVMe side, compares everything with the model, checks the
assertions of the RTL, and ends each run with ``BENCH PASS``. All twelve runs
together take under 40 seconds, on the RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``+test=workload``
     - All eight ports at line rate in both directions, 512-byte frames on
       receive and 2,048-byte frames on transmit, commands, transfer readies,
       data and responses mixed. Prints ``FIGURE line_rate_pct``, the lowest
       over the 16 port directions of the line time of the frames over the
       time taken, times 100 (goal 100 or more). Its activity gives the
       power.
   * - ``+test=overdrive``
     - FC clocks at the core period, minimum frames back to back on all ports
       and on all four ports of each channel. Checks that accepted frames are
       never lost and that credits throttle the peers. Prints
       ``FIGURE frame_cycles``, the longest mean number of core cycles per
       accepted frame over the ports (goal 8 or fewer).
   * - ``+test=resets``
     - Each of the 17 resets alone in mid-traffic, with an access in the first
       cycle after its release. Checks the outcomes given in the
       Scupper-FCB interface, that the other ports go on and that no interface
       accepts a transfer during the reset.
   * - ``+test=errors``
     - Every receive error (frame error, CRC, D_ID, DF_CTL, R_CTL and TYPE,
       disabled port, not logged in, unknown RX_ID, pool empty, each context
       status) and every inbound error (invalid tag, each malformed case).
       Checks counters, R_RDYs and credits, and that a bad command opens
       nothing.
   * - ``+test=credits``
     - The BB credit loop with transmit busy with long frames, the transmit
       credit limit, and BB_SC_N recovery in both directions with frames and
       R_RDYs lost on the link.
   * - ``+test=aborts``
     - ABTS with a known RX_ID in every state, with RX_ID 0xFFFF (search,
       lowest RX_ID first, third search dropped), with a wrong OX_ID or
       login, BA_ACC closing, traffic after an abort, and the counterexamples
       of the exchange model.
   * - ``+test=config``
     - Every register, its reset value and access, counter wrap, tag-table
       access, the top registers, read latency, unmapped addresses, and a
       configuration write against traffic on the same register.
   * - ``+test=stall``
     - One port's peer withholding R_RDY while its neighbours keep line rate,
       ``m_axisC_tready`` low in bursts while frames are being sent, and a
       port whose ring is full. Checks that other ports and the channel go on
       and that no transmitted frame has a gap.
   * - ``+test=collide``
     - Receive and transmit context requests for one RX_ID at every relative
       cycle, all tag-table users at once, and a RSP meeting data of its own
       exchange. Checks the commit and lookup bounds by assertion and the
       counterexamples of the context-loop model.
   * - ``+test=fifo``
     - FIFO wraps across both clocks at the chosen depth, with FC periods and
       phases swept against the core clock. Checks by assertion that every
       pointer step changes one bit.
   * - ``+test=restart``
     - Core reset in traffic, the sweep, RESTART on both channels, packets
       discarded before RESTART_ACK, configuration inside the window, credits
       from 2, and an inbound packet in the first cycle after the window.
   * - ``+test=random +seed=1``
     - Random traffic of every kind with random stalls, errors and
       configuration against the reference model.

Protocol models
---------------

``make model`` runs two Murphi models with rumur, outside CI. Each is kept at
the smallest size at which requests collide and runs in under five minutes.

``model/exchange.m`` holds one initiator with two exchanges, the port and the
NVMe side, the lossy link with BB credit and BB_SC_N recovery, and in a second
run one core reset with the restart handshake. ``model/ctx_loop.m`` follows the
context loop edge by edge with both requesters, two RX_IDs, the SRAM and every
pipeline register, the write-back priority, the read spacing, the alternation
and the bypass. Their sizes, what they leave out, the rules they forced and the
counterexamples they found are given in the Scupper-FCB protocol models
document.


Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - script
     - checks
   * - ``scripts/check_floorplan.tcl``
     - the placed partition in CI and both final layouts in ``make signoff``
       against the floorplan and scan targets: utilization at synthesis
       within half a point of 58% and 53%, the die's long side over its short
       side within a tenth of the planned aspect, channels, halos and
       keep-outs, pin sides, the clock entry, macro orientation, chains, and
       routing and supply layers
   * - ``scripts/scan_shift.tcl``
     - a shift simulation through every chain of both levels
   * - ``scripts/reset_xprop.tcl``
     - a four-state simulation (Icarus) in which no control output is unknown
       after reset
   * - ``scripts/flat_timing.tcl``
     - flat timing of the routed levels together, both modes and corners
   * - ``scripts/check_clocks.tcl``
     - insertion and skew of every clock, and the routed arrivals against the
       useful-skew schedule
   * - ``scripts/check_shares.tcl``
     - hold-buffer shares per level and the SLVT share

Every other target is judged by the sign-off command at both levels.
