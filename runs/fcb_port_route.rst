fcb_port: clock tree, routing, GDS and sign-off
===============================================

The partition of commit ``b8fbb03`` (29,143 cells at synthesis, die 64.368 x 120.960 um) was
taken from its placed database through the new stages ``cts``, ``cts_repair``, ``grt``,
``route``, ``final`` and ``gds`` with ``make fcb_port NUM_THREADS=8``, and then through two full
runs of the sign-off command. Three flow runs failed on the way, and each failure changed the
flow; the first sign-off run changed it again.

Global route overflow at the bank pins
--------------------------------------

The first global route, on the design of ``5b5f120`` with the hold buffers of a 15 ps margin,
stopped on congestion::

    Total           965534        378878           39.24%            13 / 11 / 2233
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 748 congested tiles lay within 15 um of the south edge between x = 40 and
65 um, under the bank word pins. The south edge then carried the context, tag, configuration,
descriptor and bank pins, about 1,000 pins on 64 um, and the bank group alone put 20 pins a
micron on M3 and M5. The context, tag and configuration groups (308 pins) moved to the foot of
the west edge on M4 and M6, so the south edge keeps the descriptors and the bank words. The next
global route ended with no overflow (``Total ... 35.80% 0 / 0 / 0``).

Pins without access
-------------------

Detailed routing then stopped before its first iteration with ``[ERROR DRT-0074] No access
point for PIN/tag_wdata[32]`` and 342 more, all on the west and east edges. The pin placement
gave every pin a shape 0.2 um deep along y, which on a horizontal layer is a stub across the
track. East and west pins now run 0.2 um into the die along their layer.

Hold buffers
------------

With a 15 ps hold margin and scan_en free, ``cts_repair`` inserted 3,213 hold buffers, 1,558 of
them on scan inputs, where a flop's output drives the next one's SI directly. The margin is
meant to cover the 4 to 6 ps by which flat timing reads hold inside a block worse than the
block alone, so it was lowered to 8 ps: 1,582 buffers on the same design, and 1,387 plus 274
after global routing on ``b8fbb03``.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (ps)
     - hold (ps)
     - note
   * - ``cts_repair``, placement parasitics
     - +124.6
     - +5.7
     - 1,387 hold buffers
   * - ``grt``, global-route parasitics
     - +80.5
     - +1.4
     - overflow 0, 274 hold buffers
   * - ``final``, extracted parasitics
     - +76.6
     - +2.1
     - fc_rx_clk +741.8, fc_tx_clk +941.9

Detailed routing took 26 minutes on 8 threads and ended with no violation. The core_clk tree
reaches its flops 228 to 300 ps after the pin (estimate at the tree stage), which leaves the
top about 300 ps of the specification's 600 ps from the corner. The clock muxes, which synthesis
maps to AO21x1, are given AO21x2 before the tree. The final database has 33,401 cells before
fill (4,706 um2, 64% of the core), and the GDS was streamed with every cell's layout found.

First sign-off run
------------------

``signoff run signoff/fcb_port.toml`` on that layout failed eight checks. Five were
configuration: the scan flops and chains added after synthesis (``[[inserted]]``), 14 constant
outputs and 29 unread inputs that the interface fixes at 0 or the port does not use
(``[[allow]]``), and the crossings, which were not listed yet. Three were the design:

- slack: hold in shift mode, worst -89 ps from ``u_tx_fifo.u_fifo.rd_ack`` to its synchronizer
  in the core domain, 54 endpoints at SS. In shift mode every flop runs on ``scan_clk``, so the
  paths between the functional domains, which the functional constraints leave without a hold
  check, get one. A ``shift_hold`` stage now repairs hold against the shift-mode constraints
  after the functional repair (861 buffers, many of them on functional inputs, whose shift-mode
  budget starts at the clock's mean arrival).
- electrical: the ``test_mode`` gates of the 21 scan outputs had no port buffer and a 0.37 ns
  input slew. ``buffer_ports`` skips an output that case analysis holds constant, so placement
  now buffers the ports and repairs with ``scan_en`` and ``test_mode`` free.
- gatesim: every run failed at the first clock edge on a ``bank_ctrl`` assertion, from random
  start states. The bench's resets started low with no falling edge, so the reset
  synchronizers kept their random state until the first clock. The resets now start high and
  fall at power-up.

Second sign-off run
-------------------

The partition was placed, clocked, repaired and routed again with these changes (0 router
violations, 2,292 hold buffers in all, 3.57% of the cell area). The run ended
``SIGNOFF OPEN fcb_port (not signed off): 24 passed; open: crossings, slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +87.5 / +218.9 / +265.8 ps
   * - hold slack, func SS / TT / FF
     - +0.2 / +0.9 / -2.4 ps
   * - hold slack, shift SS / TT / FF
     - -20.8 / -14.1 / -14.2 ps (3, 2 and 8 endpoints)
   * - clock latency, core_clk func SS
     - 249 ps mean, 154.5 ps skew as signoff counts it
   * - power, workload at TT
     - 9.19 mW (clock 2.40 mW)
   * - IR drop
     - 0.23% (at most 1%)
   * - DRC
     - 0 violations, 13,537 markers of the classes that stock blocks break too
   * - coverage, lines / branches
     - 97.33% / 96.49%
   * - mutants, all / control
     - 26 of 30 / 18 of 20

Every hold miss that the reports list runs from a scan input port (``scan_in[12]``, 14, 1, 2
and 13) to the first flop of its chain, whose budget starts at the mean arrival of the clock
while the first flops sit later in the tree. The open
crossings item is the reset synchronizers: each first stage also drives the FIFO clear logic
through ``rst_next``, where a metastable first stage could reach logic. Both stand in
``signoff/pending``.

Hold ECO
--------

An ``eco`` stage repairs hold on the routed database: it extracts parasitics, repairs against
the shift-mode constraints, legalizes, destroys the wires of every net of a new or moved cell
and routes again. With a 5 ps margin it placed 80 buffers, and detailed placement moved cells
on 1,363 nets; with a 1 ps margin, 31 buffers and 803 nets. Both times the detailed route
stood at several hundred thousand violations within its first pass (706,462 at 60%, 452,366
at 30%), as if it were routing the whole block again over the old wires, and both runs were
stopped. A third try locked every unchanged cell around the legalization, so that only the 31 new
buffers moved and 62 nets lost their wires; the detailed route still stood at 519,058
violations at 40% of its first pass. The router takes every net from its guides again, over
the wires left in place. A fourth try destroyed every signal wire so that the whole block
would be routed again on the updated guides, but its incremental global route ran on one
thread for over 12 minutes and was stopped for lack of time. The stage stays in the flow
switched off (``eco_hold 0``), so ``final`` takes the routed database unchanged.

The scan shift simulation passes on the final netlist (21 chains of 93 to 240 flops, 61 s).
``make clock_checks LEVEL=fcb_port`` gives 297.5 ps of core_clk insertion from the pin and
42.4 ps of skew, ``make cell_checks LEVEL=fcb_port`` 3.57% hold buffers and 0.03% SLVT.

Second pass: pins back on the south edge
----------------------------------------

With the context, tag and configuration pins at the foot of the west edge the top's
global route overflowed by 28,157 (``scupper_fcb_route.rst``): port 0 has no channel to
its west, and the 12 um channels between the others had to carry each partition's 308
wires down to the macros. The pins went back to the south edge, whose 62 um then carry
about 1,050 pins, 17 a micron on average. The first placement spread the groups over
the edge with the bank words on its east 60% (14 a micron) and the other groups at 21 a
micron, and its global route overflowed by 1,453 (usage 39.9%), all along the pin edge
and most of it in the southwest 16 x 12 um under the context, tag and configuration
pins (``fcb_port_grt_congestion.png``)::

    route: {Total           977152        389897           39.90%            14 / 12 / 1453}

The congested gcells had a capacity of 21 and a usage of up to 26, with a quarter of
each layer held back for the detailed router. On the same placement the global route
alone left 438 with 15% held back and 101 with 10%, all in that corner. The groups were
then spread to about 17 pins a micron each (bank words 16, the descriptors, whose
registers have little logic behind them, 21), and the partition's global route holds
back a tenth of each layer. The next placement routed globally with no overflow::

    route: {Total          1144939        368563           32.19%             0 /  0 /  0}

Its detailed route started at 18,519 violations and took about ten minutes an
iteration in the first passes, against 26 minutes for the whole route of the first
pinout with a quarter held back.

Other changes in this pass:

- Hold repair takes each scan input 60 ps early (``advance_scan_inputs``). The first
  flop of a chain can sit anywhere in its tree, and the sign-off run had found scan_in
  paths 21 ps short where the placement estimate showed 34 ps to spare.
- The FC port budgets counted from the clock's edge at the pin, as the top counts them
  (``scupper_fcb_cts.rst``). The sign-off run below rejected that, and it was reverted after
  the run.
- ``reset_sync`` has a third stage and ``rst_next`` comes from the second, which the
  crossings check had asked for. Every domain leaves reset on the third edge.

Detailed routing stalls at the pin edge
---------------------------------------

The partition of ``3a7015b`` (29,146 cells at synthesis, 3,407 hold buffers: 2,366 after the
tree, 882 in shift mode and 159 after global routing) routed globally with no overflow
with a tenth of each layer held back, at +69.4 ps of setup. Its detailed route went from
18,519 violations to 6,029, 5,765, 2,740, 2,236, 1,977, 1,848 and 1,787 in seven passes
of about eight minutes each, and was stopped. With 15% held back the global route again
had no overflow (34.5% usage), and the detailed route took the same course (17,424, 5,769,
5,058, 2,468). Its report after the second pass places the violations::

    violations                 5,058
    within 10 um of the south edge   3,493
      x = 0 to 24 um (context, tag, configuration pins)   2,270
      x = 48 to 64 um (east end of the bank words)          1,147
      x = 24 to 48 um (descriptors, 21 pins a micron)          76
    most common: end-of-line keep-out on M2 (852), M4 (623) and M3 (485),
                 M3 spacing (509), shorts on M3 (318) and M2 (258)

The descriptor pins, the densest group, route cleanly, so the count of pins a micron is not
the cause. The violations gather where the pin registers of the context engine, the tag and
configuration ports and the bank words stand packed against the edge with their logic.
The next pass must give those registers room away from the edge (a band of lower
placement density along it) rather than spread the pins further. Until then the detailed
route stops after its sixth pass (``route_last_iteration``), so that the layout and its
violations can be judged at sign-off.

Sign-off run of the second pass
-------------------------------

``signoff run signoff/fcb_port.toml -j 8 --record`` on the layout of the six-pass route
(1,744 router violations) took 17.6 minutes and ended::

    SIGNOFF FAIL fcb_port (not signed off): 19 passed; failed: crossings, routing, drc, lvs,
    electrical, sdc; open: slack

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - crossings
     - the reset synchronizers now pass; the only failure is the pending row for them,
       which is removed
   * - slack
     - setup +25.2 / +151.8 / +221.4 ps (func SS / TT / FF); hold +17.5 / +12.3 / +5.0 ps
       (func), +14.7 / +9.1 / -1.5 ps (shift), one endpoint (``txb_rdata[119]`` to
       ``u_tx_unpack.word[119]`` D in shift mode at FF); every scan input now meets hold
   * - routing, drc, lvs
     - the router's 1,744 violations: cut shorts and cut spacing on V2 to V5, end-of-line
       keep-out on M2 (165), 71 DRC markers (M4 and M5 spacing, V4 spacing) and 87 shorts,
       all within 10 um of the south edge
   * - electrical
     - 32 (SS) and 39 (FF) pins over the 320 ps slew limit, worst 328 ps, on nets that the
       router detoured at the pin edge
   * - sdc
     - the FC port budgets counted from the clock's edge at the pin: ``[-0.1256, 0.7844] ns
       against the mean clock arrival at SS (min at most 0, max at least 0.91)``; reverted
   * - power, ir, gatesim, equiv, bench, coverage, mutants
     - pass: 9.31 mW at TT (clock 2.43 mW), IR drop 0.21%, coverage 97.34% / 96.49%,
       mutants 26 of 30 and 18 of 20

The own checks on the same layout: the scan shift simulation passes through all 21 chains
(93 to 240 flops, 73 s); ``make clock_checks LEVEL=fcb_port`` gives core_clk 295.6 ps of
insertion from the pin (mean 278.6 ps) and 29.6 ps of skew, fc_rx_clk 142.3 / 8.9 ps and
fc_tx_clk 99.7 / 4.8 ps; ``make cell_checks LEVEL=fcb_port`` gives 5.19% hold buffers (3,390),
0.04% SLVT and 65.0% utilization. A first attempt at these checks read an older final
database, because the stages had been run from ``route`` to ``gds`` without ``eco``, whose
database ``final`` reads; its figures equalled the first pass's to the cell and gave the
error away.

Third pass: port buffers and a band along the pin edge
-------------------------------------------------------

A map of cell area in 4 x 8 um bins of the stalled layout showed where the edge filled.
Global placement left the south 4 um at 62 to 70%, near the 66% target. The port buffers
that ``place_dp`` then inserted, 586 on inputs and 594 on outputs, were legalized where
they were created, at the pins, and took that strip to 88 to 101%. Hold repair after the
tree, mostly on the inputs of the pin registers, then filled the next 8 um to 70 to 93%.

.. list-table::
   :header-rows: 1

   * - stage
     - south 0 to 4 um
     - 4 to 8 um
     - 8 to 12 um
   * - ``place``
     - 48 to 70%
     - 40 to 68%
     - 40 to 66%
   * - ``place_dp`` (port buffers)
     - 66 to 101%
     - 53 to 64%
     - 46 to 71%
   * - ``shift_hold`` (hold buffers)
     - 64 to 99%
     - 60 to 87%
     - 67 to 93%

Two changes followed. The port buffers are inserted in ``place`` after the chains are
stitched and placed by an incremental global placement with the rest. During global
placement only, a partial blockage of 50% covers the south 12 um (``pin_band``), which
with the 66% target leaves that band at about a third. With the same pinout the detailed
route then ended clean::

    violations after each pass   12,832  2,015  1,609  51  4  4  0

The route took 27.6 minutes on 8 threads, and ``route_last_iteration`` is gone. Hold
repair needed fewer buffers (1,422 after the tree against 2,366), and setup gained:

.. list-table::
   :header-rows: 1

   * - stage
     - second pass, core_clk setup (ps)
     - third pass (ps)
   * - ``cts_repair``, placement parasitics
     - +69.4 (``grt``)
     - +143.2
   * - ``grt``, global-route parasitics
     - +69.4
     - +114.8
   * - sign-off run, func SS
     - +25.2
     - +111.7

The sign-off run of this layout (``signoff run signoff/fcb_port.toml -j 8 --record``, 13.4
minutes) ended ``SIGNOFF FAIL fcb_port (not signed off): 20 passed; failed: routing, drc,
lvs, electrical, sdc; open: slack``. Routing, DRC, LVS, the slew limit and the FC budgets
now pass, and those five failed only on their pending rows, which nothing matched any
longer (``nothing fails under the pending row fcb_port:lvs:shorts: remove the row``). The
rows were removed. Setup is +111.7 ps at SS. Hold in shift mode still missed::

    fail hold/shift/FF: -0.010046 ns (at least 0), tag_rdata[19] to u_rx_parse.tag_login_q[3]$_DFF_P_/D;
    17 of 9653 endpoints miss, by 0.07892 ns in all

Shift-mode hold: a margin, then repair at global routing
--------------------------------------------------------

The shift mode's hold is repaired once, in ``shift_hold`` on placement parasitics, and
the functional repair at global routing does not see it. A first try raised that stage's
margin from 8 to 20 ps. It took 4,535 hold buffers on 3,487 endpoints (1,167 with 8 ps),
which put the hold buffers at 8.84% of the cell area, over the 8% target, and the sign-off
run of the rebuilt layout (25 passed) still failed on the same group of paths::

    fail hold/shift/FF: -0.011672 ns (at least 0), tag_rdata[16] to u_rx_parse.tag_login_q[0]$_DFF_P_/D;
    15 of 9653 endpoints miss, by 0.08256 ns in all

The report shows why a margin cannot reach them. The input budget counts from the
register nearest the mean arrival (``u_bb_credit.extra_credit[6]``, 178.8 ps at FF), while
``tag_login_q`` sits behind the receive path's clock gate at 214.4 ps, so these inputs
need 52 ps of delay where routing left 40. Why the placement estimate saw 20 ps to
spare on them was not traced. The margin went back to 8 ps, and a new stage, ``grt_shift``, repairs
shift-mode hold once more on global-route parasitics (``shift_hold_at_grt``). On this
layout it found 43 endpoints and added 43 buffers.

Result of the third pass
------------------------

The partition of this record was taken from ``shift_hold`` to GDS and views again with the
8 ps margin and ``grt_shift`` (detailed route 13,056, 1,931, 1,653, 71, 3, 3 and 0
violations). Its sign-off run took 17.1 minutes and ended::

    SIGNOFF FAIL fcb_port (not signed off): 25 passed; failed: slack
    fail hold/shift/FF: -0.00747 ns (at least 0), tag_rdata[19] to u_rx_parse.tag_login_q[3]$_DFF_P_/D;
    10 of 9653 endpoints miss, by 0.05363 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - router violations, DRC markers, LVS shorts
     - 1,744 / 71 / 87
     - 0 / 0 / 0
   * - setup, func SS / TT / FF (ps)
     - +25.2 / +151.8 / +221.4
     - +107.3 / +228.6 / +276.4
   * - hold, func SS / TT / FF (ps)
     - +17.5 / +12.3 / +5.0
     - +20.7 / +12.8 / +5.5
   * - hold, shift SS / TT / FF (ps)
     - +14.7 / +9.1 / -1.5
     - -0.7 / -3.9 / -7.5
   * - hold buffers (``make cell_checks``)
     - 5.19%
     - 4.21% (2,723)
   * - core_clk insertion from the pin, mean, skew (``make clock_checks``)
     - 295.6 / 278.6 / 29.6 ps
     - 290.7 / 263.5 / 40.8 ps
   * - cells, utilization
     - -, 65.0%
     - 34,359, 64.3%
   * - power at TT, IR drop
     - 9.31 mW, 0.21%
     - 9.23 mW, 0.22%

Coverage (97.34% of lines, 96.49% of branches) and the mutants (26 of 30, 18 of 20) are
unchanged. The scan shift simulation of the final netlist passes through all 21 chains
(85 s). The hold miss stands in ``signoff/pending``. The flow's hold figure at global
routing (+8.0 ps in shift mode) and sign-off's (-7.5 ps at FF) differ by about 15 ps on
these inputs, and the cause was not found in this pass.

The flow's blind spot in shift mode
-----------------------------------

The difference was the flow's. The shift-mode SDC holds ``test_mode`` at 1, and with it
the SE pin of every ICG clock gate. OpenSTA passes no clock edge through an ICG whose SE
or ENA is held, so in the flow's shift-mode sessions (``shift_hold``, ``grt_shift``) the
registers behind clock gates had no clock and their inputs were left out of hold repair,
while sign-off times them. All ten missing endpoints lie behind the receive path's gate.
An STA probe on the routed database of the third pass, with the shift SDC read and the
gates' SE pins then held at 0, reported the path that the flow had seen as unconstrained
at -8.3 ps at FF, against sign-off's -7.5 ps.

The flow now reads the shift constraints through ``read_shift_constraints``
(``flow/common/checks.tcl``), which holds the SE pins of all clock gates at 0 and leaves
``test_mode`` at 1 elsewhere. Leaving ``test_mode`` free instead was tried at the top and
gave 4,350 hold misses of up to 417 ps that the mode does not have (RSZ-0060, out of
buffers), since the functional resets and muxes then switch too.

Hold repair on the routed database
----------------------------------

The ``eco`` stage of the earlier passes repaired hold on the extracted routed database in
both corners at once, rerouting only the nets of new or moved cells, and was switched
off after its detailed route stood at 706,462 violations halfway through its first pass.
Three causes were found in that attempt and in one that followed:

- With both corners loaded, the SDC's ``at_mean_arrival`` budgets take the register
  nearest the mean at both corners, and the partition's input budgets then started up to
  8 ps later at FF than in sign-off's session of that corner alone: the flow read +0.7 ps
  where sign-off read -7.5 ps on ``tag_rdata[19]``. The shift round now opens the fast
  corner only.
- Legalization free to move every cell took 80 hold buffers to 1,363 rerouted nets.
  Unchanged cells are now locked while the new and resized ones are legalized.
- With 41 hold buffers added and only the 82 touched nets unrouted, the old wires kept
  elsewhere gave 1,076,691 violations at the end of the first pass, against 12,832 for the
  level's first route. Every signal net now loses its wires and is routed again in detail
  from the kept global routes.

The round is one procedure (``flow/common/eco.tcl``) run once per mode: ``eco`` in
functional mode (slew and hold, both corners) and ``eco_shift`` in shift mode (hold, fast
corner). A round that changes no cell passes the database on. The partition runs the shift
round only. On the third pass's routed database the shift round added 41 hold buffers for
35 endpoints (worst -9.3 ps before), rerouted 34,881 nets and started its detailed route at
12,986 violations. That run was lost with its machine before it ended; the fourth pass
below builds the partition with both changes from an empty build folder.

Fourth pass: both changes, from an empty build folder
-----------------------------------------------------

``make fcb_port NUM_THREADS=8`` at commit ``51dd891`` built the partition from the RTL to
GDS and views in 76 minutes. The shift-mode repair stages now time the registers behind the
clock gate (``constraints: SE of 1 clock gates held at 0 in shift mode``): ``shift_hold``
added 1,205 hold buffers for 673 endpoints (1,167 before), and ``grt_shift`` 46 for 46
(43 before). Global routing ended with no overflow (31.35% of the resources used), and
the detailed route with none::

    violations after each pass   12,985  1,984  1,503  65  5  2  2  0

The functional ECO round changes nothing at this level and passes the database on. The
shift round, on the extracted routes and the fast corner alone, found 26 endpoints under
its 5 ps margin (worst -0.5 ps, ``cfg_addr[1]`` to ``u_login_table.cfg_addr_q[1]``),
added 26 hold buffers with the rest of the cells locked, and routed all 34,932 signal nets
again from the global routes in 25 minutes::

    eco: shift mode, 26 cells added, 0 moved or resized, 52 nets changed, 34932 nets routed again
    violations after each pass   12,664  1,869  1,484  31  2  1  1  0

The sign-off run on this layout (``signoff run signoff/fcb_port.toml -j 8 --record``, 14
minutes) passed every check, and failed only on the pending row of the old hold miss
(``nothing fails under the pending row fcb_port:slack:hold/*: remove the row``), which was
removed. Every mode and corner meets hold:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - fourth pass
   * - setup, func SS / TT / FF (ps)
     - +107.3 / +228.6 / +276.4
     - +101.6 / +225.6 / +274.3
   * - hold, func SS / TT / FF (ps)
     - +20.7 / +12.8 / +5.5
     - +21.5 / +12.8 / +6.3
   * - hold, shift SS / TT / FF (ps)
     - -0.7 / -3.9 / -7.5
     - +21.5 / +13.3 / +6.3
   * - hold buffers (``make cell_checks``)
     - 4.21% (2,723)
     - 4.30% (2,785)
   * - core_clk insertion from the pin, mean, skew (``make clock_checks``)
     - 290.7 / 263.5 / 40.8 ps
     - 294.6 / 266.3 / 42.4 ps
   * - FC insertion, skew (``make clock_checks``)
     - 136.2 / 107.0 ps, 6.6 / 7.9 ps
     - 135.8 / 107.2 ps, 6.7 / 8.0 ps
   * - cells, utilization
     - 34,359, 64.3%
     - 34,421, 64.3%
   * - power at TT, IR drop
     - 9.23 mW, 0.22%
     - 9.23 mW, 0.22%

The scan shift simulation of the final netlist passes through all 21 chains (4,823 scan
flops, 59 s), and SLVT is 0.03% of the cells.

With the row removed, the command's full run on the same layout (``signoff run
signoff/fcb_port.toml -j 8``, 12.6 minutes, its figures compared with those recorded by
the first) ended::

    SIGNOFF PASS fcb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``runs/fcb_port_signoff.txt`` holds its check lines.

Fifth pass: the flow's later tree stage
---------------------------------------

The top's own tree steps later moved out of the file that both levels' tree stages read
(``flow/common/top.tcl`` and ``flow/common/clock_mux.tcl``, commit ``09fcd16``), which made
the partition's tree stage stale. The partition was built again from its placed database
with those files (``make fcb_port NUM_THREADS=8`` in a separate build folder), and the
command's full run was repeated on that layout (``-j 4``, 22 minutes).

The tree stage's database came out byte for byte the same as the fourth pass's. The next
stage's did not: detailed placement's mirroring turned 12,795 cells against 12,794, with
the same timing reports, and every later stage differs from there on. The abstract is
the same file, and the timing views differ by fractions of a picosecond to a few
picoseconds. That step did not repeat itself exactly, at the same eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (``51dd891``)
     - fifth pass (``09fcd16``)
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 26 passed (``record`` not applicable)
   * - setup, func SS / TT / FF (ps)
     - +101.6 / +225.6 / +274.3
     - +107.3 / +245.3 / +287.7
   * - hold, func and shift FF (ps)
     - +6.3
     - +4.5
   * - cell area (um2)
     - 4,716.4
     - 4,716.2

The top of this session stays on the fourth pass's layout and views, which its levels
check reads. Its ``runs/signoff.csv`` rows are the fourth pass's.

Sixth pass: the partition's own tree
------------------------------------

``make fcb_port NUM_THREADS=12`` from an empty build folder at commit ``e2ec237``, which
adds the partition's own tree steps (``flow/common/port_tree.tcl``, read by its tree stage
only): the core_clk mux beside the clock pin with a BUFx12f spine to the tree's roots, the
tree builder's single-load root buffers removed, the receive path's clock gate as ICGx2, and
the core_clk tree's cells in SLVT. On a trial of the tree stage the latest register came at
188.5 ps against 296.6 ps at SS. The build took 1 hour 36 minutes, 39 minutes of it the
shift-mode ECO's full detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (``51dd891``)
     - sixth pass (``e2ec237``)
   * - core_clk insertion from the pin, flop mean (``make clock_checks``)
     - 294.6 ps, 266.3 ps
     - 195.9 ps, 184.4 ps
   * - core_clk skew off the schedule
     - 42.4 ps
     - 33.5 ps
   * - FC clocks' insertion, skew
     - 135.8 / 107.2 ps, 6.7 / 8.0 ps
     - 134.4 / 104.8 ps, 6.1 / 8.9 ps
   * - hold buffers, SLVT, utilization (``make cell_checks``)
     - 4.30% (2,785), 0.03%, 64.3%
     - 4.26% (2,756), 0.79% (272 of 34,406 cells), 64.3%
   * - setup func SS, hold (the command's slack)
     - +101.6 ps, +6.3 ps
     - +101.9 ps, +3.9 ps
   * - power at TT (the command's power)
     - 9.23 mW
     - 9.50 mW

The command's full run on this layout (``signoff run signoff/fcb_port.toml -j 3``, 48
minutes, beside the top's build) ended::

    SIGNOFF FAIL fcb_port (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its one failed item was ``power_mw: 9.4959, recorded as 9.2276 (within 0.185)``: the SLVT
tree's clock power, 2.9% over the fourth pass's figure against the record's 2%. Every other
check passed. As this is the new layout of record, ``runs/signoff.csv`` takes this run's
figures for the partition (commit ``81f55c1``), and the full run was started again.
That run (``-j 3``, 55 minutes, beside the top's build and a CI run) ended::

    SIGNOFF PASS fcb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults


Sixth pass again, from an empty build folder on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was lost with its machine, so ``make fcb_port NUM_THREADS=12`` ran again
from an empty ``build/`` at commit ``e8f462a`` (synthesis to views in 42 minutes). The
picture ``runs/fcb_port_layout.png`` came out byte for byte as committed, and the command's
full run on it (``signoff run signoff/fcb_port.toml -j 3``, beside the top's build) gave
the recorded figures exactly (power 9.4959 mW, setup +101.89 ps, hold +3.873 ps, cell area
4,716.9 um2, wire 202,580 um) and ended::

    SIGNOFF PASS fcb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make scan_shift LEVEL=fcb_port`` on this layout's final netlist passed in 46 s: ``21
chains of 93 to 240 flops, 4823 scan flops, 21 pass, 0 fail``.

Later edits to ``flow/shift_hold.tcl`` change only its top-level branch, which the partition
does not run; by the stamps of content they still mark the partition's stages from
``shift_hold`` on as changed. A make run for the top's latency file started those stages
again (twice) and was stopped during detailed routing; its ``shift_hold`` and global routing
databases replaced the first run's, and the routed database and everything after it are
the first run's. The dates of those files were then set by hand so that make takes them as
current. The release build, from an empty folder, rebuilds them all.

The partition's mean core_clk register latency, now measured by
``scripts/partition_latency.tcl`` (``make build/fcb_port/clock_latency.tcl``) on this
layout at SS over the 3,777 of 4,310 core_clk registers that the rising edge reaches in
both modes, is 186.2 ps from the core_clk pin and 335.3 ps from the scan_clk pin. The 533
registers left out sit behind the receive path's clock gate, whose test enable is held at 1
in shift mode, so that the tool passes no rising edge through it. The top had balanced the
partitions in shift mode with the functional 184.4 ps. A shift-mode path to one register
(``u_bb_credit.owed[4]``, 297.5 ps) shows where the 149 ps go: the scan_clk pin at (0,
14.9) um on the west edge, its input buffer (23.9 ps), the AND gate that combines scan_clk
with test_mode ahead of the mux (62.0 ps, driving the wire to the mux) and the mux's scan
input (49.4 ps), where the core_clk pin at (20.4, 0) um stands beside the mux. The
partition's tree steps move the mux beside the core_clk pin but leave that gate and the
input buffer where placement put them; moving them beside the mux, as the top does with
its own, is the partition's next change. It was not made here, since the partition is
signed off and the top now balances each mode with its measured figure.

Seventh pass: ``make signoff`` from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RELEASE=1 NUM_THREADS=12`` ran from an empty ``build/`` in a clean clone
of commit ``bc97055`` on a new machine (15 cores, about 1.8 times slower in placement and
detailed routing than the machine of the passes above). The partition's stages are those
of the current flow, whose ECO on the routed database now runs as sessions of one mode
(commit ``b62558a``) and routes again on the kept wires (``a3d8f66``). Its build took 81
minutes, 37 of them in the detailed route (69 violations after the fourth pass, 0 after
the last) and 15 in the ECO's detailed route on the kept wires (18, then 0). The ECO's
functional session had nothing to repair; the shift session at FF added 7 hold buffers
(14 nets changed, hold at scan_clk +5.0 ps), and no threshold swap was needed.

The top's build stopped twice on faults of the flow at the top, each fixed in a commit of
its own (``3e7b8ca``, a stamp that hashed the partition's latency file before it existed;
``9c03bd2``, an SRAM feed step that stopped where no trunk buffer left 15 ps of padding).
make was started again each time in the same build folder and redid no partition stage,
since their sources' content had not changed.

The command's run beside the top's build (``signoff run signoff/fcb_port.toml -j 3
--release``, at ``9c03bd2``) ended::

    SIGNOFF PASS fcb_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with setup +101.68 ps, hold +4.55 ps, power 9.4931 mW at TT, IR drop 0.23%, cell area
4,716.9 um2 and 202,600 um of wire. The lock check was not applicable, since the clone
stood outside the project's folder, where the specification's locked limits are not
found; the limits files in ``signoff/`` are the locked ones (``make ci`` compares them),
but this run did not compare them. The project's own checks on this layout: ``make
clock_checks LEVEL=fcb_port`` core_clk 196.3 ps to ``u_tx_unpack.word[107]`` (flop mean
184.3 ps), skew 33.6 ps, fc_rx_clk 135.2 ps (skew 7.0 ps), fc_tx_clk 104.3 ps (8.2 ps);
``make cell_checks LEVEL=fcb_port`` hold buffers 4.26% (2,756), SLVT 0.79% (272 of 34,406),
utilization 64.3%; ``make scan_shift LEVEL=fcb_port`` passed all 21 chains. The picture
``runs/fcb_port_layout.png`` is this build's. The partition's measured register latency
behind its pins is 186.1 ps (core_clk) and 333.9 ps (scan_clk).

``make handoff`` wrote the partition's views from this layout and read each of them back
(``build/handoff/fcb_port/readback.txt``).

Eighth pass: the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RELEASE=1 NUM_THREADS=12`` ran from an empty ``build/`` in a clean clone
of commit ``68fae28``, whose flow is that of the seventh pass (the commits since change
only records, the README, the integration notes and the hand-off manifest), on another
machine of the same kind (15 cores), about twice as fast as the seventh pass's. The
partition's build took 37 minutes (the seventh pass's 81): synthesis to detailed
placement 3, the tree and its repairs 4, global routing 6, the detailed route 17.5 (69
violations after the fourth pass, 0 after the last), the ECO 1 (the shift session at FF
added 7 hold buffers, 14 nets changed), its detailed route on the kept wires 7 (0
violations, no restart), no threshold swap. The picture ``runs/fcb_port_layout.png`` and
the path excerpt ``runs/fcb_port_paths.txt`` that this build wrote are byte for byte the
committed ones of the seventh pass, so the partition repeats from an empty folder on
another machine at the same thread count.

The command's run beside the top's build (``signoff run signoff/fcb_port.toml -j 3
--release``, 28 minutes, all its lines in ``runs/fcb_port_signoff.txt``) ended::

    SIGNOFF PASS fcb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the lock check passing this time (the clone stood beside the project's folder), setup
+101.68 ps, hold +4.55 ps, power 9.4931 mW at TT, cell area 4,716.9 um2 and 202,600 um
of wire, the seventh pass's figures. ``make scan_shift LEVEL=fcb_port`` passed all 21
chains, and ``make build/handoff/fcb_port/manifest.txt`` wrote the partition's hand-off
views and read each of them back (``handoff_check: every view of fcb_port read back``).

Ninth pass: the receive path repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of the receive path repair (``runs/receive_repair.rst``) has 31,998 cells and
5,356 flops at synthesis against 29,146 and 4,832, and 23 scan chains. The flow differs
from the eighth pass's in one setting: the partition's clock nets are routed on M5 and M6
(``clock_layers``), the layers on which its tree, repair and ECO stages estimate them,
where they had M2 to M6. ``make signoff RELEASE=1 NUM_THREADS=12`` ran from an empty
build folder in a clean clone of commit ``5aa830b``, with a CI run beside it for its
first 20 minutes.

The floorplan keeps the planned 58% (57.8% at synthesis), so the die grows to 67.824 x
126.360 um. The tree stage estimated core_clk at 145.1 to 190.6 ps, and global routing
read setup +86.5 ps and hold +8.0 ps on core_clk. The detailed route took about 40
minutes (9,759 violations after its first pass, 0 after the seventh). The ECO's sessions
found no functional repair to make and no shift-mode hold miss (scan_clk hold +5.7 ps),
so its detailed route and threshold swaps changed nothing. The build took 79 minutes to
GDS and views.

The own checks on the final database passed: core_clk 186.6 ps from the partition's pin
(mean 178.3 ps over 4,834 flops, skew 19.7 ps), fc_rx_clk 126.9 ps (skew 3.5 ps),
fc_tx_clk 101.9 ps (skew 5.1 ps), hold buffers 3.86% of the cell area (2,748), SLVT
0.80% of the cells, 64.2% routed utilization, and the floorplan and scan check (23
chains of 93 to 242 flops). ``make scan_shift LEVEL=fcb_port`` passed all 23 chains
(5,347 scan flops, 133 s).

The command's run beside the top's build (``signoff run signoff/fcb_port.toml -j 3
--release``) failed two items that the earlier passes had met:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 1956 s
            fail slew/func/FF: 21 pins over; worst _45890_/A 0.3342 ns (at most 0.32), _45905_/A 0.3342 ns (at most 0.32)
            fail slew/shift/FF: 21 pins over; worst _45890_/A 0.3342 ns (at most 0.32), _45905_/A 0.3342 ns (at most 0.32)

and the die area against the locked 7,790 um2. The worst slew pins sit on one net,
``net4736``, which the placement buffer ``place4742`` (BUFx10) drives to 71 loads (OR3x1
inputs); the net has not yet been split. SS and TT pass. Setup, hold (+5.7 ps at FF in both modes), routing, LVS, IR
drop, DRC, crossings, equivalence, grid, parasitics, power (10.40 mW at TT), gate-level
simulation, the bench, coverage (97.98% of lines, 97.30% of branches) and mutants (28 of
30, 19 of 20, the survivors of ``mutants.rst``) passed. Setup is +71.1 ps at SS, on a
path from the record ring's ``read_pointer`` to ``ctx_wdata``, against +101.7 ps before
the repair. The run ended (all its lines in ``runs/fcb_port_signoff.txt``)::

    SIGNOFF FAIL fcb_port (not signed off): 25 passed; failed: electrical, goals, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its record check compared the run's figures with ``runs/signoff.csv``, which still held
the eighth pass's; the file now holds this run's figures.

The ninth pass's slew repair at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. In the ninth pass's routed database the net ``net4736`` runs from the placement
buffer ``place4742`` (BUFx10) to 71 OR3x1 inputs over 43 um of the west edge (the
``u_rxid_alloc`` allocation decode). The buffer switches in 14 ps; the wire sets the
slew, 21.6 fF against 28.7 fF of pins at SS and 48.6 fF at FF, where the inputs are
larger. OpenSTA on the final netlist and parasitics read the far loads at up to 290 ps
at SS and 334.2 ps at FF, against the 320 ps limit. The flow repaired slew at SS alone:
after the tree and at global routing, and in the ECO's last session, which also ran only
when an earlier session had changed a net, and at this level none had.

Fix (commit ``d0982a1``). The ECO's last session (``flow/eco_route.tcl``,
``flow/common/eco.tcl``) loads SS and FF and repairs slew at both, and runs at every
level whether or not an earlier session changed anything; a session that changes nothing
passes the database on. ``repair_design`` with both corners loaded found the one net
(a probe on the final database read 21 pins over at FF before and none after, on its
wire-load estimate of the new net).

Run. The ninth pass's build folder, copied, with the checkout of ``d0982a1``: ``make
fcb_port NUM_THREADS=12`` redid the ECO stages only, since their sources' content alone
had changed. The functional session had nothing to do at this level, the shift session at
FF found no hold miss, and the last session added one buffer (``wire8523``) on
``net4736`` (2 nets changed, 1 lost its wires). Its detailed route on the kept wires
stopped in its first pass on ``DRT-1231 Pin u_tx_frame.pair[15]$_DFFE_PP_/SE does not
have access point``; that pin's net lost its wire too and the second start routed clean
(58, 16, 15, then 0 violations, 18 minutes). No threshold swap was needed. The ECO stages,
final stage, GDS and views took 55 minutes beside the top's build. The views differ from
the ninth pass's by at most 0.47 in any figure (ps or fF), and the abstract is unchanged.

The command's run with the release bars (``signoff run signoff/fcb_port.toml -j 4
--release``, configuration and pending list of ``427a79b``; all its lines in
``runs/fcb_port_signoff.txt``) passed 27 groups, slew among them at every corner and
mode; a first run with the pending list of ``d0982a1`` had failed electrical only on the
two slew rows that no longer had a miss under them. Setup +70.8 ps at SS, hold +5.2 ps at
FF (``u_login_table.counter[41]`` to a scan input of ``u_rx_parse.record_ox_id[100]``),
power 10.40 mW at TT, coverage 97.98% of lines and 97.30% of branches, mutants 28 of 30
and 19 of 20, the bench 39.8 s of CPU. It ends::

    SIGNOFF FAIL fcb_port (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The one failure is the die area over the locked bar (8,570.2 um2 against 7,790), listed
as pending; with ``--release`` a pending item still fails. The own checks on the final
database passed: core_clk 186.5 ps from the pin (mean 178.2 ps, skew 19.3 ps), fc_rx_clk
127.3 ps (skew 3.5 ps), fc_tx_clk 101.6 ps (skew 4.8 ps); hold buffers 3.86% (2,748),
SLVT 0.80% (301 of 37,437 cells), routed utilization 64.2%; the floorplan and scan check;
``make scan_shift LEVEL=fcb_port`` on the final netlist, 23 chains of 93 to 242 flops,
5,347 scan flops, 123 s.

The top's build of the same session (``scupper_fcb``, ninth rebuild) runs on the ninth
pass's partition, before this repair, since a new partition database makes the top's
stages start again from its scan stage.

The build of commit ``096faaa`` (``make signoff RELEASE=1 NUM_THREADS=12``), whose
``flow/place.tcl`` gained a step for the top alone, redid the partition from its
placement on, beside the partition's earlier stages copied from the folder above; it took
82 minutes to GDS and views, and its final netlist, report, abstract and views equal the
ones above byte for byte (the SPEF differs in its date line only).

The same build from an empty build folder at commit ``3a9d965`` (flow, constraints and RTL
of ``096faaa``), on another machine of the same kind, took the partition from synthesis
to GDS and views in 56 minutes; the picture ``runs/fcb_port_layout.png`` and the path
excerpt ``runs/fcb_port_paths.txt`` that it wrote equal the committed ones byte for byte,
its scan shift simulation and hand-off views passed, and its sign-off run with the release
bars ended ``SIGNOFF PASS fcb_port: 28 passed`` (42 minutes on 3 threads beside the top's
build), each check line as in ``runs/fcb_port_signoff.txt`` but for the order in which the
checks ended and their times.
