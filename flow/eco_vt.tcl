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

# The last hold misses at FF, each mended by one cell of its data path swapped to a slower flavour: the cell
# nearest the endpoint whose swap brings the endpoint's hold up and leaves setup no worse than the swaps
# found it. Each swap keeps the footprint and pins, as the setup swaps do.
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
        set done 1
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $old]
    }
    if {!$done} {
      puts "eco_vt: hold at $endpoint not mended by a swap"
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
  # as in the ECO rounds (flow/common/eco.tcl): placement estimates under the extraction, so that a net that
  # a swap touches is estimated rather than timed without its wire, and the global router's incremental mode,
  # without which the swaps' callbacks crashed it
  estimate_parasitics -placement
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
  global_route -end_incremental

  # Nothing may have been added, removed or moved, and a swapped cell keeps its size: otherwise the routes no
  # longer fit the cells and the stage fails.
  set swapped 0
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
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    lappend faults "instance count [dict size $before] became [llength [$block getInsts]]"
  }
  if {[llength $faults]} {
    error "eco_vt: the swaps changed the layout: [lrange $faults 0 9]"
  }
  puts "eco_vt: $swapped threshold swaps ($hold_swaps of them for hold), no cell moved or resized, routes unchanged; after them:"
  report_clock_timing ${stem}_setup.txt
  report_worst_hold ${stem}_hold.txt
}

open_corners $out/5_2_eco.odb {slow fast} func
if {[info exists eco_vt_swap] && $eco_vt_swap} {
  eco_vt_swaps
} else {
  puts "eco_vt: no threshold swaps at this level; the routed database goes on unchanged"
}
save_stage $out/5_3_eco.odb
