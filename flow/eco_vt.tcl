source flow/common/open.tcl
source flow/common/report.tcl

# The routed database's last setup misses, mended by threshold-voltage swaps alone, where the level's cfg asks
# for them. A swap keeps the cell's footprint and pins, so the routes stand as they are and no detailed route
# runs again. The top's ECO rounds left setup at -34.9 ps on 9 endpoints: the functional round's hold
# repair, allowed to break setup, put hold buffers on the clock gate enable paths that its setup repair had
# just brought to +0.004 ps (runs/scupper_fcb_route.rst).

# The slower threshold flavour of a master (SLVT to LVT, LVT to RVT), or "" for the slowest.
proc slower_flavour {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $master $to slower]} {
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

# The last hold misses at FF, each mended by cells of its worst data path swapped to a slower flavour, from
# the endpoint back, each swap kept where it brings the endpoint's hold up and leaves setup no worse than the
# swaps found it, until the endpoint meets the margin. Each swap keeps the footprint and pins, as the setup swaps do.
proc hold_vt_swaps {margin limit} {
  set swaps 0
  set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
  # the endpoints first: a path found before a swap is freed when the timing is updated after it
  set endpins [lmap end [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $margin] {get_property $end endpoint}]
  foreach endpin $endpins {
    set endpoint [get_full_name $endpin]
    if {[get_property $endpin slack_min] > $margin} {
      continue
    }
    set end [lindex [find_timing_paths -path_delay min -to $endpin -group_path_count 1] 0]
    set points [lreverse [lrange [get_property $end points] 1 end]]
    set done 0
    set pins [lmap point $points {get_property $point pin}]
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set old [[$inst getMaster] getName]
      set slower [slower_flavour $old]
      if {$slower eq "" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set hold_before [get_property $endpin slack_min]
      $inst swapMaster [[ord::get_db] findMaster $slower]
      set hold_after [get_property $endpin slack_min]
      set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$hold_after > $hold_before && $setup >= $setup_floor} {
        puts "eco_vt: hold at $endpoint from [format %.1f $hold_before] to [format %.1f $hold_after] ps,\
          [$inst getName] $old to $slower"
        incr swaps
        if {$hold_after >= $margin} {
          set done 1
          break
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $old]
    }
    if {!$done} {
      puts "eco_vt: hold at $endpoint not mended by swaps on its worst path\
        ([format %.1f [get_property $endpin slack_min]] ps)"
    }
  }
  return $swaps
}

proc eco_vt_swaps {} {
  global out level platform_dir dont_use
  set stem $out/reports/5_3_eco
  set_level_routing_layers
  set_dont_use $dont_use
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${stem}_before.spef
  # No estimates: a threshold swap keeps the cell's pins, so every net keeps its extracted parasitics, and
  # estimates under the extraction gave the nets of swapped cells placement estimates (the first run of this
  # stage read hold +1.2 ps where the final extraction read -14.1 ps at u_bank1.u_macro/wd_in[173]; the
  # placement estimate alone put that pin at -233 ps). The global router's incremental mode is needed all the
  # same: without it the swaps' callbacks crashed it.
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_before.spef
  }
  global_route -start_incremental
  set ::clock_tree_built 1
  read_constraints constraints/$level.func.sdc
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$inst getOrigin] [$master getName] [$master getWidth] [$master getHeight]]
  }
  report_clock_timing ${stem}_setup_before.txt
  report_worst_hold ${stem}_hold_before.txt

  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -max_passes 10000

  # the hold misses that the setup swaps or the rounds' estimates left, at FF with a margin of 2 ps
  set hold_swaps [hold_vt_swaps 2.0 200]
  # The swaps are written down, and applied in a session of their own to the routed database as it was
  # read: in this session the global router, once started, took the wires of the swapped cells' nets when
  # it ended (79 nets left unrouted on the first run of this stage).
  set swaps {}
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
      lappend faults "$name added"
      continue
    }
    lassign [dict get $before $name] origin old width height
    if {$origin ne [$inst getOrigin] || $width != [$master getWidth] || $height != [$master getHeight]} {
      lappend faults "$name moved or resized"
    } elseif {$old ne [$master getName]} {
      lappend swaps [list $name [$master getName]]
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    lappend faults "instance count [dict size $before] became [llength [$block getInsts]]"
  }
  if {[llength $faults]} {
    error "eco_vt: the swaps changed the layout: [lrange $faults 0 9]"
  }
  set stream [open ${stem}_swaps.txt w]
  foreach swap $swaps {
    puts $stream $swap
  }
  close $stream
  set swapped [llength $swaps]
  puts "eco_vt: $swapped threshold swaps ($hold_swaps of them for hold), no cell moved or resized; after them:"
  report_clock_timing ${stem}_setup.txt
  report_worst_hold ${stem}_hold.txt
}

if {[info exists ::env(ECO_VT_APPLY)]} {
  # second session: the listed swaps on the routed database, by the database alone, and every net keeps its wire
  read_db $out/5_2_eco.odb
  set block [ord::get_db_block]
  set routed [llength [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" ? 1 : [continue]}}]]
  set stream [open $out/reports/5_3_eco_swaps.txt]
  set count 0
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "eco_vt: cannot swap $name to $master"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco_vt: $name, [$old getName] to $master changes the cell's size"
    }
    $inst swapMaster $new
    incr count
  }
  close $stream
  set after [llength [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" ? 1 : [continue]}}]]
  if {$after != $routed} {
    error "eco_vt: $routed routed nets before the swaps, $after after"
  }
  puts "eco_vt: $count swaps applied, $after routed nets kept their wires"
  save_stage $out/5_3_eco.odb
} else {
  open_corners $out/5_2_eco.odb {slow fast} func
  if {[info exists eco_vt_swap] && $eco_vt_swap} {
    eco_vt_swaps
  } else {
    set stream [open $out/reports/5_3_eco_swaps.txt w]
    close $stream
    puts "eco_vt: no threshold swaps at this level"
  }
  exec env ECO_VT_APPLY=1 LEVEL=$level [info nameofexecutable] -no_init -no_splash -exit flow/eco_vt.tcl >@ stdout 2>@ stderr
}
