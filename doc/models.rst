===========================
Scupper-FCB protocol models
===========================

The exchange protocol, BB credit recovery and the context loop are checked
with two Murphi models in ``model/``, run by rumur (Debian package ``rumur``).
``make model`` calls ``model/run.sh``, which installs rumur when it is missing,
builds each model into ``build/model/`` with ``cc -O2 -mcx16``, runs it on
four threads and fails when a model reports an error or runs past 600 s. The
script also removes each design rule below in turn and fails unless every
such run gives a counterexample, so that none of the checks passes vacuously,
and it runs the context loop with a tighter bound and without its read
spacing (see Results). The models run outside CI.

Both models are kept at the smallest size at which requests collide: two
exchanges, two RX_IDs and two requesters. Idle fields (empty queue entries,
fields a message kind does not use, closed contexts) are undefined, so that
they do not multiply the states.

Exchange model
--------------

``model/exchange.m`` holds one initiator, one port and the NVMe side as
separate state machines joined by queues. Each direction of the FC link is two
queues, one carrying frames and BB_SCs in order and one carrying R_RDY and
BB_SCr in order. The port holds the RX_ID pool (lowest free first), the tag
table, the context entries, the queue of ABTS searches, the queue of BA_RJT
answers, the transmit frame register, BB credit with BB_SC_N recovery at both
ends, the receive descriptor queue and the inbound stream with its two
credits. The NVMe side keeps one record per tag. A frame with a CMD, DATA or
ERROR descriptor, and an ABTS that named its RX_ID and queued an ABORT, keeps
its receive slot until the NVMe side takes the descriptor, and its R_RDY is
sent then. Every other frame is answered when the port receives it.

The initiator opens read and write commands, sends write data for each
transfer ready it receives, and may send ABTS at any time while a command is
open, because a host abort and a timeout look alike. The ABTS carries RX_ID
0xFFFF until a frame of the exchange has reached the initiator. It is repeated
only when no answer is still under way in the bridge, which stands for an ABTS
timeout longer than the bridge's answer time. After an abort the OX_ID is
reused only when nothing of the exchange is left on the link or in the port's
receive path (R_A_TOV). After a response it may be reused at once.

The NVMe side requests write data with XFER_RDY bursts of one or two units,
sends read data as one-unit packets, answers ABORT with BA_ACC, and may fail a
command with RSP before its first data. Any frame or primitive on the link can
be lost, once per run.

A frame, descriptor or packet that arrives in a state that does not expect it
is an error. The model also checks the properties below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - An RX_ID is allocated only when its context is closed and the NVMe side
       has freed its tag. A data frame, an abort or a packet changes a context
       only when it belongs to the exchange that owns the RX_ID. Every open
       context has a valid tag entry naming its owner, and no two valid tag
       entries name one OX_ID.
   * - Data
     - The NVMe side receives write data only inside a burst it requested, in
       offset order. The initiator receives read data in SEQ_CNT and offset
       order unless a frame to it was lost.
   * - Order
     - Transfer ready, data and response reach the initiator in protocol
       order, and CMD, DATA and ABORT descriptors reach the NVMe side in
       protocol order. Packets reach a context only in a state that accepts
       them, or after an abort.
   * - Credit
     - In each direction the sender's credit, the frames on the link, the
       receive slots in use, the R_RDYs on the link and the losses not yet
       recovered add up to the login credit. Each BB_SCs and BB_SCr recovers
       the frames or R_RDYs lost in its period. The stream credits never
       exceed two.
   * - Deadlock
     - A run issues two commands and must then reach a state with every
       exchange closed, every queue empty and the port running. Every rule
       moves a command, a message or a search forward, or uses up a loss or
       an ABTS repeat, so runs are finite, and a state in which no rule can
       fire is reported as a deadlock.

The restart run of the same model adds one core reset at any point, with the
sweep, RESTART, the discarding of inbound packets until RESTART_ACK, the NVMe
side dropping its tags and resetting its credits, and the return to traffic.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - exchanges (OX_IDs of one login)
     - 2
     - 256 per port
   * - RX_IDs
     - 2
     - 256
   * - data per command
     - 2 units
     - any
   * - BB credit, each direction
     - 2
     - 8 received, CONTROL.tx_credit sent
   * - 2^BB_SC_N
     - 2
     - CONTROL.bb_sc_n
   * - stream credits
     - 2
     - 2
   * - waiting ABTS searches
     - 2
     - 2
   * - commands per run
     - 2
     - unbounded
   * - losses per run
     - 1 (none in the restart run)
     - any
   * - core resets per run
     - 0 (1 in the restart run)
     - any

Context loop model
------------------

``model/ctx_loop.m`` fires one rule per ``core_clk`` edge, in which every
register loads from the values of the cycle before. The receive and transmit
requesters each present at most one request in 8 cycles and hold it until it
is taken. Each cycle the request register (E0) takes the write of a result
entering the write-back register, or else a read from the requester whose
turn it is, and no read in the cycle right after a read. The SRAM read (E1),
the pin register (E2), the check into the write-back register (E3) and the
SRAM write (E4) follow. The check uses the write-back register in place of
the SRAM data when their RX_IDs are equal, and in no other case. The table has
two entries, and the requests are the seven kinds of the specification in any
order, legal or not, with any SEQ_CNT and burst.

At each SRAM write the written entry and status must equal those of the
request applied alone to the entry that the SRAM holds before the write.
Writes happen in commit order, so this is the result of running the requests
one at a time in that order. Every request must commit at E3 within 6 cycles
of the first edge at which the arbiter could take it. The edge rule can always
fire, so the bound also shows that no request waits for ever.

Results
-------

The figures are from ``model/run.sh`` on the shared 15-core machine with three
threads, since other work was running on it. The whole script, with its
counterexample runs and the C compilations, took about ten minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - exchange
     - 16,962,985
     - 283
     - no error
   * - exchange, restart
     - 6,418,378
     - 112
     - no error
   * - ctx_loop
     - 4,110,695
     - 55
     - no error
   * - ctx_loop without the read spacing
     - 4,034,739
     - 51
     - no error

The worst commit of the context loop is 5 cycles after the first edge at which
the arbiter could take the request. It is reached when receive and transmit
present in the same cycle. With a bound of 4 the model gives that
counterexample, and with a bound of 5 it passes. Without the read spacing the
data check still passes and the worst case drops to 4 cycles, because two
requesters at one request in 8 cycles never bring three reads in consecutive
cycles.

Decisions
---------

The models depend on each rule below, and the specification must state it.
The first seven are switches in the exchange model, and each one turned off
gives the counterexample listed in the next section.

1. The port answers an ABTS that finds no open exchange with BA_RJT, built
   from the ABTS header, so that the initiator is not left waiting. This
   covers an unknown or released RX_ID, an OX_ID or login that differs from
   the tag entry, a 0xFFFF search that finds nothing, and a closed context. An
   ABTS that finds its exchange already ABORTED is dropped, because the BA_ACC
   of the first abort answers it. A third 0xFFFF ABTS while two searches wait
   is also dropped without an answer, since its exchange may still be open,
   and the initiator repeats it after its timeout.
2. After an RSP or BA_ACC commits, the tag entry is written invalid first. The
   RX_ID returns to the free list, and the RSP or BA_ACC frame is sent, only
   after that write has been granted.
3. A 0xFFFF search keeps the RX_ID it found until the abort's context request.
   If that RX_ID is released in between, the result is dropped and the ABTS is
   answered as not found.
4. The NVMe side sends RSP only while no burst is open, that is before its
   first XFER_RDY or after every requested byte has arrived. It sends the next
   XFER_RDY only after the previous burst has arrived, and it answers every
   ABORT descriptor with BA_ACC, also for an exchange that it has already
   answered with RSP.
5. A core reset is followed by a link reset (LR answered by LRR), which
   returns both ends to the login credit and drops the frames on the link.
6. Inbound packets discarded between a core reset and RESTART_ACK return no
   credit, and the NVMe side sets its credits to two on RESTART.
7. After a core reset the port drops every frame until the initiators have
   logged in again, which ends their open exchanges, and only then is
   CONTROL.enable set.
8. The context loop's bound is counted from the first edge at which the
   arbiter could take a request to the load of the write-back register (E3).
   The worst case is 5 cycles, because the wait for the other requester and
   the read spacing overlap and no write-back falls in the same window. Each
   requester presents at most one request in 8 cycles, which the bound
   depends on.
9. BB_SCs is sent after the frame that completes a period of 2^BB_SC_N
   frames, before any later frame or R_RDY, and BB_SCr directly after the
   R_RDY that completes its period. The recovery is then exact for one loss
   per period.
10. Every context request writes its entry back, unchanged when its check
    fails, so that the write-back register holds the newest value of its
    RX_ID.
11. The NVMe side must answer an ABORT within the initiator's ABTS timeout.
    A slower answer makes the initiator repeat the ABTS while the first one is
    still being served.

Counterexamples
---------------

Each counterexample below was found while the models were written, and
``model/run.sh`` finds it again with its rule removed. The search runs on
several threads, so the trace in ``build/model/`` can differ in detail from
one run to the next. Each counterexample is to become a test in the bench run
named.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Rule removed
     - Trace
     - Bench run
   * - bypass
     - RX INIT for RX_ID 0, then TX DATA for RX_ID 0 one cycle later, taken
       two cycles after the INIT. The TX request reads the SRAM before the
       INIT is written and fails with a state error, where the sequential
       result is DATA_IN.
     - ``+test=collide``
   * - bound one cycle lower
     - Receive and transmit requests presented in the same cycle. The second
       is taken two edges later, after the read spacing, and commits 5 cycles
       after the first edge at which the arbiter could take it.
     - ``+test=collide``
   * - BA_RJT for no match (1)
     - A command is lost on the link, and its 0xFFFF ABTS finds nothing and is
       dropped. The ABTS of the other exchange crosses that exchange's RSP,
       finds the context closed and is dropped too. Neither exchange gets an
       answer, and repeating the ABTS does not help.
     - ``+test=aborts``
   * - invalidate first (2)
     - RSP for RX_ID 0 releases it, the next command takes RX_ID 0 and writes
       its tag entry, and the late invalidate from the RSP then clears that
       entry while the new exchange is open.
     - ``+test=collide``
   * - search result dropped on release (3)
     - A 0xFFFF ABTS of exchange A finds RX_ID 0. The RSP of A closes RX_ID 0,
       the command of exchange B takes it, and the abort request then aborts B.
     - ``+test=aborts``
   * - RSP only outside a burst (4)
     - RSP sent while a write burst is open. The data descriptor of the burst
       reaches a closed tag. With that check relaxed to a discard, the data
       frame still on the link passes the context check of the next exchange
       on RX_ID 0, whose first burst has the same SEQ_CNT and offset, and is
       taken as its data.
     - ``+test=errors``
   * - link reset after core reset (5)
     - Core reset while a command frame holds a receive slot. Its R_RDY is
       never sent, so the initiator loses one credit. With that check relaxed,
       the BB_SC counters, reset at one end only, miscount the next period.
     - ``+test=resets``, ``+test=credits``
   * - no credit in the window (6)
     - A read data packet sent before the NVMe side sees RESTART is discarded
       after it, and its credit return takes the NVMe side to three credits.
     - ``+test=restart``
   * - login before enable (7)
     - Core reset while a write burst is open. The initiator still sends its
       data frame for RX_ID 0, a command after the restart takes RX_ID 0 with
       a burst at offset 0, and the old frame passes the new exchange's check.
     - ``+test=restart``

What the models leave out
-------------------------

The exchange model has one login and leaves out CRC errors (at the exchange
level a lost frame, with its R_RDY returned), the D_ID, login and enable
checks outside the restart, frames longer than one unit of data, the ERROR
descriptor's use on the NVMe side (it is ignored), configuration packets other
than RESTART_ACK, the receive and transmit resets alone, the counters, and the
time each unit takes. The third waiting 0xFFFF search is not reached with two
exchanges.

The context loop model folds the relative offset into SEQ_CNT, because every
frame carries one unit, and bursts are at most two frames. The hazards depend
on which entry the check sees, not on its arithmetic. It starts from closed
entries and an empty pipeline and leaves out a reset in mid-traffic.

The first exchange model ran past five minutes. It had unbounded commands and
checked deadlock with rumur's liveness property, whose final pass runs on one
thread and proved about 2,000 of 4.4 million states a second on a reduced
model, so bounded runs took its place. A version with three commands per run
stopped after four minutes and 29.7 million states on an error in the model's
own ABTS timeout and was not repeated. With two commands, links of four entries and error responses at any point between
bursts it took 265 s for 28.8 million states. The links were then cut to three
entries (two frames and a BB_SCs) and error responses to the time before the
first data, to leave a margin on a loaded machine. The restart run has no
loss. Every collision listed above is still reachable.
