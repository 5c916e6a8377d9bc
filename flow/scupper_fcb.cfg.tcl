set top scupper_fcb

# synthesis
set synth_flavours {L R}
set synth_black_box_parameters {FIFO_DEPTH}
set synth_black_boxes {fcb_port}
set synth_macros {fakeram_256x64 fakeram7_256x256 fakeram7_2048x39}
set clock_period 1250

# constraints: inputs with no delay in functional mode, the resets bounded by set_max_delay and the
# scan clock, which the clock muxes stop in this mode
set inputs_without_delay {core_rst_n fc_rx_rst_n_* fc_tx_rst_n_* scan_clk}

# views
set reset_inputs {core_rst_n fc_rx_rst_n_* fc_tx_rst_n_*}

# floorplan
set utilization 53.0
set aspect 2.0
set core_margin 1.08
set hor_layers {M4 M6}
set ver_layers {M5 M7}
set partition fcb_port
set ports 8
set north_gap 5.0
set channel 12.0
set macro_gap 12.0
# The SRAM columns stand lower than the tag table. The SRAMs block M2 to M4, so the descriptor, tag and
# configuration wires that run along the partition row need this band above them.
set column_gap 24.0
set south_margin 6.0
set halo 2.0
set strip 8.0

# pins by interface, each group on one side within a span of that edge; port spans follow the partitions.
# The top's own chains sit low on the west and east edges. Each partition's chains have their ports on the
# north edge over the gaps beside it (partition_chains a partition), scan_in west of it and scan_out east of
# it: on the west and east edges at the partitions' height their wires had to cross the partition row, which
# has no horizontal layer free.
proc scan_ports {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  return $names
}
set partition_chains 23
set pin_groups [list \
  {south port0 port3 {m_axis0_* s_axis0_*}} \
  {south port4 port7 {m_axis1_* s_axis1_*}} \
  [list west 0.05 0.50 [concat [scan_ports 184 207] {scan_en test_mode scan_clk}]] \
  [list east 0.05 0.50 [scan_ports 208 231]]]
set corner_pins {core_clk core_rst_n}

# power grid
set top_routing_layer M7
set supply_pin_layer M9

# placement
set place_modes {-timing_driven}
set place_density 0.62
set place_flavours {L R SL}

# scan, chains of each clock domain in the order of their ports
set scan_plan {core_clk 48}
set scan_chain_first 184
set scan_chain_limit 250

# clock tree, LVT buffers as the flops' flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 50
set hold_margin 8
set scan_input_hold_margin 60
# The routed database's last misses, repaired on its extracted parasitics (flow/common/eco.tcl): in
# functional mode the clocks balanced again, then slew, setup and hold at SS and FF; then hold in shift mode
# at SS and at FF, one corner a session; then slew once more, and one detailed route of the whole level,
# about an hour on 14 threads. The shift sessions are needed since sign-off's run at this level times the
# partitions by their functional views in both modes: flat timing after the functional round alone read
# -25.9 ps at SS and -37.2 ps at FF in shift mode, on the partitions' pins into the top (runs/flat_timing.rst).
set eco_modes {func shift}
set eco_shift_corners {slow fast}
set eco_setup 1
set eco_hold_margin 5
# the routed database's last setup misses mended by threshold swaps, which change no route (flow/eco_vt.tcl)
set eco_vt_swap 1
# Slew is mended 20% under the limit, as at global routing: mended 5% under, 16 nets into the partitions'
# pins, 100 to 230 um long, were over the 320 ps limit at SS after the detailed route (up to 353.3 ps).
set eco_slew_margin 20
set repair_hold 1
# Slew repair after the tree and at global routing aims 20% under the limit: the routed top had 192 pins
# over the 320 ps limit at SS, up to 426 ps, on nets repaired to the limit against the estimate.
set slew_margin 20

# core_clk trunk from the corner, and the SRAM clock pins 100 ps ahead of the registers
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 80.0
set macro_clock_offset 100.0
set macro_clock_buffer BUFx4_ASAP7_75t_L
# The partition's mean register latency behind its clock pins, core_clk's and scan_clk's, is measured on the
# routed partition and read by the tree stages from build/fcb_port/clock_latency.tcl (flow/common/top.tcl).
set delay_buffer BUFx2_ASAP7_75t_L
# leaves more than this ahead of the registers' mean arrival are delayed
set leaf_window 25.0

# routing
# The tree's wires are estimated on M5 from the tree to global routing. Routed on M2 to M7, the top's registers
# came 124 ps later on average at global routing than that estimate and spread by 243 ps against 197; on M5 to
# M7, 35 ps later with the same spread (runs/scupper_fcb_route.rst).
set clock_layers M5-M7
set route_adjustment 0.25
# eight congestion passes left seven gcells one track over in the band under the partition row
set route_iterations 20
