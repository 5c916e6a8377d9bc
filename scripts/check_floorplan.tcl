source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/floorplan.tcl

# the given database, else the latest placement
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} elseif {[file exists $out/3_place_dp.odb] && [file mtime $out/3_place_dp.odb] >= [file mtime $out/3_place.odb]} {
  set database $out/3_place_dp.odb
} else {
  set database $out/3_place.odb
}
if {![file exists $database]} {
  puts "check_floorplan: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set misses 0

proc verdict {good what} {
  global misses
  if {$good} {
    puts "ok    $what"
  } else {
    puts "MISS  $what"
    incr misses
  }
}

proc box {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# utilization at synthesis and aspect
# These are fixed figures, not the flow's settings, so that a changed setting is still held to them.
# Utilization counts the synthesized cells, scan flops included, and the macros as the floorplan stage
# recorded them, and must round to the whole percent. The die's long side over its short side may lie
# within a tenth of the figure.
set figures {fcb_port {58 1 1.9} scupper_fcb {53 2 1}}
lassign [dict get $figures $level] target_utilization wide tall
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_property [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  verdict 0 "utilization at synthesis: $database holds no synthesized areas"
} else {
  set fill [expr {100 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  verdict [expr {abs($fill - $target_utilization) < 0.5}] [format "utilization at synthesis %.1f%% (specification %d%%)" $fill $target_utilization]
}
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$wide > $tall ? $width / $height : $height / $width}]
set wanted [expr {max($wide, $tall) / double(min($wide, $tall))}]
set shape [expr {$wide > $tall ? [format "%.2f:1" $ratio] : [format "1:%.2f" $ratio]}]
verdict [expr {abs($ratio - $wanted) <= 0.1 * $wanted}] \
  [format "die %.3f x %.3f um, %s width to height (specification about %s:%s)" $width $height $shape $wide $tall]

# macros: orientation, keep-outs, no cell or row within a halo
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set allowed [expr {[[$macro getMaster] getName] eq [expr {[info exists partition] ? $partition : ""}] ? {R0} : {R0 MY}}]
  verdict [expr {[$macro getOrient] in $allowed}] "[$macro getName] orientation [$macro getOrient]"
}
if {[llength $macros]} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round(($halo - 0.001) * $units)}]
  set zones {}
  foreach macro $macros {
    set outline [$macro getBBox]
    lappend zones [list [$macro getName] [expr {[$outline xMin] - $reach}] [expr {[$outline yMin] - $reach}] \
      [expr {[$outline xMax] + $reach}] [expr {[$outline yMax] + $reach}]]
  }
  set intruders {}
  foreach row [$block getRows] {
    set outline [$row getBBox]
    set a0 [$outline xMin]
    set b0 [$outline yMin]
    set a1 [$outline xMax]
    set b1 [$outline yMax]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        lappend intruders "row [$row getName] in the halo of $name"
      }
    }
  }

  # halos by 20 um column, so that each cell meets only the halos near it
  set column [expr {20 * $units}]
  set columns {}
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    for {set index [expr {$x0 / $column}]} {$index <= $x1 / $column} {incr index} {
      dict lappend columns $index $zone
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set a0 [$outline xMin]
    set b0 [$outline yMin]
    set a1 [$outline xMax]
    set b1 [$outline yMax]
    set near {}
    for {set index [expr {$a0 / $column}]} {$index <= $a1 / $column} {incr index} {
      if {[dict exists $columns $index]} {
        lappend near {*}[dict get $columns $index]
      }
    }
    foreach zone [lsort -unique $near] {
      lassign $zone name x0 y0 x1 y1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
  verdict [expr {![llength $intruders]}] "halos of $halo um kept clear ([llength $intruders] intrusions[expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}])"
}

# pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  lassign [box $bterm] x0 y0 x1 y1
  if {$y1 >= [microns [$die yMax]] - 0.001} { return north }
  if {$y0 <= [microns [$die yMin]] + 0.001} { return south }
  if {$x0 <= [microns [$die xMin]] + 0.001} { return west }
  if {$x1 >= [microns [$die xMax]] - 0.001} { return east }
  return inside
}

set wrong {}
foreach group $pin_groups {
  lassign $group side low high patterns
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if {[side_of $bterm] ne $side} {
      lappend wrong "$name on the [side_of $bterm] edge, not $side"
    }
  }
}
verdict [expr {![llength $wrong]}] "pins by interface on their sides ([llength $wrong] misplaced[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}])"

# the partitions' chain ports over the gaps beside the partitions
if {[info exists partition_chains]} {
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind bit] && $bit < $ports * $partition_chains &&
        [side_of $bterm] ne "north"} {
      lappend stray [$bterm getName]
    }
  }
  verdict [expr {![llength $stray]}] "partition scan ports on the north edge ([llength $stray] elsewhere)"
}

if {[info exists partition]} {
  # partitions in port order, along the north edge, channels of at most the planned width
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition} continue
    set port ""
    set net [[$inst findITerm mac_rx_valid] getNet]
    # back through the port buffer that repair put in
    while {$port eq "" && $net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        regexp {^mac(\d+)_rx_valid$} [$bterm getName] -> port
      }
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend row [list $port $inst {*}[box $inst]]
  }
  set row [lsort -real -index 2 $row]
  verdict [expr {[lmap item $row {lindex $item 0}] eq [lsort -integer [lmap item $row {lindex $item 0}]]}] "partitions west to east in port order"
  set gaps {}
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend gaps [expr {[lindex $row $i 2] - [lindex $row [expr {$i - 1}] 4]}]
  }
  verdict [expr {[tcl::mathfunc::max {*}$gaps] <= 12.0 + 1e-6}] [format "channels between partitions %.3f to %.3f um (at most 12)" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
  set gap [expr {[microns [$die yMax]] - [tcl::mathfunc::max {*}[lmap item $row {lindex $item 5}]]}]
  verdict [expr {abs($gap - $north_gap) <= 1.0}] [format "partitions %.3f um below the north edge (planned %.1f)" $gap $north_gap]

  # MAC pins above their own partition, channels under their four ports, the clock at the southwest corner
  set strays {}
  foreach item $row {
    lassign $item port inst x0 y0 x1 y1
    foreach name [ports_matching [list mac${port}_* fc_rx_clk_$port fc_tx_clk_$port fc_rx_rst_n_$port fc_tx_rst_n_$port]] {
      lassign [box [$block findBTerm $name]] a0 b0 a1 b1
      if {[side_of [$block findBTerm $name]] ne "north" || $a0 < $x0 || $a1 > $x1} {
        lappend strays $name
      }
    }
  }
  verdict [expr {![llength $strays]}] "MAC pins above their partitions ([llength $strays] astray)"
  foreach channel {0 1} {
    set first [lindex $row [expr {4 * $channel}]]
    set last [lindex $row [expr {4 * $channel + 3}]]
    set strays {}
    foreach name [ports_matching [list m_axis${channel}_* s_axis${channel}_*]] {
      lassign [box [$block findBTerm $name]] a0 b0 a1 b1
      if {$a0 < [lindex $first 2] || $a1 > [lindex $last 4]} {
        lappend strays $name
      }
    }
    verdict [expr {![llength $strays]}] "stream channel $channel under ports [expr {4 * $channel}] to [expr {4 * $channel + 3}] ([llength $strays] astray)"
  }
  lassign [box [$block findBTerm core_clk]] a0 b0 a1 b1
  verdict [expr {$a0 < 10.0 && $b0 < 10.0}] [format "core_clk at the southwest corner (%.2f, %.2f)" $a0 $b0]

  # no supply shape of the top within a micron of a partition pin on the pin's layer
  set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} continue
        lappend supplies [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set pins 0
  set crowded {}
  foreach item $row {
    set inst [lindex $item 1]
    set outline [$inst getBBox]
    set near [lmap shape $supplies {
      lassign $shape layer x0 y0 x1 y1
      expr {$x1 < [$outline xMin] - 5000 || $x0 > [$outline xMax] + 5000 || $y1 < [$outline yMin] - 5000 ||
        $y0 > [$outline yMax] + 5000 ? [continue] : $shape}
    }]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      verdict 0 "[$inst getName] orientation $orient, which the pin check does not handle"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_shape [$mpin getGeometry] {
          set layer [[$pin_shape getTechLayer] getName]
          if {$orient eq "R0"} {
            set left [expr {[$outline xMin] + [$pin_shape xMin]}]
            set right [expr {[$outline xMin] + [$pin_shape xMax]}]
          } else {
            set left [expr {[$outline xMax] - [$pin_shape xMax]}]
            set right [expr {[$outline xMax] - [$pin_shape xMin]}]
          }
          set bottom [expr {[$outline yMin] + [$pin_shape yMin]}]
          set top [expr {[$outline yMin] + [$pin_shape yMax]}]
          incr pins
          foreach shape $near {
            lassign $shape supply_layer x0 y0 x1 y1
            if {$supply_layer eq $layer && $x0 < $right + $clearance && $x1 > $left - $clearance &&
                $y0 < $top + $clearance && $y1 > $bottom - $clearance} {
              lappend crowded "[$inst getName]/[[$iterm getMTerm] getName] on $layer"
              break
            }
          }
        }
      }
    }
  }
  verdict [expr {$pins > 0 && ![llength $crowded]}] "no top supply shape within 1 um of the $pins partition pin shapes on their layers\
    ([llength $crowded] crowded[expr {[llength $crowded] ? ": [join [lrange $crowded 0 4] {, }]" : ""}])"
}

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
verdict [expr {$top_routing_layer eq $limit_layer}] "signal routing up to $top_routing_layer (limit $limit_layer)"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] "signal pins at or below $top_routing_layer ([llength $high] above)"
verdict [expr {[dict keys $supply_layers] eq [list $limit_supply]}] \
  "supply pins on [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers] {, }] : {no layer}}] (limit $limit_supply)"
verdict [expr {$supply_pin_layer eq $limit_supply}] "flow's supply pin layer $supply_pin_layer"

# scan chains, once stitched
set chains [scan_chains]
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set stitched 0
dict for {index chain} $chains {
  incr stitched [llength $chain]
}
if {!$stitched} {
  verdict 0 "scan chains: none stitched in $database"
} else {
  set first [expr {[info exists scan_chain_first] ? $scan_chain_first : 0}]
  set planned {}
  dict for {clock count} $scan_plan {
    lappend planned {*}[lrepeat $count $clock]
  }
  set used [dict filter $chains script {index chain} {expr {$index >= $first && [llength $chain]}}]
  verdict [expr {[dict size $used] == [llength $planned]}] "[dict size $used] chains stitched (planned [llength $planned])"
  verdict [expr {$stitched == [llength $flops]}] "$stitched of [llength $flops] scan flops on a chain"
  set lengths [lmap {index chain} $used {llength $chain}]
  verdict [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_chain_limit}] "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops (at most $scan_chain_limit)"
  set mixed {}
  set ends {}
  set open {}
  dict for {index chain} $used {
    set domains [lsort -unique [lmap flop $chain {clock_source [[$flop findITerm CLK] getNet] [dict keys $scan_plan]}]]
    if {$domains ne [list [lindex $planned [expr {$index - $first}]]]} {
      lappend mixed $index
    }
    if {[string match *stage1* [[lindex $chain end] getName]]} {
      lappend ends $index
    }
    if {[chain_output [lindex $chain end]] ne "scan_out\[$index\]"} {
      lappend open $index
    }
  }
  verdict [expr {![llength $mixed]}] "each chain within the clock domain that its ports are timed against ([llength $mixed] not)"
  verdict [expr {![llength $ends]}] "no chain ends on a synchronizer's first stage ([llength $ends] do)"
  verdict [expr {![llength $open]}] "each chain ends at its own scan_out through the test_mode gate ([llength $open] do not)"
}

if {$misses} {
  puts "check_floorplan: $misses misses in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
