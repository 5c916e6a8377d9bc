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

# Nets that are new or whose pins changed since the signatures were taken get placement estimates in place
# of the extracted parasitics that they lost.
proc estimate_changed_nets {block signatures} {
  set estimated 0
  dict for {id pins} [net_signatures $block] {
    if {![dict exists $signatures $id] || [dict get $signatures $id] ne $pins} {
      est::estimate_parasitic_net [sta::find_net [[odb::dbNet_getNet $block $id] getName]]
      incr estimated
    }
  }
  puts "eco: $estimated nets changed by the clock steps estimated from their placement"
}

# One round of repair on a routed database, in one mode's constraints, since a session takes one mode's.
# The parasitics are extracted from the routes, the misses are repaired with every unchanged cell held in
# place, and the level is routed again in detail from its global routes.
proc eco_round {mode in_db out_db} {
  global out level platform_dir dont_use eco_modes eco_hold_margin eco_slew_margin eco_setup eco_shift_corners
  # Shift mode has only hold to mend, and is timed at the fast corner alone unless the level names its
  # corners, as sign-off times each corner in a session of its own. With both corners loaded the SDC's
  # at_mean_arrival takes the register nearest the mean at both, and the partition's input budgets then started
  # up to 8 ps later at FF than in sign-off's session: the flow read +0.7 ps where sign-off read -7.5 ps
  # (tag_rdata[19] to u_rx_parse.tag_login_q[3]).
  if {$mode eq "shift"} {
    set corners [expr {[info exists eco_shift_corners] ? $eco_shift_corners : {fast}}]
  } else {
    set corners {slow fast}
  }
  open_corners $out/$in_db $corners $mode
  if {$mode ni $eco_modes} {
    puts "eco: no $mode-mode repair on the routed database at this level, which goes on unchanged"
    save_stage $out/$out_db
    return
  }
  set stem $out/reports/[file rootname $out_db]
  set_level_routing_layers
  set_dont_use $dont_use
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${stem}_before.spef

  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
  }

  foreach corner $corners {
    read_spef -corner $corner ${stem}_before.spef
  }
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
  if {$mode eq "func" && [info exists ::partition]} {
    uplevel #0 {source flow/common/top.tcl}
    set signatures [net_signatures $block]
    routed_clock_steps
  }
  # A net that the clock steps or the repairs change loses its extracted parasitics. With no source of
  # estimates set, the repairs then timed such nets by a wire load model (EST-0027), that is, without their
  # wires: the top's first ECO round read +10.1 ps of setup and +5.0 ps of hold at FF where sign-off then read
  # -5.9 and -5.1 ps (runs/scupper_fcb_route.rst). Every net is now estimated from its placement (Steiner
  # tree, the platform's layer RC), the extraction is read over the estimates again, and the nets that the
  # clock steps changed get their estimates back; the repairs then estimate each net that they change. The
  # estimates come after the clock steps, whose edits are then tracked by nothing: global-route estimates
  # taken before them stopped the repairs with EST-0104 (edits left pending outside the estimator's
  # incremental guard), and estimating one net before any full estimate crashed the estimator.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner ${stem}_before.spef
  }
  if {[info exists signatures]} {
    estimate_changed_nets $block $signatures
  }
  # slew is repaired in the functional session only: the limits are the same in both modes
  if {$mode eq "func"} {
    repair_design -slew_margin $eco_slew_margin
  }
  # Setup where the level asks for it, in the functional session, before hold: the top's routed database
  # missed setup by 33.7 ps on the enables of clock gate copies, which global routing's repair had left at
  # -37.4 ps on its estimate (runs/scupper_fcb_route.rst).
  if {$mode eq "func" && [info exists eco_setup] && $eco_setup} {
    repair_timing -setup -repair_tns 100 -max_passes 10000
  }
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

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

  # The nets of new, moved or resized cells are counted, and every signal net then loses its wires and is
  # routed again from the global routes. Kept, the old wires did not serve: the partition's detailed route
  # after 41 hold buffers with only the 82 touched nets unrouted stood at 1,076,691 violations at the end of
  # its first pass, against 12,832 for its first route.
  set added 0
  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [list [$inst getOrigin] [[$inst getMaster] getName]]} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  if {$added == 0 && $changed == 0} {
    puts "eco: $mode mode, nothing to mend, the routed database goes on unchanged"
    global_route -end_incremental
    save_stage $out/$out_db
    return
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $mode mode, $added cells added, $changed moved or resized, [dict size $touched] nets changed,\
    $destroyed nets routed again"
  global_route -end_incremental
  detailed_route -output_drc ${stem}_drc.rpt -verbose 1
  check_antennas
  global_connect
  check_placement -verbose
  save_stage $out/$out_db
}
