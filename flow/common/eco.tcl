# Each signal net's pins, by net id, to find the nets that a step outside the repairs changed.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
      lappend pins b[$bterm getId]
    }
    dict set signatures [$net getId] [lsort $pins]
  }
  return $signatures
}

# Nets that are new or whose pins changed since the signatures were taken.
proc changed_nets {block signatures} {
  set names {}
  dict for {id pins} [net_signatures $block] {
    if {![dict exists $signatures $id] || [dict get $signatures $id] ne $pins} {
      lappend names [[odb::dbNet_getNet $block $id] getName]
    }
  }
  return $names
}

# placement estimates for nets whose extracted parasitics no longer hold
proc estimate_nets {names} {
  set estimated 0
  foreach name [lsort -unique $names] {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  return $estimated
}

# The routed database's last misses are mended in sessions of one mode each, since a session takes one
# mode's constraints: functional (clocks, slew, setup and hold at SS and FF), then shift-mode hold one corner
# a session, then slew again, and only the last session routes the level again in detail. With a detailed
# route after each mode's round, the top's two routes took 55 minutes each.
#
# The first session extracts the routed wires. A later one reads that extraction, since the wires of the nets
# changed before it are gone, and those nets, listed in a file that the sessions share, get placement
# estimates (Steiner tree, the platform's layer RC) in its place.
proc eco_files {} {
  global out
  return [list $out/reports/5_2_eco_extracted.spef $out/reports/5_2_eco_changed.txt $out/reports/5_2_eco_cells.txt]
}

proc eco_changed_list {} {
  lassign [eco_files] extracted changed
  if {![file exists $changed]} {
    return {}
  }
  set stream [open $changed]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $names ""]
}

# One session. `route` makes it the last, which repairs slew at every corner that it is given and routes
# again in detail; it runs at every level, since sign-off judges slew at each corner and the tree and global
# routing stages repair it at SS alone. A session that changes nothing passes the database on.
proc eco_round {mode corners in_db out_db {route 0}} {
  global out level platform_dir dont_use eco_modes eco_hold_margin eco_slew_margin eco_setup
  lassign [eco_files] extracted changed_file cells_file
  set earlier [eco_changed_list]
  if {!$route && $mode ni $eco_modes} {
    puts "eco: no $mode-mode session at [join $corners { and }] here, the database goes on unchanged"
    file copy -force $out/$in_db $out/$out_db
    puts "saved $out/$out_db"
    return
  }
  open_corners $out/$in_db $corners $mode
  # Clock nets that the sessions change are estimated on M5, as in the tree stages: at the platform's clock
  # wire resistance (51 ohm/um against M5's 19) a split leaf of the top read 156 ps behind its feed, and
  # hold repair stopped at -63.1 ps on the registers below it (RSZ-0064).
  set_wire_rc -clock -layer M5
  set stem $out/reports/[file rootname $out_db]
  set_level_routing_layers
  set_dont_use $dont_use
  set block [ord::get_db_block]

  # Parasitics are extracted while every wire is the routed one, in a session of their own: extraction rewrites
  # every wire of its session's database and drops the router's patches, and wires kept through such a session
  # stood at 484,802 violations 30% into the next detailed route's first pass, against 8 as routed (partition).
  if {![llength $earlier]} {
    exec env LEVEL=$level [info nameofexecutable] -no_init -no_splash -exit << "
      source flow/common/open.tcl
      open_stage $out/$in_db [lindex $corners 0] $mode
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $extracted
    " >@ stdout 2>@ stderr
  }
  foreach corner $corners {
    read_spef -corner $corner $extracted
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
  }
  set signatures [net_signatures $block]
  global_route -start_incremental
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    read_shift_constraints
  } else {
    read_constraints constraints/$level.func.sdc
  }
  set_propagated_clock [all_clocks]
  report_worst_hold ${stem}_hold_before.txt

  # the top's clocks, balanced again on the routed parasitics before the repairs (flow/common/top.tcl)
  set clock_nets {}
  if {$mode eq "func" && !$route && [info exists ::partition]} {
    uplevel #0 {source flow/common/top.tcl}
    routed_clock_steps
    set clock_nets [changed_nets $block $signatures]
  }
  # A net that the clock steps or the repairs change loses its extracted parasitics. With no source of
  # estimates set, the repairs then timed such nets by a wire load model (EST-0027), that is, without their
  # wires: the top's first ECO round read +10.1 ps of setup and +5.0 ps of hold at FF where sign-off then read
  # -5.9 and -5.1 ps (runs/scupper_fcb_route.rst). Every net is now estimated from its placement, the extraction
  # is read over the estimates again, and the nets changed since the extraction get their estimates back; the
  # repairs then estimate each net that they change. The estimates come after the clock steps, whose edits are
  # then tracked by nothing: global-route estimates taken before them stopped the repairs with EST-0104, and
  # estimating one net before any full estimate crashed the estimator.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $extracted
  }
  set estimated [estimate_nets [concat $earlier $clock_nets]]
  puts "eco: $estimated nets changed since the extraction estimated from their placement"

  # Slew in functional mode, in the first session where the level asks for it and in the last at SS and FF:
  # the shift sessions' hold buffers load nets that the first had mended, and a wire-bound net can be slower
  # at FF, where the loads' pins are larger. On the partition's routed database of the ninth pass, a
  # placement buffer (BUFx10) drove 71 loads over 43 um of wire at 14 ps, and the far loads saw 334 ps at FF
  # against the 320 ps limit and under it at SS (runs/fcb_port_route.rst). The limits are the same in both
  # modes.
  if {$mode eq "func" && ($route || "func" in $eco_modes)} {
    repair_design -slew_margin $eco_slew_margin
  }
  # Setup where the level asks for it, in the functional session, before hold: the top's routed database
  # missed setup by 33.7 ps on the enables of clock gate copies, which global routing's repair had left at
  # -37.4 ps on its estimate (runs/scupper_fcb_route.rst).
  if {$mode eq "func" && !$route && [info exists eco_setup] && $eco_setup} {
    repair_timing -setup -repair_tns 100 -max_passes 10000
  }
  if {!$route} {
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
  }

  # Unchanged cells are locked while the new and resized ones are legalized, so that no routed cell moves.
  # Legalization that was free to move them took 80 hold buffers on the partition to 1,363 rerouted nets,
  # and the detailed route then stood at 706,462 violations halfway through its first pass.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the nets of new, moved or resized cells and the nets whose pins changed, for the sessions after this one
  set added 0
  set changed 0
  set touched [changed_nets $block $signatures]
  set cells_stream [open $cells_file a]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [list [$inst getOrigin] [[$inst getMaster] getName]]} {
      incr changed
    } else {
      continue
    }
    puts $cells_stream $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  close $cells_stream
  set touched [lsort -unique $touched]
  set stream [open $changed_file a]
  foreach name $touched {
    puts $stream $name
  }
  close $stream
  puts "eco: $mode mode at [join $corners { and }], $added cells added, $changed moved or resized,\
    [llength $touched] nets changed"
  report_worst_hold ${stem}_hold.txt

  if {!$route} {
    global_route -end_incremental
    save_stage $out/$out_db
    return
  }
  if {![llength [eco_changed_list]]} {
    global_route -end_incremental
    puts "eco: the last session changed nothing and no session before it did, the database goes on unchanged"
    file copy -force $out/$in_db $out/$out_db
    puts "saved $out/$out_db"
    return
  }

  # Only the changed nets lose their wires; the detailed route then runs in sessions of its own (eco_detail).
  set destroyed 0
  foreach name [eco_changed_list] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [llength [eco_changed_list]] nets changed in all, $destroyed of them lose their wires"
  set neighbours [unroute_neighbours $block $cells_file]
  puts "eco: $neighbours more nets on the pins of the cells beside new, moved or resized ones lose their wires"
  global_route -end_incremental
  save_stage $out/5_2_eco_unrouted.odb
}

# A kept wire of an untouched cell beside a new one can leave that cell's pin without an access point
# (DRT-1231), which stopped the top's detailed route after the sessions in its third pass and cost it a start
# of 63 minutes. The nets of the cells that abut a new, moved or resized cell in its row lose their wires
# before the route, so that the router sets their access again together with the new cell's.
proc unroute_neighbours {block cells_file} {
  set stream [open $cells_file]
  set names [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  set micron [$block getDbUnitsPerMicron]
  set bin [expr {2 * $micron}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set key [$box yMin],[expr {[$box xMin] / $bin}]
    dict lappend rows $key $inst
  }
  set reach [expr {round(0.2 * $micron)}]
  set destroyed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    for {set column [expr {$left / $bin - 1}]} {$column <= $right / $bin} {incr column} {
      if {![dict exists $rows [$box yMin],$column]} continue
      foreach other [dict get $rows [$box yMin],$column] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMax] < $left || [$other_box xMin] > $right} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
          }
        }
      }
    }
  }
  return $destroyed
}

# The detailed route after the sessions, on the kept wires of the unchanged nets. The router keeps a net that
# has wires through its first three passes, which took the partition's route after 7 hold buffers from 29 to 8
# minutes (5 threads). A larger change can stop it with DRT-1231 on an untouched pin beside a new cell, whose
# access a kept wire blocks: that pin's net loses its wire too and the route starts again, and after
# `eco_route_retries` such starts every signal net is routed again, as the full reroute that served before.
proc eco_detail_route {out_db} {
  global out level eco_route_retries
  set retries [expr {[info exists eco_route_retries] ? $eco_route_retries : 4}]
  set pins_file $out/reports/5_2_eco_blocked_pins.txt
  file delete $pins_file
  set pins {}
  for {set attempt 0} {$attempt <= $retries + 1} {incr attempt} {
    set all [expr {$attempt > $retries}]
    set stream [open $pins_file w]
    puts $stream [join $pins \n]
    close $stream
    set log $out/logs/eco_detail_$attempt.log
    set failed [catch {exec env LEVEL=$level ECO_DETAIL=1 ECO_ALL=$all ECO_OUT=$out_db \
      [info nameofexecutable] -no_init -no_splash -exit flow/eco_route.tcl > $log 2>@1}]
    set stream [open $log]
    set text [read $stream]
    close $stream
    puts [join [lrange [split [string trim $text] \n] end-25 end] \n]
    if {!$failed} {
      puts "eco: detailed route [expr {$all ? {of every net} : {on the kept wires}}] after $attempt restarts"
      return
    }
    if {$all || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route failed, see $log"
    }
    puts "eco: $pin has no access point, its net loses its wire too"
    lappend pins $pin
  }
}

# one detailed route on the saved database, in a session of its own
proc eco_detail_session {} {
  global out
  read_db $out/5_2_eco_unrouted.odb
  set_level_routing_layers
  set block [ord::get_db_block]
  set destroyed 0
  if {$::env(ECO_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  } else {
    set stream [open $out/reports/5_2_eco_blocked_pins.txt]
    foreach pin [split [string trim [read $stream]] \n] {
      if {$pin eq ""} continue
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    close $stream
  }
  puts "eco: $destroyed more nets lose their wires"
  detailed_route -output_drc $out/reports/5_2_eco_drc.rpt -verbose 1
  check_antennas
  global_connect
  check_placement -verbose
  save_stage $out/$::env(ECO_OUT)
}
