proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# pins sorted by name, bus bits in order
proc pin_order {a b} {
  foreach name {a b} {
    if {![regexp {^(.*?)\\?\[(\d+)\\?\]$} [set $name] -> base($name) bit($name)]} {
      set base($name) [set $name]
      set bit($name) -1
    }
  }
  set order [string compare $base(a) $base(b)]
  return [expr {$order ? $order : $bit(a) - $bit(b)}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command pin_order $names]
}

proc track_pitch {layer} {
  set tech [[ord::get_db] getTech]
  return [microns [[$tech findLayer $layer] getPitch]]
}

# the track nearest a position, on the kit's track offsets
proc on_track {layer position} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * 1000)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# Spreads pins evenly along one edge between two positions, taking the layers in turn.
proc place_pin_group {names side low high layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set count [llength $names]
  if {!$count} return
  set step [expr {($high - $low) / double($count)}]
  set index 0
  set taken {}
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer [expr {$low + ($index + 0.5) * $step}]]
    if {[dict exists $taken $layer,$along]} {
      error "pins: $count pins do not fit between $low and $high um on the $side edge"
    }
    dict set taken $layer,$along 1
    set width [microns [[$tech findLayer $layer] getWidth]]
    switch $side {
      north {set location [list $along [microns [$die yMax]]]}
      south {set location [list $along [microns [$die yMin]]]}
      west {set location [list [microns [$die xMin]] $along]}
      east {set location [list [microns [$die xMax]] $along]}
    }
    # the pin runs into the die along its layer's direction
    set size [expr {$side in {north south} ? [list $width 0.2] : [list 0.2 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# a span given in fractions of the core's side, in um from the die's corner
proc edge_span {side low high} {
  set core [[ord::get_db_block] getCoreArea]
  if {$side in {north south}} {
    lassign [list [microns [$core xMin]] [microns [$core xMax]]] start end
  } else {
    lassign [list [microns [$core yMin]] [microns [$core yMax]]] start end
  }
  set length [expr {$end - $start}]
  return [list [expr {$start + $low * $length}] [expr {$start + $high * $length}]]
}

# Instances reached forward from some pins within a number of cells, macros only.
proc macros_reached {iterms depth} {
  set found {}
  set nets {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          dict incr found [$inst getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $found
}

proc pins_of {inst pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# the west end of a set of an instance's pins
proc pins_west {iterms} {
  return [microns [tcl::mathfunc::min {*}[lmap iterm $iterms {[$iterm getBBox] xMin}]]]
}

# Positions along a row that keep the order and the gaps, inside the bounds, with the least largest move from
# each item's wanted position. Items are {name wanted width gap_after}.
proc spread_row {items low high} {
  set best ""
  set lo 0.0
  set hi [expr {$high - $low}]
  for {set round 0} {$round < 40} {incr round} {
    set limit [expr {($lo + $hi) / 2}]
    set places [row_within $items $low $high $limit]
    if {$places ne ""} {
      set best $places
      set hi $limit
    } else {
      set lo $limit
    }
  }
  if {$best eq ""} {
    set best [row_within $items $low $high 1e9]
  }
  if {$best eq ""} {
    error "floorplan: the macros need more width than the core has"
  }
  return $best
}

proc row_within {items low high limit} {
  set places {}
  set edge $low
  foreach item $items {
    lassign $item name wanted width gap
    set place [expr {max($wanted - $limit, $edge)}]
    if {$place > $wanted + $limit} {
      return ""
    }
    lappend places $place
    set edge [expr {$place + $width + $gap}]
  }
  if {$edge - [lindex $items end 3] > $high} {
    return ""
  }
  # move each item back toward its wanted place where the next one allows
  set next $high
  for {set i [expr {[llength $items] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $items $i] name wanted width gap
    set place [lindex $places $i]
    set room [expr {$next - $width - ($i == [llength $items] - 1 ? 0 : $gap)}]
    set place [expr {min(max($place, $wanted), $room)}]
    lset places $i $place
    set next $place
  }
  return $places
}
