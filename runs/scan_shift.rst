Scan shift simulation
=====================

``scripts/scan_shift.sh LEVEL`` traces every chain of a level's netlist from its
``scan_in`` port to its ``scan_out`` port, then shifts two patterns through all chains at
once in Icarus Verilog 13.0 and compares each ``scan_out`` bit with the bit that entered
the chain exactly its traced length earlier. The trace follows buffers, inverters and the
``test_mode`` gate, and at the top it continues through each partition's own chain. It
finds each chain's length, its polarity (every SDFHx1 inverts, since it has only QN) and
its clock domain. A chain fails if it forks, stops, loops, ends at another chain's
``scan_out``, mixes clock domains, holds more than 250 flops, or gives one wrong or
unknown bit. The level fails if a chain is missing or a scan flop is on no chain. A
netlist, cell model or simulation that is missing or does not finish also fails the run.

The cells are the kit's Verilog models, and the SRAMs are the project's models in
``tests/models``. ``test_mode`` and ``scan_en`` are 1, ``scan_clk`` runs at 10 ns, the
functional clocks and data inputs are held at 0. Each run is twice the longest chain
plus 16 shifts (516 here), enough to fill the longest chain and shift all of it out. The first run shifts a
pseudo-random pattern of each chain's own with the reset pins released. The second
shifts 0011 into every chain with the reset pins asserted, which must make no difference
because ``test_mode`` holds the synchronized resets off. The two runs go side by side,
so a level takes two threads.

Both levels were run on netlists that ``write_verilog`` wrote from the placed databases
(``build/LEVEL/3_place_dp.odb``), with the chains as stitched at global placement and
before the clock tree, hold repair and routing. No final netlist exists yet. The script
reads ``build/LEVEL/6_final.v`` by default, and until that exists it fails.

Results
-------

.. list-table:: ``fcb_port``, placed netlist, 65 s
   :header-rows: 1

   * - chains
     - domain
     - length
     - polarity
     - result
   * - 0 to 15
     - core_clk
     - 249
     - inverted
     - pass
   * - 16
     - core_clk
     - 250
     - true
     - pass
   * - 17
     - fc_rx_clk
     - 211
     - inverted
     - pass
   * - 18
     - fc_rx_clk
     - 212
     - true
     - pass
   * - 19
     - fc_tx_clk
     - 93
     - inverted
     - pass

All 4,750 scan flops are on a chain. Each chain length found in the simulation alone,
from the delay at which ``scan_out`` repeats ``scan_in``, equals the traced length.

.. list-table:: ``scupper_fcb`` with eight ``fcb_port``, placed netlists, 661 s
   :header-rows: 1

   * - chains
     - domain
     - length
     - polarity
     - result
   * - 20 N to 20 N + 19
     - those of chains 0 to 19 in ``u_portN``, with fc_rx_clk_N and fc_tx_clk_N
     - those of chains 0 to 19 in ``u_portN``
     - those of chains 0 to 19 in ``u_portN``
     - 160 pass
   * - 160 to 206
     - core_clk
     - 234
     - true
     - 47 pass
   * - 207
     - core_clk
     - 235
     - inverted
     - pass

All 49,233 scan flops (8 x 4,750 and the top's 11,233) are on a chain. The top adds no
flop and no inversion between its scan ports and the partitions. The top's run took
about ten times the partition's, 40 s of it in compiling and the rest in the two
simulations, with the machine at a load average of 8 to 14. A first run of the same
netlists at a load average of 20 to 28 took 997 s.

Flop output delay
-----------------

The kit's models have zero delay. In a two-flop case with one clock buffer in front of
the second flop, Icarus let the second flop take the first one's new output in the same
edge, so the chain read one flop short. Whether this happens in a netlist depends on the
simulator's event order. The script therefore puts every flop behind a wrapper
(``tests/scan_shift_cells.sv``) that adds 50 ps from the kit cell's output to the net,
and leaves the clock paths at zero delay. A copy of the partition netlist with 3,549 of
its flops moved behind one to three added clock buffers passed with the wrappers (121 s).
It also passed without them, so the hazard has not been seen in a full netlist.

Verilator 5.046 built the partition in 129 s and ran it in 0.3 s, but with the kit's
models and no output delay every chain came out at about half its length (chain 17 at
104 of 211). Icarus is used, because it also keeps unknown values.

Bad inputs
----------

Each bad netlist is a copy of a placed netlist with one change. Every run exited with
status 1.

.. list-table::
   :header-rows: 1

   * - change
     - lines of the report
   * - ``fcb_port``, SI of the 100th flops of chains 3 and 4 swapped
       (``u_bb_credit.frames_sent[6]``, ``u_rx_pack.has_slot``)
     - ``3  249  inverted  core_clk  none / 249 inverted  534  FAIL  ends at scan_out[4];
       121 of 267 random bits wrong``, and the same for chain 4
   * - ``fcb_port``, SI of the 120th flop of chain 7 tied to 0
       (``u_login_table.login_nport[66]``)
     - ``7  119  inverted  core_clk  none  794  FAIL  stops after 119 flops at
       u_login_table.login_nport[49]$_SDFFE_PP0P_; 226 of 397 random bits wrong; 204 of
       397 flush bits wrong`` and ``130 of 4750 scan flops on no chain``
   * - ``fcb_port``, SE of the 50th flop of chain 11 tied to 0
       (``u_login_table.login_nport[505]``), which the trace cannot see
     - ``11  249  inverted  core_clk  none  534  FAIL  267 of 267 random bits wrong; 267
       of 267 flush bits wrong``
   * - ``scupper_fcb``, SI of the 100th flops of chains 170 and 171 swapped
       (``txb_rdata[481]``, ``u_bank_ctrl2.word_data[71]``)
     - ``170  234  true  core_clk  none / 234 true  564  FAIL  ends at scan_out[171]; 128
       of 282 random bits wrong``, and the same for chain 171 (695 s)

The flush pattern is the same on every chain, so a swap between chains shows only in
the random run (``none / 249 inverted`` gives the delay found in each run).

Final partition netlist
-----------------------

``make scan_shift LEVEL=fcb_port`` on the routed partition's ``6_final.v`` (21 chains since
the eighteenth core chain was added, with the clock tree and 2,292 hold buffers) passed in
61 s: ``scan_shift: fcb_port, 21 chains of 93 to 240 flops, 4823 scan flops, 21 pass, 0
fail``. Chains 18 and 19 (``fc_rx_clk``) hold 211 and 212 flops and chain 20
(``fc_tx_clk``) 93.

Not covered
-----------

The top's final netlist has not been simulated, since the top is not routed yet. Shift timing is left to the sign-off command's shift mode, since the
simulation has no delays, and capture is not simulated. The LVT and SLVT cells run on
the RVT models, which the kit's Verilog alone provides. A chain that passes through any
cell other than a buffer, an inverter or the ``test_mode`` gate reads as broken.
