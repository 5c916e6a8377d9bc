Flat timing
===========

``scripts/flat_timing.sh`` (``make flat_timing``) times ``scupper_fcb`` with its eight
``fcb_port`` copies as one design in OpenSTA (``sta``). It reads the top's final netlist,
whose partitions are instances of the module ``fcb_port``, and the partition's final
netlist, and links ``scupper_fcb`` hierarchically. The top's SPEF is read once and the
partition's SPEF once for each copy with ``read_spef -path u_portN``. Both files come from
the flow's final stage (``extract_parasitics`` with the kit's ``rcx_patterns.rules``). The
Liberty is the kit's NLDM of the corner in the L, R and SL flavours, read in place, with
the SRAMs' one typical view at both corners. The top's constraints are then read with
``::clock_tree_built`` at 1, so that the port budgets follow the built tree, and every
clock is propagated.

Each mode and corner runs in a session of its own (functional and shift mode, slow and
fast corner), because several corners in one session mix the latencies. Setup and hold,
with recovery and removal, are checked in every session. The two corners of a mode run
side by side with half of ``NUM_THREADS`` each.

In functional mode the script adds, for each copy, the partition's own bounds on its
crossings between ``core_clk`` and that copy's ``fc_rx_clk_N`` and ``fc_tx_clk_N``: a
maximum delay of 1,250 ps with the clock latency ignored, and no hold check. The top's
constraints leave these paths out, since at the top the partition is a timing view.

Pass and failure
----------------

The script exits with status 0 only when all four sessions ran and no slack is negative.
Each of the following fails it.

.. list-table::
   :header-rows: 1

   * - condition
     - reported as
   * - a negative setup, hold, recovery or removal slack
     - ``flat timing: FAIL, negative slack``
   * - a netlist or SPEF that is missing or empty
     - ``flat timing: FAIL, FILE is missing``
   * - a warning or error while the Liberty, netlists, SPEF or constraints are read, other
       than the three kinds below
     - ``cannot run:`` with the message
   * - not exactly eight copies of ``fcb_port``, a copy left unlinked, or copies that differ
     - ``cannot run: netlist``
   * - a driver with loads but without parasitics, or with some loads unannotated
     - ``cannot run: parasitics``
   * - no setup or no hold path at all
     - ``cannot run: no setup path was found``
   * - a session that ends without its result line
     - ``cannot run``
   * - ``FLOW_TO=place``, or only part of the modes and corners
     - ``flat timing: FAIL``

Three messages are expected and passed over. Warning 1212 comes from the kit's Liberty.
Warning 1010 (no common period) names ``core_clk`` with an FC clock, whose only paths are
the crossings bounded above. Warning 1551 is raised by the top's bound on the wire to
each partition's reset pins (``u_portN/core_rst_n`` and the FC resets). Once the
partition is read flat these hierarchical pins are no endpoints, and the bound from the
reset ports covers the whole path to the synchronizers.

A driver that has no load is listed in ``annotation.txt`` but not counted, because it has
no wire to extract and starts no path. With the routed partition these are the 64 unused
``s_axis0_tkeep`` and ``s_axis1_tkeep`` inputs and 25 dummy loads (``clkloadN``) of the
clock tree in each copy.

Reports
-------

Each session writes ``build/flat/MODE_CORNER/``, and ``build/flat/summary.txt`` collects
their tables. For each check there is a row per clock (WNS, TNS, failing endpoints, and
the start, end and scopes of the worst path) and a row per copy (``u_portN pins``). A
path's scopes are the levels that it passes in order, for example ``u_port3>top``. The
copy's row gives the worst slack of any path across that copy's pins. It is taken from
the slacks of the leaf pins just across each pin (the loads inside for an input, the loads
and ports outside for an output), because a path search through the pins of one copy took
over a minute. Its failing count is the number of such leaf pins with negative slack.
Clock pins are left out, since their slack is that of every path that the clock launches
in the copy. ``setup_paths.txt`` and ``hold_paths.txt`` hold the two worst paths of each
clock, ``setup_boundary.txt`` and ``hold_boundary.txt`` those through any partition pin,
and ``worst.tsv`` the twenty worst paths of the design.

Inputs can be named by ``TOP_NETLIST``, ``TOP_SPEF``, ``PARTITION_NETLIST``,
``PARTITION_SPEF`` and ``CONSTRAINTS`` (a folder), and ``MODES`` and ``CORNERS`` run a
part. ``FLOW_TO=place`` writes the netlists of both placed databases and times them
without parasitics and with ideal clocks.

Flat, the budget of each port counts from the mean clock arrival at every register of
the design, the partitions' included. ``core_clk`` was referred to a register inside a
partition (``u_port7/u_rx_crc.crc[11]``) and each FC clock to one of its own copy, while
the top alone refers its FC ports to the ideal edge, since it has no register of those
clocks. In ``sta`` no database is open, so the SRAMs' clock pins count as registers in
that mean, where sign-off's ``openroad`` session leaves them out. Seventeen pins among
more than 40,000 move the ``core_clk`` mean by well under 1 ps.

Runs
----

No final netlist of the top exists yet, so the sign-off run has not been made and
``flat_timing`` stays in ``signoff/pending``. The runs below were made on netlists that
``write_verilog`` wrote from the databases named, with parasitics estimated from
placement (``estimate_parasitics -placement -spef_file``) where no SPEF existed. The top's
database (``3_place_dp.odb``) has no clock tree, so every figure of ``core_clk`` and
``scan_clk`` on it is meaningless. Each run failed as it should.

.. list-table::
   :header-rows: 1

   * - inputs
     - outcome
   * - both placed databases, constraints as in the working tree
     - cannot run: ``Warning 366: scupper_fcb.func.sdc line 88, port 'scan_in[208]' not
       found``. The constraints name 216 chains, the placed top has 208.
   * - both placed databases, constraints of the last commit, functional mode, slow
       corner, no parasitics, ideal clocks
     - ran in 86 s: ``core_clk`` setup +251.2 ps and hold +5.2 ps, FC clocks setup
       +949.0 ps or more and hold +23.5 ps or more; failed by rule
   * - partition netlist and its SPEF written 2 minutes apart while the flow placed the
       partition again
     - cannot run: ``Warning 1647: fcb_port_estimate.spef line 1247, pin _30143_:A not
       found``. The SPEF has ``_30143_`` as ``AND3x1``, the netlist as ``OA21x2``.
   * - the new partition (21 chains) with the placed top (20)
     - cannot run: ``Warning 200: instance u_port0 port scan_in size 21 does not match net
       size 20``
   * - partition at global route (20 chains, with its tree), placed top, estimated SPEF,
       shift mode, slow corner
     - cannot run: 272 unannotated drivers, all without a load, which led to the rule
       above. Then ``sta`` stopped on an assertion and still exited with 0.
   * - the same, with the top's SPEF short of the ``D_NET`` of ``u_ctx3.rdata[0]``
     - cannot run: ``1 partially annotated`` driver ``u_ctx3.u_macro/rd_out[0]``, whose
       load ``u_port3/hold4823/A`` had only the partition's part
   * - the same with the complete SPEF, functional mode
     - ran in 51 and 57 min. The FC clocks of every copy met: setup +818.7 ps and hold
       +29.8 ps at the slow corner, setup +1,004.4 ps and hold +7.1 ps (the scan path from
       ``mac_tx_ctl[0]`` to ``mac_tx_data[44]`` in ports 4 and 5) at the fast corner.
   * - routed partition (``6_final.v`` and ``.spef``), placed top with its scan ports
       widened to 21 for the run, shift mode, both corners
     - ran in 5.5 min each, every annotation complete (264 drivers without load)

The assertion came from path objects that the script kept while it searched again:
OpenSTA frees them at the next search. Each path is now read out at once, and a session
counts only when its log ends with its result line. A run whose script was edited while
it ran stopped with ``Error 341: flat_timing.tcl line 1, incomplete command at end of
file``, because ``sta`` reads its script as it goes. Each session now runs its own copy.

A SPEF read after a timing update is not joined to the top's part of a net that crosses
a partition pin. In a two-level test the net kept the top's 50 fF alone, where 80 fF
was right, and ``report_parasitic_annotation`` counted it as annotated. The script
therefore reads every SPEF before the constraints, whose port budgets time the design.

Reading the functional constraints takes 26 to 27 minutes flat with the tree built,
against 2 minutes in shift mode. ``at_mean_arrival`` measures every register clock pin
(about 49,300) on each call, about 13 s, and the functional constraints call it about 117
times, 100 of them in the loop over the scan ports. A whole run of both modes takes about
an hour, and each session holds 5 to 6.5 GB.

Routed netlists of both levels
------------------------------

``make flat_timing NUM_THREADS=4`` on the final netlists and SPEF of the partition of
``fcb_port_route.rst`` (third pass) and the top of ``scupper_fcb_route.rst`` (third pass)
took 21.9 minutes (functional sessions 13.3 and 13.8 minutes, shift 7.9 and 8.1) and
failed on negative slack::

    func slow: result: func slow, setup WNS -61.5 ps, hold WNS 4.8 ps, 797 s
    func fast: result: func fast, setup WNS 270.8 ps, hold WNS -18.8 ps, 825 s
    shift slow: result: shift slow, setup WNS 206.5 ps, hold WNS -10.9 ps, 475 s
    shift fast: result: shift fast, setup WNS 565.9 ps, hold WNS -4.0 ps, 486 s
    flat timing: FAIL, negative slack or a session that cannot run, see build/flat/summary.txt

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - WNS / TNS (ps)
     - failing
     - worst path
   * - func SS
     - setup core_clk
     - -61.5 / -479.6
     - 21
     - ``u_port7/cfg_rvalid`` to ``rsp_data[20]`` (partition to top)
   * - func FF
     - hold core_clk
     - -18.8 / -546.9
     - 122
     - ``txb_rdata[1355]`` to ``u_port5/u_tx_unpack.word[75]`` (top to partition)
   * - shift SS
     - hold scan_clk
     - -10.9 / -60.7
     - 16
     - ``rxb_free_slot[0]`` to ``u_port0/u_rx_pack.rxb_free_slot_q[0]`` (top to partition)
   * - shift FF
     - hold scan_clk
     - -4.0 / -10.5
     - 3
     - ``u_bank_ctrl0.txb_rvalid`` to ``u_port0/lane_valid`` (top to partition)

Every other group met, among them the FC clocks of all eight copies. The misses cross the
partition pins, where the top reads the partition's timing views: the partitions' own
registers arrive 809 to 886 ps after the corner, against a top tree balanced to 268.2 ps
behind each partition pin, and the top's registers that feed them spread from 668 to
987 ps (``make clock_checks``).

Rebuilt top on the signed-off partition
---------------------------------------

``make flat_timing NUM_THREADS=2`` on the final netlists and SPEF of the partition's
fourth pass (``fcb_port_route.rst``) and the top's second rebuild
(``scupper_fcb_route.rst``), both from commit ``51dd891``, ran beside the top's sign-off
run and failed on negative slack::

    func slow: result: func slow, setup WNS -88.4 ps, hold WNS 1.3 ps, 464 s
    func fast: result: func fast, setup WNS 267.6 ps, hold WNS -5.6 ps, 485 s
    shift slow: result: shift slow, setup WNS 331.2 ps, hold WNS -32.4 ps, 345 s
    shift fast: result: shift fast, setup WNS 657.3 ps, hold WNS -16.3 ps, 349 s

Setup fails on 40 endpoints, partition outputs (``cfg_rvalid``, ``tag_req``) into the
top's early registers; functional hold at FF on 16 top endpoints (``push_data[345]`` to
``cfg_wdata[25]``). In shift mode at SS, 337 endpoints miss hold, reads of the context
SRAMs into the partitions' ``u_ctx_engine.rdata_q`` registers (-32.4 ps, ``u_ctx3`` into
port 3), whose SRAMs are clocked ahead of the registers by the plan. The sign-off command,
which times the partitions by their views, reads -1.8 ps at most in shift mode at SS; the
difference was not traced.

Third rebuild of the top
------------------------

``make flat_timing NUM_THREADS=2`` on the final netlists and SPEF of the partition's fourth
pass and the top's third rebuild (``scupper_fcb_route.rst``), beside the top's sign-off
run, failed on negative slack::

    func slow: result: func slow, setup WNS -125.5 ps, hold WNS -2.1 ps, 501 s
    func fast: result: func fast, setup WNS 255.0 ps, hold WNS -2.4 ps, 509 s
    shift slow: result: shift slow, setup WNS 331.4 ps, hold WNS 6.9 ps, 345 s
    shift fast: result: shift fast, setup WNS 675.0 ps, hold WNS -18.9 ps, 354 s

Setup fails on 38 endpoints, the partitions' ``cfg_rvalid`` and ``tag_req`` into the top's
response registers (-125.5 ps from ``u_port6``). Shift-mode hold at SS now passes; at FF it
fails on 12 endpoints, ``u_bank_ctrl7.txb_rvalid`` into ``u_port7/lane_valid``.

The difference from the sign-off command in shift mode was traced this time. The command
times each partition by the Liberty views named in its ``[[macro]]``, one a corner, and
those are the functional views; in shift mode it therefore judges the partition's pins by
their functional arcs, and the -32.4 ps of the second rebuild (context SRAM reads into
``rdata_q``) was seen only here. Those checks are on the functional D pins of scan flops,
whose mux selects the scan input in shift mode. Flat timing stays the check of the
partitions' pins in shift mode.

Sixth rebuild of the top
------------------------

``make flat_timing NUM_THREADS=2`` on the final netlists and SPEF of the partition's sixth
pass and the top's sixth rebuild (``scupper_fcb_route.rst``), beside the top's sign-off
run, failed on negative slack::

    func slow: result: func slow, setup WNS -40.3 ps, hold WNS -21.3 ps, 474 s
    func fast: result: func fast, setup WNS 258.8 ps, hold WNS -18.9 ps, 496 s
    shift slow: result: shift slow, setup WNS 264.7 ps, hold WNS -24.9 ps, 268 s
    shift fast: result: shift fast, setup WNS 638.7 ps, hold WNS -36.1 ps, 272 s

Setup fails on 9 endpoints (TNS -214.4 ps), worst the enable of a copy of
``u_stream_out1.u_beat_gate`` from ``m_axis1_tready`` (-40.3 ps), the path that the
sign-off command also reads worst (-33.7 ps on 9). The summary's rows for the partitions'
pins show one failing path across ``u_port1/tag_req`` (-38.9 ps) and one across
``u_port6/cfg_rvalid`` (-17.4 ps), the crossings into the top's response registers that
failed by up to 125.5 ps on the third rebuild. Hold fails where the command also fails, on the SRAM
read paths at SS (-21.3 ps, ``u_bank1`` into ``u_bank_ctrl1.word_data``), and further on
the partitions' pins: at FF in both modes into the context SRAMs' write ports (116
endpoints in functional mode, ``u_port1/ctx_wdata[45]`` to ``u_ctx1.u_macro/wd_in[45]`` at
-18.9 ps; 238 in shift mode, ``u_port7/ctx_addr[3]`` to ``u_ctx7.u_macro/addr_in[3]`` at
-36.1 ps), and in shift mode at SS from ``u_port7/txb_rreq`` (-24.9 ps, 16). The context
SRAMs ``u_ctx1`` and ``u_ctx7`` are among the routed pins that came 45 and 30 ps later than
their offset (``runs/scupper_fcb_skew_schedule.txt``), which takes that from the hold of
each write path into them.

The sixth rebuild after its ECO round
-------------------------------------

``make flat_timing`` on the final netlists and SPEF of the partition's sixth pass and the
top's sixth rebuild after its ECO round (``scupper_fcb_route.rst``), after the top's sign-off
run, failed on negative hold slack::

    func slow: result: func slow, setup WNS 0.6 ps, hold WNS 2.3 ps, 427 s
    func fast: result: func fast, setup WNS 276.8 ps, hold WNS -5.1 ps, 442 s
    shift slow: result: shift slow, setup WNS 259.2 ps, hold WNS -25.9 ps, 272 s
    shift fast: result: shift fast, setup WNS 634.3 ps, hold WNS -37.2 ps, 276 s

Setup passes in both modes at both corners (worst +0.6 ps, ``u_port6/cfg_rvalid`` into
``rsp_data[5]``, where the sign-off command, timing the partitions by their views, reads
-5.9 ps into ``rsp_data[69]``). Functional hold passes at SS and fails at FF on 13
endpoints (-5.1 ps, the scan path that the command also reads worst, and -3.6 ps into
``u_ctx1``'s write data across ``u_port1``). Shift-mode hold fails on the partitions' pins
into the top: at SS -25.9 ps on 16 endpoints (``u_port7/txb_rreq`` into
``u_bank_ctrl7.read_requests[0]``, -24.9 ps before the round) and at FF -37.2 ps on 252
(``u_port7/ctx_addr[3]`` into ``u_ctx7.u_macro/addr_in[3]``, -36.1 ps on 238 before). The
round is functional only and these paths are shift-mode ones, which the sign-off command
judges by the partitions' functional views; the functional misses into the context SRAMs
fell from -18.9 ps on 116 endpoints to -3.6 ps on 8.

The sixth rebuild after its second ECO round
--------------------------------------------

``make flat_timing`` on the final netlists and SPEF of the partition's sixth pass and the
top's sixth rebuild after its second ECO round, its shift-mode round and its threshold
swaps (flow of commit ``88e0392``, ``scupper_fcb_route.rst``), beside a partial run of the
sign-off command, failed on negative hold slack in shift mode at FF alone::

    func slow: result: func slow, setup WNS 8.0 ps, hold WNS 3.7 ps, 367 s
    func fast: result: func fast, setup WNS 271.8 ps, hold WNS 0.9 ps, 379 s
    shift slow: result: shift slow, setup WNS 261.8 ps, hold WNS 3.3 ps, 215 s
    shift fast: result: shift fast, setup WNS 637.7 ps, hold WNS -8.3 ps, 220 s

Functional mode now passes at both corners (setup +8.0 ps, ``u_port6/cfg_rvalid`` into
``rsp_data[5]``; hold +0.9 ps at FF across ``u_port3/tag_wdata``). Shift mode passes at SS
(hold +3.3 ps, was -25.9 ps) and fails at FF on 58 endpoints (was 252), all the context
SRAMs' write data from the partitions' ``ctx_wdata`` pins, worst -8.3 ps on 30 of them into
``u_ctx7.u_macro/wd_in[50]``; ports 5 and 6 have 8 and 1. The shift-mode round repaired
hold at SS and FF in one session on the partitions' shift views and read +3.3 ps after its
repair; where flat timing reads the same pins 10 to 12 ps worse is not yet traced. Two
known differences are in the record: with both corners in one session, the SDC's
``at_mean_arrival`` takes one register for both corners (the reason the partition's shift
round times FF alone), and hold inside a partition reads a few picoseconds worse flat than
by its view.

A first run on the layout of the threshold-swap stage's first version stopped before
timing on 79 unannotated drivers with loads: the nets of the swapped cells, which that
stage had left without wires (``scupper_fcb_route.rst``).

The sixth rebuild after its third ECO round
-------------------------------------------

``make flat_timing NUM_THREADS=2`` on the final netlists and SPEF of the partition's sixth
pass and the top's third ECO round (flow of commit ``b62558a``, ``scupper_fcb_route.rst``),
beside the command's full run::

    func slow: result: func slow, setup WNS 0.1 ps, hold WNS 4.4 ps, 468 s
    func fast: result: func fast, setup WNS 279.6 ps, hold WNS -29.1 ps, 480 s
    shift slow: result: shift slow, setup WNS 259.4 ps, hold WNS -7.8 ps, 291 s
    shift fast: result: shift fast, setup WNS 632.1 ps, hold WNS -25.6 ps, 304 s

Hold fails in both modes: at FF by 29.1 ps on 62 endpoints in functional mode
(``u_bank_ctrl2.hold_data0[74]`` into ``txd_data[218]``) and by 25.6 ps on 76 in shift mode
(``u_port4/txb_rreq`` into ``u_bank_ctrl4.read_requests[0]``, the latest register at 809.4
ps), and at SS in shift mode by 7.8 ps on 2. The capture registers hang on leaves that the
round's new group buffers slowed from the nets above them (``scupper_fcb_route.rst``).
The context SRAMs' write data still miss at FF in shift mode (worst -8.8 ps at
``u_ctx7.u_macro/wd_in[26]``), although the shift session at FF alone read +5.0 ps after
its repair: the corners' shared session was not the cause of that difference, which is
still not traced. Setup passes with +0.1 ps at SS (``u_port1/tag_req`` into
``tag_entry[8]``).

The top's eleventh rebuild
--------------------------

``make flat_timing NUM_THREADS=2``, the step of ``make signoff RELEASE=1
NUM_THREADS=12`` at commit ``3a9d965`` (``scupper_fcb_route.rst``, eleventh rebuild), on
the final netlists and SPEF of the repaired partition and of the top, beside the top's
sign-off run (15 minutes)::

    func slow: result: func slow, setup WNS 29.0 ps, hold WNS 3.5 ps, 519 s
    func fast: result: func fast, setup WNS 262.0 ps, hold WNS -2.9 ps, 554 s
    shift slow: result: shift slow, setup WNS 312.2 ps, hold WNS -8.2 ps, 322 s
    shift fast: result: shift fast, setup WNS 684.8 ps, hold WNS -2.3 ps, 327 s

Setup passes in both modes (+29.0 ps at SS, ``lookup_addr[19]`` into
``u_cfg_decode.malformed_count[15]``). Hold fails on four endpoints, against 62, 76 and 2
on the sixth rebuild: at FF in functional mode by 2.9 ps on 2, the scan inputs
``push_data[286]/SI`` (from ``txb_rdata[1313]``) and ``u_bank_ctrl1.word_data[75]/SI``
that the threshold-swap stage had left (the project's functional SDC leaves scan_en free,
so scan inputs are timed on core_clk); in shift mode at SS by 8.2 ps on 1, from the input
port ``s_axis0_tvalid`` into ``s_axis0_tready``; and in shift mode at FF by 2.3 ps on 1,
from ``u_port6/ctx_addr[1]`` into ``u_ctx6.u_macro/addr_in[1]``. No endpoint inside a partition
fails; across the partitions' pins the one miss is ``u_port6``'s above, and the next least
margin +2.1 ps at FF in shift mode (``u_port4/ctx_wdata[0]``); the context SRAMs' write
data, which missed on the sixth rebuild, pass. None of the four has been mended yet.

The late ECO round
------------------

``make flat_timing NUM_THREADS=2``, the step of ``make signoff RELEASE=1 NUM_THREADS=12``
at commit ``18e33df`` (``scupper_fcb_route.rst``, the eleventh rebuild with its late ECO
round), on the same partition's netlist and SPEF and the top's new ones, beside the top's
sign-off run (15 minutes)::

    func slow: result: func slow, setup WNS 29.8 ps, hold WNS 5.4 ps, 589 s
    func fast: result: func fast, setup WNS 261.0 ps, hold WNS 2.2 ps, 618 s
    shift slow: result: shift slow, setup WNS 312.2 ps, hold WNS -8.2 ps, 295 s
    shift fast: result: shift fast, setup WNS 684.8 ps, hold WNS 1.0 ps, 304 s

Setup passes (+29.8 ps at SS, ``u_port4/tx_reset`` into
``u_cfg_decode.malformed_count[15]``). The round mended three of the four hold misses: the
two scan inputs at FF in functional mode and ``u_port6/ctx_addr[1]`` into its context SRAM
at FF in shift mode. Across the partitions' pins the least margin is now +1.0 ps at FF in
shift mode (``u_ctx6.u_macro/addr_in[4]``). One endpoint still fails, unchanged at -8.2 ps
at SS in shift mode: the input ``s_axis0_tvalid`` through ``wire5124``, ``_38616_`` and
``_38617_`` into ``s_axis0_tready``, whose clock arrives at 776.7 ps. The cause lies in the
input's budget. The shift SDC gives every functional input a minimum delay of 0 at the
clock arrival of the register nearest the mean (``at_mean_arrival``). Flat, that register
is inside a partition (``u_port6/u_login_table.login_nport[668]``, 649.2 ps). At the top,
which sees the partitions as views, the register is chosen among those that the top's
session sees. The round's shift session at SS read no hold miss (+5.0 ps at worst), where
flat timing reads -8.2 ps, as it did before the round. The path is not mended yet.
