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
