=====================
Scupper-FCB interface
=====================

Scupper-FCB bridges eight 32GFC ports to the NVMe side of the storage bridge
chip. Each port MAC hands over 64-bit words on the port's own FC clocks at the
north edge, and two pairs of 256-bit AXI4-Stream channels carry commands, data,
responses and configuration to and from the PCIe controller at the south edge.
The top level ``scupper_fcb`` contains eight copies (``u_port0`` to
``u_port7``) of the hardened port partition ``fcb_port``, whose pins are given
here too, because each partition is timed and checked on its own pins.


Top-level ports
===============

``N`` is the port number (0 to 7) and ``C`` the channel number (0 or 1).
Channel ``C`` serves ports ``4C`` to ``4C+3``, and its ``tdest`` carries the
port number modulo 4.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 14 44

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz, enters at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fc_rx_clk_N``
     - in
     - 1
     -
     - receive clock recovered by the SerDes, 436.6 MHz
   * - ``fc_tx_clk_N``
     - in
     - 1
     -
     - transmit clock from the SerDes PLL, 436.6 MHz
   * - ``fc_rx_rst_n_N``, ``fc_tx_rst_n_N``
     - in
     - 1
     - async
     - receive and transmit resets of port N, active low
   * - ``macN_rx_data``
     - in
     - 64
     - ``fc_rx_clk_N``
     - receive word
   * - ``macN_rx_ctl``
     - in
     - 2
     - ``fc_rx_clk_N``
     - ordered-set flags of the two halves
   * - ``macN_rx_valid``
     - in
     - 1
     - ``fc_rx_clk_N``
     - receive word valid
   * - ``macN_tx_data``
     - out
     - 64
     - ``fc_tx_clk_N``
     - transmit word
   * - ``macN_tx_ctl``
     - out
     - 2
     - ``fc_tx_clk_N``
     - ordered-set flags of the two halves
   * - ``macN_tx_valid``
     - out
     - 1
     - ``fc_tx_clk_N``
     - transmit word valid
   * - ``macN_tx_ready``
     - in
     - 1
     - ``fc_tx_clk_N``
     - the MAC takes the word when valid and ready are both 1
   * - ``m_axisC_tdata``
     - out
     - 256
     - ``core_clk``
     - outbound beat
   * - ``m_axisC_tkeep``
     - out
     - 32
     - ``core_clk``
     - byte enables
   * - ``m_axisC_tdest``
     - out
     - 2
     - ``core_clk``
     - port modulo 4
   * - ``m_axisC_tlast``, ``m_axisC_tvalid``, ``m_axisC_tuser``
     - out
     - 1
     - ``core_clk``
     - last beat of a packet, beat valid, header beat
   * - ``m_axisC_tready``
     - in
     - 1
     - ``core_clk``
     - the NVMe side takes the beat
   * - ``s_axisC_tdata``, ``s_axisC_tkeep``, ``s_axisC_tdest``
     - in
     - 256, 32, 2
     - ``core_clk``
     - inbound beat, byte enables, port modulo 4
   * - ``s_axisC_tlast``, ``s_axisC_tvalid``, ``s_axisC_tuser``
     - in
     - 1
     - ``core_clk``
     - last beat, beat valid, header beat
   * - ``s_axisC_tready``
     - out
     - 1
     - ``core_clk``
     - the bridge takes the beat
   * - ``s_axisC_credit``
     - out
     - 4
     - ``core_clk``
     - one pulse on bit ``tdest`` for each credit returned
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock from the tester, 100 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - both 1 in shift mode and both 0 in functional mode
   * - ``scan_in``
     - in
     - 232
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 232
     - ``scan_clk``
     - chain outputs, 0 in functional mode

Scan bits ``23N+22`` to ``23N`` belong to ``u_portN``, and bits 231 to 184 are
the 48 chains of the top's own flops.


Partition ports
===============

The partition has one parameter, ``FIFO_DEPTH`` (even, 6 to 16, default 6),
which sets the depth of both asynchronous FIFOs. Every core-side pin is
registered inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``fc_rx_clk``, ``fc_tx_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``fc_rx_rst_n``, ``fc_tx_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - ``scan_clk``
     - scan chains
   * - ``mac_rx_data``, ``mac_rx_ctl``, ``mac_rx_valid``
     - in
     - 64, 2, 1
     - fc_rx
     - MAC receive word, as at the top
   * - ``mac_tx_data``, ``mac_tx_ctl``, ``mac_tx_valid``
     - out
     - 64, 2, 1
     - fc_tx
     - MAC transmit word, registered
   * - ``mac_tx_ready``
     - in
     - 1
     - fc_tx
     - MAC ready
   * - ``rxb_wvalid``
     - out
     - 1
     - core
     - a receive payload word is waiting
   * - ``rxb_waddr``
     - out
     - 7
     - core
     - ``{slot[2:0], word[3:0]}`` in the receive half of the bank
   * - ``rxb_wdata``
     - out
     - 256
     - core
     - payload bytes, byte k of the word at ``[8k+7:8k]``
   * - ``rxb_wack``
     - in
     - 1
     - core
     - pulse, the word was written
   * - ``rxb_free``, ``rxb_free_slot``
     - in
     - 1, 3
     - core
     - pulse, the slot has been read out
   * - ``rxd_valid``, ``rxd_data``
     - out
     - 1, 96
     - core
     - receive descriptor waiting
   * - ``rxd_take``
     - in
     - 1
     - core
     - pulse, the descriptor was taken
   * - ``txb_wdone``
     - in
     - 1
     - core
     - pulse, one word was written into the transmit ring
   * - ``txb_rreq``
     - out
     - 1
     - core
     - pulse, send the next ring word
   * - ``txb_rvalid``, ``txb_rdata``
     - in
     - 1, 256
     - core
     - pulse with the next ring word
   * - ``txd_valid``, ``txd_data``
     - in
     - 1, 104
     - core
     - pulse with a transmit descriptor
   * - ``txd_free``
     - out
     - 1
     - core
     - pulse, a descriptor entry was freed
   * - ``tx_reset``
     - out
     - 1
     - core
     - the transmit side of the port is in reset
   * - ``ctx_ce``, ``ctx_we``, ``ctx_addr``, ``ctx_wdata``
     - out
     - 1, 1, 8, 64
     - core
     - context SRAM access, the address is the RX_ID
   * - ``ctx_rdata``
     - in
     - 64
     - core
     - SRAM read data, one cycle after the access
   * - ``tag_req``, ``tag_we``, ``tag_addr``, ``tag_wdata``
     - out
     - 1, 1, 8, 39
     - core
     - tag-table request, held until ``tag_ack``, the address is the RX_ID
   * - ``tag_ack``
     - in
     - 1
     - core
     - pulse, the request was granted
   * - ``tag_rvalid``, ``tag_rdata``
     - in
     - 1, 39
     - core
     - pulse with the entry of a granted read
   * - ``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - core
     - pulse with a register access for this port
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - core
     - pulse with read data, within 4 cycles of the read's ``cfg_valid``

``rxb_wvalid`` with ``rxb_wack``, ``rxd_valid`` with ``rxd_take`` and
``tag_req`` with ``tag_ack`` are held requests. The sender holds the request
and its data until it samples the answering pulse. The receiver gives exactly
one pulse for each item and then ignores the request for the next two cycles,
which the sender's pin registers need to present the next item. All other
pulses are single-cycle events with no answer. Each ``txb_rreq`` is answered by
one ``txb_rvalid`` in order, and the port asks only for words that
``txb_wdone`` has announced. Each granted tag read is answered by one
``tag_rvalid`` in order of the grants.

The partition relies on the timing of the top's bank controller.
``rxb_wack`` comes within four cycles of ``rxb_wvalid``, for the bank's
receive-write slot, and ``txb_rvalid`` comes from the bank's transmit read
register. Slower answers are not supported.


MAC words and ordered sets
==========================

``mac_*_data[31:0]`` is the earlier 32-bit transmission word and
``mac_*_data[63:32]`` the later one. ``ctl[0]`` set marks ``[31:0]`` as an
ordered set and ``ctl[1]`` marks ``[63:32]``. The bytes of a 32-bit word go on
the wire ``[31:24]`` first, then ``[23:16]``, ``[15:8]`` and ``[7:0]``. Every
ordered set begins with 0xBC (K28.5).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ordered set
     - word
     - use
   * - IDLE
     - 0xBC95B5B5
     - fill
   * - R_RDY
     - 0xBC954A4A
     - one receive buffer freed
   * - BB_SCs
     - 0xBC959696
     - credit recovery, frames
   * - BB_SCr
     - 0xBC95D6D6
     - credit recovery, R_RDYs
   * - SOFi3
     - 0xBCB55656
     - start of the first frame of a sequence
   * - SOFn3
     - 0xBCB53636
     - start of a later frame
   * - EOFn
     - 0xBC95D5D5
     - end of frame
   * - EOFt
     - 0xBC957575
     - end of the last frame of a sequence
   * - EOFa
     - 0xBC95F5F5
     - end of an aborted frame

Words with ``mac_rx_valid`` at 0 are ignored. The two halves of a receive word
are taken in order, and a frame may start in either half. The receiver applies
these rules to each half:

- SOFi3 or SOFn3 starts a frame. A SOF while a frame is open ends the open
  frame with a frame error and starts the new one.
- EOFn or EOFt ends the open frame, which is then classified. EOFa ends it with
  a frame error. An EOF with no frame open is ignored.
- R_RDY, BB_SCs and BB_SCr are taken wherever they appear. Inside a frame they
  are skipped and the frame goes on.
- IDLE is ignored between frames. Inside a frame, IDLE or any other ordered set
  not named above ends the frame with a frame error.
- An ordered set that is not in the table is counted in OTHER wherever it
  appears, so two of them in one word count twice. Between frames it has no
  other effect.
- A data word (flag 0) is a frame word while a frame is open and is otherwise
  ignored.

On transmit the partition sends frames and primitives only, and the MAC
inserts fill words whenever ``mac_tx_valid`` is 0. Every transmitted frame
starts in ``[31:0]``. A half that carries no frame word or primitive is IDLE
with its flag set. The port places at least six primitives (R_RDY, BB_SCs,
BB_SCr or IDLE) between two frames. Within a frame ``mac_tx_valid`` stays 1
from SOF to EOF, so the link never runs dry, except where a transmit reset cuts
the frame. While ``mac_tx_valid`` is 1 and ``mac_tx_ready`` is 0,
``mac_tx_data``, ``mac_tx_ctl`` and ``mac_tx_valid`` hold, unless a transmit or
core reset clears ``mac_tx_valid``.


Frames and CRC
==============

A frame is a SOF, six header words, the payload words, one CRC word and an
EOF. The received payload is 0 to 128 words (512 bytes). A transmitted payload
is 0 to 512 words (2,048 bytes). Payloads are whole words in both directions.
The receive byte count is four times the number of payload words, and the fill
bits of F_CTL are not examined.

.. list-table:: Header words
   :header-rows: 1
   :widths: 10 22 22 46

   * - word
     - [31:24]
     - [23:16]
     - [15:0]
   * - 0
     - R_CTL
     - D_ID[23:16]
     - D_ID[15:0]
   * - 1
     - CS_CTL
     - S_ID[23:16]
     - S_ID[15:0]
   * - 2
     - TYPE
     - F_CTL[23:16]
     - F_CTL[15:0]
   * - 3
     - SEQ_ID
     - DF_CTL
     - SEQ_CNT
   * - 4
     - OX_ID[15:8]
     - OX_ID[7:0]
     - RX_ID
   * - 5
     - PARAMETER[31:24]
     - PARAMETER[23:16]
     - PARAMETER[15:0]

The CRC is the CRC-32 of IEEE 802.3 in its reflected form (polynomial
0x04C11DB7, preset 0xFFFFFFFF, final complement), which is the value ``c`` that
zlib's ``crc32`` returns over the header and payload bytes in wire order. The
CRC word carries ``c`` byte-reversed. Its first wire byte ``[31:24]`` is
``c[7:0]``, followed by ``c[15:8]``, ``c[23:16]`` and ``c[31:24]`` in
``[7:0]``. Run over the header, payload and CRC word, the register ends at the
residue 0xDEBB20E3 before the final complement.

For example, the header words 0x01010200, 0x00010300, 0x28000008, 0x05000000,
0x12340011, 0x00000000 followed by the payload word 0xDEADBEEF give
``c`` = 0xDD95E8F6 and the CRC word 0xF6E895DD.


Receiving frames
================

Classification
--------------

After its EOF every frame is classified in this order, and the first rule that
applies decides.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - step
     - condition
     - outcome
     - counter
   * - 1
     - EOFa, a SOF inside the frame, an ordered set that ends it, more than
       6 + 128 + 1 words, or fewer than 6 + 1 words
     - dropped
     - FRAME_ERR
   * - 2
     - bad CRC
     - dropped
     - CRC_ERR
   * - 3
     - D_ID differs from PORT_ID
     - dropped
     - OTHER
   * - 4
     - DF_CTL not 0, or (R_CTL, TYPE) not (0x06, 0x28) for CMD,
       (0x01, 0x28) for DATA or (0x81, 0x00) for ABTS
     - dropped
     - OTHER
   * - 5
     - S_ID matches no valid login
     - dropped
     - NOT_LOGGED_IN
   * - 6
     - CONTROL.enable is 0
     - dropped
     - OTHER

A frame that passes is a command, data or an abort. Its login is the lowest
valid login whose N_Port_ID equals S_ID. Nothing of a frame (RX_ID, tag entry,
context or descriptor) is allocated or changed before its EOF has arrived with
a good CRC.

Commands
--------

A command payload must hold at least 16 bytes, else the frame is dropped and
counted in FRAME_ERR. Payload byte 5 gives the direction: bit 0 set means a
write (``dir`` 1), and otherwise ``dir`` is 0. Bytes 8 to 15 are the FC-NVMe
connection ID, and the queue is its low 16 bits (bytes 14 and 15, big-endian).
The port allocates the lowest free RX_ID of 0 to 255. With none free the frame
is dropped and counted in POOL_EMPTY. Otherwise the port writes the tag entry
``{valid 1, dir, OX_ID, login, queue}``, initializes the context (INIT) and
queues a CMD descriptor with the whole payload. The descriptor leaves the
partition only after its tag write has been granted, so the NVMe side can
never name a tag before the tag table holds it. The port does not compare the
OX_ID of a command with those of open exchanges.

Data
----

A data frame whose RX_ID is 256 or more, or names an RX_ID that is not
allocated, is dropped and counted in UNKNOWN_RXID. Otherwise the context check
of the exchange decides. When it passes, a DATA descriptor is queued and the
payload is forwarded. When it fails, the payload is dropped, a header-only
ERROR descriptor with the check's status is queued and CTX_ERR is counted. The
OX_ID and S_ID of a data frame are not compared with the tag entry.

Aborts
------

An ABTS names its exchange by OX_ID and login. With RX_ID 0xFFFF the port
searches its 256 tag entries in the background, from RX_ID 0 upward, and the
first valid entry with equal OX_ID and login is the exchange. At most two
searches wait at once, and a third ABTS with RX_ID 0xFFFF is dropped and
counted in ABORT_NOMATCH. Other frames are classified while a search runs.
With any other RX_ID, the RX_ID must be below 256 and allocated, and its tag
entry must be valid with equal OX_ID and login.

When the exchange is found, the context request ABORT moves it to ABORTED, a
header-only ABORT descriptor goes to the NVMe side and ABORTS is counted. The
NVMe side answers with a BA_ACC packet, which the port sends and which closes
the exchange. When no exchange is found, the port itself answers the initiator
with a BA_RJT (reason code 0x09, unable to perform the command, explanation
0x03, invalid OX_ID and RX_ID combination) and counts ABORT_NOMATCH, so that
the initiator is not left waiting. The BA_RJT carries the ABTS's OX_ID and
RX_ID. Two BA_RJTs can wait to be sent. When the exchange is already ABORTED,
when two BA_RJTs already wait, or for a third search, the ABTS is dropped and
counted in ABORT_NOMATCH, since an answer is then already on its way or the
initiator repeats its ABTS. A search result is cancelled when its RX_ID is
released before the abort is applied, and the ABTS then counts as not found.

Outcomes
--------

Every frame that starts with a SOF takes a receive slot when one is free and is
answered with exactly one R_RDY, unless a receive or core reset cuts it. A
frame that starts with all eight slots taken gets no slot, is dropped at its
end and counts once in OTHER, whatever else is wrong with it. A frame that
finds a slot free is never dropped for want of storage in the port. It holds
its slot until the point below, where the slot is freed and the frame's R_RDY
is owed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - frame
     - slot freed and R_RDY owed
   * - with a CMD or DATA descriptor
     - once the outbound channel has read its slot out
   * - with an ABORT or ERROR descriptor
     - once the top has taken that descriptor (``rxd_take``)
   * - ABTS with RX_ID 0xFFFF queued for a search
     - when it is queued, without waiting for the search
   * - any other frame (dropped, or answered with BA_RJT)
     - when it is classified
   * - started with all eight slots taken
     - at its end (it has no slot)

A frame therefore keeps its slot, and the peer its credit, while its descriptor
waits behind a held outbound channel. The credit of 8 and the two waiting
searches bound the descriptors that can wait in the port. FRAMES_RX counts
every frame that ends, whatever its outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 30 18 22

   * - case
     - to the NVMe side
     - counter
     - exchange
   * - EOFa, SOF inside, bad length
     - nothing
     - FRAME_ERR
     - unchanged
   * - command shorter than 16 bytes
     - nothing
     - FRAME_ERR
     - none opened
   * - bad CRC
     - nothing
     - CRC_ERR
     - unchanged, none opened
   * - wrong D_ID, DF_CTL, R_CTL or TYPE, port disabled
     - nothing
     - OTHER
     - unchanged
   * - no slot free
     - nothing
     - OTHER
     - unchanged
   * - S_ID not logged in
     - nothing
     - NOT_LOGGED_IN
     - unchanged
   * - command, RX_ID pool empty
     - nothing
     - POOL_EMPTY
     - none opened
   * - command accepted
     - CMD descriptor with payload
     - none
     - OPEN
   * - data, unknown RX_ID
     - nothing
     - UNKNOWN_RXID
     - unchanged
   * - data, wrong SEQ_CNT
     - ERROR, status 1 (SEQ)
     - CTX_ERR
     - unchanged
   * - data, wrong offset
     - ERROR, status 2 (OFFSET)
     - CTX_ERR
     - unchanged
   * - data beyond the burst
     - ERROR, status 3 (BURST)
     - CTX_ERR
     - unchanged
   * - data outside a burst
     - ERROR, status 4 (STATE)
     - CTX_ERR
     - unchanged
   * - data accepted
     - DATA descriptor with payload
     - none
     - advanced
   * - ABTS, exchange found
     - ABORT descriptor
     - ABORTS
     - ABORTED
   * - ABTS, not found (CLOSED counts as not found)
     - BA_RJT to the initiator
     - ABORT_NOMATCH
     - unchanged
   * - ABTS, exchange already ABORTED, two BA_RJTs waiting, or third search
     - nothing
     - ABORT_NOMATCH
     - unchanged


Exchange context
================

Each port has 256 context entries, one per RX_ID, in its context SRAM.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:60]
     - state: 0 CLOSED, 1 OPEN (command accepted, no burst open), 2 DATA_OUT
       (write burst open), 3 DATA_IN (read data being sent), 4 ABORTED
   * - [59:44]
     - seq: next expected SEQ_CNT on receive, or next SEQ_CNT to send
   * - [43:20]
     - offset: next expected relative offset
   * - [19:0]
     - burst: bytes remaining in the open write burst

.. list-table:: Context requests
   :header-rows: 1
   :widths: 16 84

   * - request
     - check and update
   * - rx INIT
     - writes ``{OPEN, 0, 0, 0}``
   * - rx DATA
     - state must be DATA_OUT (else status 4 STATE), SEQ_CNT must equal seq
       (else 1 SEQ), PARAMETER[23:0] must equal offset with PARAMETER[31:24]
       at 0 (else 2 OFFSET), and the payload bytes must not exceed burst
       (else 3 BURST). A pass adds 1 to seq, adds the bytes to offset and
       takes them from burst, and state returns to OPEN when burst reaches 0.
   * - rx ABORT
     - OPEN, DATA_OUT or DATA_IN become ABORTED, any other state is not found
   * - tx XFER
     - OPEN becomes DATA_OUT with seq 0, offset and burst from the packet
   * - tx DATA
     - OPEN or DATA_IN become DATA_IN, the frame takes SEQ_CNT from seq, seq
       grows by 1 and offset becomes the frame's offset plus its bytes
   * - tx RSP
     - OPEN, DATA_OUT or DATA_IN become CLOSED, the frame's SEQ_CNT is 0
   * - tx BA_ACC
     - ABORTED becomes CLOSED

The checks are made in this order, and a failed check leaves the entry as it
was. A transmit request that finds the wrong state sends no frame. Its ring
words are read and dropped, and CTX_ERR is counted. After a RSP or BA_ACC
passes, the port writes the tag entry invalid (all 39 bits 0), and only when
that write has been granted does it send the frame and release the RX_ID. The
released RX_ID can therefore never meet a late invalidation.


Tag table
=========

The tag of an exchange is ``{port[2:0], rx_id[7:0]}``, which is also its
address in the 2048-entry tag table. A port's ``tag_addr`` carries the RX_ID,
and the top prepends the port number.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [38]
     - valid
   * - [37]
     - dir, 1 for a write command
   * - [36:21]
     - OX_ID
   * - [20:16]
     - login
   * - [15:0]
     - queue, the low 16 bits of the FC-NVMe connection ID

The table serves the inbound lookups first (channel 0, then channel 1) and then
the eight ports and configuration in round robin. A lookup returns within 5
cycles of its request. After every core reset the table is swept (every entry
written invalid) before it serves anyone.


Descriptors
===========

Descriptors cross the partition boundary only. The receive descriptor
``rxd_data`` has 96 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [95:80]
     - OX_ID
   * - [79:64]
     - queue (CMD)
   * - [63:60]
     - kind: 1 CMD, 2 DATA, 3 ABORT, 4 ERROR
   * - [59:56]
     - status (ERROR): 1 SEQ, 2 OFFSET, 3 BURST, 4 STATE
   * - [55:53]
     - slot
   * - [52:43]
     - payload bytes, 0 to 512
   * - [42:35]
     - RX_ID
   * - [34]
     - dir (CMD)
   * - [33:29]
     - login
   * - [28:5]
     - offset, PARAMETER[23:0] for DATA and 0 otherwise
   * - [4:0]
     - 0

ABORT and ERROR descriptors have 0 bytes and slot 0, and the top never frees a
slot for them. The port frees their frame's slot, if the frame still holds one,
when the top takes the descriptor. A CMD or DATA descriptor owns its slot,
which the top frees (``rxb_free``) after reading the last word, or when it
takes the descriptor if there is no payload word.

The transmit descriptor ``txd_data`` has 104 bits. The top passes it only after
the packet's last beat is in the ring, so ``words`` is exact.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [103:101]
     - kind: 1 DATA, 2 XFER_RDY, 3 RSP, 4 BA_ACC
   * - [100]
     - discard, read the words and send nothing
   * - [99]
     - end_seq
   * - [98:92]
     - ring words of the packet, 0 to 64
   * - [91:80]
     - payload bytes, 0 to 2,048
   * - [79:72]
     - RX_ID
   * - [71:56]
     - OX_ID, from the tag entry
   * - [55:51]
     - login, from the tag entry
   * - [50:44]
     - 0
   * - [43:24]
     - burst (XFER_RDY)
   * - [23:0]
     - offset (DATA, XFER_RDY)

The top starts with two descriptor credits per port, and each ``txd_free``
returns one.


Stream channels
===============

Packets
-------

A packet is one header beat followed by its payload beats. ``tuser`` is 1 on
the header beat only, and ``tlast`` marks the packet's last beat, which is the
header beat of a packet without payload. ``tkeep`` is all ones on every beat
except the last payload beat, where it covers the payload's bytes from the low
end. Payload byte ``k`` of a packet lies in ``tdata[8(k mod 32)+7 : 8(k mod
32)]`` of payload beat ``k/32``. Payload byte 0 is the first payload byte on the
wire, which is ``[31:24]`` of the first payload transmission word. Header bits
that no field uses are 0.

Packets of different ports interleave beat by beat on a channel, and
``tdest`` tells them apart. A port's outbound packets leave in the order in
which its frames end, except the ABORT of a 0xFFFF search, which leaves when
its search ends. A port's next packet starts only after its previous packet's
last beat. Each channel follows the AXI4-Stream rules. A beat is held until it
is taken, and the outbound channel holds its beat while ``m_axisC_tready`` is
0.

Outbound header beat
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [3:0]
     - kind: 1 CMD, 2 DATA, 3 ABORT, 4 ERROR, 8 CFG_RSP, 9 RESTART
   * - [7:4]
     - status (ERROR): 1 SEQ, 2 OFFSET, 3 BURST, 4 STATE
   * - [15:8]
     - RX_ID
   * - [18:16]
     - port
   * - [43:32]
     - payload bytes
   * - [95:64]
     - offset (DATA)
   * - [111:96]
     - OX_ID (CMD, ABORT)
   * - [127:112]
     - queue (CMD)
   * - [132:128]
     - login (CMD)
   * - [133]
     - dir (CMD)

A field marked with kinds is 0 in the header beats of other kinds.

A CFG_RSP beat carries the read's address in ``[31:16]``, the read data in
``[95:64]`` and, for a tag-table entry, entry bits 38 to 32 in ``[102:96]``.
CFG_RSP and RESTART are single beats, and the fields not named for them are 0.
RESTART and CFG_RSP carry ``tdest`` 0, so each goes out in ``tdest`` 0's turn
between two packets of port ``4C``, ahead of that port's next header, RESTART
first.

Inbound header beat
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [3:0]
     - kind: 1 DATA, 2 XFER_RDY, 3 RSP, 4 BA_ACC, 15 CFG
   * - [15:8]
     - RX_ID, the port being ``4C + tdest``
   * - [16]
     - end_seq (DATA)
   * - [43:32]
     - payload bytes: DATA 1 to 2,048, RSP 1 to 512, others 0
   * - [95:64]
     - offset (DATA, XFER_RDY), bits 31 to 24 at 0
   * - [127:96]
     - burst (XFER_RDY), 1 or more, bits 31 to 20 at 0

Payload byte counts must be multiples of 4. A CFG packet is a single beat, and
its fields are given under Configuration.

Credits
-------

Every beat of a port's packet (header and payload) uses one credit of that
port. The NVMe side starts with 2 credits per port after each RESTART and sends
a beat for a port only while it holds a credit for it. A credit returns as one
pulse on ``s_axisC_credit[tdest]`` when the beat leaves the port's holding
register into the transmit ring, or when the beat is discarded. Credits due to
one port in the same cycle come out on successive cycles and are never merged.
CFG packets use no credit and are taken whatever their ``tdest``. No credit
returns between a core reset and the RESTART_ACK that ends the restart window.

``s_axisC_tready`` is driven by a flop. It is 0 during a core reset and the
sweep after it. After a beat with ``tuser`` 1 is taken, it is 0 until that beat
leaves the input register. A header leaves in the cycle in which its tag lookup
returns (at most 5 cycles), and ``s_axisC_tready`` is 1 in that cycle. A CFG
beat, or a header in the restart window, leaves once it is handled, and
``s_axisC_tready`` is 1 in the cycle after. A CFG beat waits while the
configuration decoder is busy with an earlier CFG packet. Payload beats never
hold ``s_axisC_tready`` at 0. A port that is stalled or in reset never holds
its channel, because its beats wait in its own holding entries or are
discarded.

Inbound packet outcomes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - case
     - outcome
     - counter (top)
   * - tag entry valid, packet well formed
     - payload into the port's transmit ring, descriptor after the last beat
     - none
   * - tag entry invalid
     - every beat of the packet dropped, credits returned
     - INVALID_TAG
   * - unknown kind, byte count out of range or not a multiple of 4, offset or
       burst out of range
     - every beat of the packet dropped, credits returned
     - MALFORMED
   * - beat count disagrees with the byte count, or a header arrives before
       the previous packet's ``tlast``
     - words in the ring sent to the port with discard set (no descriptor if
       none), extra beats dropped, credits returned
     - MALFORMED
   * - payload beat with no packet open
     - beat dropped, credit returned
     - MALFORMED
   * - beat for a port whose two holding entries are full
     - beat dropped, no credit returned, the packet is then malformed
     - MALFORMED
   * - port in transmit reset (``tx_reset``)
     - beats dropped, credits returned, see Resets
     - none
   * - restart window, any kind but CFG
     - beats dropped, no credit returned
     - none

A malformed packet counts once in MALFORMED, whatever its number of beats, and
so does each payload beat with no packet open. As the table gives, nothing is
counted during a transmit reset of the port, or in the restart window for
kinds other than CFG.

After the tag lookup the inbound channel passes the OX_ID and login of the
entry to the port with the packet. A lookup takes at most 5 cycles, during
which the channel holds ``s_axisC_tready`` at 0.


Transmit frames
===============

The port builds every transmitted frame from a descriptor, its login table and
the context.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 22 24

   * - kind
     - R_CTL
     - TYPE
     - F_CTL
     - SOF, EOF
     - payload
   * - DATA, not the last frame with end_seq
     - 0x01
     - 0x28
     - 0x800008
     - SOFi3 first frame of the packet, else SOFn3, EOFn
     - packet bytes
   * - DATA, last frame with end_seq
     - 0x01
     - 0x28
     - 0x880008
     - as above, EOFt
     - packet bytes
   * - XFER_RDY
     - 0x05
     - 0x28
     - 0x890000
     - SOFi3, EOFt
     - offset, burst, 0 (three words)
   * - RSP
     - 0x07
     - 0x28
     - 0x990000
     - SOFi3, EOFt
     - packet bytes
   * - BA_ACC
     - 0x84
     - 0x00
     - 0x980000
     - SOFi3, EOFt
     - 0x00000000, ``{OX_ID, RX_ID}``, 0x0000FFFF
   * - BA_RJT
     - 0x85
     - 0x00
     - 0x980000
     - SOFi3, EOFt
     - 0x00090300 (one word)

In every frame D_ID is the login's N_Port_ID, S_ID is PORT_ID, CS_CTL and
DF_CTL are 0, SEQ_ID is the RX_ID, OX_ID comes from the descriptor and RX_ID is
``{8'h00, rx_id}``. A BA_RJT is built by the port from the ABTS, not from a
descriptor: its D_ID is the ABTS's S_ID (the login's N_Port_ID), its OX_ID and
RX_ID are the ABTS's own (RX_ID may be 0xFFFF), and its SEQ_ID is 0. It makes
no context request and is sent between frames, ahead of the next descriptor's
frame. The port sends a RSP or BA_ACC frame only after the write that makes
its tag entry invalid has been granted, and then releases the RX_ID. PARAMETER is the relative offset in DATA frames and 0
otherwise. SEQ_CNT comes from the context for DATA and is 0 for the other
kinds.

A DATA packet is split into frames of the login's maximum data field (code 0
for 512 bytes, 1 for 1,024 and 2 for 2,048). Every frame but the last is full,
and each frame makes its own context request, so the frames of one packet carry
consecutive SEQ_CNT and offsets. A frame starts only when all its ring words are
in the ring and the transmit credit is above 0. A descriptor with discard set
has its ring words read and dropped. A frame whose context request fails is not
sent, its ring words are read and dropped, and it counts once in CTX_ERR. Each
later frame of its packet makes its own request.


Buffer-to-buffer credit
=======================

The port grants the peer a BB credit of 8, one per receive slot. A frame owes
its R_RDY when the port frees its slot, and a frame with a descriptor keeps its
slot at least until the descriptor has left the port (Receiving frames,
Outcomes), so a held outbound channel throttles the peer without loss. Owed
R_RDYs are sent between frames, ahead of the next frame.

CONTROL.tx_credit holds the BB_Credit that the peer granted at login. A core or
transmit reset loads the transmit credit from it, and the value loaded is also
the credit's limit. The credit drops by one for each frame sent and grows by
one for each R_RDY received, and it never rises above the limit, so an R_RDY
that would take it higher is ignored. A frame starts only while the credit is
above 0. A write to CONTROL.tx_credit changes neither the credit nor its limit
until the next core or transmit reset.

With CONTROL.bb_sc_n = N above 0, BB_SCs follows every 2\ :sup:`N`-th frame
the port sends, with at most the IDLE beside an EOF in ``[31:0]`` between them,
and BB_SCr goes right behind every 2\ :sup:`N`-th R_RDY it sends. Both come
before any later frame or R_RDY. Frames and R_RDYs count as
sent when they enter the transmit FIFO. On a received BB_SCs, the frames lost
are (2\ :sup:`N` minus the frames received since the last BB_SCs) modulo
2\ :sup:`N`, and the port sends that many extra R_RDYs. On a received BB_SCr,
the R_RDYs lost are (2\ :sup:`N` minus the R_RDYs received since the last
BB_SCr) modulo 2\ :sup:`N`, and that many are added to the transmit credit, up
to its limit. Each BB_SCs or BB_SCr that recovers at least one credit counts
once in BBSC_RX or BBSC_TX. A frame cut by a receive reset is not counted as
received, so the next BB_SCs returns its credit. A write that changes bb_sc_n
restarts all four counts at 0. N = 0 disables the recovery.

Between two frames the port sends, in order from the word after the EOF, a
BB_SCs that is due, the owed R_RDYs each followed by a BB_SCr when one is due,
and IDLE up to the gap of six primitives.


Configuration
=============

A CFG packet is one header beat with ``tlast`` 1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [3:0]
     - 15
   * - [11:8]
     - op: 1 write, 2 read, 3 RESTART_ACK
   * - [31:16]
     - address ``{target[15:12], register[11:0]}``, target 0 to 7 a port,
       8 the top, 9 the tag table
   * - [95:64]
     - write data
   * - [102:96]
     - write data bits 38 to 32 (tag table)

The configuration decoder takes one CFG packet at a time, channel 0 first when
both present one. Every read is answered by exactly one CFG_RSP on the outbound
channel of the same number. A read of an address that holds no register, or of
targets 10 to 15, returns 0. A write to a read-only or missing register is
ignored. A CFG packet with another op, or with payload beats, is dropped and
counted in MALFORMED. A port register read returns on ``cfg_rvalid`` within 4
cycles of its ``cfg_valid``.

.. list-table:: Port registers (targets 0 to 7)
   :header-rows: 1
   :widths: 14 20 66

   * - address
     - name
     - bits
   * - 0x000
     - CONTROL
     - [0] enable (reset 0), [7:4] bb_sc_n (reset 0), [15:8] tx_credit,
       1 to 255 (reset 8)
   * - 0x001
     - PORT_ID
     - [23:0] the port's N_Port_ID (reset 0)
   * - 0x002
     - STATUS (read only)
     - [7:0] transmit credit, [11:8] slots in use, [16] RX_ID pool empty,
       [17] transmit side in reset
   * - 0x010 to 0x01C
     - counters (read only)
     - [7:0], wrapping, in this order: FRAMES_RX, FRAMES_TX, FRAME_ERR,
       CRC_ERR, OTHER, NOT_LOGGED_IN, UNKNOWN_RXID, CTX_ERR, POOL_EMPTY,
       ABORTS, ABORT_NOMATCH, BBSC_RX, BBSC_TX
   * - 0x100 to 0x11F
     - LOGIN[0] to LOGIN[31]
     - [23:0] N_Port_ID, [24] valid, [26:25] maximum data field code
       (reset 0)

FRAMES_TX counts every frame sent through its EOF. Counters are not cleared by
a read. A tx_credit of 0 is not allowed, and with it the port sends no frame.

.. list-table:: Top registers (target 8)
   :header-rows: 1
   :widths: 14 20 66

   * - address
     - name
     - bits
   * - 0x000
     - STATUS (read only)
     - [0] sweep busy, [1] channel 0 waits for RESTART_ACK, [2] channel 1 waits
       for RESTART_ACK
   * - 0x001
     - INVALID_TAG (read only)
     - [15:0] packets dropped for an invalid tag, wrapping
   * - 0x002
     - MALFORMED (read only)
     - [15:0] malformed inbound packets and beats, wrapping

Target 9 reads and writes the 39-bit tag-table entry at address
``register[10:0]``, which is the tag.


Restart after a core reset
==========================

After every core reset the tag table is swept, one entry a cycle for 2,048
cycles, while ``s_axisC_tready`` stays 0 on both channels. Each outbound
channel then sends one RESTART beat. Until it receives a CFG packet with op
RESTART_ACK, an inbound channel discards every packet except CFG packets and
returns no credit, and the outbound channel takes no descriptor from its four
ports, which hold their commands. Configuration writes and reads are served in
this window. The logins themselves are handled outside the bridge: after a
core reset the NVMe side writes a port's logins and sets CONTROL.enable only
once each initiator has logged in again, which ends its old exchanges, so that
no frame of an old exchange reaches a reused RX_ID.

On RESTART the NVMe side drops its tags for the channel's four ports and any
partial packet in either direction, sets its credits to 2 per port and then
sends RESTART_ACK. A RESTART_ACK outside the window is ignored.


Resets
======

Each reset is asserted asynchronously at its pin and released through a
three-stage synchronizer, so its domain leaves reset on the third or fourth
edge of its own clock after the pin rises. The top and the partitions may
leave a core reset one ``core_clk`` edge apart. Where a reset clears logic in
another clock domain, that domain sees it through two more flops on its own
clock and leaves the clear two of its own edges later. No interface accepts a
transfer while the logic behind it is in reset or clear.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears everything on ``core_clk`` in the ports and the top: registers,
       logins, counters, exchanges, RX_ID pools, descriptor queues, slots,
       rings, holding entries and credits. Both FIFOs of every port are
       emptied on both sides. Words on ``mac_rx`` are ignored until the
       receive FIFO's clear ends. A frame in flight on receive is lost
       without an R_RDY, and a frame in flight on transmit is cut without an
       EOF. ``m_axisC_tvalid``, ``s_axisC_tready`` and ``s_axisC_credit`` are 0
       during the reset, and ``mac_tx_valid`` is 0 from the fourth or fifth
       ``fc_tx_clk`` edge after ``core_rst_n`` falls, since the transmit
       domain sees the core reset through two flops and a register. The sweep and the restart
       window follow. The transmit credit restarts at 8, and primitives are
       sent again as soon as the transmit FIFO's clear ends. Frames received
       before configuration are dropped (port disabled) and answered with
       R_RDY.
   * - ``fc_rx_rst_n_N``
     - Empties port N's receive FIFO on both sides. Words on ``macN_rx`` are
       ignored during the reset. The frame being received is dropped, its
       slot freed, and no R_RDY is sent for it. It is not counted in any
       counter. A frame whose EOF the core side had taken before the reset
       reached it keeps its CRC verdict and goes on as if no reset had come.
       A frame whose EOF is on ``macN_rx`` just before the reset may take
       either outcome, but never part of both. Primitives still in the FIFO
       are lost. Registers, counters, exchanges and the credit counts are
       kept. Other ports and the transmit side are not affected.
   * - ``fc_tx_rst_n_N``
     - Empties port N's transmit FIFO on both sides and holds
       ``macN_tx_valid`` at 0 from the first or second ``fc_tx_clk`` edge
       after ``fc_tx_rst_n_N`` falls. A frame being sent is cut without an
       EOF, and frames and primitives already in the FIFO are lost.
       ``tx_reset`` is 1 while the core side is cleared. Meanwhile the port reads and drops its
       descriptors and their ring words (counted as in the table below), and
       the top discards every beat for the port and returns its credit. A
       packet cut by the reset goes to the port with discard set, and every
       beat of a packet whose header arrived during the reset is discarded.
       The transmit credit restarts at CONTROL.tx_credit. Owed R_RDYs are kept
       and sent once the reset ends. Exchanges keep their context. A frame cut
       or lost in the FIFO was already counted in its exchange's context, and
       packets dropped during the reset never reach the link, so the NVMe side
       should end the exchanges concerned. Receive goes on.

A transmit reset counts once in OTHER each descriptor that waits in the port
or is taken during the clear, and each descriptor whose frames it stops. A
descriptor that the port is already dropping for another reason when the
clear starts keeps that reason and is not counted again, so no dropped frame
is counted twice. The table gives the state of a descriptor when the clear
starts.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - descriptor
     - outcome
     - counter
   * - waiting in the port, or taken by the port during the clear
     - ring words read and dropped, also when the port reaches it after the
       clear has ended
     - OTHER
   * - its frame being sent
     - frame cut, the rest of the packet dropped
     - OTHER
   * - its frame's context check passing during the clear
     - frame dropped with its context already updated, the rest of the
       packet dropped
     - OTHER
   * - between two frames of its packet, the next one due during the clear
     - the rest of the packet dropped
     - OTHER
   * - its frame's context check failing, before the clear or during it
     - ring words read and dropped, and the rest of the packet dropped if its
       next frame is due during the clear
     - CTX_ERR for the frame alone, and OTHER only if the rest of the packet
       is dropped
   * - discard set, taken before the clear
     - ring words read and dropped
     - none at the port

For this count a frame is sent once its EOF is in the transmit FIFO, so a
descriptor whose frames have all reached the FIFO is not counted when the reset
loses them there. The discard descriptor of a packet that the reset cut counts
if the port takes it during the clear, and not if it arrives after.

A word on ``mac_rx``, a beat on ``s_axisC`` or a frame on ``mac_tx`` in the
first cycle after a clear ends is handled as in normal operation. After a
reset long enough for the other side to acknowledge its clear (about 20 ns),
the receive FIFO takes the ``mac_rx`` word sampled on the fourth or fifth
``fc_rx_clk`` edge after ``fc_rx_rst_n`` rises, and after ``core_rst_n`` the
word sampled on the third or fourth ``fc_rx_clk`` edge after the core domain
leaves reset. A shorter pulse, or resets that overlap, end the clear later,
once the two sides have exchanged their request and acknowledge.

The receive FIFO deletes fill words where it must. When the MAC delivers words
faster than the core side reads them, a word whose two halves are both IDLE is
not stored while two or fewer entries are free. Any other word that finds the
FIFO full is lost and counted in OTHER. At line rate, and with ``fc_rx_clk``
at or below the core clock's frequency, no word is ever lost.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - resource
     - outcome
   * - context entry, receive and transmit requests
     - Requests are served in the order the loop accepts them, and each sees
       the results of all earlier ones, so the outcome is that of this order.
       When both requesters wait, the one not served last goes first. For
       example, when a data frame and a RSP of one exchange meet, either the
       data passes and the RSP then closes the exchange, or the RSP closes it
       first and the data fails with STATE.
   * - context SRAM, write-back and read
     - The write-back is taken first and the read one cycle later.
   * - receive slots
     - A slot belongs to one frame from its SOF until it is read out, dropped
       or, for an ABORT or ERROR descriptor, taken by the top. The top reads
       a slot only after its descriptor, which the port queues only after the
       frame's last word was written.
   * - transmit ring
     - The top writes only free ring words, and the port reads only words
       that ``txb_wdone`` announced. A full ring leaves beats in the port's
       holding entries, and the NVMe side then runs out of credit for that
       port alone.
   * - bank
     - Each bank gives each of its four users a fixed slot in every four
       cycles, so no two accesses meet.
   * - tag entry, all users
     - Each access sees every access granted before it. A lookup granted after
       an invalidation drops its packet (INVALID_TAG). A command's descriptor
       leaves the port only after its tag write is granted, and an RX_ID is
       released only after its invalidation is granted. A port's own requests
       go out as invalidation, command write, abort read, search read. A
       search may or may not find an exchange that opens or closes while it
       runs.
   * - RX_ID pool
     - An allocation does not see a release of the same cycle.
   * - port registers, configuration and traffic
     - A frame uses the old or the new value (the order is free). A write
       applies to every frame whose header is checked after its
       ``cfg_valid``. A counter read returns the value before or after an
       increment of the same cycle.
   * - tag table, configuration and traffic
     - Configuration waits its turn in the round robin, and a lookup sees the
       old or the new entry according to the grant order.
   * - configuration decoder
     - One CFG packet at a time, channel 0 first. Its read response goes out
       as under Outbound header beat and can wait through one packet of port
       ``4C`` (about 70 cycles with 512-byte packets).
   * - outbound channel
     - The ports in rotation, with RESTART and CFG_RSP in ``tdest`` 0's turn
       as under Outbound header beat. A port with a descriptor waiting and a
       packet still going out waits for the packet.
   * - primitives and frames
     - Owed R_RDYs, BB_SCs and BB_SCr go out between frames, never inside
       one, and ahead of the next frame.
   * - resets against traffic
     - As in Resets. A reset never leaves a partial frame or packet that a
       later transfer could continue.


The NVMe side
=============

The bridge relies on the NVMe side for these rules:

- It sends a beat for a port only while it holds a credit for that port, and it
  starts again from 2 credits per port after each RESTART.
- It names only tags that a CMD or ABORT header gave it, and it forgets a tag
  once it has sent the RSP or BA_ACC that closes it.
- It sends a RSP for a write exchange only after every DATA descriptor of the
  open burst has arrived. A RSP inside a burst closes the exchange, and data
  frames still in flight then find an unknown RX_ID, or fail the context check
  of a later exchange on the same RX_ID.
- It answers every ABORT descriptor with one BA_ACC.
- After RESTART it drops its tags and partial packets for the channel's ports
  and then sends RESTART_ACK.
- To keep a port at line rate on two credits, it sends the port's next beat
  within 8 core cycles of the credit pulse. The bridge's own share of the
  credit loop is at most 6 cycles for a beat that finds the port's other
  holding entry empty, and a beat behind another leaves one transmit write
  slot (four cycles) after it. Line rate needs a beat every 7.4 cycles, so two
  credits cover a loop of 14.9 cycles.

The bridge also relies on the MAC to re-initialize the link (a link reset)
after ``core_rst_n`` or ``fc_tx_rst_n_N``. Both clear credit state that the
peer still holds: frames in the receive slots are lost without R_RDY, and the
transmit credit restarts at CONTROL.tx_credit while the peer's buffers may
still be full. Link initialization restores the credit on both sides.
