source flow/common/open.tcl
source flow/common/floorplan.tcl

open_stage $out/1_synth.odb
# place_pin notes every pin that it centres on the edge
suppress_message PPL 70
set db [ord::get_db]
set block [ord::get_db_block]

# areas from the synthesized and scanned netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set fill [expr {$utilization / 100.0}]

if {![info exists partition]} {
  # partition outline at the planned utilization and aspect
  set core_area [expr {$cell_area / $fill}]
  set core_width [snap_up [expr {sqrt($core_area / $aspect)}] 0.432]
  set core_height [snap_up [expr {$core_area / $core_width}] [expr {4 * $row_height}]]
} else {
  # roles of the macros, found from the data flow
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set net [[$inst findITerm mac_rx_valid] getNet]
    set port ""
    foreach bterm [$net getBTerms] {
      regexp {^mac(\d+)_rx_valid$} [$bterm getName] -> port
    }
    if {$port eq ""} {
      error "floorplan: [$inst getName] has no MAC port of its own"
    }
    dict set partitions $port $inst
  }
  set partitions [lsort -integer -stride 2 -index 0 $partitions]
  if {[dict size $partitions] != $ports} {
    error "floorplan: found [dict size $partitions] partitions, not $ports"
  }
  set context {}
  set bank {}
  dict for {port inst} $partitions {
    set reached [macros_reached [pins_of $inst ctx_addr*] 0]
    dict set context $port [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $reached] 0]]
    set reached [macros_reached [pins_of $inst rxb_wdata*] 4]
    dict set bank $port [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $reached] 0]]
  }
  set tag ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition &&
        $inst ni [dict values $context] && $inst ni [dict values $bank]} {
      if {$tag ne ""} {
        error "floorplan: [$inst getName] and [$tag getName] both look like the tag table"
      }
      set tag $inst
    }
  }
  foreach {role list} [list context $context bank $bank] {
    if {[llength [lsort -unique [dict values $list]]] != $ports} {
      error "floorplan: the $role SRAMs do not map one to one onto the partitions"
    }
  }

  set part [$db findMaster $partition]
  set part_width [microns [$part getWidth]]
  set part_height [microns [$part getHeight]]
  set tag_master [$tag getMaster]
  set tag_width [microns [$tag_master getWidth]]
  set tag_height [microns [$tag_master getHeight]]
  set context_master [[dict get $context 0] getMaster]
  set bank_master [[dict get $bank 0] getMaster]
  set context_width [microns [$context_master getWidth]]
  set context_height [microns [$context_master getHeight]]
  set bank_width [microns [$bank_master getWidth]]
  set bank_height [microns [$bank_master getHeight]]
  set column_width [expr {max($context_width, $bank_width) + $halo + $strip}]

  # the taller of the tag table and a port's column of two SRAMs, each with its gap, sets the die's height,
  # and the utilization its width
  set column_height [expr {$context_height + 2 * $halo + $bank_height}]
  set stack_height [expr {max($tag_height + $macro_gap, $column_height + $column_gap)}]
  set height [expr {$south_margin + $stack_height + $part_height + $north_gap}]
  set core_height [snap_up [expr {$height - $core_margin}] [expr {4 * $row_height}]]
  set core_width [expr {($cell_area + $macro_area) / $fill / $core_height}]
  set channel [snap_down $channel 0.432]
  set row_width [expr {$ports * $part_width + ($ports - 1) * $channel + 2 * $halo}]
  set pack_width [expr {$ports * ($column_width + $halo) + $tag_width + $strip + 2 * $halo}]
  set core_width [snap_up [expr {max($core_width, $row_width, $pack_width)}] 0.432]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core at synthesis" \
  $die_width $die_height $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

if {[info exists partition]} {
  # partitions in port order along the north edge
  set row_x [snap_down [expr {$core_margin + ($core_width - $row_width) / 2 + $halo}] 0.432]
  set row_y [snap_down [expr {$die_height - $north_gap - $part_height}] 0.192]
  dict for {port inst} $partitions {
    set x [expr {$row_x + $port * ($part_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
    $inst setPlacementStatus FIRM
  }

  # Each port's bank has its pins east, facing the logic strip that lies under the partition's bank word pins,
  # so the 512 bank word pins of each partition drop straight into their bank controller. The context SRAM
  # sits on the bank, flush with its east edge and with its pins west, facing the area under the partition's
  # context pins. The tag table stands between the columns of the middle ports with its own strip on its
  # pin side.
  set items {}
  set middle [expr {$ports / 2}]
  dict for {port inst} $partitions {
    if {$port == $middle} {
      set left [[[dict get $partitions [expr {$port - 1}]] getBBox] xMax]
      set right [[$inst getBBox] xMin]
      set wanted [expr {[microns [expr {($left + $right) / 2}]] - ($tag_width + $strip) / 2}]
      lappend items [list tag $wanted [expr {$strip + $tag_width}] [expr {2 * $halo}]]
    }
    set west [pins_west [concat [pins_of $inst rxb_*] [pins_of $inst txb_*]]]
    lappend items [list $port [expr {$west - $halo - $bank_width}] $column_width $halo]
  }
  set places [spread_row $items [expr {$core_margin + $halo}] [expr {$core_margin + $core_width - $halo}]]
  foreach item $items place $places {
    lassign $item name wanted
    set place [snap_down $place 0.054]
    if {$name eq "tag"} {
      set y [snap_down [expr {$row_y - $macro_gap - $tag_height}] 0.048]
      place_macro -macro_name [$tag getName] -location [list [expr {$place + $strip}] $y] -orientation R0
      $tag setPlacementStatus FIRM
      continue
    }
    set ram [dict get $context $name]
    set y [snap_down [expr {$row_y - $column_gap - $context_height}] 0.048]
    set x [snap_down [expr {$place + $bank_width - $context_width}] 0.054]
    place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0
    $ram setPlacementStatus FIRM
    set ram [dict get $bank $name]
    set y [snap_down [expr {$y - 2 * $halo - $bank_height}] 0.048]
    place_macro -macro_name [$ram getName] -location [list $place $y] -orientation MY
    $ram setPlacementStatus FIRM
    puts [format "floorplan: port %d macros %.2f um from the bank word pins" $name [expr {$place - $wanted}]]
  }
  check_macros {R0 MY}

  # each pin that feeds one partition pin on the partition's north edge goes straight above it
  set die [$block getDieArea]
  set placed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set targets {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $part} {
        lappend targets $iterm
      }
    }
    if {[llength $targets] != 1} continue
    set target [lindex $targets 0]
    set box [$target getBBox]
    if {[$box yMax] < [[[$target getInst] getBBox] yMax]} continue
    set layer ""
    foreach mpin [[$target getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
      }
    }
    set width [microns [[[$db getTech] findLayer $layer] getWidth]]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$die yMax]]] \
      -pin_size [list $width 0.2] -force_to_die_boundary
    lappend placed [$bterm getName]
  }
  puts "pins: [llength $placed] placed above their partition pins"

  # each partition's chain ports on the north edge over the gaps beside it, scan_in west and scan_out east
  set core [$block getCoreArea]
  dict for {port inst} $partitions {
    set box [$inst getBBox]
    if {$port == 0} {
      set west [microns [$core xMin]]
    } else {
      set west [expr {([microns [[[dict get $partitions [expr {$port - 1}]] getBBox] xMax]] + [microns [$box xMin]]) / 2.0}]
    }
    if {$port == $ports - 1} {
      set east [microns [$core xMax]]
    } else {
      set east [expr {([microns [$box xMax]] + [microns [[[dict get $partitions [expr {$port + 1}]] getBBox] xMin]]) / 2.0}]
    }
    set first [expr {$port * $partition_chains}]
    set last [expr {$first + $partition_chains - 1}]
    set inputs {}
    set outputs {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend inputs [format {scan_in\[%d\]} $bit]
      lappend outputs [format {scan_out\[%d\]} $bit]
    }
    set inputs [ports_matching $inputs]
    set outputs [ports_matching $outputs]
    place_pin_group $inputs north $west [microns [$box xMin]] $ver_layers
    place_pin_group $outputs north [microns [$box xMax]] $east $ver_layers
    lappend placed {*}$inputs {*}$outputs
  }
  puts "pins: [expr {2 * $ports * $partition_chains}] partition scan ports over the gaps beside their partitions"

  # the clock and its reset enter at the southwest corner
  set x [expr {$core_margin + 1.0}]
  foreach name $corner_pins {
    place_pin -pin_name $name -layer M5 -location [list [on_track M5 $x] 0] -pin_size [list 0.024 0.2] -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + 1.0}]
  }
}

# pins by interface and side
foreach group $pin_groups {
  lassign $group side low high patterns layers
  if {$layers eq ""} {
    set layers [expr {$side in {north south} ? $ver_layers : $hor_layers}]
  }
  if {[string match port* $low]} {
    set low [microns [[[dict get $partitions [string range $low 4 end]] getBBox] xMin]]
    set high [microns [[[dict get $partitions [string range $high 4 end]] getBBox] xMax]]
  } else {
    lassign [edge_span $side $low $high] low high
  }
  set names [ports_matching $patterns]
  place_pin_group $names $side $low $high $layers
  lappend placed {*}$names
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no side given for [join [lrange $missing 0 19] {, }]"
}

save_stage $out/2_1_floorplan.odb
