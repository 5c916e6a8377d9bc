# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fc_rx_clk -period 2290 [get_ports fc_rx_clk]
create_clock -name fc_tx_clk -period 2290 [get_ports fc_tx_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks {fc_rx_clk fc_tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# The functional clocks are asynchronous to each other. Their paths stay timed so that the crossings below
# keep a bound, which a plain asynchronous group would remove.
set_clock_groups -name functional -asynchronous -allow_paths -group core_clk -group fc_rx_clk -group fc_tx_clk

# functional mode: the clock muxes pass the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable is held low by the tester
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# loads and drivers
set mac_outputs [get_ports {mac_tx_data* mac_tx_ctl* mac_tx_valid}]
set core_outputs [get_ports {rxb_wvalid rxb_waddr* rxb_wdata* rxd_valid rxd_data* txb_rreq txd_free tx_reset
  ctx_ce ctx_we ctx_addr* ctx_wdata* tag_req tag_we tag_addr* tag_wdata* cfg_rvalid cfg_rdata*}]
set_load 4 $mac_outputs
set_load 10 $core_outputs
set_load 5 [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# core_clk: core-side pins, registered at the pin, with 35% of the period inside the partition
set core [at_mean_arrival core_clk]
set scan_reference(core_clk) $core
set core_inputs [get_ports {rxb_wack rxb_free rxb_free_slot* rxd_take txb_wdone txb_rvalid txb_rdata* txd_valid txd_data*
  ctx_rdata* tag_ack tag_rvalid tag_rdata* cfg_valid cfg_we cfg_addr* cfg_wdata*}]
set outside [expr {0.65 * 1250}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fc_rx_clk: MAC receive, the top's budget less the top's port buffer and wire
set top_wire 60
set rx [at_mean_arrival fc_rx_clk]
set scan_reference(fc_rx_clk) $rx
set mac_inputs [get_ports {mac_rx_data* mac_rx_ctl* mac_rx_valid}]
set_input_delay {*}$rx -max [expr {850 + $top_wire}] $mac_inputs
set_input_delay {*}$rx -min 0 $mac_inputs

# fc_tx_clk: MAC transmit
set tx [at_mean_arrival fc_tx_clk]
set scan_reference(fc_tx_clk) $tx
set_input_delay {*}$tx -max [expr {850 + $top_wire}] [get_ports mac_tx_ready]
set_input_delay {*}$tx -min 0 [get_ports mac_tx_ready]
set_output_delay {*}$tx -max [expr {800 + $top_wire}] $mac_outputs
set_output_delay {*}$tx -min 0 $mac_outputs

# scan ports: each chain's ports against the clock of the domain that it holds, 40% of that clock's period
# (the top's 30% and the wire across the top).
# Chains 0 to 19 hold core_clk flops, 20 and 21 fc_rx_clk flops and 22 the fc_tx_clk flops.
foreach {clock first last} {core_clk 0 19 fc_rx_clk 20 21 fc_tx_clk 22 22} {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  # the mean arrival takes a full timing update once the tree is built, so each clock's is found once, above
  if {![info exists scan_reference($clock)]} {
    set scan_reference($clock) [at_mean_arrival $clock]
  }
  set_input_delay {*}$scan_reference($clock) -max $budget $scan_inputs
  set_input_delay {*}$scan_reference($clock) -min 0 $scan_inputs
  set_output_delay {*}$scan_reference($clock) -max $budget $scan_outputs
  set_output_delay {*}$scan_reference($clock) -min 0 $scan_outputs
}

# resets
set resets [get_ports {core_rst_n fc_rx_rst_n fc_tx_rst_n}]
# Resets are asserted asynchronously at the pin and reach only the reset synchronizers. Their arrival is
# bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from $resets
# the asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $resets

# crossings
# Receive FIFO: the Gray write pointer and the FIFO words, qualified by it, enter the core domain, as does the
# receive reset through its two-flop synchronizer. Each is bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fc_rx_clk] -to [get_clocks core_clk]
# receive FIFO toward the core: the two clocks have no phase relation, so hold is not checked
set_false_path -hold -from [get_clocks fc_rx_clk] -to [get_clocks core_clk]
# Receive FIFO: the Gray read pointer and the synchronized core reset enter the receive domain through
# two-flop synchronizers, bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fc_rx_clk]
# receive FIFO toward the MAC: no phase relation, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fc_rx_clk]
# Transmit FIFO: the Gray write pointer, the FIFO words and the synchronized core reset enter the transmit
# domain, bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fc_tx_clk]
# transmit FIFO toward the MAC: no phase relation, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fc_tx_clk]
# Transmit FIFO: the Gray read pointer and the transmit reset enter the core domain through two-flop
# synchronizers, bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fc_tx_clk] -to [get_clocks core_clk]
# transmit FIFO toward the core: no phase relation, so hold is not checked
set_false_path -hold -from [get_clocks fc_tx_clk] -to [get_clocks core_clk]
