Top: synthesis to global routing
================================

The top of commit ``b8fbb03`` was taken stage by stage with the scripts of this record's
commit: synthesis (30,358 cells, 4,930 um2), scan flops (11,234 in 48 chains), the floorplan
of ``scupper_fcb_place.rst``, placement, the clock tree of ``scupper_fcb_cts.rst``, setup
repair, and global routing. The partitions are the abstract and the views of the routed
partition of ``fcb_port_route.rst``. It stopped at global routing.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (ps)
     - hold at FF (ps)
     - overflow
   * - detailed placement, ideal clocks
     - +77.7
     - not run
     - 
   * - tree and setup repair, placement parasitics
     - -73.2 (2 endpoints)
     - -128.8 core_clk, -62.5 fc_rx_clk_0, -23.4 fc_tx_clk_0 (not repaired)
     - 
   * - global route, 8 congestion passes
     - not reached
     - not reached
     - 33,480 (20 / 29 worst tile)

The setup miss is ``m_axis1_tready`` into the enable of the channel's clock gate, which the
tree clocks about 300 ps before the registers from whose mean arrival the port budget counts.
The fc_rx_clk and fc_tx_clk hold misses are the MAC pins of each partition, whose minimum
input delay of 0 meets the partitions' views directly; no hold repair ran at the top.

Global route overflow
---------------------

The global route ended with ``Total 15421568 3338871 21.65% 20 / 29 / 33480``, against an
overflow of 1 for the same floorplan in ``scupper_fcb_place.rst``. Of the 14,473 congested
tiles, all but 8 lie between y = 180 and 300 um, that is along the partition row: in the
11.7 um channels between the partitions over their whole height, most of all in the middle
channel between ports 3 and 4 above the tag table, and in the band under the row
(``runs/scupper_fcb_grt_congestion.png``). The floorplan of ``scupper_fcb_place.rst`` was
made with the partition's first pinout, whose context, tag and configuration pins (308 per
partition) stood on its south edge. The routed partition has them at the foot of its west
edge (``fcb_port_route.rst``), so their wires now run down the channels, and the tag wires
of all eight partitions gather toward ``tag_ctrl`` at the middle. The clock tree and the
repair add little beside that: the trunk has 27 buffers, the tree below the mux 862, the SRAM
clock pins 17, and setup repair added 20. The report stage's global route of the placed top,
before the tree and with the same settings that gave an overflow of 1 on the first pinout,
gives ``Total 15421599 3321338 21.54% 18 / 22 / 28157`` on the new abstract, with the same
dark channel feet in ``runs/scupper_fcb_congestion.png``.

Detailed routing was not started. The next pass has to bring the partition's context, tag
and configuration pins back to where the top's wires can leave them without the channels,
for instance on the south edge with the bank word pins spread over both vertical layers and
the whole edge, and place the top again from the new abstract.

Second pass: the partition's new pinout
---------------------------------------

The partition's pins went back to its south edge (``fcb_port_route.rst``), and the top was
placed again on the new abstract (the early abstract of the placed partition, whose pins
are those of the routed one). The report stage's global route of the placed top then
ended with no overflow at 19.6% usage, against 28,157 on the west-edge pinout.

After the tree and hold repair (``scupper_fcb_cts.rst``) the global route overflowed again,
by 4,636, now all horizontal and all over the partition row, on tiles with no capacity::

    route: {Total         15423758       3224330           20.90%             4 /  1 / 4636}

The overflowing nets were the partitions' chain ports (for instance ``net30167`` from a hold
buffer at x = 603 um to ``u_port7/scan_in[10]``). Their top pins stood on the west and east
edges at the partitions' height, so their hold and repair buffers sat in the channels and
their wires crossed the partitions, which leave no horizontal layer free. Each partition's
chain ports now stand on the north edge over the gaps beside it, scan_in west of it and
scan_out east of it, and drop straight down the channel to its pins. The next global route,
after the tree and the repair at both corners and both modes, left seven gcells one track
over with 8 congestion passes, and none with 20::

    route: {Total         15423791       3027720           19.63%             0 /  0 /  0}

The report stage's global route of this placement (a quarter of each layer held back, as
for every placed design in ``runs.rst``) leaves 4 gcells over at 18.8% usage; the layout
and congestion pictures are those of this placement. The stages of this pass, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 382 delay buffers on 234 early leaves (the registers' mean rose from 857.5 to 867.4 ps
       between the two passes, so the second pass padded again); partitions 121.1 ps early,
       18.9 ps after 5 buffers; 8,856 scan inputs moved by the chain ordering
   * - repair after the tree
     - setup -86.1 ps (TNS -172.1 ps at 7 endpoints), the worst into the enable of
       ``u_stream_out1.u_beat_gate``; 3,760 hold endpoints, 11,514 hold buffers
   * - shift-mode repair
     - scan_clk taps 495.3 ps early, 6.9 ps after 26 buffers; 795 endpoints, 2,897 buffers
   * - clock checks after repair
     - core_clk insertion 996.9 ps (flop mean 873.1 ps), skew 275.4 ps from an SRAM clock
       pin at 721.5 ps to ``u_bank_ctrl4.credit`` at 996.9 ps, SRAM pins up to 51.6 ps off
       the planned -100 ps
   * - cell checks after repair
     - 14,411 hold buffers, 12.96% of the cell area; SLVT 0.20%; utilization 54.6%
   * - global route
     - no overflow with 20 congestion passes; the repair on global-route parasitics then
       found 5,357 hold endpoints and was still running an hour later, when these records
       were written

The tree is the open problem of this level. The tree builder's own latency balancing puts
chains of delay buffers ahead of whole subtrees, and with the leaf padding the flop mean
now stands near 870 ps, the latest register near 1 ns. The hold buffers follow from that
skew. Detailed routing, GDS, the top's sign-off run, flat timing and the top's scan shift
simulation have not been run in this pass.

A scan shift simulation of the top's netlist after the tree and repair
(``4_cts.odb`` written as Verilog, with the partition's final netlist) traced all 216 chains
(49,818 scan flops) and then failed to compile::

    scan_shift: FAIL, compile, build/s3_scan/sim/netlist.v:129733: error: 'clock_pad0' has
    already been declared in this scope.

The trunk, padding and SRAM clock buffers gave their output nets their own instance name,
which Verilog does not allow in one module. The nets now end in ``_y``.

With that change the tree stage was run again on the placement of the first pass of this
record (partition chain ports still on the side edges) in a scratch folder, and its netlist
after the tree, with the partition's final netlist, passed the scan shift simulation::

    scan_shift: scupper_fcb, 216 chains of 93 to 240 flops, 49818 scan flops, 216 pass, 0 fail
    scan_shift: scupper_fcb PASS, 640 s

So the chains survive their ordering by clock arrival and the scan_clk trunk, in both
levels at once. The top's own final netlist does not exist yet.

Third pass: leaf padding, clock layers and the full route
---------------------------------------------------------

The top was placed, clocked and repaired again with the flow of this pass: port buffers
placed by global placement (2,405), the leaf padding corrected and the tree balanced to
the rebuilt partition's mean latency of 268.2 ps.

Padding. A report of the latest register's clock path showed seven padding buffers in a
row on one gated branch, 104.7 ps in the last of them alone, and that register at
1,125 ps. The padding had gone ahead of the drivers of early leaves, and where such a
driver fed further clock buffers as well, every leaf below it was delayed too, and
padded again in the second pass. Registers on such a driver now get a chain of their
own. With the new placement, 136 leaves were padded in the first pass (104 of them split
from their driver) and 51 in the second, and the partitions came 86.1 ps early, 21.1 ps
after three delay buffers.

Clock layers. Global routing was run twice on the tree and repair of the second pass,
with the clock's wires on M2 to M7 and on M5 to M7. The estimate of the tree stages puts
the clock on M5:

.. list-table::
   :header-rows: 1

   * - parasitics
     - top registers min / mean / max (ps)
     - hold WNS / TNS (ps)
     - setup WNS (ps)
   * - placement, clock on M5
     - 800 / 873 / 997
     - -4.9 / -23
     - -
   * - global route, clock on M2 to M7
     - 923 / 997 / 1,166
     - -92.1 / -41,589
     - -243.9
   * - global route, clock on M5 to M7
     - 827 / 908 / 1,030
     - -55.6 / -31,379
     - -198.8

The top now routes its clock on M5 to M7 (``clock_layers``).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``place_dp``
     - setup -35.6 ps (TNS -115.0 ps at 4 endpoints)
   * - ``cts``
     - 360 padding buffers; partitions 86.1 ps early, 21.1 ps after 3 buffers; SRAM pins up
       to 56.0 ps off their offset; 8,608 scan inputs moved by the chain ordering
   * - ``cts_repair``
     - 1,674 hold endpoints, 5,630 hold buffers (11,514 in the second pass); setup -113.8 ps
       (TNS -196.3 ps at 4 endpoints)
   * - ``shift_hold``
     - scan_clk taps 459.6 ps early, 8.3 ps after the trunk's delay buffers; 491 endpoints,
       1,278 buffers
   * - ``grt``
     - no overflow (28.08% usage); setup repaired to +1.0 ps, then 499 hold endpoints and
       570 buffers in 25 minutes (5,357 endpoints after the second pass); after the hold
       repair setup -28.9 ps (TNS -85.2 ps at 4 endpoints), hold +8.0 ps

After the tree the worst setup path runs from ``m_axis0_tready`` into the enable of
``u_stream_out0.u_beat_gate``. The input's budget counts from the registers' mean
arrival (860 ps), while the gate's clock pin arrives at 537 ps, since the tree builder
places the gates at the leaves of a die-wide upper tree, so about 320 ps of the cycle is
lost. After global routing the worst path is ``lookup_addr[20]`` to
``u_cfg_decode.malformed_count[15]``, which hold repair took from +1.0 to -28.9 ps.

Detailed routing took 2 hours 14 minutes on 6 threads (the partition's sign-off runs and
routes shared the machine for the first hour) and ran all 64 iterations::

    violations after each pass   18,972  1,993  584  19  8  8  4 ... 4  1 ... 1

The last one is a short on M6 at (5.18, 234.75) um between the wire of ``net58113``, a hold
buffer's output into a scan pin on the west edge of ``u_port0``, and that partition's own
metal. ``final`` placed 2,477,196 fillers and read, with extracted parasitics at its own
estimate, setup -59.0 ps (TNS -465.3 ps at 19 endpoints) and hold -14.3 ps. The GDS was
streamed with the partition's GDS of ``fcb_port_route.rst``.

The project's own checks on the final netlists and layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan_shift LEVEL=scupper_fcb``
     - PASS: 216 chains, 49,818 scan flops, with the partition's final netlist (919 s)
   * - ``make clock_checks LEVEL=scupper_fcb``
     - MISS: core_clk insertion 986.6 ps from the port (flop mean 831.7 ps over 45,734 flops
       and 17 SRAMs), skew 318.8 ps; the top's flops 667.8 to 986.6 ps (mean 822.8 ps), each
       partition's 809 to 886 ps, SRAM pins 667.8 to 756.6 ps with 5 of 17 outside 20 ps of
       the planned offset (``runs/scupper_fcb_skew_schedule.txt``); every FC clock within its
       limits (137.8 ps, skew 6.6 ps; 108.5 ps, skew 7.9 ps)
   * - ``make cell_checks LEVEL=scupper_fcb``
     - hold buffers 8.63% (9,972), SLVT 0.52%, utilization 54.7%
   * - ``make flat_timing``
     - FAIL: setup -61.5 ps at SS, hold -18.8 ps at FF (functional), -10.9 ps at SS (shift)
       (``flat_timing.rst``)

Sign-off run of the top
-----------------------

``signoff run signoff/scupper_fcb.toml -j 10 --record`` on this layout, with the
partition's third sign-off run as the input of its level check, had not ended after
74 minutes, when these records were written. The checks that had reported by then:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench (32 runs), coverage (97.84% / 96.46%), mutants, grid, placement
     - pass
   * - structure
     - fail: ``64 unread inputs not listed under [[allow]]``, the inbound ``s_axis*_tkeep``,
       which the design does not read since each header gives the length; now listed under
       ``[[allow]]`` with that reason
   * - equiv, rtl
     - fail: ``11 of 7749 macro inputs differ from the synthesised netlist:
       u_ctx6.u_macro/clk, u_ctx5.u_macro/clk, u_ctx1.u_macro/clk, u_bank7.u_macro/clk,
       u_bank6.u_macro/clk and 6 more``; rtl also leaves 5 registers of
       ``u_cfg_decode.malformed_count`` undecided
   * - gatesim
     - fail, all 24: the synthesised netlist from random starts on a FIFO pointer assertion
       in port 3 at the first edge, the final netlist on wrong payload read from the banks

The SRAM clocks were the flow's fault. ``attach_macro_clocks`` chose each SRAM's feed among
every tree buffer within 150 um by arrival, and 11 feeds lay below clock gates (for
``u_bank0``, the net ``clknet_0_u_bank_ctrl1.hold_clk1``). The feeds now come only from
buffers that the SRAMs' own clock net reaches through buffers alone (``ungated_buffers``).
A check on the tree stage's database finds 215 such buffers, the gated ones excluded. The
layout has not been rebuilt with it.

The synthesised netlist's failure was the bench's. Its FC resets fell at time 0, a fall that
registers starting at random values never see, so a FIFO left reset with random pointers.
The bench now starts at 10 ps. ``signoff run signoff/scupper_fcb.toml --only bench,gatesim``
on the same layout then passed the bench (32 runs) and the 12 runs of the synthesised
netlist, and the final netlist's 12 still failed on the bank payload::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 2994.385 ns:
    m_axis0 port 0: CMD packet does not match the prediction (CMD): payload beat 0 differs

The checks that had not reported were run again on the same layout in a run of their own
(``signoff run signoff/scupper_fcb.toml --only structure,macros,routing,antenna,drc,lvs,
clocks,sdc,constrained,exceptions,crossings,levels,frozen,rebuilt,goals,faults,record
-j 4``), with the byte enables listed under ``[[allow]]``. Its machine was shut down
before it ended, and with it its logs; the figures below were taken down while it ran.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - pass, with the byte enables listed
   * - lvs
     - pass (56 minutes)
   * - antenna, frozen, rebuilt
     - N/A
   * - crossings
     - fail: 864 crossings with no listed scheme, from 14 outputs of each partition
       (``cfg_rdata[27]`` to ``[31]``, ``rxd_data[0]`` to ``[4]``, ``[43]``, ``[44]``,
       ``[59]``, ``[63]``), which are constant zero inside ``fcb_port``, so that its
       timing view gives them no arc and they reach the top with no clock
   * - routing, drc, clocks, sdc, constrained, exceptions, macros, levels, goals, faults,
       record
     - had not reported

The 14 constant outputs are now listed as a ``static`` crossing, with that reason, in the
top's configuration; the check has not run again since. The power and IR checks of the
first run had ended in error, since the power workload runs the final netlist, which read
wrong payload from the gated SRAM clocks.

The rebuild of the top from its tree
------------------------------------

The top was then taken again from the tree with the ungated SRAM clock feeds, the slew
margin and the shift-mode constraints of ``read_shift_constraints`` (``fcb_port_route.rst``).
The SRAM pins came out of the tree within 55.7 ps of their planned arrival (748.6 ps),
and shift-mode hold repair, which now sees the registers behind the top's 52 clock gates,
took 3,219 hold buffers against 1,278 before. Global routing ended with no overflow. That
run too was lost with its machine, during the hold repair at global routing (856
endpoints), and nothing of it is in these records but these figures.

Second rebuild, on the signed-off partition
-------------------------------------------

The machine was then replaced, with the build folder. ``make scupper_fcb`` at commit
``51dd891`` rebuilt the top from synthesis on the views of the signed-off partition
(``fcb_port_route.rst``, fourth pass), with ``NUM_THREADS=10`` up to global routing and
14 from the detailed route on (the make was stopped as the route began and started again
with more threads; the stages before it were not redone). The floorplan is unchanged
(die 607.392 x 312.120 um, 53.0% of the core at synthesis), and placement ended at
+11.7 ps of setup on ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (the stage's own report)
   * - ``cts``
     - trunk with 8 partition taps; 238 and then 132 leaves padded to 836 ps; SRAM pins
       within 75.4 ps of their planned 763.4 ps; latency 591.1 to 986.4 ps (395.3 ps of
       skew, placement parasitics)
   * - ``cts_repair``
     - setup -214.4 ps (12 endpoints), 8,657 hold buffers for 2,860 endpoints
   * - ``shift_hold``
     - 6,351 hold buffers for 1,678 endpoints (3,219 in the lost rebuild, 1,278 before the
       gated registers were timed), worst shift hold after it +3.9 ps
   * - ``grt``
     - no overflow (28.31% of the resources), 300 buffers for 382 slew misses under the
       20% margin, 114 setup endpoints repaired, then 971 hold buffers for 894
       endpoints; setup -94.2 ps (14 endpoints), hold +7.9 ps

The worst setup path after global routing runs from the reset synchronizer's last stage
(clock at 909 ps) through seven hold buffers on its shared output, an OR gate and a
buffer tree of fanout 21, to the enable of ``u_bank_ctrl5.u_tx_gate.u_icg``, whose clock
pin arrives at 528 ps: the tree puts the top's clock gates near its root and pads the
branches below them to the registers' arrival, so an enable path loses about 380 ps of
the cycle, and hold repair for the late registers on the same net lengthened it.

The detailed route took 54 minutes on 14 threads and ended with one violation, again a
short on M6 at the west edge of ``u_port0`` (at 5.13 um, 228.67 um, between ``VDD`` and
``net60639``, a net into one of that partition's west-edge pins)::

    violations after each pass   20,208  1,990  569  16  10  10  4 ... 4  2  2  2  1 ... 1

``final`` placed 2,458,840 fillers and read, on its own extraction, setup -86.2 ps (TNS
-969.0 ps at 39 endpoints, ``u_port6/cfg_rvalid`` to ``rsp_data[64]``) and hold -5.6 ps.
The worst setup path leaves the partition at 1,005.8 ps (its clock pin at 609.2 ps and
396.6 ps inside) and ends at a top register clocked at 765.0 ps: the top's registers
still spread over 300 ps, and the early ones capture from the partitions.

The project's own checks on the final netlists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan_shift LEVEL=scupper_fcb``
     - PASS: 216 chains of 93 to 240 flops, 49,818 scan flops, with the partition's final
       netlist (468 s)
   * - ``make clock_checks LEVEL=scupper_fcb``
     - MISS: core_clk insertion 946.9 ps from the port (flop mean 837.5 ps), skew 309.6 ps
       (from ``u_bank0.u_macro/clk`` at 637.2 ps to ``txd_data[236]`` at 946.9 ps); 6 of
       17 SRAM pins outside 20 ps of their planned offset, farthest
       ``u_bank0`` at -182.5 ps (``runs/scupper_fcb_skew_schedule.txt``); every FC clock
       within its limits (137.4 ps, skew 6.7 ps; 109.1 ps, skew 8.0 ps)
   * - ``make cell_checks LEVEL=scupper_fcb``
     - MISS: hold buffers 12.94% of the cell area (15,976 buffers, against 8.63% and 9,972
       before the shift-mode repair saw the gated registers); SLVT 0.48%; utilization 55.1%
   * - ``make flat_timing``
     - FAIL: func SS setup -88.4 ps (40 endpoints, ``u_port6/cfg_rvalid`` to
       ``rsp_data[64]``); func FF hold -5.6 ps (16, ``push_data[345]`` to
       ``cfg_wdata[25]``); shift SS hold -32.4 ps (337, ``u_ctx3.u_macro/rd_out[24]`` to
       ``u_port3/u_ctx_engine.rdata_q[24]``, the context SRAMs' early clocks in shift
       mode); shift FF hold -16.3 ps (8)

The sign-off command on the rebuilt top: every check but DRC in one run (``signoff run
signoff/scupper_fcb.toml --only`` all the others ``-j 6 --record --out build/sig_top_a``)
and DRC in a run of its own (``--only drc -j 2``), side by side with the own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench (32 runs), coverage, grid, placement, mutants,
       power, lvs (22 minutes), parasitics, corners, ir
     - pass; IR drop 0.86% on VDD and 0.81% on VSS, fed over the 28 pin shapes on M9
   * - gatesim
     - all 24 runs pass, the final netlist's 12 too; failed only on the pending row of
       their earlier failure (``nothing fails under the pending row
       scupper_fcb:gatesim:final/*: remove the row``), which was removed
   * - equiv, rtl
     - open: ``8 of 7749 macro inputs differ from the synthesised netlist:
       u_bank7.u_macro/clk, u_bank6.u_macro/clk, ...``, the staging banks only; rtl leaves
       the 5 registers of ``u_cfg_decode.malformed_count`` undecided again
   * - crossings
     - open: the static entry's patterns ``rxd_data[0]`` to ``[4]`` match no crossing at the
       top; with them taken out, ``--only crossings`` passed every item and failed only on
       the pending row, which was removed
   * - slack
     - open: setup -86.2 ps at func SS (39 endpoints); hold -5.6 ps at func FF (16), -5.6
       ps at shift FF (19), -1.8 ps at shift SS (2), -1.0 ps at shift TT (1)
   * - electrical
     - open: 37 pins over the 320 ps slew limit at SS, 1 at TT and FF; the worst,
       ``u_reset_sync.stage1`` D at 2.45 ns at every corner, is driven by the design's only
       TIELO cell (``hilomap -singleton`` in synthesis, and no stage puts a tie cell beside
       each load); the next is ``_25036_/Y`` at 389.8 ps

The staging banks' SRAM clocks were the flow's fault again. ``attach_macro_clocks``
allowed as feeds the buffers that any SRAM's own net reaches, taken over all 17 SRAMs
together; the context and tag SRAMs hang on the ungated tree, so every buffer of it was
allowed for the banks as well, whose RTL clock comes from ``bank_ctrl``'s ``u_bank_gate``,
and the banks' gates were bypassed. The simulation passes, since the SRAM model takes
its chip enable on every edge, but the netlist is not the RTL. The tree stage now leaves
each bank on its gate, takes the gate's clock pin out of the tree instead, moves the gate
beside the SRAM's clock pin and feeds it, like the other SRAMs, only from buffers of its
own net (commit ``be41c2f``). Run alone on this rebuild's placed database, the tree stage
traced every bank clock through its own gate and every context and tag SRAM clock through
none, with the SRAM pins within 106.4 ps of their 750.4 ps target (203.2 ps with the gates
left where the placer put them, 75.4 ps in the rebuild, whose banks had no gate). The
gate (ICGx1) and its buffer take 245 to 280 ps there. The top has not been rebuilt with it.

The run of every check but DRC took 96 minutes and ended::

    SIGNOFF FAIL scupper_fcb (not signed off): 20 passed; failed: gatesim, routing, clocks; open: equiv, rtl, crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

with sdc, constrained, exceptions, macros, levels and goals passing, the routing check
failing on the one short (``fail rules/Short/M6: 1 ... inst:u_port0 and net60639 at 5.238
235.344 um``), and the clocks check failing on the tree: 1,508 of 11,237 clock pins over
the 60 ps slew limit at TT (worst 164.4 ps at ``txd_data[370]``), and port registers off
the core_clk mean by up to 113.5 ps at SS (``u_bank_ctrl3.credit_owed[0]``). Power on
the workload at TT is 225.9 mW; coverage 97.84% of lines and 96.46% of branches; mutants
28 of 30 and 17 of 20. Its figures are recorded in ``runs/signoff.csv``, and the worst
path of each check, mode and corner in ``runs/scupper_fcb_slack.txt``.

The DRC run of that layout did not end in its session. It was run again on a copy of the
same final database and GDS (``--only drc -j 4``, 73 minutes) and passed::

    PASS  drc          3 of 3 items passed, 4384 s
            note: the deck ran on 391 of the die's 1952 windows; --seed draws others
            note: 154496 markers lie in 15 rules that stock blocks break too, and are not judged

The deck ran on a fifth of the die's windows, as the command draws them; the rest were
not checked. With it, every check of the command has run once on the rebuilt top.

Third rebuild, from the tree stage
----------------------------------

The top was built again from its placed database (unchanged since the second rebuild) with
the tree stage's fixes, at commit ``ad6c950`` with ``NUM_THREADS=12``, on the same partition
layout and views. The changes, all in the top's own steps (``flow/common/top.tcl``):

- each of the 57 loads of the design's TIELO and the 5 of its TIEHI gets a tie cell of its
  own (``repair_tie_fanout``), ahead of the tree
- the staging banks keep their own clock gates (commit ``be41c2f``), moved beside the SRAM's
  clock pin and swapped to ICGx3
- each SRAM's feed is the best of the four passes, late feeds cost three times early ones,
  feeds may come from 300 um away, and a pin still early gets delay buffers, measured
- the delay chains that split early leaves end on a clock buffer, and the leaf clusters are
  16 registers within 40 um
- M7 is kept clear of a 0.5 um strip along each partition's west and east edges, against the
  short at ``u_port0`` in both earlier routes

Judged at the tree stage on placement parasitics (TT), clock pins over the 60 ps slew limit
fell from 665 to 74 and the SRAM pins came within 9.4 ps of their offset (106.4 ps with the
gates kept but nothing else changed).

.. list-table::
   :header-rows: 1

   * - stage
     - second rebuild
     - third rebuild
   * - ``cts``: register latency at SS, SRAM offset error
     - 591.1 to 986.4 ps; 75.4 ps, gates bypassed
     - 648.8 to 981.6 ps; 9.4 ps
   * - ``cts_repair``: hold buffers
     - 8,657 for 2,860 endpoints
     - 7,159 for 2,475 endpoints
   * - ``shift_hold``: hold buffers
     - 6,351 for 1,678 endpoints
     - 7,865 for 2,106 endpoints
   * - ``grt``: overflow, setup, hold
     - none (28.31%); -94.2 ps; +7.9 ps
     - none (28.45%); -40.6 ps; +4.3 ps
   * - ``route``
     - 54 minutes on 14 threads, 1 short
     - 50 minutes on 12 threads, 1 short
   * - ``final``: setup, hold (own extraction)
     - -86.2 ps (39 endpoints); -5.6 ps
     - -123.0 ps (42 endpoints); -2.4 ps

The short came back in another form. The router's last violation is on M6 between ``VDD``
and ``net59151`` at (5.029, 228.672) to (5.140, 228.704) um, which is the height of
``u_port0``'s west-edge pin ``scan_in[5]``: a top-level VDD strap on M6 runs at that pin's
height up to the partition's edge. In the second rebuild the router reached the pin from
M7 and put a via over the partition's edge; with M7 kept clear there, the only way in is
along M6, where the strap lies. The fix belongs to the top's grid or to the M7 strip, which
must leave each M6 pin's own access open.

The worst setup path after routing is the one of the second rebuild, longer: ``u_port6``'s
``cfg_rvalid`` leaves the partition at 997.8 ps and crosses the die to ``rsp_data[64]``,
whose clock arrives at 742 ps, through buffers that routing left with slews up to 251 ps
(``_35366_`` AO22x2 driving 30 fF). Global routing had read -40.6 ps on it; the routed
wires cost another 80 ps. The register tree itself still spreads from 649 to 982 ps.

The sign-off command on the third rebuild, at commit ``cdbd152`` (the same flow, with the
bench's longer BB_SC periods and strict line rate, ``mutants.rst``): every check but DRC in
one run (``-j 6 --record``, 105 minutes) and DRC in a run of its own (``-j 5``, 62
minutes), side by side with the own checks and flat timing. The run of every check but
DRC ended::

    SIGNOFF FAIL scupper_fcb (not signed off): 21 passed; failed: equiv, rtl, routing, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - check
     - second rebuild
     - third rebuild
   * - equiv, rtl
     - 8 staging-bank SRAM clocks differ; 5 registers undecided
     - every item passes; they failed only on their three pending rows, which were removed
       (``--only equiv,rtl`` on the same layout then passed)
   * - routing, lvs
     - 1 short with the partition's obstruction; LVS clean
     - ``fail rules/Short/M6: 1 ... VDD and net59151 at 5.085 228.688 um``, and LVS finds
       the same ``1 shorts: VDD to net59151``
   * - drc
     - pass (391 of 1,952 windows)
     - pass (391 of 1,952 windows)
   * - slack, setup
     - -86.2 ps at func SS (39 endpoints)
     - -123.0 ps at func SS (42 endpoints)
   * - slack, hold
     - -5.6 ps func FF (16); -5.6 ps shift FF (19), -1.8 ps shift SS (2)
     - -2.1 ps func SS (1), -2.4 ps func FF (8); -34.4 ps shift SS (60), -20.0 ps shift
       TT (77) and FF (205), the stream inputs against the shift-mode port budget
   * - electrical
     - 37 pins over 320 ps at SS, worst 2.45 ns (the single TIELO)
     - 46 pins over at SS and 6 at TT and FF, worst 416.1 ps (``_40949_/Y``)
   * - clocks
     - 1,508 clock pins over 60 ps at TT (worst 164.4 ps); port skew 113.5 ps at SS (44
       registers over)
     - 83 clock pins over 60 ps at TT (worst 217.5 ps); port skew 104.7 ps at SS (17 over)
   * - power at TT, IR drop
     - 225.9 mW; 0.86% / 0.81%
     - 212.2 mW; 0.85% / 0.88%
   * - coverage, mutants
     - 97.84% / 96.46%; 28 of 30, 17 of 20
     - 97.84% / 96.46%; 29 of 30, 17 of 20

With the three stale rows removed and rows added for the short and for the new figures,
``signoff run --only equiv,rtl,lvs,routing,slack,electrical,clocks -j 8`` on the same
layout (79 minutes) ended::

    SIGNOFF PARTIAL scupper_fcb (not signed off): 2 passed; open: routing, lvs, slack, clocks, electrical; ...

Gatesim (24 runs), crossings, structure, placement, grid, power, IR, macros,
parasitics, corners, sdc, constrained, exceptions, levels and goals pass. The shift-mode
hold misses are new in size: the shift-mode repair at the top runs before global routing
only, and left +3.3 ps on placement parasitics at the stream inputs, whose capture
registers' clocks came later once routed. The partition's shift-mode repair runs again at
global routing (``grt_shift``), and the top's does not.

The own checks on the final netlists:

.. list-table::
   :header-rows: 1

   * - check
     - second rebuild
     - third rebuild
   * - ``make scan_shift LEVEL=scupper_fcb``
     - pass, 216 chains
     - pass, 216 chains of 93 to 240 flops (49,818 scan flops, 485 s)
   * - ``make clock_checks``: insertion, skew
     - 946.9 ps, 309.6 ps
     - 956.3 ps (flop mean 845.9 ps), 250.1 ps
   * - ``make clock_checks``: SRAM schedule
     - 6 of 17 outside 20 ps, farthest -182.5 ps
     - 3 of 17 outside, ``u_bank4`` -120.6, ``u_bank5`` -125.6, ``u_bank6`` -128.6 ps
   * - ``make cell_checks``: hold buffers, SLVT, utilization
     - 12.94% (15,976), 0.48%, 55.1%
     - 12.72% (15,780), 0.63%, 55.1%
   * - ``make flat_timing``
     - setup -88.4 ps; hold -5.6 ps func FF, -32.4 ps shift SS, -16.3 ps shift FF
     - setup -125.5 ps; hold -2.1 ps func SS, -2.4 ps func FF, +6.9 ps shift SS, -18.9 ps
       shift FF

The three staging banks that miss the schedule arrive 20 to 29 ps earlier once routed than
the tree stage predicted, where all 17 SRAM pins were within 9.4 ps. The tie cells, the
gates and the leaf changes did what they were for: equiv and rtl pass, the worst slew is no
longer a tie net, and clock pins over the clock slew limit fell from 1,508 to 83. The
setup and shift-mode hold misses, the short and the tree's insertion and spread are the
next work.

Fourth rebuild: supply halo, taps with local trees, the partition's new tree
---------------------------------------------------------------------------

The flow of the fifth tree (``runs/scupper_fcb_cts.rst``, taps with local trees) with the
top's supply grid kept 2 um from every partition (``flow/pdn.tcl``, ``-halo``), so that no top
M5 or M6 supply shape reaches a partition pin. The floorplan and scan check's new row, no top
supply shape within 1 um of a partition pin, reported 1,812 crowded pins of 9,808 on the
third rebuild's placement and none on this one.

First run (cut off)
~~~~~~~~~~~~~~~~~~~

With the flow of commit ``fc49f04`` on the partition of ``51dd891``, ``NUM_THREADS=8``, from
the placement with the halo. The figures below were read from its stage logs while it ran;
the machine was shut down during its detailed route, and its databases and logs were lost
with it.

- ``cts``: registers 718 to 850 ps at SS on placement parasitics once every tap was brought to
  the latest
- ``cts_repair``: 7,911 hold buffers; ``shift_hold``: 3,493 hold buffers, the scan_clk trunk
  balanced to the shift-mode registers' median of 782 ps
- ``grt``: no overflow; setup -165 ps before repair and -32.0 ps on 18 endpoints after it (the
  worst into ``rsp_data[64]``), hold +2.6 ps, 457 hold buffers, 429 slew violations repaired
- ``route``: 9,409 violations at 50% of the first pass when the run was lost

Second run, from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fcb_port NUM_THREADS=12`` at commit ``e2ec237`` (the partition's new tree,
``runs/fcb_port_route.rst``), then ``make scupper_fcb NUM_THREADS=12`` at ``68e0bf1``,
whose only change is the partition's mean register latency behind its pin in the top's
settings, 184.4 ps from the new partition's clock check in place of 268.2 ps. Synthesis to
global routing took 1 hour 56 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures (from the stage logs, SS unless named)
   * - ``cts``
     - 18 taps; their arrivals ran from 335.0 to 764.6 ps before delay buffers and from
       746.1 to 764.6 ps after four passes (307 delay buffers), the goal being the latest tap
       at pass 0; 151 delay buffers ahead of early leaves; SRAM clock pins 647.6 to 681.4 ps
       against 655.9 ps, worst ``u_bank5`` +25.5 ps
   * - ``cts_repair``
     - 3,083 buffers for slew and capacitance; 8,317 hold buffers; setup +7.7 ps, hold
       -1.8 ps
   * - ``shift_hold``
     - scan_clk trunk balanced to the shift-mode registers' median of 787.8 ps (taps 771.3 to
       788.6 ps, 123 delay buffers); 8,595 hold buffers; shift-mode hold +3.9 ps
   * - ``grt``
     - no overflow (28.15% usage); 338 buffers and 1,022 hold buffers; setup -30.2 ps on 2
       endpoints (TNS -38.8 ps), hold -6.4 ps
   * - ``make clock_checks DB=5_1_grt.odb`` (placement parasitics; the top's own flops and
       SRAMs, the partitions as views)
     - insertion 848.3 ps at ``u_bank_ctrl0.word_data[45]``, flop mean 774.3 ps over 11,237
       flops and 17 SRAMs; skew 123.5 ps off the schedule (724.8 to 848.3 ps); 14 of 17
       SRAM pins within 20 ps of their planned -100 ps, ``u_ctx1`` at -68.5, ``u_ctx4`` at
       -122.5 and ``u_ctx7`` at -123.0 ps
   * - ``make cell_checks DB=5_1_grt.odb``
     - hold buffers 14.15% of the standard-cell area (17,934), SLVT 0.62%, utilization 55.2%
   * - ``route``
     - first pass 45 minutes on 12 threads, 22,799 violations; its first optimization
       pass had run for over 50 minutes without reporting when these records were
       written, against 50 to 54 minutes for the whole route of the third rebuild

What the figures show:

- The partition's shorter tree did not lower the latest sink. The taps were brought to
  764.6 ps, the latest top tap at pass 0, which is a group of the top's own registers behind
  a clock gate; the latest register at global routing is a staging bank controller's word
  register (``u_bank_ctrl0.word_data[45]``). The term that sets the insertion is the tap's
  tree through a clock gate, about 300 ps in the specification's insertion budget (clock
  section), not the partition's tree.
- Hold buffers rose from 12.72% to 14.15% at global routing, against 10%: the shift-mode
  repair took 8,595 against 3,493 in the first run, on the same top flow with the older
  partition. The cause has not been read yet.
- Setup at global routing is within 31 ps on 2 endpoints, against -40.6 ps on the third
  rebuild and -32.0 ps on 18 in the first run.

Fifth rebuild: the sixth tree, each mode at the partition's measured latency
---------------------------------------------------------------------------

``make fcb_port NUM_THREADS=12`` from an empty build folder (``runs/fcb_port_route.rst``),
then the top with the flow of commit ``6a294c7``: ``make place_dp LEVEL=scupper_fcb
NUM_THREADS=8``, and the stages from the tree on one at a time by ``make do-STAGE`` (the
tree with 8 threads, repair with 12, the shift stage, global routing and its shift stage
with 14, detailed routing with 13), since make would have rebuilt the partition from its
shift stage first (``runs/fcb_port_route.rst``). The tree is the sixth of
``runs/scupper_fcb_cts.rst``. Figures at SS from the stage logs unless named.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - fourth rebuild
     - fifth rebuild
   * - ``cts``
     - registers 718 to 850 ps
     - 95 gate copies; registers 675.3 to 777.9 ps; SRAM pins -17.9 to +4.9 ps off the
       offset as the stage measured them
   * - ``cts_repair``
     - 3,083 buffers for slew and capacitance, 8,317 hold buffers; setup +7.7 ps, hold
       -1.8 ps
     - 3,267 and 7,440 (2,872 endpoints); setup +8.2 ps, hold -0.4 ps
   * - ``shift_hold``
     - scan_clk trunk to the top's median 787.8 ps; 8,595 hold buffers
     - latest partition 807.1 ps against the top's median 735.7 ps; 3 delay buffers on the
       top's scan_clk brought the top to 791.3 ps, the partitions to 773.6 to 805.2 ps;
       27 endpoints, 28 hold buffers; shift-mode hold +8.0 ps
   * - ``grt``
     - no overflow (28.15%); setup -30.2 ps on 2 endpoints, hold -6.4 ps, 1,022 hold
       buffers
     - no overflow (28.41%); 479 slew violations, 443 buffers; setup -5.4 ps on 1
       endpoint, hold +4.7 ps, 1,455 hold buffers (1,335 endpoints)
   * - ``make clock_checks DB=5_1_grt.odb`` (placement parasitics)
     - 848.3 ps, mean 774.3 ps, skew 123.5 ps; 14 of 17 SRAM pins within 20 ps
     - 776.7 ps at ``txb_rdata[842]``, mean 721.3 ps, skew 101.9 ps (674.8 to 776.7 ps);
       10 of 17 SRAM pins within 20 ps, the other 7 early by 22.2 to 33.1 ps
       (``u_bank3`` at -133.1 ps)
   * - ``make cell_checks DB=5_1_grt.odb``
     - hold buffers 14.15% (17,934)
     - hold buffers 7.41% (8,923 of them, 650.7 of 8,782.9 um2), SLVT 0.93%,
       utilization 54.9%

What the figures show:

- The shift-mode hold buffers fell from 8,595 to 28. The fourth rebuild had balanced the
  partitions in shift mode with their functional latency, about 150 ps short of their
  scan_clk latency, so every path from the top into a partition missed hold in that mode.
  With that, the hold buffers are 7.41% of the cell area at global routing, under the
  specification's 10%, where the fourth rebuild had 14.15%.
- Setup at global routing is -5.4 ps on one endpoint, from -30.2 ps on two.
- The SRAM pins were set 100 ps before the registers' mean as the tree stage measured it
  at that step (708.2 ps); legalization and the steps after it moved the mean to 721 ps,
  so seven pins are 22 to 33 ps early against the clock check's mean. The SRAM step should
  measure the mean again after legalization, or an ECO should pad the seven pins.
- Insertion (776.7 ps) and skew (101.9 ps) still miss 600 ps and 100 ps.

Detailed route (``make do-route LEVEL=scupper_fcb NUM_THREADS=13``) took 40 minutes for its
first pass and then came down slowly; it was stopped after 15 passes, since every
violation left was of one kind that the later passes did not clear::

    violations after each pass   23,764  3,428  1,982  605  531  478  438  414  408  381  369  363  357  345  333

The router's report after the twelfth pass (``-drc_report_iter_step 2``) lists 357
violations, every one ``Rect Only`` on M5 and every one on a trunk net (54 nets, six or
twelve each: ``clock_top_*_lane*``, ``*_branch*``, ``clock_part_lane*``,
``clock_scan_lane*``), for example::

    violation type: Rect Only
        srcs: net:clock_top_north_lane1_y
        bbox = (191.9040, 168.5010) - (191.9280, 168.5280) on Layer M5

The cause is the trunk's non-default rule: twice the width on M5 to M7 (0.048 um on M5,
0.064 um on M6 and M7). The kit's technology LEF gives each of these layers a width table
(M5: 0.024, 0.12, 0.216 um and so on; M6 and M7: 0.032, 0.16 um and so on) and a
rectangles-only rule, so a wire of twice the width is not a legal width, and its jogs and
via ends leave shapes that the router cannot make legal. The fourth rebuild's route, which
had not converged either, had the same rule. The flow's rule is now twice the spacing at
the layers' own width (``create_trunk_rule``, the commit after this record); it has not
been routed yet. Nothing after global routing
is recorded for this rebuild.

Sixth rebuild: the seventh tree and the spacing-only trunk rule
---------------------------------------------------------------

The fifth rebuild's placed database, then the stages from the tree on with the flow of
commit ``21baac8``: the trunk rule at twice the spacing and the layers' own width, and the
SRAM clocks measured again after the tree stage's legalization (the seventh tree of
``runs/scupper_fcb_cts.rst``). ``make do-STAGE LEVEL=scupper_fcb`` for each stage, the tree
to global routing with 8 threads (1 hour 15 minutes), detailed routing with 14; then the
final stage, the stream, the picture, the own checks, flat timing
(``runs/flat_timing.rst``) and a full run of the sign-off command, ``signoff run
signoff/scupper_fcb.toml -j 9`` (90 minutes; its check lines in
``runs/scupper_fcb_signoff.txt``). Figures at SS unless named.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures (stage logs, then the checks named)
   * - ``cts``
     - 95 gate copies; taps 308.6 to 719.5 ps before the delay buffers (279 of them); SRAM
       pins -16.7 to +14.7 ps off their offset after the trim (10 buffers)
   * - ``cts_repair``
     - 3,267 buffers for slew and capacitance; 7,327 hold buffers (2,720 endpoints); setup
       +8.2 ps, hold -0.4 ps
   * - ``shift_hold``
     - latest partition 807.1 ps against the top's median 735.7 ps; 3 delay buffers on the
       top's scan_clk; 60 delay buffers on the partitions' scan_clk trunk; 72 hold buffers
       (71 endpoints); shift-mode hold +8.0 ps
   * - ``grt``
     - no overflow (28.34%); 374 buffers for slew; 2,854 hold buffers (1,704 endpoints,
       worst -81.0 ps into ``u_ctx0``'s write data); setup -37.4 ps on 5 endpoints (TNS
       -62.2 ps), hold +5.2 ps
   * - ``route``
     - violations after each pass 22,760, 2,155, 835, 6, 0, in about an hour; 2,503,212 um
       of wire and 779,687 vias
   * - ``final``
     - setup -33.4 ps on 9 endpoints, hold -21.3 ps (the flow's own report)
   * - ``make clock_checks`` (routed netlists of both levels)
     - core_clk 756.3 ps at ``u_bank_ctrl4.rxb_free``, flop mean 693.8 ps over 45,717
       flops and 17 SRAMs; skew 145.6 ps off the schedule (610.7 to 756.3 ps); 8 of 17
       SRAM pins within 20 ps of their offset, the rest from -172.7 ps (``u_bank1``) to
       -35.9 ps (``u_ctx2``); FC clocks 136.0 and 106.3 ps, skew 6.1 and 8.9 ps
   * - ``make cell_checks``
     - hold buffers 8.44% of the cell area (10,253), SLVT 0.91%, utilization 55.0%
   * - ``make scan_shift LEVEL=scupper_fcb``
     - all 216 chains of both final netlists shift through (49,818 scan flops)
   * - ``signoff run`` (full)
     - ``SIGNOFF FAIL scupper_fcb (not signed off): 24 passed; failed: routing, lvs,
       record; open: slack, clocks, electrical``

The sign-off run, check by check:

- routing and LVS pass on the design: no router violation, no short and no open. They fail
  only because their pending rows for the third rebuild's short now match nothing; the
  rows are removed. DRC passes on the 391 of 1,952 windows drawn.
- slack: setup -33.7 ps at func SS on 9 endpoints, ``m_axis1_tready`` to the enable of
  ``u_stream_out1.u_beat_gate.u_icg_copy2``; hold -21.3 ps at SS (28 endpoints, an SRAM
  read path, ``u_bank1.u_macro/rd_out[149]`` to ``u_bank_ctrl1.word_data[149]``), -2.0 ps
  at TT (2) and -8.0 ps at FF (76, into ``u_ctx1``'s write data), the same in shift mode
  but -7.3 ps at FF (41).
- electrical: 35 pins over the 320 ps slew limit at SS, 8 at TT, 6 at FF, worst 405.9 ps.
- clocks: 334 of 11,237 clock pins over the 60 ps clock slew limit at TT, worst 202.3 ps at
  ``u_bank_ctrl4.rxb_free``, the latest register; the port-register skew items pass.
- record: the figures differ from the third rebuild's in the record (cell area, power,
  setup); the record now holds this run's.
- IR drop 0.86% (VDD) and 0.81% (VSS) against 2%; power 216.5 mW at TT; mutants 29 of 30
  and 18 of 20; every other check passes.

What the figures show:

- The spacing-only trunk rule routed clean in five passes, where the rule of twice the
  width stalled at 333 violations; the short at ``u_port0``'s west edge is gone too.
- Against the third rebuild, the last with a full run, insertion fell from 956.3 to 756.3
  ps, setup from -123.0 to -33.7 ps, hold buffers from 12.72% to 8.44%, and the failing
  checks from five to three (slack, clocks and electrical; routing and LVS fail only on
  their stale rows).
- Routing moved the clocks away from their placement estimate. The registers' mean came
  34 ps earlier (693.8 against 721.3 ps on the same netlist at global routing), the skew
  grew from 101.9 to 145.6 ps, and 9 SRAM pins left their 20 ps window. The SRAM pins that
  missed hang on feed wires of 124 to 293 um; every pin on a feed of 116 um or less
  passed. The flow now takes feeds within 150 um at a cost of 1 ps a micron (commit after
  this record; not yet run).
- The taps, read one by one: each register's routed latency from the clock check's list
  (``make clock_checks``, SS, extracted parasitics) against the mean of the same tap's
  registers on placement parasitics in the same final database, each register given to
  its tap by tracing the tap's net through buffers and gates. Every tap came earlier
  routed, but by how much depends on the trunk that feeds it:

  .. list-table::
     :header-rows: 1

     * - taps
       - routed mean against the estimate
     * - north band (taps 0, 2, 6, 7, 10, 12, 14, 16, 17), fed from the north lane
       - -12.0 to -27.4 ps
     * - south band, west of x = 200 um (taps 1, 3, 4)
       - -11.9 to -31.7 ps
     * - south band, east of it (taps 5, 8, 11, 9, 13, 15 west to east)
       - -39.2, -57.0, -49.4, -66.7, -68.8, -79.1 ps

  The south band's error grows toward the east, along the south lane, so the routed south
  lane is faster than its placement estimate by up to about 60 ps more than the north
  lane is. The latest tap is a north one (``clock_tap1`` at 726.2 ps, ``clock_tap10``'s
  ``u_bank_ctrl4.rxb_free`` at 756.3 ps) and the earliest the south-east corner
  (``clock_tap15`` at 631.3 ps): that spread is most of the 145.6 ps skew. The taps are
  balanced on placement parasitics; balancing them again on the global route's
  parasitics, or on the routed trunk's measured stages, is the next change. The layers
  that the router gave the two lanes have not been read.
- The hold misses at SS and FF are SRAM paths whose SRAM pin routing moved off its
  offset: ``u_bank1`` 72.7 ps early (read paths out of it), ``u_ctx1`` 45.1 ps late (write
  paths into it).
- The top's hold, slew and setup misses are what an ECO round on the routed database is
  for, and the top has none (``eco_modes {}``): each round routes the level again in
  detail. A round on a copy of this routed database, with the touched nets' wires alone
  destroyed, was started beside the sign-off run and killed by the kernel for memory
  (25 GB) at the start of its detailed route; it repaired 77 slew misses (5 buffers, 10
  resized), setup to +3.5 ps (17 resized) and 317 hold endpoints (321 buffers) on the
  extracted parasitics before that. Started again alone with 10 threads, its detailed
  route stood at 876,445 violations a tenth of the way through its first pass and
  1,534,145 at a fifth (29 GB), and was stopped: keeping the untouched wires does not
  serve at the top either, as the partition's first ECO had found
  (``flow/common/eco.tcl``). An ECO round at the top therefore routes every signal net
  again, about an hour a round on 14 threads at this route's pace.
- The setup misses are the enables of ``u_stream_out1.u_beat_gate``'s copies: the copy's
  clock pin comes at 506.3 ps, 181 ps before the register (687.4 ps) that the port's
  input budget counts from, and the gate's setup time is 51.4 ps.
