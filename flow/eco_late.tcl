source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# The last ECO round of a level with partitions, on the routed database after the threshold swaps: the split
# leaves whose registers come late are moved toward their leaf buffers, and the last hold misses of both modes
# are mended on the extracted wires; then the changed nets are routed again in detail. A level without
# partitions passes its database on.
#
# The routed clock steps (flow/common/top.tcl) give each group of registers over the clock slew limit a buffer
# of the leaf's cell at the group's centre, fed from the leaf's own net. On the eleventh rebuild those groups
# lay 35 to 93 um from their leaf buffers, and the wire to them, on the leaf's net, took up to 49 ps ahead of
# the group buffer's own 28 to 35 ps: the 34 registers later than 740 ps all hung on such buffers, up to
# 769.6 ps against a flop mean of 680.7 ps and an earliest register at 656.2 ps, so core_clk missed the
# specification's skew of 100 ps (113.5 ps). A group buffer halfway between its leaf buffer and its group
# halves the wire on the leaf's net and drives the other half itself, for a few registers only. On that
# build's database, on estimates: beside the leaf buffer, the moved registers read up to 127.6 ps of clock
# slew at SS; halfway, up to 40.9 ps, and the latest register 741.4 ps.
#
# The same build's flat timing missed hold by up to 8.2 ps at four endpoints that the rounds' placement
# estimates had passed (runs/flat_timing.rst); here every unchanged net keeps its extracted parasitics.

# registers later than the flop mean by more than this move their group buffer
set late_leaf_limit 45.0
# and are placed this share of the way from the leaf buffer to their group's centre
set late_leaf_share 0.5
set late_hold_margin 5
set late_stem 5_4_eco
set late_registers {}

proc late_files {} {
  global out late_stem
  return [list $out/reports/${late_stem}_extracted.spef $out/reports/${late_stem}_changed.txt \
    $out/reports/${late_stem}_cells.txt]
}

proc late_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $names ""]
}

# The mean arrival at SS over the level's own registers, as the routed clock steps take it, with the earliest
# and latest and their pins.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set sum [tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]]
  return [list [expr {$sum / [llength $arrivals]}] {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}

# Group buffers (clock_leafN) whose latest register is later than the mean by more than the limit, each put
# the given share of the way from its leaf buffer to where it stands, for the legalizer to place. Returns the
# nets on both sides of each.
proc move_late_leaves {limit} {
  global late_registers late_leaf_share
  set block [ord::get_db_block]
  lassign [register_mean] mean early_pin earliest late_pin latest
  puts [format "clock: top registers from %.1f ps at %s to %.1f ps at %s, mean %.1f ps" $earliest $early_pin \
    $latest $late_pin $mean]
  set nets {}
  set moved 0
  set registers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_leaf\d+$} $name]} continue
    set loads [[$inst findITerm Y] getNet]
    set last 0.0
    set count 0
    set pins {}
    foreach iterm [$loads getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set last [expr {max($last, [get_property $pin arrival_max_rise])}]
      lappend pins $pin
      incr count
    }
    if {$last - $mean <= $limit} continue
    set feed [[$inst findITerm A] getNet]
    set driver [[$feed getFirstOutput] getInst]
    lassign [$inst getOrigin] x y
    lassign [$driver getOrigin] dx dy
    $inst setLocation [expr {round($dx + $late_leaf_share * ($x - $dx))}] [expr {round($dy + $late_leaf_share * ($y - $dy))}]
    lappend nets [$feed getName] [$loads getName]
    lappend late_registers {*}$pins
    puts [format "clock: %s (%d registers, latest %.1f ps) moved toward %s" $name $count $last [$driver getName]]
    incr moved
    incr registers $count
  }
  puts [format "clock: %d group buffers with %d registers later than %.1f ps moved toward their leaf buffers" \
    $moved $registers [expr {$mean + $limit}]]
  return $nets
}

# One session of one mode; `route` makes it the last, which takes the wires of the changed nets for the
# detailed route that follows.
proc late_round {mode corners in_db out_db {route 0}} {
  global out level platform_dir dont_use late_hold_margin late_leaf_limit late_stem eco_slew_margin eco_setup
  lassign [late_files] extracted changed_file cells_file
  set earlier [late_list $changed_file]
  open_corners $out/$in_db $corners $mode
  set_wire_rc -clock -layer M5
  set stem $out/reports/[file rootname $out_db]
  set_level_routing_layers
  set_dont_use $dont_use
  set block [ord::get_db_block]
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

  set clock_nets {}
  if {$mode eq "func" && ![llength $earlier]} {
    set clock_nets [move_late_leaves $late_leaf_limit]
  }
  # as in the ECO rounds: every net estimated from its placement, the extraction read over the estimates, and
  # the changed nets given their estimates back
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $extracted
  }
  set estimated [estimate_nets [concat $earlier $clock_nets]]
  puts "eco_late: $estimated nets changed since the extraction estimated from their placement"
  if {[llength $clock_nets]} {
    lassign [register_mean] mean early_pin earliest late_pin latest
    set slew [tcl::mathfunc::max {*}[lmap pin $::late_registers {
      expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}}]]
    puts [format "clock: after the moves, on their estimates, top registers from %.1f ps at %s to %.1f ps at %s,\
      mean %.1f ps; the moved groups' registers at up to %.1f ps of clock slew at SS" $earliest $early_pin $latest \
      $late_pin $mean $slew]
  }
  if {$mode eq "func"} {
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -repair_tns 100 -max_passes 10000
  }
  repair_timing -hold -hold_margin $late_hold_margin -allow_setup_violations

  # unchanged cells locked while the new, moved and resized ones are legalized, as in the ECO rounds
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set added 0
  set changed 0
  set touched [concat [changed_nets $block $signatures] $clock_nets]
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
  puts "eco_late: $mode mode at [join $corners { and }], $added cells added, $changed moved or resized,\
    [llength $touched] nets changed"
  report_worst_hold ${stem}_hold.txt
  if {$mode eq "func"} {
    report_clock_timing ${stem}_setup.txt
  }

  if {$route} {
    set destroyed 0
    foreach name [late_list $changed_file] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco_late: [llength [late_list $changed_file]] nets changed in all, $destroyed of them lose their wires"
    set neighbours [unroute_neighbours $block $cells_file]
    puts "eco_late: $neighbours more nets on the pins of the cells beside new, moved or resized ones lose their wires"
  }
  global_route -end_incremental
  save_stage $out/$out_db
}

# The detailed route on the kept wires, in a session of its own; a pin left without an access point by a kept
# wire (DRT-1231) gives its net up too and the route starts again, as in the ECO's route.
proc late_detail_session {} {
  global out late_stem
  read_db $out/${late_stem}_unrouted.odb
  set_level_routing_layers
  set block [ord::get_db_block]
  set destroyed 0
  foreach pin [late_list $out/reports/${late_stem}_blocked_pins.txt] {
    set cut [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
      error "eco_late: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_late: $destroyed more nets lose their wires"
  detailed_route -output_drc $out/reports/${late_stem}_drc.rpt -verbose 1
  check_antennas
  global_connect
  check_placement -verbose
  save_stage $out/${late_stem}.odb
}

proc late_detail_route {retries} {
  global out level late_stem
  set pins_file $out/reports/${late_stem}_blocked_pins.txt
  set pins {}
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    set stream [open $pins_file w]
    puts $stream [join $pins \n]
    close $stream
    set log $out/logs/${late_stem}_detail_$attempt.log
    set failed [catch {exec env LEVEL=$level ECO_LATE_STEP=detail [info nameofexecutable] -no_init -no_splash -exit \
      flow/eco_late.tcl > $log 2>@1}]
    set stream [open $log]
    set text [read $stream]
    close $stream
    puts [join [lrange [split [string trim $text] \n] end-25 end] \n]
    if {!$failed} {
      puts "eco_late: detailed route on the kept wires after $attempt restarts"
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco_late: detailed route failed, see $log"
    }
    puts "eco_late: $pin has no access point, its net loses its wire too"
    lappend pins $pin
  }
  error "eco_late: detailed route stopped on pins without access after $retries restarts"
}

# functional mode at SS and FF, then shift-mode hold one corner a session, the last taking the changed wires
set rounds {
  {func {slow fast} 5_3_eco.odb 5_4_eco_func.odb 0}
  {shift {fast} 5_4_eco_func.odb 5_4_eco_shift1.odb 0}
  {shift {slow} 5_4_eco_shift1.odb 5_4_eco_unrouted.odb 1}
}

if {![info exists partition]} {
  puts "eco_late: no late round at a level without partitions, the database goes on unchanged"
  file copy -force $out/5_3_eco.odb $out/${late_stem}.odb
  puts "saved $out/${late_stem}.odb"
} elseif {![info exists ::env(ECO_LATE_STEP)]} {
  file delete {*}[lrange [late_files] 1 end] $out/${late_stem}_unrouted.odb
  # the routed wires extracted in a session of their own, since extraction rewrites its session's wires
  exec env LEVEL=$level ECO_LATE_STEP=extract [info nameofexecutable] -no_init -no_splash -exit flow/eco_late.tcl \
    >@ stdout 2>@ stderr
  for {set index 0} {$index < [llength $rounds]} {incr index} {
    exec env LEVEL=$level ECO_LATE_STEP=$index [info nameofexecutable] -no_init -no_splash -exit flow/eco_late.tcl \
      >@ stdout 2>@ stderr
  }
  late_detail_route 4
} elseif {$::env(ECO_LATE_STEP) eq "extract"} {
  open_stage $out/5_3_eco.odb slow
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [lindex [late_files] 0]
} elseif {$::env(ECO_LATE_STEP) eq "detail"} {
  late_detail_session
} else {
  late_round {*}[lindex $rounds $::env(ECO_LATE_STEP)]
}
