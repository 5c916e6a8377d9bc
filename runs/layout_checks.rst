Layout checks
=============

Two scripts hold the layout targets that the sign-off command does not measure.
``scripts/clock_checks.tcl`` (``make clock_checks LEVEL=...``) measures the clock
insertion, the skew against the schedule and the useful-skew schedule itself.
``scripts/cell_checks.tcl`` (``make cell_checks LEVEL=...``) measures the hold-buffer and
SLVT shares and gives the final utilization as a figure. Each exits with status 1 on a
miss and whenever it cannot run: a missing or stale file, an unread report, no sinks or
no hold buffers found.

How they measure
----------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - ``core_clk`` insertion
     - 600 ps
     - latest sink, from the top's ``core_clk`` port, flat
   * - FC clock insertion
     - 350 ps
     - latest sink of each ``fc_rx_clk_N`` and ``fc_tx_clk_N``, flat
   * - ``core_clk`` skew
     - 100 ps
     - spread of the sinks' latencies, each SRAM at its latency plus 100 ps
   * - FC clock skew
     - 80 ps
     - spread of the sinks' latencies of each clock
   * - useful-skew offsets
     - within 20 ps of plan, at most 150 ps
     - SRAM clock pin latency less the mean latency of the top's own flops
   * - hold buffers
     - under 8% (partition), under 10% (top)
     - area of the ``hold<N>`` instances over the standard cell area
   * - SLVT
     - at most 28%
     - count of ``*_ASAP7_75t_SL`` instances over the standard cells

The clock check times the routed netlist with its extracted parasitics in ``sta`` at the
slow corner, with the functional constraints and propagated clocks. The top is read flat:
both final netlists, the top's SPEF, and the partition's SPEF once for each copy with
``read_spef -path u_portN``, so that the partitions' flops are sinks. Any driver left
without parasitics stops the check. At the partition the insertion counts from the
partition's own clock pins, which is its share. Sinks are the clock pins of every
edge-triggered flop and the ``clk`` pin of every SRAM. Clock gates are not sinks. The
latency of a sink is the late arrival of the rising edge, derate included, and the skew
compares late arrivals only. ``report_clock_latency`` in the tree stage's report sets the
earliest pin's early arrival against the latest pin's late one, which adds the derate
spread (70.2 ps against 28.7 ps on the same tree). The schedule, with the worst read path
and the worst input path of each SRAM, is written to ``runs/scupper_fcb_skew_schedule.txt``
by a routed run of the top.

The constraints are read with ``::clock_tree_built`` at 0 and the clocks propagated
afterwards. The port delays then count from the ideal clock edge. No latency and no SRAM
path depends on them, and with ``::clock_tree_built`` at 1 the top's constraints had not
finished reading after 11 minutes flat. At 0 the whole flat check took 52 s without
parasitics.

``DB=`` times a database of an earlier stage in ``openroad`` instead, with parasitics
estimated from placement and clock wires on M5 as in the flow. A top then keeps its
partitions as timing views, so the FC clocks reach no sink and are reported as not
measured.

``repair_timing -hold`` names each buffer that it inserts ``hold<N>``. On the partition's
``4_cts.odb`` there are 3,213 such instances, all ``BUFx2_ASAP7_75t_R``, the number that
the repair reported (``[INFO RSZ-0032] Inserted 3213 hold buffers.``). The match is on the
whole name, because RTL registers such as ``hold_data0`` in ``bank_ctrl`` start with
``hold`` too. Fill and tap cells are left out of both shares. Utilization counts the
standard cells and taps without fill, and the macros (at the top, the partitions), over
the core area.

Results
-------

No routed database exists yet at either level, so no sign-off figure is recorded here.
The partition's tree was measured with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - database
     - clock
     - insertion (ps)
     - flop mean (ps)
     - skew (ps)
   * - ``fcb_port`` ``4_1_cts.odb``
     - ``core_clk``
     - 299.9
     - 281.5
     - 28.7
   * -
     - ``fc_rx_clk``
     - 141.2
     - 140.1
     - 2.8
   * -
     - ``fc_tx_clk``
     - 117.4
     - 115.8
     - 3.8
   * - ``fcb_port`` ``4_cts.odb``
     - ``core_clk``
     - 295.9
     - 280.4
     - 25.6
   * -
     - ``fc_rx_clk``
     - 139.3
     - 138.3
     - 3.0
   * -
     - ``fc_tx_clk``
     - 117.1
     - 115.6
     - 3.7

On ``4_cts.odb`` the hold buffers take 4.96% of the standard cell area (234.2 of
4,718.0 um2), SLVT cells are 10 of 34,436 (0.03%), and the utilization is 65.4% against
the floorplan's 58%.

The partition's ``core_clk`` share is about 300 ps, against the 200 ps that the clock
plan allows for it. With the trunk at its budget of 340 ps the latest sink would arrive
near 640 ps, over the 600 ps limit, so the trunk has about 300 ps at most unless the
partition's tree becomes shorter. Routed parasitics will decide.

Failing runs
------------

Each run below exited with status 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - lines of the log
   * - ``make clock_checks LEVEL=fcb_port`` before routing
     - ``clock_checks: cannot run, build/fcb_port/6_final.v is missing``
   * - ``make cell_checks LEVEL=fcb_port`` before routing
     - ``cell_checks: cannot run, build/fcb_port/6_final.odb is missing``
   * - the partition's ``4_1_cts.odb``, before hold repair
     - ``cell_checks: cannot run, no hold buffers (instances hold<N>) in ...``
   * - ``fw_data[12]`` of the partition clocked through eight more ``BUFx2`` in a copy of
       ``4_1_cts.odb``
     - ``MISS  core_clk skew 183.9 ps off the schedule (limit 100), from 271.2 ps at
       u_rx_decode.word_data[36]$_SDFFCE_PP0P_/CLK to 455.1 ps at fw_data[12]$_DFF_P_/CLK``
   * - the 3,213 hold buffers of a copy of ``4_cts.odb`` made ``BUFx12f``
     - ``MISS  hold buffers 15.83% of the standard cell area (under 8%): 3213 buffers,
       843.2 of 5327.0 um2``
   * - 12,000 cells of a copy of ``4_cts.odb`` made SLVT
     - ``MISS  SLVT 34.88% of the standard cells (at most 28%): 12010 of 34436``
   * - the top's ``3_place_dp.odb``, with no tree and no offsets
     - ``MISS  core_clk insertion from the core_clk port 15708.3 ps at
       u_bank_ctrl7.word_data[53]$_DFF_P_/CLK (limit 600)``,
       ``MISS  fc_rx_clk_0 not measured: it reaches no flop or SRAM at this level`` and
       ``MISS  17 SRAM clock pins within 20 ps of the planned -100 ps and at most 150 ps
       off, farthest -4739.6 ps at u_tag.u_macro/clk``

The flat reading was tried on netlists written from the partition's ``4_1_cts.odb`` and
the top's ``3_place_dp.odb``, without parasitics. It reached 45,140 ``core_clk`` flops
(11,252 of the top and 4,236 in each copy), the 17 SRAMs, and 425 and 95 flops behind
each ``fc_rx_clk_N`` and ``fc_tx_clk_N``, and it failed on insertion, skew and schedule
as a top without a tree must.

On the routed partition
-----------------------

On the partition's ``6_final.v`` with its ``6_final.spef`` (slow corner, propagated clocks),
``make clock_checks LEVEL=fcb_port`` passed: core_clk 297.5 ps from the pin at
``u_rx_crc.crc[27]``, mean 268.3 ps over 4,309 flops, skew 42.4 ps; fc_rx_clk 143.9 ps and
8.5 ps; fc_tx_clk 106.7 ps and 9.1 ps. The first attempt could not run, since 54 input
ports without a load (unused descriptor and tag bits) have no wire to extract; drivers
without a load are now left out of the annotation count. ``make cell_checks LEVEL=fcb_port``
on ``6_final.odb`` passed: 2,292 hold buffers, 167.1 of 4,683.9 um2 (3.57%), 10 SLVT cells
of 33,938 (0.03%), utilization 63.9% of the core against the 58% at which it was sized.

At the top's tree stage
-----------------------

``make clock_checks LEVEL=scupper_fcb DB=build/scupper_fcb/4_2_repair.odb`` (placement
parasitics) reported 19 misses: core_clk insertion 894.8 ps at ``tag_rvalid[7]`` with a mean
of 817.1 ps over 11,253 flops and the 17 SRAMs, skew 211.5 ps off the schedule, the 16 FC
clocks not measured (they reach no flop at this level, only the partitions' views), and 13
of 17 SRAM clock pins within 20 ps of the planned -100 ps: the banks lie at -95.2 to -118.8
ps, ``u_ctx0`` to ``u_ctx2`` at -72.6 to -79.2 ps and ``u_tag`` at -127.0 ps. ``make
cell_checks`` on the same database cannot run, as it must, since the top has no hold buffer.

Not yet run: the top's routed database, the flat reading with the copies' SPEF files and
the routed schedule in ``runs/``. No bad input was made for an insertion miss at the partition, a stale
SPEF or a wrong number of copies.
