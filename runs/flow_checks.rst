Flow checks on bad inputs
=========================

The flow stops with a non-zero exit on an SDC constraint that matches nothing, on an
unconstrained endpoint or port, on an illegal or overlapping macro and on an unconnected
supply pin. The floorplan check (``scripts/check_floorplan.tcl``) stops on any miss of
the floorplan and scan targets. Each was shown once on a deliberately bad input, in a
scratch copy of the repository that held the committed flow and the databases of the
runs in ``fcb_port_place.rst`` and ``scupper_fcb_place.rst``. Every run below exited
with status 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - stage that stopped
     - lines of the log
   * - ``get_ports scan_outs*`` in the partition's functional SDC
     - ``place_dp``, reading the SDC
     - ``[WARNING STA-0366] port 'scan_outs*' not found.`` then
       ``constraints/fcb_port.func.sdc: 1 constraints match nothing``
   * - ``cfg_rdata*`` left out of the partition's core-side outputs, so that it has
       no output delay
     - ``place_dp``, before repair
     - ``27 outputs without delay: cfg_rdata[0], ...`` and
       ``27 unconstrained endpoints: cfg_rdata[0], ...``
   * - VDD of one cell (``_27392_``) disconnected in the partition's ``2_floorplan.odb``
     - ``place``, on opening the floorplan
     - ``1 supply pins are unconnected: _27392_/VDD``
   * - an end cap moved half a row up in the partition's ``2_2_taps.odb``
     - ``pdn``, in ``check_power_grid``
     - ``[WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Right_0/VDD`` and
       ``[ERROR PSM-0069] Check connectivity failed on VDD.``
   * - the context SRAM of port 0 moved onto its staging bank in the top's
       ``2_floorplan.odb``
     - ``place``, on opening the floorplan
     - ``illegal macros: u_ctx0.u_macro overlaps u_bank0.u_macro``
   * - pin ``mac_rx_valid`` of the placed partition moved to the south edge
     - ``check_floorplan``
     - ``MISS  pins by interface on their sides (1 misplaced: mac_rx_valid on the south
       edge, not north)``
   * - a swap list for the top's threshold-swap stage that turns ``_32285_`` from
       ``INVx1_ASAP7_75t_L`` into ``INVx2_ASAP7_75t_R``, applied to the top's
       ``5_2_eco.odb`` (the stage's second session, ``ECO_VT_APPLY=1``)
     - ``eco_vt``, before any swap is saved
     - ``eco_vt: _32285_, INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_R changes the cell's size``

Only 27 of the 32 ``cfg_rdata`` bits are reported in the second case, because synthesis
ties the other five to constants. The last case also reports the scan miss that the
committed design has at ``FIFO_DEPTH`` 8 (``MISS chains of 92 to 277 flops (at most
250)``), which ``fcb_port_place.rst`` explains.

Not shown: the threshold-swap stage's other checks (a cell added or moved in its first session, a routed
net that loses its wire in its second), a macro in an orientation other than R0 or MY, a macro off the manufacturing
grid or outside the core, and a loop or unclocked register. The same procedures check
them, but no bad input was made for them.

Floorplan check against the specification's figures
---------------------------------------------------

Commit ``3624e15`` runs the floorplan check at both levels in ``make signoff`` and holds
utilization and aspect to the specification's figures. The check was then run in a
scratch copy at that commit with its own empty build folder, on 3 to 4 threads. The
partition was built through placement and the top through detailed placement. No final
database was built, so the check has not run on a ``6_final.odb`` of either level.

.. list-table::
   :header-rows: 1

   * - database
     - result
   * - ``fcb_port`` ``3_place.odb``, as CI reads it
     - passes: ``utilization at synthesis 57.6% (specification 58%)``, ``die 64.368 x
       120.960 um, 1:1.88 width to height (specification about 1:1.9)``, 21 chains of 93
       to 240 flops
   * - ``scupper_fcb`` ``2_floorplan.odb``
     - every row passes but ``MISS scan chains: none stitched``, since chains are
       stitched at placement: 53.0% against 53%, 1.95:1, channels 11.664 um,
       ``core_clk at the southwest corner (2.06, 0.00)``, supply pins on M9
   * - ``scupper_fcb`` ``3_place.odb``
     - every row passes but ``MISS halos of 2.0 um kept clear (1285 intrusions:
       _22495_ in the halo of u_port5)``, on cells that global placement leaves off
       the rows
   * - ``scupper_fcb`` ``3_place_dp.odb``
     - passes, in 88 s on one thread: no halo intrusion, 48 chains of 234 to 235 flops,
       11,234 of 11,234 scan flops on a chain, and the rows of ``2_floorplan.odb``

Each bad input below exited with status 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - lines of the log
   * - the partition floorplanned with the flow's utilization set to 50% and its aspect
       to 1.0
     - ``MISS utilization at synthesis 49.6% (specification 58%)`` and ``MISS die
       94.608 x 95.040 um, 1:1.00 width to height (specification about 1:1.9)``; the
       check before ``3624e15`` passed the same database (``ok utilization at synthesis
       49.6% (target 50.0%)``, ``ok aspect 1.00 (target 1.00)``)
   * - the top's figures given to the check for the partition's ``2_floorplan.odb``, and
       the partition's for the top's ``2_1_floorplan.odb``
     - ``MISS utilization at synthesis 57.6% (specification 53%)``, ``MISS die 64.368 x
       120.960 um, 0.53:1 width to height (specification about 2:1)``; ``MISS
       utilization at synthesis 53.0% (specification 58%)``, ``MISS die 607.392 x
       312.120 um, 1:0.51 width to height (specification about 1:1.9)``
   * - in the top's ``2_floorplan.odb``, ``u_port7`` moved 1 um east, ``core_clk`` moved
       40 um east and the tag table turned to R180
     - ``MISS channels between partitions 11.664 to 12.664 um (at most 12)``, ``MISS
       core_clk at the southwest corner (42.06, 0.00)``, ``MISS u_tag.u_macro
       orientation R180`` and ``MISS halos of 2.0 um kept clear (991 intrusions ...)``,
       the same count as the check before ``3624e15``
   * - the partition's ``1_synth.odb``, which has no floorplan
     - ``MISS utilization at synthesis: build/fcb_port/1_synth.odb holds no synthesized
       areas``, then a Tcl error on the empty die
