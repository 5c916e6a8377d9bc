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
# trunks: repeaters about 120 um apart on wires of twice the width and spacing (the specification's clock
# budget), taps split into a south and a north band at this height
set top_trunk_buffer BUFx12f_ASAP7_75t_L
set top_trunk_step 120.0
set tap_band 100.0
set south_lane 8.0
# a clock gate gets a copy in each tap group that holds at least this many of its registers (copy_clock_gates)
set gate_copy_minimum 16
# The partition's mean register latency behind its core_clk pin in functional mode and behind its scan_clk pin
# in shift mode, measured on the routed partition at SS (scripts/partition_latency.tcl, made by make). A figure
# copied by hand had been the functional one for both modes.
source build/$partition/clock_latency.tcl

# The tree stage at the top. Synthesis maps each constant to one tie cell for the whole level, and the top's
# TIELO drove 57 loads across the die (the reset synchronizer's first stage D at a 2.45 ns slew on the routed
# top, runs/scupper_fcb_route.rst): each load gets a tie cell of its own beside it first. Then a local tree
# below each tap, the trunks from the corner to the taps and the partitions' clock pins, the delay buffers
# that put every tap on the schedule, and the SRAM clocks at their offset.
proc build_top_tree {tree_options} {
  global synth_macros partition clock_root_buffer delay_buffer leaf_window partition_clock_latency \
    macro_clock_offset macro_clock_buffer macro_clock_gate clock_buffers clock_period
  global top_cluster_size top_cluster_diameter top_trunk_buffer top_trunk_step
  set at [lsearch $tree_options -sink_clustering_size]
  lset tree_options [expr {$at + 1}] $top_cluster_size
  set at [lsearch $tree_options -sink_clustering_max_diameter]
  lset tree_options [expr {$at + 1}] $top_cluster_diameter
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1.0 $tie
  }
  set detached [detach_macro_clocks $synth_macros]
  set taps [prepare_taps $partition $clock_root_buffer $macro_clock_gate]

  # each tap's tree is built from the tap alone, as a clock of its own for the tree builder
  foreach tap $taps {
    set name [lindex $tap 0]
    create_clock -name $name -period $clock_period [get_pins $name/Y]
  }
  clock_tree_synthesis {*}$tree_options
  foreach tap $taps {
    delete_clock [get_clocks [lindex $tap 0]]
  }

  create_trunk_rule
  build_top_trunk $partition $taps $top_trunk_buffer $top_trunk_step
  build_partition_trunk $partition core_clk clock_part $top_trunk_buffer $top_trunk_step
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_taps $partition $taps clock_part $partition_clock_latency $delay_buffer
  pad_early_leaves $delay_buffer $leaf_window $clock_buffers
  estimate_parasitics -placement
  attach_macro_clocks $detached $macro_clock_offset $macro_clock_buffer $macro_clock_gate
  order_chains_by_clock
  # legalization moves the tree's buffers and the registers' mean with them, so the SRAM clocks are set
  # again on the legal placement
  detailed_placement
  estimate_parasitics -placement
  trim_macro_clocks $macro_clock_offset $delay_buffer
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

# The trunks. The top's clock mux stands at the southwest corner beside the core_clk and scan_clk ports, and
# its trunk runs north along the west edge to the lane between the macros and the partition row, then east
# along the lane, with a branch down each column to the column's taps. The partitions' core_clk and scan_clk
# pins take their clocks ahead of the mux, as in the RTL, each from a trunk of its own along the same path.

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
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule ne "NULL"} {
    $output setNonDefaultRule $rule
  }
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

# The trunks' wires at twice the spacing on the clock layers, at the layers' own width. The kit's width
# tables allow on M5 only 0.024, 0.12, 0.216 um and so on, and on M6 and M7 0.032, 0.16 um and so on, so a
# wire of twice the width (0.048, 0.064 um) is not a legal width there: with it the detailed route of the fifth
# rebuild kept 345 'Rect Only' violations on M5 after 14 iterations, every one on a trunk net
# (runs/scupper_fcb_route.rst).
proc create_trunk_rule {} {
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {M5:M7 *2}
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# the mean of the centres of the instances of some pins, in microns
proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# the tap group of a point: the nearest column (or the tag table's) and the band
proc tap_group {x y centres} {
  global tap_band
  set nearest [lindex [lsort -real -index 1 [lmap centre $centres {list $centre [expr {abs($centre - $x)}]}]] 0 0]
  return [list $nearest [expr {$y < $tap_band ? "south" : "north"}]]
}

# Each clock gate's registers spread over several tap groups: a staging bank controller's 257 registers
# behind each of its gates spread over about 240 x 200 um, so that a gate at their centre still reached
# registers 150 um away and its tree took about 300 ps (the specification's insertion budget). Each gate
# therefore gets a copy, with the same cell and the same enable and test inputs, in every group that holds
# at least `minimum` of its registers, and drives only the registers of its own group; the registers of
# smaller sets go to the copy whose registers' centre is nearest. The largest set keeps the gate itself. A
# gate's loads other than registers stay on the gate. Each gate and copy then stands at the centre of its
# registers, and legalization follows in the stage.
proc copy_clock_gates {net centres minimum} {
  set block [ord::get_db_block]
  set made 0
  set moved 0
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sets [dict create]
    foreach load [$output getITerms] {
      if {![$load isInputSignal] || ![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} continue
      lassign [centre [$load getInst]] x y
      dict lappend sets [tap_group $x $y $centres] $load
    }
    set large {}
    set small {}
    dict for {key loads} $sets {
      if {[llength $loads] >= $minimum} {
        lappend large [list $key [llength $loads] $loads]
      } else {
        lappend small {*}$loads
      }
    }
    if {[llength $large] < 2} continue
    set large [lsort -integer -decreasing -index 1 $large]
    # each large set's centre, and the small sets' registers joined to the nearest of them
    set drivers {}
    set index 0
    foreach item $large {
      set loads [lindex $item 2]
      lappend drivers [list $index {*}[pins_centre $loads] $loads]
      incr index
    }
    foreach load $small {
      lassign [centre [$load getInst]] x y
      set nearest [lindex [lsort -real -index 1 [lmap driver $drivers {
        list [lindex $driver 0] [expr {abs([lindex $driver 1] - $x) + abs([lindex $driver 2] - $y)}]}]] 0 0]
      set driver [lindex $drivers $nearest]
      lset drivers $nearest 3 [concat [lindex $driver 3] [list $load]]
    }
    foreach driver $drivers {
      lassign $driver index x y loads
      if {$index == 0} {
        set owner $gate
      } else {
        set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach term [$gate getITerms] {
          set pin [[$term getMTerm] getName]
          if {$pin in {CLK GCLK} || [[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
          [$owner findITerm $pin] connect [$term getNet]
        }
        [$owner findITerm CLK] connect $net
        set copy_net [odb::dbNet_create $block "[$gate getName]_copy${index}_gclk"]
        $copy_net setSigType CLOCK
        [$owner findITerm GCLK] connect $copy_net
        foreach load $loads {
          $load disconnect
          $load connect $copy_net
          incr moved
        }
        incr made
      }
      $owner setLocation [dbu $x] [dbu $y]
      $owner setPlacementStatus PLACED
    }
  }
  puts "clock: $made clock gate copies, $moved registers moved to them"
}

# Before the tree: the top's registers and clock gates on the mux's net are grouped by position, in a column
# below each partition and one below the tag table, each split at tap_band into a south band (the stream
# side) and a north band. Each group gets a tap buffer at its centre, whose input the trunk feeds later. The
# mux moves to the corner, and the partitions' clock pins leave the port's net for a trunk of their own.
proc prepare_taps {partition master gate_master} {
  global gate_copy_minimum
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  unbuffer_net $port_net
  lassign [clock_mux_on $port_net] mux mux_input mux_net
  unbuffer_net $mux_net
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
    }
  }
  lassign [dict values [trunk_plan $partition]] columns xs lane x0
  $mux setLocation [dbu [expr {$x0 + 1.0}]] [dbu 10.0]
  $mux setPlacementStatus PLACED
  # The gates ahead of the mux's other inputs (scan_clk with test_mode, and test_mode inverted) follow it: left
  # in the middle of the row, the scan_clk side reached the mux 1.5 ns late in shift mode.
  foreach input [$mux getITerms] {
    if {![$input isInputSignal] || $input eq $mux_input || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$input getNet] getITerms]] != 2} continue
    [$driver getInst] setLocation [dbu [expr {$x0 + 1.0}]] [dbu 12.0]
    [$driver getInst] setPlacementStatus PLACED
  }

  # Each clock gate moves to the centre of its registers, so that its tree stays local, and takes the
  # staging banks' gate cell: ICGx1 drove its tree's root with a 130 ps slew at the tree stage.
  foreach iterm [$mux_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [centre [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      $gate setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
    }
  }

  set centres {}
  foreach column $columns {
    lappend centres [lindex [centre [lindex $column 1]] 0]
  }
  lappend centres [lindex [centre [$block findInst u_tag.u_macro]] 0]
  copy_clock_gates $mux_net $centres $gate_copy_minimum
  set groups [dict create]
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [tap_group $x $y $centres] $iterm
  }

  set taps {}
  set index 0
  dict for {key loads} $groups {
    lassign $key column band
    lassign [pins_centre $loads] x y
    set name clock_tap$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    lappend taps [list $name $x $y $column $band [llength $loads]]
    puts [format "clock: %s at (%.1f, %.1f) for %d sinks, column at %.1f um, %s band" $name $x $y [llength $loads] $column $band]
    incr index
  }
  return $taps
}

# After the tree: two buffers beside the mux, and from them two runs. The north run rises along the west edge to the
# lane and runs east along it, with a repeater and a branch buffer at each column, and from the branch a run
# down to the column's north tap. The south run goes east along the south edge to the stream side, with a
# branch up to each south tap.
proc build_top_trunk {partition taps master step} {
  global south_lane
  set block [ord::get_db_block]
  lassign [dict values [trunk_plan $partition]] columns xs lane x0
  set port_net [[$block findBTerm core_clk] getNet]
  unbuffer_net $port_net
  lassign [clock_mux_on $port_net] mux mux_input mux_net
  lassign [centre $mux] mux_x mux_y
  foreach band {north south} {
    set root [trunk_buffer clock_top_${band}_root $master [expr {$mux_x + 2.0}] $mux_y $mux_net]
    if {$band eq "north"} {
      set net [trunk_run clock_top_north $master $root [list $mux_x $mux_y] [list $x0 $lane] $step]
      set net [trunk_buffer clock_top_corner $master $x0 $lane $net]
      set from [list $x0 $lane]
      set y $lane
    } else {
      set net $root
      set from [list $mux_x $south_lane]
      set y $south_lane
    }
    set members [lsort -real -index 1 [lmap tap $taps {expr {[lindex $tap 4] eq $band ? $tap : [continue]}}]]
    set index 0
    foreach tap $members {
      lassign $tap name x tap_y
      set net [trunk_run clock_top_${band}_run$index $master $net $from [list $x $y] $step]
      set branch [trunk_buffer clock_top_${band}_branch$index $master $x $y $net]
      set net [trunk_buffer clock_top_${band}_lane$index $master $x $y $net]
      set branch [trunk_run clock_top_${band}_up$index $master $branch [list $x $y] [list $x $tap_y] $step]
      [[$block findInst $name] findITerm A] connect $branch
      set from [list $x $y]
      incr index
    }
  }
  puts "clock: top trunk to [llength $taps] taps"
}

# A trunk from a clock's port to the partitions' pins of that clock: north along the west edge, east along
# the lane beside the top's trunk, with a repeater and a branch buffer below each pin.
proc build_partition_trunk {partition clock prefix master step {offset 2.0}} {
  set block [ord::get_db_block]
  lassign [dict values [trunk_plan $partition]] columns xs lane x0
  set port_net [[$block findBTerm $clock] getNet]
  unbuffer_net $port_net
  set pins {}
  foreach column $columns {
    set iterm [[lindex $column 1] findITerm $clock]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lappend pins [list [lindex $column 0] $iterm]
  }
  remove_unloaded_buffers
  set port [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set start [list [expr {max($x0, [$port xMin] / $scale + 1.0)}] [expr {max(1.0, [$port yMin] / $scale)}]]
  set x [expr {$x0 + $offset}]
  set y [expr {$lane + $offset}]
  set net [trunk_buffer ${prefix}_root $master {*}$start $port_net]
  set net [trunk_run ${prefix}_north $master $net $start [list $x $y] $step]
  set net [trunk_buffer ${prefix}_corner $master $x $y $net]
  set from [list $x $y]
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin pin_x iterm
    set net [trunk_run ${prefix}_east$index $master $net $from [list $pin_x $y] $step]
    $iterm connect [trunk_buffer ${prefix}$index $master $pin_x $y $net]
    set net [trunk_buffer ${prefix}_lane$index $master $pin_x $y $net]
    set from [list $pin_x $y]
    incr index
  }
  puts "clock: $clock trunk to [llength $pins] partition pins"
}

# the registers' clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# A chain of `count` delay buffers of `master` ahead of an input pin, placed at `location` (legalization
# follows in the stage) and named prefixN from N = `first` on; returns the next free N.
proc insert_delay_chain {input count master location prefix first} {
  set block [ord::get_db_block]
  set feed [$input getNet]
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name $prefix[expr {$first + $index}]
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $output
    set feed $output
  }
  $input connect $feed
  return [expr {$first + $count}]
}

# Every tap's registers and every partition's registers (its pin's arrival and its own latency behind it) are
# brought to the latest of them before any delay, or to a given target, by delay buffers ahead of the tap's or the branch's
# input, measured in three passes: the first counts 15 ps a buffer and takes two thirds of the need, the
# later ones each item's own step, rounded down so that no item passes the latest.
proc balance_taps {partition taps prefix internal buffer {target ""}} {
  set block [ord::get_db_block]
  set items {}
  foreach tap $taps {
    set inst [$block findInst [lindex $tap 0]]
    lappend items [list [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]] 0.0]
  }
  for {set index 0} {[set inst [$block findInst $prefix$index]] ne "NULL"} {incr index} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lappend items [list [$inst findITerm A] [list $pin] $internal]
  }

  set steps [dict create]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set means {}
    foreach item $items {
      lassign $item input pins extra
      set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
      lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $extra}]
    }
    if {$pass == 0} {
      set goal [expr {$target eq "" ? [tcl::mathfunc::max {*}$means] : $target}]
    }
    puts [format "clock: pass %d, taps from %.1f to %.1f ps against %.1f ps" $pass \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $goal]
    if {$pass == 3} break
    set changes {}
    foreach item $items mean $means {
      set input [lindex $item 0]
      set need [expr {$goal - $mean}]
      set step [expr {[dict exists $steps $input] ? [dict get $steps $input] : 15.0}]
      set count [expr {int(($pass == 0 ? 0.67 : 1.0) * $need / $step)}]
      if {$need < 5.0 || $count < 1} continue
      set added [insert_delay_chain $input $count $buffer [[$input getInst] getOrigin] ${prefix}_delay $added]
      lappend changes [list $input $mean $count]
    }
    estimate_parasitics -placement
    foreach change $changes {
      lassign $change input mean count
      foreach item $items {
        if {[lindex $item 0] ne $input} continue
        lassign $item input pins extra
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set now [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $extra}]
        dict set steps $input [expr {max(10.0, ($now - $mean) / $count)}]
      }
    }
  }
  puts "clock: $added delay buffers ahead of [llength $items] taps and partition branches"
}

# The shift-mode stage at the top: the partitions' scan_clk pins on a trunk of their own, and the partitions'
# registers and the top's brought to one target in this mode.
proc build_shift_trunk {} {
  global partition top_trunk_buffer top_trunk_step partition_shift_latency delay_buffer
  # the partitions' scan_clk pins on a trunk of their own, brought to the top's registers in this mode
  create_trunk_rule
  build_partition_trunk $partition scan_clk clock_scan $top_trunk_buffer $top_trunk_step -2.0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [register_mean_arrival median]
  set latest [latest_partition clock_scan $partition_shift_latency]
  puts [format "clock: shift-mode registers' median arrival %.1f ps, mean %.1f ps, latest partition %.1f ps" \
    $target [register_mean_arrival] $latest]
  # a partition that comes later than the top's registers sets the target, and the top's scan_clk follows it
  if {$latest > $target + 5.0} {
    delay_top_scan_clock $latest $delay_buffer
    set target [register_mean_arrival median]
  }
  if {[catch {balance_taps $partition {} clock_scan $partition_shift_latency $delay_buffer $target} message]} {
    puts $::errorInfo
    error $message
  }
  detailed_placement
  estimate_parasitics -placement
}

# The latest partition in a mode: the arrival at each partition's clock pin on the trunk of that mode (the
# branch buffers prefix0, prefix1 and so on) with the partition's own latency behind it.
proc latest_partition {prefix internal} {
  set block [ord::get_db_block]
  set latest ""
  for {set index 0} {[set inst [$block findInst $prefix$index]] ne "NULL"} {incr index} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$latest eq "" || $arrival + $internal > $latest} {
        set latest [expr {$arrival + $internal}]
      }
    }
  }
  if {$latest eq ""} {
    error "clock: no partition pin below $prefix"
  }
  return $latest
}

# In shift mode the top's registers take scan_clk through the gate ahead of the mux's scan side, and the
# partitions' registers through their own scan_clk trunk and the partition's scan_clk latency, which is
# 335 ps against 186 ps for core_clk on the routed partition, since its scan_clk pin lies on its west edge and
# its mux beside core_clk on its south edge. Where the latest partition comes after the top's registers'
# median, delay buffers between that gate and the mux bring the top's registers to it, so that the trunk's
# delay buffers can bring every partition to one target; functional mode does not pass this path. Measured in
# three passes, each rounded down.
proc delay_top_scan_clock {goal buffer} {
  set block [ord::get_db_block]
  set mux [[[[[$block findInst clock_top_north_root] findITerm A] getNet] getFirstOutput] getInst]
  set scan_net [[$block findBTerm scan_clk] getNet]
  set input ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] eq $scan_net} {
        set input $iterm
      }
    }
  }
  if {$input eq ""} {
    error "clock: no gate of scan_clk ahead of the mux [$mux getName]"
  }
  set added 0
  set step 18.0
  foreach pass {0 1 2} {
    estimate_parasitics -placement
    set median [register_mean_arrival median]
    set count [expr {int(($goal - $median) / $step)}]
    puts [format "clock: shift pass %d, top registers' median %.1f ps against %.1f ps, %d delay buffers" $pass $median $goal $count]
    if {$goal - $median < 5.0 || $count < 1} break
    set added [insert_delay_chain $input $count $buffer [$mux getOrigin] clock_shift_delay $added]
    estimate_parasitics -placement
    set step [expr {max(10.0, ([register_mean_arrival median] - $median) / $count)}]
  }
  puts "clock: $added delay buffers on the top's scan_clk ahead of its mux"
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

# mean late arrival of the level's own registers, and their median
proc register_mean_arrival {{statistic mean}} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # a register that the mode's clocks do not reach
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} continue
    lappend arrivals $arrival
  }
  if {$statistic eq "median"} {
    return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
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

# Each SRAM clock pin (or its own clock gate's clock pin) gets a buffer of its own beside it, fed by a run of
# its own from the top's trunk: a feed buffer beside a trunk buffer, whose only load on the trunk is that
# buffer's input, then delay buffers beside the SRAM that bring the pin to the planned offset before the
# registers' mean. Feeds taken from the tree's own buffers near each SRAM left the SRAMs up to 157 ps late once
# each clock gate had a copy in every group, since the groups' ungated trees are then too shallow to hold a
# buffer that early; a run from the nearest trunk repeater that reached the lane itself (the trial with the
# copies, runs/scupper_fcb_cts.rst) made the latest group 44 ps later through the wires' load. Only trunk
# buffers that the pin's own net before the tree reaches through buffers alone may feed it: a feed behind
# another gate had gated 11 SRAM clocks, and feeds that bypassed the staging banks' own gates failed the
# sign-off equivalence check (runs/scupper_fcb_route.rst). The feed is the trunk buffer within 150 um whose
# predicted arrival (the wire at 0.5 ps a micron, the feed buffer and the SRAM's buffer, with its gate where
# there is one) leaves at least 15 ps of padding, at the least cost of padding plus 1 ps a micron of wire; the
# delay buffers are then measured in three passes. The wire costs that much because the placement estimate of
# a long feed does not hold once it is routed: at a cost of 0.2 ps a micron the sixth rebuild chose feeds of
# 44 to 293 um, and on its routed netlists 9 of the 12 SRAM pins on feeds of 124 um or more missed their
# offset by 23 to 73 ps, where the 5 on feeds of 44 to 116 um were within 2 to 16 ps of it
# (runs/scupper_fcb_route.rst). Every SRAM has a trunk buffer within 80 um; the padding that shorter feeds
# need is delay buffers, whose estimate holds better.
proc attach_macro_clocks {detached offset buffer gate_master} {
  global delay_buffer clock_buffers
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set target [expr {[register_mean_arrival] - $offset}]
  set sources {}
  foreach inst [$block getInsts] {
    if {![string match clock_top_* [$inst getName]]} continue
    lappend sources [list $inst [[$inst findITerm Y] getNet] \
      [get_property [get_pins [$inst getName]/Y] arrival_max_rise] {*}[$inst getOrigin]]
  }
  set feeds {}
  set index 0
  foreach item $detached {
    lassign $item iterm own measured
    # the share of the feed buffer, the SRAM's buffer and its own gate, before any measurement
    set share 50.0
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
      set share 80.0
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
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] clock_sram_feed$index]
    set feed_net [odb::dbNet_create $block clock_sram_feed${index}_y]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$inst findITerm A] connect $feed_net
    lappend feeds [list $inst $measured $feed $allowed $share]
    incr index
  }

  # The feed is chosen in three passes: after each, the share behind the feed is measured at the SRAM pin and
  # the choice made again with it. The pass whose pin is late by the least, or early, stands, since delay
  # buffers mend an early pin.
  set kept [dict create]
  foreach pass {0 1 2} {
    set chosen {}
    foreach item $feeds {
      lassign $item inst measured feed allowed share
      lassign [$inst getOrigin] x y
      set best ""
      set earliest ""
      foreach source $sources {
        lassign $source driver net arrival bx by
        if {![dict exists $allowed [$driver getName]]} continue
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / $scale}]
        if {$distance > 150.0} continue
        set padding [expr {$target - ($arrival + 0.5 * $distance + $share)}]
        if {$earliest eq "" || $padding > $earliest_padding} {
          set earliest $source
          set earliest_padding $padding
        }
        if {$padding < 15.0} continue
        # padding costs delay buffers, distance costs an estimate that routing does not keep
        set cost [expr {$padding + 1.0 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $source
          set best_cost $cost
        }
      }
      # With the share measured in the pass before, no buffer may leave 15 ps of padding (the release build's
      # tree stage: u_bank7 in the second pass). The buffer that leaves the most then feeds the pin, and the
      # pass that left the pins late by the least stands, as below.
      if {$best eq "" && $earliest ne ""} {
        puts [format "clock: SRAM feed pass %d, %s left %.1f ps of padding at best within 150 um" $pass \
          [[$measured getInst] getName] $earliest_padding]
        set best $earliest
      }
      if {$best eq ""} {
        error "clock: no trunk buffer of its own clock within 150 um of [[$measured getInst] getName]"
      }
      lassign $best driver net arrival bx by
      set input [$feed findITerm A]
      if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
      }
      $feed setLocation $bx $by
      $feed setPlacementStatus PLACED
      lappend chosen [list $item $driver $net $arrival [expr {(abs($bx - $x) + abs($by - $y)) / $scale}]]
    }
    estimate_parasitics -placement
    set next {}
    set worst 0.0
    foreach choice $chosen {
      lassign $choice item driver net arrival distance
      lassign $item inst measured feed allowed share
      set to [get_property [get_pins [[$measured getInst] getName]/[[$measured getMTerm] getName]] arrival_max_rise]
      set from [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      set worst [expr {max($worst, $to - $target)}]
      set miss [expr {$to > $target ? $to - $target : 0.2 * ($target - $to)}]
      if {![dict exists $kept $feed] || $miss < [lindex [dict get $kept $feed] 1]} {
        dict set kept $feed [list $driver $miss]
      }
      lappend next [list $inst $measured $feed $allowed [expr {$to - $from - 0.5 * $distance}]]
    }
    set feeds $next
    puts [format "clock: SRAM feed pass %d, latest pin %+.1f ps off the offset at %.1f ps" $pass $worst $target]
  }
  dict for {feed item} $kept {
    lassign $item driver
    set input [$feed findITerm A]
    set net [[$driver findITerm Y] getNet]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    $feed setLocation {*}[$driver getOrigin]
    puts [format "clock: %s fed from %s" [$feed getName] [$driver getName]]
  }
  estimate_parasitics -placement

  # Delay buffers ahead of each SRAM's own buffer, in three passes: a pin not yet padded counts 18 ps a buffer
  # (BUFx2 took 15 to 19 ps at these loads; at 25 ps a pin 24 ps early got none), a padded one its own step,
  # measured in the pass before, at least 10 ps, and every count rounds down. The first buffer ahead of a pin at the end of a long feed wire added as little as 5 ps, since
  # it lightens the feed's load, and a count rounded up from that step overshot by 40 ps.
  set added 0
  set steps [dict create]
  foreach pass {0 1 2} {
    # every pin is measured before any is changed, since a new net has no parasitics until the next estimate
    set before [dict create]
    foreach feed $feeds {
      lassign $feed inst measured
      set pin [get_pins [[$measured getInst] getName]/[[$measured getMTerm] getName]]
      set to [get_property $pin arrival_max_rise]
      set step [expr {[dict exists $steps $inst] ? [dict get $steps $inst] : 18.0}]
      set count [expr {int(($target - $to) / $step)}]
      if {$target - $to < 8.0 || $count < 1} continue
      dict set before $inst [list $pin $to $count]
    }
    dict for {inst item} $before {
      lassign $item pin to count
      set added [insert_delay_chain [$inst findITerm A] $count $delay_buffer [$inst getOrigin] clock_sram_delay $added]
    }
    estimate_parasitics -placement
    dict for {inst item} $before {
      lassign $item pin to count
      dict set steps $inst [expr {max(10.0, ([get_property $pin arrival_max_rise] - $to) / $count)}]
      puts [format "clock: %s %d delay buffers from %.1f to %.1f ps" [get_full_name $pin] $count $to [get_property $pin arrival_max_rise]]
    }
  }
  set worst 0.0
  set ::macro_clock_pins {}
  foreach feed $feeds {
    lassign $feed inst measured
    lappend ::macro_clock_pins [list [$inst getName] [[$measured getInst] getName]/[[$measured getMTerm] getName]]
    set to [get_property [get_pins [[$measured getInst] getName]/[[$measured getMTerm] getName]] arrival_max_rise]
    set worst [expr {max($worst, abs($to - $target))}]
    puts [format "clock: %s at %.1f ps, %+.1f ps off the offset" [[$measured getInst] getName] $to [expr {$to - $target}]]
  }
  puts [format "clock: %d SRAM delay buffers, worst error %.1f ps against %.1f ps" $added $worst $target]
}

# The SRAM clocks are set against the registers' mean on the tree stage's unlegalized placement, and
# legalization then moved that mean by 13 ps: on the fifth rebuild 7 of 17 SRAM pins read 22 to 33 ps early at
# global routing (runs/scupper_fcb_route.rst). On the legal placement each pin is measured again against the
# offset from the new mean, and a pin early by 10 ps or more gets delay buffers ahead of its own buffer, in two
# measured passes (18 ps a buffer in the first, the pin's own step in the second where it is 12 ps or more,
# counts rounded down). A late
# pin gets nothing here and is reported.
proc trim_macro_clocks {offset buffer} {
  global macro_clock_pins
  set block [ord::get_db_block]
  set target [expr {[register_mean_arrival] - $offset}]
  set added 0
  set steps [dict create]
  foreach pass {0 1} {
    set before [dict create]
    foreach item $macro_clock_pins {
      lassign $item name pin
      set to [get_property [get_pins $pin] arrival_max_rise]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 18.0}]
      set count [expr {int(($target - $to) / $step)}]
      if {$target - $to < 10.0 || $count < 1} continue
      dict set before $name [list $pin $to $count]
    }
    dict for {name item} $before {
      lassign $item pin to count
      set inst [$block findInst $name]
      set added [insert_delay_chain [$inst findITerm A] $count $buffer [$inst getOrigin] clock_sram_trim $added]
    }
    estimate_parasitics -placement
    dict for {name item} $before {
      lassign $item pin to count
      set now [get_property [get_pins $pin] arrival_max_rise]
      # A first buffer at the end of a long feed wire lightens the feed's load and adds as little as 7 ps,
      # and a second pass that counted with that step overshot u_ctx0 by 14.7 ps (two buffers of 18.6 ps,
      # runs/scupper_fcb_cts.rst, seventh tree): a step under 12 ps counts as the first pass's 18 ps.
      set step [expr {($now - $to) / $count}]
      dict set steps $name [expr {$step < 12.0 ? 18.0 : $step}]
      puts [format "clock: trim %s %d delay buffers from %.1f to %.1f ps" $pin $count $to $now]
    }
  }
  set worst 0.0
  foreach item $macro_clock_pins {
    lassign $item name pin
    set to [get_property [get_pins $pin] arrival_max_rise]
    set worst [expr {max($worst, abs($to - $target))}]
    puts [format "clock: trimmed %s at %.1f ps, %+.1f ps off the offset" $pin $to [expr {$to - $target}]]
  }
  puts [format "clock: %d SRAM trim buffers after legalization, worst error %.1f ps against %.1f ps" $added $worst $target]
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
      if {[regexp {^clock_(top|part|scan)} [$driver getName]]} continue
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

# The ECO round at the top, before its repairs: the routed clocks, measured on the extracted parasitics at SS.
# Every stage before routing balances the clocks on placement estimates, and routed, the sixth rebuild's taps
# came 12 to 79 ps earlier than that estimate, by how much depending on the lane that feeds them: each column
# of the south lane took 28 to 38 ps routed where the estimate had 32 to 46, and the north lane's stayed near its
# estimate (runs/scupper_fcb_route.rst). The global route's parasitics did not serve either: they were 18 to 65
# ps late, also growing along the south lane. Here each tap and each partition branch is brought to the mean of
# the partitions' registers (at their pin's arrival and their measured latency behind it) by adding delay
# buffers ahead of an early one and taking the tree stage's delay buffers out ahead of a late one, since the
# partitions hold three quarters of the registers of both levels. Then each SRAM clock pin is brought to its
# offset before the top's registers' mean, and leaf nets whose registers see a clock slew over the limit lose
# their far registers to a buffer of their own beside them. The level is routed again in detail after the
# repairs from the same global routes, on which the measured stages are expected to hold; the routed clock
# checks tell whether they did.
set routed_clock_step 18.0
set routed_clock_window 9.0
set routed_leaf_slew 60.0
set routed_leaf_radius 10.0
set routed_feed_slew 250.0

# Up to `count` buffers of the chain directly ahead of an input pin, whose names match `pattern`, taken out;
# returns how many were.
proc remove_chain_buffers {input count pattern} {
  set removed 0
  while {$removed < $count} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp $pattern [$inst getName]] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set upstream [[$inst findITerm A] getNet]
    $input disconnect
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $upstream
    incr removed
  }
  return $removed
}

# the mean arrival over a list of pins, plus a latency behind them
proc pins_mean_arrival {pins extra} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $extra}]
}

# Delay buffers added behind an input pin's cell, between its output and that output's loads (a positive
# count), or taken out of the chain ahead of the input (a negative count, only buffers whose names match
# `pattern`); returns the count done, with its sign. A net whose pins change loses its extracted parasitics
# for the repairs that follow in the session, so the buffers go on the short net behind the tap, the partition
# branch or the SRAM's own buffer rather than on the long feed wire ahead of it.
proc change_delay_chain {input count pattern prefix} {
  global delay_buffer eco_chain_buffers
  if {$count > 0} {
    set inst [$input getInst]
    set output [$inst findITerm Y]
    set loads [$output getNet]
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${prefix}${eco_chain_buffers}_in]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    # the chain ends in a buffer of the cell's own kind, which drives the loads as the cell did, and delay
    # buffers stand ahead of it
    set last [odb::dbInst_create $block [$inst getMaster] ${prefix}${eco_chain_buffers}_last]
    $last setLocation {*}[$inst getOrigin]
    $last setPlacementStatus PLACED
    [$last findITerm A] connect $net
    [$last findITerm Y] connect $loads
    incr eco_chain_buffers
    if {$count > 1} {
      set eco_chain_buffers [insert_delay_chain [$last findITerm A] [expr {$count - 1}] $delay_buffer \
        [$inst getOrigin] $prefix $eco_chain_buffers]
    }
    return $count
  }
  return [expr {-[remove_chain_buffers $input [expr {-$count}] $pattern]}]
}

# Everything is measured before anything changes: a net whose pins change loses its extracted parasitics in the
# timing engine, so a chain measured again after a change reads the feed wire ahead of it as if it had none (a
# trial on the sixth rebuild read an SRAM pin 164 ps earlier after two of its delay buffers were taken out).
# Each change is then counted at the step of the routed delay buffers, 16.5 to 20 ps at SS on the sixth rebuild.
proc routed_clock_steps {} {
  global partition_clock_latency macro_clock_offset synth_macros routed_clock_step routed_clock_window \
    routed_leaf_slew routed_feed_slew eco_chain_buffers
  set block [ord::get_db_block]
  set eco_chain_buffers 0

  # taps and partition branches: the input pin, the pins measured, the latency behind them, the name
  set items {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_tap\d+$} [$inst getName]]} continue
    lappend items [list [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]] 0.0 [$inst getName]]
  }
  for {set index 0} {[set inst [$block findInst clock_part$index]] ne "NULL"} {incr index} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set name [[$iterm getInst] getName]
      }
    }
    lappend items [list [$inst findITerm A] [list $pin] $partition_clock_latency $name]
  }
  set means {}
  set partitions {}
  foreach item $items {
    lassign $item input pins extra
    set mean [pins_mean_arrival $pins $extra]
    lappend means $mean
    if {$extra > 0.0} {
      lappend partitions $mean
    }
  }
  if {![llength $partitions]} {
    error "clock: no partition branch clock_part0 and on"
  }
  # the goal is the partitions' mean: they hold three quarters of the registers of both levels
  set goal [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]

  # the SRAM pins and their own buffers
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $synth_macros} continue
    set clk [$inst findITerm clk]
    if {$clk eq "NULL"} {
      set clk [$inst findITerm CLK]
    }
    set driver [[[$clk getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
    }
    if {![regexp {^clock_sram_\d+$} [$driver getName]]} {
      error "clock: [$inst getName]'s clock comes from [$driver getName], not from an SRAM buffer of its own"
    }
    set pin [get_pins [$inst getName]/[[$clk getMTerm] getName]]
    lappend srams [list $pin [$driver findITerm A] [get_property $pin arrival_max_rise]]
  }

  set srams [repeat_long_feeds $srams $routed_feed_slew]

  # the top's registers, and the leaves whose registers are over the clock slew limit
  set top_registers [dict create]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    dict set top_registers [get_full_name $pin] [get_property $pin arrival_max_rise]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $routed_leaf_slew} {
      set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
      dict lappend leaves [$iterm getNet] $iterm
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}[dict values $top_registers]] / [dict size $top_registers]}]

  # the taps and branches, each by the count of buffers nearest its need; the top's registers' mean follows
  set shifted 0.0
  set after {}
  set added 0
  set removed 0
  foreach item $items mean $means {
    lassign $item input pins extra name
    set need [expr {$goal - $mean}]
    set count [expr {round($need / $routed_clock_step)}]
    if {abs($need) < $routed_clock_window || $count == 0} {
      lappend after $mean
      continue
    }
    set done [change_delay_chain $input $count {^clock_(part|eco)_delay\d+$} clock_eco_delay]
    set moved [expr {$done * $routed_clock_step}]
    lappend after [expr {$mean + $moved}]
    if {$extra == 0.0} {
      set shifted [expr {$shifted + $moved * [llength $pins]}]
    }
    if {$done > 0} {
      incr added $done
    } else {
      incr removed [expr {-$done}]
    }
    puts [format "clock: %s at %.1f ps against %.1f ps, %+d delay buffers of %+d" $name $mean $goal $done $count]
  }
  puts [format "clock: routed taps and partitions from %.1f to %.1f ps against %.1f ps, counted at %.0f ps a buffer from %.1f to %.1f ps; %d delay buffers added, %d taken out" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $goal $routed_clock_step \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $added $removed]

  # the SRAM pins, against the top's registers' mean as the taps' changes move it
  set target [expr {$top_mean + $shifted / [dict size $top_registers] - $macro_clock_offset}]
  set errors {}
  foreach item $srams {
    lassign $item pin input to
    set need [expr {$target - $to}]
    set count [expr {round($need / $routed_clock_step)}]
    set done 0
    if {abs($need) >= $routed_clock_window && $count != 0} {
      set done [change_delay_chain $input $count {^clock_(sram_delay|sram_trim|eco_sram)\d+$} clock_eco_sram]
      puts [format "clock: %s at %.1f ps against %.1f ps, %+d delay buffers of %+d" [get_full_name $pin] $to $target $done $count]
    }
    set late [expr {$to + $done * $routed_clock_step - $target}]
    # A pin still late with no delay buffer left to take out is fed one trunk stage earlier: its feed buffer,
    # beside the trunk buffer, takes that buffer's input net, and the pin gains that buffer's delay.
    if {$late >= $routed_clock_window} {
      lassign [earlier_feed $input] feed stage delay
      if {$feed ne "" && $late >= 0.5 * $delay} {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect [[$stage findITerm A] getNet]
        set late [expr {$late - $delay}]
        puts [format "clock: %s fed ahead of %s, %.1f ps earlier" [get_full_name $pin] [$stage getName] $delay]
        set count [expr {round(-$late / $routed_clock_step)}]
        if {-$late >= $routed_clock_window && $count > 0} {
          change_delay_chain $input $count {} clock_eco_sram
          set late [expr {$late + $count * $routed_clock_step}]
          puts [format "clock: %s %+d delay buffers" [get_full_name $pin] $count]
        }
      }
    }
    lappend errors $late
  }
  puts [format "clock: routed SRAM pins from %+.1f to %+.1f ps off the offset at %.1f ps, counted from %+.1f to %+.1f ps" \
    [tcl::mathfunc::min {*}[lmap item $srams {expr {[lindex $item 2] - $target}}]] \
    [tcl::mathfunc::max {*}[lmap item $srams {expr {[lindex $item 2] - $target}}]] $target \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

  # the slow leaves
  split_slow_leaves $leaves $routed_leaf_slew
}

# The feed wire of an SRAM's clock: the net ahead of the SRAM's own buffer and of its delay chain, its load
# pin and its driver.
proc sram_feed_net {input} {
  set load $input
  while {1} {
    set net [$load getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^clock_(sram_delay|sram_trim|eco_sram)\d+$} [$driver getName]]} break
    set load [$driver findITerm A]
  }
  return [list $net $load $driver]
}

# An SRAM feed wire whose far end is over the slew limit gets a repeater of the feed buffer's cell halfway
# along it. The feeds run up to 254 um from a trunk buffer to the SRAMs' own buffers, and
# on the sixth rebuild two of them reached 345 and 334 ps at SS against the limit of 320 (the BUFx8 feed
# itself switched at 73 ps, so the wire sets the slew). The SRAM pin's arrival is counted on from the wire's
# measured delay: half of it is taken off and one stage of the feed buffer added, before the delay buffers
# are counted.
proc repeat_long_feeds {srams limit} {
  set block [ord::get_db_block]
  set result {}
  set made 0
  foreach item $srams {
    lassign $item pin input to
    lassign [sram_feed_net $input] net load driver
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set slew [expr {max([get_property $load_pin slew_max_rise], [get_property $load_pin slew_max_fall])}]
    if {$slew <= $limit || ![regexp {^clock_sram_feed\d+$} [$driver getName]] || [llength [$net getITerms]] != 2} {
      lappend result $item
      continue
    }
    set output [get_pins [$driver getName]/Y]
    set wire [expr {[get_property $load_pin arrival_max_rise] - [get_property $output arrival_max_rise]}]
    set stage [expr {[get_property $output arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    lassign [centre $driver] x1 y1
    lassign [centre [$load getInst]] x2 y2
    set name clock_sram_repeat$made
    set repeater [odb::dbInst_create $block [$driver getMaster] $name]
    $repeater setLocation [dbu [expr {($x1 + $x2) / 2.0}]] [dbu [expr {($y1 + $y2) / 2.0}]]
    $repeater setPlacementStatus PLACED
    set far [odb::dbNet_create $block ${name}_y]
    $far setSigType CLOCK
    $load disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far
    $load connect $far
    set counted [expr {$to - $wire / 2.0 + $stage}]
    puts [format "clock: %s feed wire at %.1f ps of slew, %.1f ps of wire, repeated by %s, counted from %.1f to %.1f ps" \
      [get_full_name $pin] $slew $wire $name $to $counted]
    lappend result [list $pin $input $counted]
    incr made
  }
  return $result
}

# The feed of an SRAM's own buffer, through any chain ahead of it: the feed buffer, the trunk buffer that drives
# it and that buffer's measured delay, where the trunk buffer is one of the top's trunk and is itself driven by a
# buffer; else an empty feed.
proc earlier_feed {input} {
  set net [$input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {"" "" 0.0}
    }
    set inst [$driver getInst]
    if {![regexp {^clock_(sram_delay|sram_trim|eco_sram)\d+$} [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  if {![regexp {^clock_sram_feed\d+$} [$inst getName]]} {
    return {"" "" 0.0}
  }
  set feed $inst
  set trunk_driver [[[$feed findITerm A] getNet] getFirstOutput]
  if {$trunk_driver eq "NULL"} {
    return {"" "" 0.0}
  }
  set stage [$trunk_driver getInst]
  set upstream [[[$stage findITerm A] getNet] getFirstOutput]
  if {![string match clock_top_* [$stage getName]] || $upstream eq "NULL" ||
      ![string match BUF* [[[$upstream getInst] getMaster] getName]]} {
    return {"" "" 0.0}
  }
  set delay [expr {[get_property [get_pins [$stage getName]/Y] arrival_max_rise] - \
    [get_property [get_pins [$stage getName]/A] arrival_max_rise]}]
  return [list $feed $stage $delay]
}

# Leaf nets whose registers see more clock slew than the limit: the sixth rebuild's 334 clock pins over 60 ps
# at TT all hung on BUFx12f leaves of 10 to 22 registers, a few of them far from the rest (the worst, 202.3 ps
# at u_bank_ctrl4.rxb_free, was also the latest register). The slew is read at SS, where it is larger than at
# TT, against the TT limit. A leaf's slow registers are grouped by place, each group within a radius of its
# centre, and each group moves behind a buffer of the leaf's cell at that centre, fed from the leaf's own net,
# so that its registers come one stage later. Fed from the leaf buffer's input instead, at the leaf's level,
# one buffer for all of a leaf's slow registers left 12 pins from 60.3 to 72.6 ps at TT after routing (69 new
# leaves); one a group left 1 pin at 61.5 ps, but the 197 groups' wires on the nets above the leaves slowed
# the leaf buffers there (76.9 ps through one of u_bank_ctrl2.pending_clk's) and left hold at -29.1 ps at FF,
# which the estimates had not shown.
proc split_slow_leaves {leaves limit} {
  global routed_leaf_radius
  set block [ord::get_db_block]
  set made 0
  set moved 0
  set kept 0
  dict for {net iterms} $leaves {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      incr kept [llength $iterms]
      puts "clock: [llength $iterms] registers over the clock slew limit below [$driver getName], not a buffer, kept"
      continue
    }
    # groups: sum of x, sum of y, members
    set groups {}
    foreach iterm [lsort -command compare_x $iterms] {
      lassign [centre [$iterm getInst]] ix iy
      set found -1
      set index 0
      foreach group $groups {
        lassign $group sx sy members
        set count [llength $members]
        if {abs($sx / $count - $ix) + abs($sy / $count - $iy) <= $routed_leaf_radius} {
          set found $index
          break
        }
        incr index
      }
      if {$found < 0} {
        lappend groups [list $ix $iy [list $iterm]]
      } else {
        lassign [lindex $groups $found] sx sy members
        lset groups $found [list [expr {$sx + $ix}] [expr {$sy + $iy}] [concat $members [list $iterm]]]
      }
    }
    foreach group $groups {
      lassign $group sx sy members
      set name clock_leaf$made
      set inst [odb::dbInst_create $block [$driver getMaster] $name]
      $inst setLocation [dbu [expr {$sx / [llength $members]}]] [dbu [expr {$sy / [llength $members]}]]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_y]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      incr made
    }
  }
  puts [format "clock: %d registers over %.0f ps of clock slew at SS moved to %d leaf buffers of their own, %d kept" \
    $moved $limit $made $kept]
}

proc compare_x {a b} {
  set xa [lindex [centre [$a getInst]] 0]
  set xb [lindex [centre [$b getInst]] 0]
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}
