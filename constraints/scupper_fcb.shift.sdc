# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: the clock muxes pass scan_clk, the clock gates are open and the synchronized resets are held off
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the functional clocks stand still, and the partitions' clock muxes take scan_clk in their place.
set_case_analysis 0 [get_ports {core_clk fc_rx_clk_* fc_tx_clk_*}]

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
set mac_outputs [get_ports {mac*_tx_data* mac*_tx_ctl* mac*_tx_valid}]
set stream_outputs [get_ports {m_axis0_tdata* m_axis0_tkeep* m_axis0_tdest* m_axis0_tlast m_axis0_tvalid m_axis0_tuser
  m_axis1_tdata* m_axis1_tkeep* m_axis1_tdest* m_axis1_tlast m_axis1_tvalid m_axis1_tuser
  s_axis0_tready s_axis1_tready s_axis0_credit* s_axis1_credit*}]
set_load 10 $mac_outputs
set_load 10 $stream_outputs
set_load 5 [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# scan_clk: scan ports, 30% of the period each way
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# scan_clk: functional pins hold still while the chains shift, and take the scan ports' budget so that no
# path starts or ends unclocked
set data_inputs [get_ports {mac*_rx_data* mac*_rx_ctl* mac*_rx_valid mac*_tx_ready s_axis0_tdata* s_axis0_tkeep* s_axis0_tdest*
  s_axis0_tlast s_axis0_tvalid s_axis0_tuser s_axis1_tdata* s_axis1_tkeep* s_axis1_tdest* s_axis1_tlast s_axis1_tvalid
  s_axis1_tuser m_axis0_tready m_axis1_tready}]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 [list {*}$mac_outputs {*}$stream_outputs]
set_output_delay {*}$scan -min 0 [list {*}$mac_outputs {*}$stream_outputs]

# resets
set resets [get_ports {core_rst_n fc_rx_rst_n_* fc_tx_rst_n_*}]
# Resets are asserted asynchronously at the pin and reach only the reset synchronizers, which scan_clk clocks
# in this mode. Their arrival is bounded by the core period.
set_max_delay 1250 -ignore_clock_latency -from $resets
# the asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $resets
# The partitions' views carry no check on their reset pins, so at this level the wire to each pin ends
# nowhere. Flat timing across both levels times each reset from the port to the synchronizers inside.
