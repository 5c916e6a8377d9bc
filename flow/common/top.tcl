# The top level's own steps, sourced by the tree stage, the shift-mode stage and global routing at the top.

# Settings of these steps. They stand here rather than in the level's configuration, which every stage reads,
# so that a change to them reruns the stages from the tree on, not the whole level.
# Leaf clusters of the top's own tree, smaller than the level's default of 20 within 50 um: with it, 665 clock
# pins were over the 60 ps slew limit at TT at the tree stage, 74 with these and the clock buffers that end
# the split leaves' delay chains.
set top_cluster_size 16
set top_cluster_diameter 40
# the staging banks' own clock gates, each beside its SRAM's clock pin
set macro_clock_gate ICGx3_ASAP7_75t_L
# M7 kept clear along the partitions' west and east edges, where their M6 pins are
set partition_edge_strip 0.5

# The tree stage at the top. Synthesis maps each constant to one tie cell for the whole level, and the top's
# TIELO drove 57 loads across the die (the reset synchronizer's first stage D at a 2.45 ns slew on the routed
# top, runs/scupper_fcb_route.rst): each load gets a tie cell of its own beside it first. Then the tree below
# the top's clock mux, the designed core_clk trunk to the mux and the partitions, the delay buffers that
# balance them, and the SRAM clocks at their offset.
proc build_top_tree {tree_options} {
  global synth_macros partition trunk_buffer trunk_step delay_buffer leaf_window partition_clock_latency \
    macro_clock_offset macro_clock_buffer macro_clock_gate clock_buffers
  global top_cluster_size top_cluster_diameter
  set at [lsearch $tree_options -sink_clustering_size]
  lset tree_options [expr {$at + 1}] $top_cluster_size
  set at [lsearch $tree_options -sink_clustering_max_diameter]
  lset tree_options [expr {$at + 1}] $top_cluster_diameter
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1.0 $tie
  }
  set detached [detach_macro_clocks $synth_macros]
  prepare_core_trunk $partition
  clock_tree_synthesis {*}$tree_options
  build_core_trunk $partition $trunk_buffer $trunk_step
  set_propagated_clock [all_clocks]
  pad_early_leaves $delay_buffer $leaf_window $clock_buffers
  balance_partition_taps $partition $partition_clock_latency $delay_buffer
  estimate_parasitics -placement
  attach_macro_clocks $detached $macro_clock_offset $macro_clock_buffer $macro_clock_gate
  order_chains_by_clock
}

# Global routing at the top. A signal wire into a partition's west-edge M6 pin was taken up to M7 and
# back down over the partition's edge, and the M6 end of that via shorted the partition's M6 obstruction
# (u_port0 in both routes of the rebuilt top, runs/scupper_fcb_route.rst). M7 is kept clear of a strip
# along the west and east edges of each partition, where its M6 pins are, so that they are reached on M6
# from the channel.
proc block_partition_edges {partition width} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set strip [dbu $width]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set box [$inst getBBox]
    foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $strip}] [expr {[$box xMax] - $strip}] [$box xMax]] {
      odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
      incr count
    }
  }
  puts "route: $count M7 strips of $width um along the partitions' pin edges"
}

# The top's core_clk trunk: from the port at the southwest corner north to the channel between the macro
# row and the partition row, east to the middle of the row, then a binary tree of equal branches to one tap
# for each column, at the partition's clock pin. Every column sits at the same depth and wire length, so the
# west columns arrive with the northeast one. The top's clock mux moves to the middle of the row, and the
# tree builder makes the tree of the top's own registers and clock gates below it first, on its own, so
# that it balances the gated branches with the rest; the trunk is built after it and is not buffered again.

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# repeaters at even steps along a straight run, ends excluded
proc trunk_run {prefix master net from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set net [trunk_buffer ${prefix}_run$index $master [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

# a buffer at the middle of the columns, and the two halves below it; returns the taps west to east
proc trunk_branch {name master net from columns y step} {
  set center [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
  set net [trunk_run $name $master $net $from [list $center $y] $step]
  set output [trunk_buffer $name $master $center $y $net]
  if {[llength $columns] == 1} {
    return [list $output]
  }
  set half [expr {[llength $columns] / 2}]
  return [concat \
    [trunk_branch ${name}0 $master $output [list $center $y] [lrange $columns 0 [expr {$half - 1}]] $y $step] \
    [trunk_branch ${name}1 $master $output [list $center $y] [lrange $columns $half end] $y $step]]
}

# the columns at the partitions' clock pins west to east, the lane between the macros and the partition row,
# the corner's x and the middle of the row
proc trunk_plan {partition} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set columns {}
  set channel_low 0
  set channel_high 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set pin [[$inst findITerm core_clk] getBBox]
    lappend columns [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $scale}] $inst]
    set channel_high [expr {min($channel_high, [[$inst getBBox] yMin] / $scale)}]
  }
  set columns [lsort -real -index 0 $columns]
  set xs [lmap column $columns {lindex $column 0}]

  # the channel's floor: the highest macro top below the partition row
  foreach inst [$block getInsts] {
    set kind [$inst getMaster]
    if {![$kind isBlock] || [$kind getName] eq $partition} continue
    set channel_low [expr {max($channel_low, [[$inst getBBox] yMax] / $scale)}]
  }
  set port [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  return [dict create columns $columns xs $xs lane [expr {($channel_low + $channel_high) / 2.0}] \
    x0 [expr {[$port xMin] / $scale + 1.0}] middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]]
}

# The tree builder buffers the long core_clk net from the corner to the mux as a wire. Those buffers go, since
# the trunk replaces them.
proc unbuffer_net {net} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set sinks [lmap sink [$output getITerms] {expr {[$sink isOutputSignal] ? [continue] : $sink}}]
      odb::dbInst_destroy $inst
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  puts "clock: $removed buffers removed from [$net getName]"
}

# Before the tree: the partitions' clock pins leave the port's net, so that the tree builder sees only the
# top's clock mux there, and the mux moves to the middle of the row, where the trunk will reach it.
proc prepare_core_trunk {partition} {
  set block [ord::get_db_block]
  set plan [trunk_plan $partition]
  set port_net [[$block findBTerm core_clk] getNet]
  unbuffer_net $port_net
  lassign [clock_mux_on $port_net] mux
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
    }
  }
  $mux setLocation [dbu [dict get $plan middle]] [dbu [expr {[dict get $plan lane] - 4.0}]]
  $mux setPlacementStatus PLACED
}

# After the tree: repeaters from the corner north along the west edge and east to the middle of the row,
# where the mux takes the clock, then the branches to the partitions' clock pins.
proc build_core_trunk {partition master step} {
  set block [ord::get_db_block]
  set plan [trunk_plan $partition]
  dict with plan {}
  set port_net [[$block findBTerm core_clk] getNet]
  unbuffer_net $port_net
  lassign [clock_mux_on $port_net] mux mux_input
  $mux_input disconnect
  set net [trunk_run clock_trunk_north $master $port_net [list $x0 0.0] [list $x0 $lane] $step]
  set net [trunk_buffer clock_trunk_corner $master $x0 $lane $net]
  set net [trunk_run clock_trunk_east $master $net [list $x0 $lane] [list $middle $lane] $step]
  $mux_input connect $net

  set taps [trunk_branch clock_trunk $master $net [list $middle $lane] $xs $lane $step]
  foreach column $columns tap $taps {
    [[lindex $column 1] findITerm core_clk] connect $tap
  }
  puts "clock: core_clk trunk with [llength $taps] partition taps, top clock mux [$mux getName] at the middle of the row"
}

# The partitions' registers sit their own tree's latency behind their clock pins, and the top's registers the
# whole tree below the mux. Delay buffers ahead of the branches to the partitions bring the partitions'
# registers to the top's mean arrival, measured, in two passes.
proc balance_partition_taps {partition internal buffer {trunk clock_trunk} {clock_pin core_clk}} {
  set block [ord::get_db_block]
  set root [[$block findInst $trunk] findITerm A]
  set pin [get_pins [[lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}}] 0] getName]/$clock_pin]
  set added 0
  # about 15 ps a buffer at this light load to begin with, then as measured; the first pass takes two thirds
  set step 15.0
  set share 0.67
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set need [expr {[register_mean_arrival] - $internal - [get_property $pin arrival_max_rise]}]
    puts [format "clock: partition taps %.1f ps ahead of the top's registers" $need]
    if {$pass > 0 && $count > 0} {
      set step [expr {max(5.0, ($last - $need) / $count)}]
    }
    set count [expr {int($share * $need / $step)}]
    if {$count < 1} break
    set share 0.9
    set last $need
    set location [[$root getInst] getOrigin]
    for {set index 0} {$index < $count} {incr index} {
      set input [$root getNet]
      $root disconnect
      set name ${trunk}_delay$added
      set output [odb::dbNet_create $block ${name}_y]
      $output setSigType CLOCK
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      $root connect $output
      incr added
    }
  }
  puts "clock: $added delay buffers ahead of the partition branches"
}

# SRAM clock pins leave the net before the tree is built, so that the tree builder does not balance them
# with the registers; they return at their offset afterwards. An SRAM whose clock comes from a clock gate of
# its own (the staging banks, gated by bank_ctrl's u_bank_gate) keeps that gate: the gate's clock pin leaves
# the tree instead, and is fed at the SRAM's offset. Each item is the pin to feed, its net before the tree,
# and the SRAM pin whose arrival is measured.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength $loads] == 1} {
      set gate [[$driver getInst] findITerm CLK]
      lappend detached [list $gate [$gate getNet] $iterm]
      $gate disconnect
    } else {
      lappend detached [list $iterm $net $iterm]
      $iterm disconnect
    }
  }
  return $detached
}

# mean late arrival of the level's own registers
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # a register that the mode's clocks do not reach
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# the tree's buffers that a net reaches through buffers alone, not through a clock gate
proc ungated_buffers {nets} {
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] 1
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

# Each SRAM clock pin (or its own clock gate's clock pin) gets a buffer of its own beside it, fed from a buffer
# of the top's tree within 300 um whose arrival gives the planned offset at the SRAM before the registers'
# mean. Only buffers that the pin's own net before the tree reaches through buffers alone may feed it, each
# pin its own: a feed behind another gate had gated 11 SRAM clocks, and feeds taken from the ungated tree for
# every SRAM had bypassed the staging banks' own gates, which the sign-off equivalence check found both times
# (runs/scupper_fcb_route.rst). The feed's arrival, the wire to the buffer at 0.5 ps a micron and the buffer
# (with the gate, where there is one) are predicted; after each pass the arrivals at the SRAM pins are
# measured, the share is taken from the measurement, and the feed is chosen again.
proc attach_macro_clocks {detached offset buffer gate_master} {
  global delay_buffer
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set target [expr {[register_mean_arrival] - $offset}]
  set feeds {}
  set index 0
  foreach item $detached {
    lassign $item iterm own measured
    if {$measured ne $iterm} {
      # the SRAM's own clock gate moves beside the SRAM's clock pin, so that its output wire is short;
      # legalization follows in the stage
      set sram_pin [$measured getBBox]
      set gate [$iterm getInst]
      $gate setLocation [expr {[$sram_pin xMin] - round(4.0 * $scale)}] [$sram_pin yMin]
      $gate setPlacementStatus PLACED
      # the gate drives the SRAM's clock pin alone, in place of a tree buffer; ICGx1 and the buffer ahead
      # of it took 245 to 280 ps, and left the staging banks up to 106 ps off their offset (be41c2f's tree)
      $gate swapMaster [[ord::get_db] findMaster $gate_master]
    }
    set pin [$iterm getBBox]
    set x [expr {[$pin xMin] - round(3.0 * $scale)}]
    set y [$pin yMin]
    set name clock_sram_$index
    set local [odb::dbNet_create $block ${name}_y]
    $local setSigType CLOCK
    $iterm connect $local
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $local
    set allowed [ungated_buffers [list $own]]
    if {![dict size $allowed]} {
      error "clock: no tree buffer on the clock of [[$measured getInst] getName] ([$own getName])"
    }
    lappend feeds [list $inst $measured 25.0 $allowed]
    incr index
  }

  set kept [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      lappend candidates [list [$inst getName] [[$inst findITerm Y] getNet] \
        [get_property [get_pins [$inst getName]/Y] arrival_max_rise] {*}[$inst getOrigin]]
    }
    set next {}
    foreach feed $feeds {
      lassign $feed inst measured share allowed
      lassign [$inst getOrigin] x y
      set best ""
      foreach candidate $candidates {
        lassign $candidate name net arrival bx by
        if {![dict exists $allowed $name]} continue
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / $scale}]
        if {$distance > 300.0} continue
        # a feed that would come late costs three times as much, since an early one can be padded
        set error [expr {$arrival + 0.5 * $distance + $share - $target}]
        set cost [expr {$error > 5.0 ? 3.0 * $error : abs($error)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "clock: no tree buffer of its own clock within 300 um of [$inst getName] for [[$measured getInst] getName]"
      }
      set input [$inst findITerm A]
      if {[$input getNet] ne $best} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $best
      }
      lappend next [list $inst $measured $share $allowed]
    }
    estimate_parasitics -placement

    # the share of the buffer (and gate), measured at the SRAM pin
    set feeds {}
    set worst 0.0
    foreach feed $next {
      lassign $feed inst measured share allowed
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      lassign [$inst getOrigin] x y
      lassign [[$driver getInst] getOrigin] bx by
      set from [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      set to [get_property [get_pins [[$measured getInst] getName]/[[$measured getMTerm] getName]] arrival_max_rise]
      set worst [expr {max($worst, abs($to - $target))}]
      lappend feeds [list $inst $measured [expr {$to - $from - 0.5 * (abs($bx - $x) + abs($by - $y)) / $scale}] $allowed]
      # the best feed of all passes: late by the least, or early, which delay buffers mend
      set miss [expr {$to > $target ? $to - $target : 0.2 * ($target - $to)}]
      if {![dict exists $kept $inst] || $miss < [lindex [dict get $kept $inst] 1]} {
        dict set kept $inst [list [[$inst findITerm A] getNet] $miss]
      }
    }
    puts [format "clock: SRAM clock pass %d, worst error %.1f ps against %.1f ps" $pass $worst $target]
  }
  dict for {inst item} $kept {
    set input [$inst findITerm A]
    if {[$input getNet] ne [lindex $item 0]} {
      $input disconnect
      $input connect [lindex $item 0]
    }
  }
  estimate_parasitics -placement

  # The feeds' arrivals come in steps of the tree's buffers, so a pin still early by more than 10 ps gets
  # delay buffers ahead of its own buffer, in two passes: the first counts 25 ps a buffer, which no pin
  # overshoots, and the second takes each pin's own step, measured in the first.
  set added 0
  set steps [dict create]
  foreach pass {0 1} {
    # every pin is measured before any is changed, since a new net has no parasitics until the next estimate
    set before [dict create]
    foreach feed $feeds {
      lassign $feed inst measured
      set pin [get_pins [[$measured getInst] getName]/[[$measured getMTerm] getName]]
      set to [get_property $pin arrival_max_rise]
      set step [expr {[dict exists $steps $inst] ? [dict get $steps $inst] : 25.0}]
      set count [expr {$pass == 0 ? int(($target - $to) / $step) : int(($target - $to) / $step + 0.5)}]
      if {$target - $to < 10.0 || $count < 1} continue
      dict set before $inst [list $pin $to $count]
    }
    dict for {inst item} $before {
      lassign $item pin to count
      set input [$inst findITerm A]
      set feed_net [$input getNet]
      $input disconnect
      for {set index 0} {$index < $count} {incr index} {
        set name clock_sram_delay$added
        set output [odb::dbNet_create $block ${name}_y]
        $output setSigType CLOCK
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
        $delay setLocation {*}[$inst getOrigin]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $feed_net
        [$delay findITerm Y] connect $output
        set feed_net $output
        incr added
      }
      $input connect $feed_net
    }
    estimate_parasitics -placement
    dict for {inst item} $before {
      lassign $item pin to count
      dict set steps $inst [expr {max(5.0, ([get_property $pin arrival_max_rise] - $to) / $count)}]
      puts [format "clock: %s %d delay buffers from %.1f to %.1f ps" [get_full_name $pin] $count $to [get_property $pin arrival_max_rise]]
    }
  }
  set worst 0.0
  foreach feed $feeds {
    lassign $feed inst measured
    set to [get_property [get_pins [[$measured getInst] getName]/[[$measured getMTerm] getName]] arrival_max_rise]
    set worst [expr {max($worst, abs($to - $target))}]
    puts [format "clock: %s at %.1f ps, %+.1f ps off the offset" [[$measured getInst] getName] $to [expr {$to - $target}]]
  }
  puts [format "clock: %d SRAM delay buffers, worst error %.1f ps against %.1f ps" $added $worst $target]
}

# The tree builder leaves some leaves of the top's tree well ahead of the rest (the inbound channels' gated
# leaves by 80 to 100 ps), and scan paths from them into later leaves then need hold buffers by the thousand.
# Each leaf whose registers arrive more than a window ahead of the mean gets delay buffers, measured, in two
# passes. Where the leaf's driver drives only registers, the buffers go ahead of its input; where it also
# drives further clock buffers or gates, the early registers move to a chain of their own, since a buffer
# ahead of that driver would delay every leaf below it as well.
proc pad_early_leaves {buffer window last_buffers} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set floor [expr {[register_mean_arrival] - $window}]
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
      set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
      dict lappend leaves [$iterm getNet] [list $iterm [get_property $pin arrival_max_rise]]
    }
    set padded 0
    set split 0
    dict for {net sinks} $leaves {
      set arrivals [lmap sink $sinks {lindex $sink 1}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      # about 15 ps a buffer at this light load
      set count [expr {int(($floor - $mean) / 15.0 + 0.5)}]
      if {$count < 1} continue
      set driver [[$net getFirstOutput] getInst]
      if {[string match clock_trunk* [$driver getName]]} continue
      set only_registers [expr {[llength [$net getITerms]] == [llength $sinks] + 1}]
      if {$only_registers} {
        # a buffer's input or a clock gate's clock
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set location [$driver getOrigin]
        set loads [list $input]
      } else {
        set x 0
        set y 0
        foreach sink $sinks {
          lassign [[[lindex $sink 0] getInst] getOrigin] sx sy
          incr x $sx
          incr y $sy
        }
        set location [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
        set loads [lmap sink $sinks {lindex $sink 0}]
        incr split
      }
      set feed [[lindex $loads 0] getNet]
      foreach load $loads {
        $load disconnect
      }
      for {set index 0} {$index < $count} {incr index} {
        set name clock_pad$added
        set output [odb::dbNet_create $block ${name}_y]
        $output setSigType CLOCK
        # the last buffer of a chain that drives registers split from their driver is a clock buffer (the
        # second size for more than eight): BUFx2 there drove its registers with up to 100 ps of slew at TT,
        # against 60
        set master [expr {$only_registers || $index < $count - 1 ? $buffer : \
          ([llength $sinks] > 8 ? [lindex $last_buffers 1] : [lindex $last_buffers 0])}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $output
        set feed $output
        incr added
      }
      foreach load $loads {
        $load connect $feed
      }
      incr padded
    }
    puts [format "clock: pass %d, %d leaves padded up to %.1f ps, %d of them split from their driver" \
      $pass $padded $floor $split]
  }
  puts "clock: $added delay buffers ahead of early leaves"
}

# In shift mode each partition's flops take scan_clk from its own scan_clk pin, and the top's through the top's
# clock mux and tree, about 300 ps later. The partitions' scan_clk pins get a trunk of their own like core_clk's,
# which balance_partition_taps then delays to the top's registers.
proc build_scan_trunk {partition master step} {
  set block [ord::get_db_block]
  set plan [trunk_plan $partition]
  dict with plan {}
  set pins {}
  foreach column $columns {
    set iterm [[lindex $column 1] findITerm scan_clk]
    $iterm disconnect
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] $iterm]
  }
  remove_unloaded_buffers

  set port_net [[$block findBTerm scan_clk] getNet]
  set port [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set from [list [expr {[$port xMin] / double([$block getDbUnitsPerMicron]) + 1.0}] \
    [expr {[$port yMin] / double([$block getDbUnitsPerMicron])}]]
  set net [trunk_run scan_trunk_west $master $port_net $from [list $x0 $lane] $step]
  set net [trunk_buffer scan_trunk_corner $master $x0 $lane $net]
  set net [trunk_run scan_trunk_east $master $net [list $x0 $lane] [list $middle $lane] $step]
  set pins [lsort -real -index 0 $pins]
  set taps [trunk_branch scan_trunk $master $net [list $middle $lane] [lmap pin $pins {lindex $pin 0}] $lane $step]
  foreach pin $pins tap $taps {
    [lindex $pin 1] connect $tap
  }
  puts "clock: scan_clk trunk with [llength $taps] partition taps"
}

# buffers left without a load, after their loads moved
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}
