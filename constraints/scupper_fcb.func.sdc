set ports {0 1 2 3 4 5 6 7}

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
foreach port $ports {
  create_clock -name fc_rx_clk_$port -period 2290 [get_ports fc_rx_clk_$port]
  create_clock -name fc_tx_clk_$port -period 2290 [get_ports fc_tx_clk_$port]
}
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks {fc_rx_clk_* fc_tx_clk_*}]
set_clock_uncertainty -hold 10 [all_clocks]

# The functional clocks are asynchronous to each other. No path at this level runs between them: the FIFOs
# and reset synchronizers that cross are inside the partitions, which bound them.

# functional mode: the clock muxes pass the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable is held low by the tester
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, which the larger derate covers at every corner.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# loads and drivers
set stream_outputs [get_ports {m_axis0_tdata* m_axis0_tkeep* m_axis0_tdest* m_axis0_tlast m_axis0_tvalid m_axis0_tuser
  m_axis1_tdata* m_axis1_tkeep* m_axis1_tdest* m_axis1_tlast m_axis1_tvalid m_axis1_tuser
  s_axis0_tready s_axis1_tready s_axis0_credit* s_axis1_credit*}]
set_load 4 [get_ports {mac*_tx_data* mac*_tx_ctl* mac*_tx_valid}]
set_load 10 $stream_outputs
set_load 5 [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# core_clk: stream channels toward the PCIe controller, across the die
set core [at_mean_arrival core_clk]
set scan_reference(core_clk) $core
set stream_inputs [get_ports {s_axis0_tdata* s_axis0_tkeep* s_axis0_tdest* s_axis0_tlast s_axis0_tvalid s_axis0_tuser
  s_axis1_tdata* s_axis1_tkeep* s_axis1_tdest* s_axis1_tlast s_axis1_tvalid s_axis1_tuser m_axis0_tready m_axis1_tready}]
set_input_delay {*}$core -max 560 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 600 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# fc_rx_clk_N and fc_tx_clk_N: the MAC of port N, adjacent
foreach port $ports {
  set rx [at_mean_arrival fc_rx_clk_$port]
  set scan_reference(fc_rx_clk_$port) $rx
  set mac_inputs [get_ports "mac${port}_rx_data* mac${port}_rx_ctl* mac${port}_rx_valid"]
  set_input_delay {*}$rx -max 850 $mac_inputs
  set_input_delay {*}$rx -min 0 $mac_inputs

  set tx [at_mean_arrival fc_tx_clk_$port]
  set scan_reference(fc_tx_clk_$port) $tx
  set mac_outputs [get_ports "mac${port}_tx_data* mac${port}_tx_ctl* mac${port}_tx_valid"]
  set_input_delay {*}$tx -max 850 [get_ports mac${port}_tx_ready]
  set_input_delay {*}$tx -min 0 [get_ports mac${port}_tx_ready]
  set_output_delay {*}$tx -max 800 $mac_outputs
  set_output_delay {*}$tx -min 0 $mac_outputs
}

# scan ports: each chain's ports against the clock of the domain that it holds, 30% of that clock's period.
# Partition N holds chains 23N to 23N+22 (20 of core_clk, 2 of fc_rx_clk_N, 1 of fc_tx_clk_N), and the top's
# own chains 184 to 231 hold core_clk flops.
set scan_domains {core_clk 184 231}
foreach port $ports {
  set first [expr {23 * $port}]
  lappend scan_domains core_clk $first [expr {$first + 19}]
  lappend scan_domains fc_rx_clk_$port [expr {$first + 20}] [expr {$first + 21}]
  lappend scan_domains fc_tx_clk_$port [expr {$first + 22}] [expr {$first + 22}]
}
foreach {clock first last} $scan_domains {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  # the mean arrival takes a full timing update once the tree is built, so each clock's is found once,
  # above with its own ports or here
  if {![info exists scan_reference($clock)]} {
    set scan_reference($clock) [at_mean_arrival $clock]
  }
  set_input_delay {*}$scan_reference($clock) -max $budget $scan_inputs
  set_input_delay {*}$scan_reference($clock) -min 0 $scan_inputs
  set_output_delay {*}$scan_reference($clock) -max $budget $scan_outputs
  set_output_delay {*}$scan_reference($clock) -min 0 $scan_outputs
}

# resets
set resets [get_ports {core_rst_n fc_rx_rst_n_* fc_tx_rst_n_*}]
# Resets are asserted asynchronously at the pin and reach only the reset synchronizers, here and in the
# partitions. Their arrival is bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from $resets
# the asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $resets
# The partitions' views carry no check on their reset pins, so at this level the wire to each pin ends
# nowhere. Flat timing across both levels times each reset from the port to the synchronizers inside.
