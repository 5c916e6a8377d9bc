set top fcb_port

# synthesis
set synth_flavours {L R}
set synth_black_box_parameters {}
set synth_black_boxes {}
set synth_macros {}
set clock_period 1250

# constraints: inputs with no delay in functional mode, the resets bounded by set_max_delay and the
# scan clock, which the clock muxes stop in this mode
set inputs_without_delay {core_rst_n fc_rx_rst_n fc_tx_rst_n scan_clk}

# floorplan
set utilization 58.0
set aspect 1.9
set core_margin 1.08
set hor_layers {M4 M6}
set ver_layers {M3 M5}

# pins by interface, each group on one side within a span of that edge (fractions, west to east or south to north).
# Every core-side group sits on the south edge, in the order of the top's macro columns below, about 17 pins a
# micron. At 20 a micron the pin registers of the bank words, and those of the context, tag and configuration
# pins, overflowed the global route along the edge. The descriptor pins, whose registers have little logic
# behind them, take 21 a micron. On the west edge the context, tag and configuration wires had no room at the
# top, where the 12 um channels and the space beside port 0 must carry them down to the macros.
set pin_groups {
  {north 0.02 0.49 {mac_rx_* fc_rx_clk fc_rx_rst_n} M5}
  {north 0.51 0.98 {mac_tx_* fc_tx_clk fc_tx_rst_n} M5}
  {south 0.02 0.15 {ctx_*}}
  {south 0.15 0.31 {tag_* cfg_*}}
  {south 0.31 0.47 {rxd_* txd_* tx_reset core_clk core_rst_n}}
  {south 0.47 1.00 {rxb_* txb_*}}
  {west 0.10 0.90 {scan_in* scan_en test_mode scan_clk}}
  {east 0.10 0.90 {scan_out*}}
}

# views
set reset_inputs {core_rst_n fc_rx_rst_n fc_tx_rst_n}

# power grid
set top_routing_layer M6
set supply_pin_layer M6

# The tree is estimated on M5 from the tree stage to global routing, so its wires are kept on M5 and M6.
# With M2 to M6 open to them they could take M2 and M3, at about twice M5's resistance.
set clock_layers M5-M6

# placement
set place_modes {-timing_driven -routability_driven}
set place_density 0.66
# Global placement keeps the south 12 um at half density. There the pin registers of the context, tag,
# configuration and bank ports, their port buffers and the hold buffers on their inputs had filled 90 to
# 100% of the first 4 um and 70 to 93% of the next 8, and the detailed router stalled there.
set pin_band {south 12.0 0.5}
set place_flavours {L R SL}

# scan, chains of each clock domain in the order of their ports
set scan_plan {core_clk 20 fc_rx_clk 2 fc_tx_clk 1}
set scan_chain_limit 250

# clock tree, LVT buffers as the flops' flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 50
set hold_margin 8
set scan_input_hold_margin 60
# Shift-mode hold is repaired again at global routing. Repaired at placement only, 15 functional inputs
# missed hold in shift mode at FF after routing by up to 11.7 ps, with a 20 ps margin as with 8.
set shift_hold_at_grt 1
# The routed database's last misses, repaired on its extracted parasitics by mode (flow/common/eco.tcl): at
# global routing the shift-mode hold of ten functional inputs read 8 ps, and sign-off -7.5 ps at FF.
set eco_modes {shift}
set eco_hold_margin 5
set eco_slew_margin 0
set repair_hold 1
# slew repair after the tree with no margin: the routed partition met the slew limit at every corner
set slew_margin 0

# routing
# Global routing holds back 15% of each layer. A quarter left overflow along the pin edge, and with a tenth
# the detailed router stalled at about 1,800 violations (runs/fcb_port_route.rst).
set route_adjustment 0.15
set route_iterations 30
