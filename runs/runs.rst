Runs
====

Every run below is a build of its level from the RTL of its time, at the slow corner.
Up to detailed placement the clocks are ideal, slack is setup slack of core_clk after
repair, and overflow is that of a global route of the placed design with a quarter of
each layer reserved. From the clock tree on the clocks are propagated, slack is that of
the last stage reached (extracted parasitics once routed), and hold is at the fast
corner. The fc clocks kept over 500 ps of setup slack in every run. Area is that of the
standard cells and taps, without macros or partitions.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``fcb_port``, FIFO_DEPTH 8
     - detailed placement
     - +32.4
     - 0
     - not run
     - 0
     - not run
     - 4,520
     - ``fcb_port_place.rst``, ``fifo_depth.rst``
   * - ``fcb_port``, FIFO_DEPTH 6, first
     - detailed placement
     - +46.0
     - 0
     - not run
     - 0
     - not run
     - 4,382
     - ``fcb_port_place.rst``
   * - ``fcb_port``, FIFO_DEPTH 6, scan ports at 30%
     - detailed placement
     - +8.6
     - 0
     - not run
     - 0
     - not run
     - 4,465
     - ``fcb_port_place.rst``
   * - ``fcb_port``, FIFO_DEPTH 6, scan ports at 40%
     - detailed placement
     - +25.7
     - 0
     - not run
     - 0
     - not run
     - 4,465
     - ``fcb_port_place.rst``
   * - ``scupper_fcb``, views without a clock tree
     - repair, stopped
     - -6,311 before repair
     - -22.8 us before repair
     - not run
     - not run
     - not run
     - 
     - ``scupper_fcb_place.rst``
   * - ``scupper_fcb``, scan outputs east, 4 um band
     - detailed placement
     - -20.0
     - -38.3
     - not run
     - not measured
     - not run
     - 
     - ``scupper_fcb_place.rst``
   * - ``scupper_fcb``, scan ports by side, 4 um band
     - detailed placement
     - +16.5
     - 0
     - not run
     - 15,823
     - not run
     - 7,288
     - ``scupper_fcb_place.rst``
   * - ``scupper_fcb``, scan ports by side, 12 um band, partition scan ports at 30%
     - detailed placement
     - -55.3
     - -55.3
     - not run
     - 4,108
     - not run
     - 7,248
     - ``scupper_fcb_place.rst``
   * - ``scupper_fcb``, scan ports by side, 12 um band, partition scan ports at 40%
     - detailed placement
     - -15.9
     - -15.9
     - not run
     - 4,125
     - not run
     - 7,247
     - ``scupper_fcb_place.rst``
   * - ``fcb_port``, RTL of ``5b5f120``, context pins on the south edge
     - global route, stopped
     - -77.4 (CTS repair)
     - 0
     - +12.8 (15 ps margin, 3,213 buffers)
     - 2,233
     - not run
     - 
     - ``fcb_port_route.rst``
   * - ``fcb_port``, RTL of ``b8fbb03``, context pins on the west edge
     - detailed route, stopped
     - +80.5 (global route)
     - 0
     - +1.4
     - 0
     - not run (343 pins without access)
     - 
     - ``fcb_port_route.rst``
   * - ``fcb_port``, pins along their layer
     - GDS, full sign-off run
     - +76.6
     - 0
     - +2.1 (own report), -89 ps shift mode (sign-off)
     - 0
     - 0 router violations, DRC passed
     - 4,706
     - ``fcb_port_route.rst``
   * - ``fcb_port``, shift-mode hold repair, scan outputs buffered
     - GDS, full sign-off run
     - +87.5
     - 0
     - -21 ps shift, -2.4 ps func (3 endpoints)
     - 0
     - 0 router violations
     - 4,723
     - ``fcb_port_route.rst``
   * - ``fcb_port``, hold ECO on the routed database
     - ECO reroute, stopped
     - 
     - 
     - 80 buffers placed
     - 
     - 706,462 at half of the first pass
     - 
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, floorplan of ``2448a2f``
     - detailed placement
     - +2.2
     - 0
     - not run
     - 1
     - not run
     - 
     - ``scupper_fcb_place.rst``
   * - ``scupper_fcb``, tree with listed nets
     - CTS repair, stopped
     - 
     - 
     - -219 ps, 12,667 buffers, RSZ-0060
     - 
     - 
     - 
     - ``scupper_fcb_cts.rst``
   * - ``scupper_fcb``, stock tree below the mux, trunk after it
     - global route, stopped
     - -73.2 (tree stage)
     - -97.2
     - -128.8 (not repaired)
     - 33,480
     - not run
     - 
     - ``scupper_fcb_cts.rst``, ``scupper_fcb_route.rst``
   * - ``fcb_port``, every core-side group on the south edge
     - global route, stopped
     - 
     - 
     - 
     - 1,453
     - 
     - 
     - ``fcb_port_route.rst``
   * - ``fcb_port``, groups at about 17 pins a micron, a tenth held back
     - detailed route, stopped after 5 passes
     - +101.1 (global route)
     - 0
     - +5.2
     - 0
     - 1,042 router violations
     - 
     - ``fcb_port_route.rst``
   * - ``fcb_port``, RTL of ``3a7015b``, FC budgets from the pin
     - detailed route, stopped after 7 passes
     - +69.4 (global route)
     - 0
     - +7.8
     - 0
     - 1,787 router violations
     - 
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, new partition pinout, scan ports on the side edges
     - global route, stopped
     - -7.8 (tree stage)
     - 
     - 8,105 + 4,492 hold buffers
     - 4,636
     - 
     - 
     - ``scupper_fcb_cts.rst``, ``scupper_fcb_route.rst``
   * - ``fcb_port``, 15% held back, route stopped after six passes
     - GDS, full sign-off run
     - +25.2
     - 0
     - -1.5 ps shift FF (1 endpoint)
     - 0
     - 1,744 router violations, 71 DRC markers
     - 4,765
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, partition scan ports on the north edge
     - global route, its repair still running
     - -86.1 (tree stage)
     - -172.1
     - 11,514 + 2,897 hold buffers
     - 0
     - not run
     - 8,747
     - ``scupper_fcb_cts.rst``, ``scupper_fcb_route.rst``
   * - ``fcb_port``, port buffers placed, pin band, 8 ps shift margin
     - GDS, full sign-off run
     - +111.7
     - 0
     - -10.0 ps shift FF (17 endpoints)
     - 0
     - 0
     - 4,709
     - ``fcb_port_route.rst``
   * - ``fcb_port``, shift margin 20 ps
     - GDS, full sign-off run
     - +119.1
     - 0
     - -11.7 ps shift FF (15 endpoints), 8.84% hold buffers
     - 0
     - 0
     - 4,951
     - ``fcb_port_route.rst``
   * - ``fcb_port``, margin 8 ps and shift repair at global routing
     - GDS, full sign-off run
     - +107.3
     - 0
     - -7.5 ps shift FF (10 endpoints)
     - 0
     - 0
     - 4,712
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, padding split, clock on M5 to M7
     - GDS, flat timing, sign-off run
     - -61.5 (flat)
     - -479.6
     - -18.8 ps func FF flat (122 endpoints)
     - 0
     - 1 router violation
     - 8,423
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, shift repair timing gated registers, shift ECO round, commit ``51dd891``
     - GDS, full sign-off run: SIGNOFF PASS
     - +101.6
     - 0
     - +6.3 ps (func and shift FF)
     - 0
     - 0
     - 4,716
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, rebuilt on the signed-off partition, commit ``51dd891``
     - GDS, flat timing, every sign-off check (DRC in a run of its own)
     - -86.2
     - -969.0
     - -5.6 ps func FF (16 endpoints); -32.4 ps shift SS flat
     - 0
     - 1 router violation
     - 9,001
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, third rebuild from the tree stage (tie cells, bank gates, SRAM feeds, leaf clusters, M7 edge strips), commit ``ad6c950``
     - GDS, flat timing, every sign-off check (DRC in a run of its own)
     - -123.0
     - -1,823.0
     - -34.4 ps shift SS (60 endpoints), -2.4 ps func FF (8); flat -18.9 ps shift FF
     - 0
     - 1 router violation (an M6 short to VDD)
     - 9,046
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, sixth rebuild from the tree stage (gate copies, SRAM trim after legalization, spacing-only trunk rule), flow of commit ``21baac8``
     - GDS, flat timing, the command's full run
     - -33.7
     - -182.4
     - -21.3 ps func and shift SS (28 endpoints), -8.0 ps func FF (76); flat -36.1 ps shift FF
     - 0
     - 0
     - 8,860
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, the sixth rebuild's ECO round (clocks balanced again on the routed parasitics, slew, setup and hold repaired, routed again), flow of commit ``885574f``
     - GDS, the own checks, flat timing, the command's full run
     - -5.9
     - -5.9
     - -5.1 ps func and shift FF (4 endpoints); flat -37.2 ps shift FF
     - 0
     - 0
     - 8,900
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, the sixth rebuild's second ECO round (changed nets estimated from their placement), a shift-mode round and threshold swaps, flow of commit ``88e0392``
     - GDS, the own checks, flat timing, a partial run of the command (timing, layout, equivalence, LVS)
     - +3.5
     - 0
     - +1.2 ps at FF (both modes); flat -8.3 ps shift FF
     - 0
     - 0
     - 9,003
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, the sixth rebuild's third ECO round (sessions of one mode, shift hold one corner a session, one detailed route, split leaves by place, SRAM feeds repeated), flow of commit ``b62558a``
     - GDS, the own checks, flat timing, the command's full run
     - +2.4
     - 0
     - -29.1 ps at FF (both modes, 58 endpoints); flat -29.1 ps func FF, -25.6 ps shift FF
     - 0
     - 0
     - 8,994
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, seventh pass: ``make signoff RELEASE=1 NUM_THREADS=12`` from an empty build folder (ECO in sessions, kept-wire ECO route), commits ``bc97055`` to ``9c03bd2``
     - GDS, views and hand-off, the own checks, the command's run with the release bars
     - +101.7
     - 0
     - +4.6 ps
     - 0
     - 0
     - 4,717
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, seventh rebuild: the same build, the current flow from synthesis on
     - global routing; the detailed route was stopped
     - -16.7
     - -28.9
     - +5.3 ps
     - 0
     - not run
     - 8,589
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, eighth pass: the release build, ``make signoff RELEASE=1 NUM_THREADS=12`` from an empty build folder at commit ``68fae28``, on another machine
     - GDS, views and hand-off, the command's run with the release bars (lock compared); picture and paths byte for byte the seventh pass's
     - +101.7
     - 0
     - +4.6 ps
     - 0
     - 0
     - 4,717
     - ``fcb_port_route.rst``
   * - ``scupper_fcb``, eighth rebuild: the same build
     - the ECO and its threshold swaps (extracted wires); its detailed route restarted once on DRT-1231; the final stage and the sign-off run not reached
     - +7.5
     - 0
     - -9.6 ps at FF
     - 0
     - 1 router violation (M2 spacing at ``u_port5``)
     - 8,724
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, ninth pass: the receive path repair, ``make signoff RELEASE=1 NUM_THREADS=12`` from an empty build folder at commit ``5aa830b``
     - GDS and views, the command's run with the release bars (slew at FF and the die area fail)
     - +71.1
     - 0
     - +5.7 ps
     - 0
     - 0
     - 5,192
     - ``fcb_port_route.rst``, ``receive_repair.rst``
   * - ``scupper_fcb``, ninth rebuild: the same build, continued from its saved stages at commit ``31dc13d``
     - global routing, stopped after 2 hours 50 minutes; a global route of its database with two congestion passes left 56,088 gcells over
     - +1.4 (after the tree's repair)
     - 0
     - +2.6 ps
     - 56,088
     - not run
     - 
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, ninth rebuild's floorplan placed again with soft blockages in the gaps beside the partition row (``flow/common/top_place.tcl`` of ``096faaa``)
     - global routing with its repair (probe on the ninth pass's partition, 4 threads)
     - +3.3
     - 0
     - +7.5 ps
     - 0
     - not run
     - 
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, ninth pass with the slew repair at FF: the ECO stages of commit ``d0982a1`` on the ninth pass's routed database (``make fcb_port NUM_THREADS=12``)
     - GDS and views, the own checks, the command's run with the release bars (only the die area fails, pending)
     - +70.8
     - 0
     - +5.2 ps
     - 0
     - 0
     - 5,193
     - ``fcb_port_route.rst``
   * - ``fcb_port``, the release build ``make signoff RELEASE=1 NUM_THREADS=12`` at commit ``f6a43d3`` (partition stages of ``096faaa`` from placement, the same netlist, views and abstract as the row above)
     - the command's run with the release bars and the locked die-area goal of 8,580 um2: ``SIGNOFF PASS``, 28 passed (``fcb_port_signoff.txt``)
     - +70.8
     - 0
     - +5.2 ps
     - 0
     - 0
     - 5,193
     - ``fcb_port_signoff.txt``
   * - ``scupper_fcb``, tenth rebuild: the same release build, the gap blockages, on the partition of the row above
     - the ECO's three sessions (figures at their own estimate); the ECO's detailed route had not ended
     - +0.6 at global routing; no miss at the ECO
     - 0 at global routing
     - +5.0 ps core_clk, +5.1 ps scan_clk, at the ECO's estimate
     - 0
     - not run
     - 
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, eleventh build: ``make signoff RELEASE=1 NUM_THREADS=12`` from an empty build folder at commit ``3a9d965`` on another machine
     - the command's run with the release bars: ``SIGNOFF PASS``, 28 passed, every line as in ``fcb_port_signoff.txt`` but for order and times
     - +70.8
     - 0
     - +5.2 ps
     - 0
     - 0
     - 5,193
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, eleventh rebuild: the same build, the tenth rebuild's flow
     - to GDS; the own clock and cell checks on ``6_final.odb`` (insertion 769.6 ps and skew 113.5 ps miss; hold buffers 6.22%), scan shift and the floorplan check pass, flat timing fails hold on 4 endpoints by 2.3 to 8.2 ps (``flat_timing.rst``); the command's run had not ended
     - +29.0 at the threshold-swap stage (extracted wires)
     - 0
     - -2.9 ps at FF at that stage, at two scan inputs under the flow's functional SDC
     - 0
     - 0
     - 8,456
     - ``scupper_fcb_route.rst``
   * - ``fcb_port``, the same layout: ``make signoff RELEASE=1 NUM_THREADS=12`` at commit ``18e33df`` on a copy of the eleventh build's folder
     - the late round passed its database on, and the final database, netlist and views came out the same byte for byte; the command's run with the release bars: ``SIGNOFF PASS``, 28 passed
     - +70.8
     - 0
     - +5.2 ps
     - 0
     - 0
     - 5,193
     - ``scupper_fcb_route.rst``
   * - ``scupper_fcb``, eleventh rebuild with its late ECO round: the same build
     - the round moved 45 split leaf buffers halfway toward their leaf buffers and added 18 cells for slew and hold, then a detailed route without a violation; the command's run with the release bars: ``SIGNOFF FAIL``, 27 passed, clock slew at TT (9 pins, up to 65.8 ps), two groups of stale pending rows and the record fail; own checks: skew 90.9 ps passes, insertion 747.2 ps misses; flat timing fails hold on one endpoint by 8.2 ps (``flat_timing.rst``)
     - +32.4
     - 0
     - +0.7 ps at FF in shift mode
     - 0
     - 0
     - 8,458
     - ``scupper_fcb_route.rst``, ``scupper_fcb_signoff.txt``

A build of both levels from an empty ``build/`` at commit ``5742ec9`` (``make all
NUM_THREADS=6``) repeated the last partition and top rows to the picosecond: +25.7 ps
on the partition, -15.9 ps on one top endpoint, the same cell counts and outlines.
``mutants.rst`` records the first mutant run.

``flow_checks.rst`` records the flow's own checks on deliberately bad inputs.

``unit_cells.rst`` records the cell count of each unit against the plan, from a synthesis
with the hierarchy kept.
