# Plain flops become scan flops of the same flavour. SE joins scan_en now, SI waits for the stitch.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops swapped"
}

proc sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# The functional clock port behind a register's clock pin, through buffers, muxes and clock gates.
proc clock_source {net clocks} {
  global clock_source_cache
  set key [$net getName]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in $clocks} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend queue [[$inst findITerm CLK] getNet]
      } elseif {![sequential $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  set found [lsort -unique $found]
  set clock_source_cache($key) $found
  return $found
}

# Chains by clock domain and location, as many to each domain as the plan gives it and in its order, so that
# chain k's ports are the ones that the SDC times against that domain's clock. Each chain is a strip of the
# domain's flops ordered up and down the strip. Chain k runs from scan_in[first + k] to scan_out[first + k]
# through an AND with test_mode, so that the output is constant in functional mode.
proc stitch_scan_chains {plan first limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clocks [dict keys $plan]
  set domains [dict map {clock count} $plan {list}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet] $clocks]
    if {[llength $source] != 1} {
      error "scan: [$inst getName] is clocked by '$source', not by one of $clocks"
    }
    dict lappend domains $source $inst
  }
  dict for {clock flops} $domains {
    set count [dict get $plan $clock]
    if {[llength $flops] < $count} {
      error "scan: $clock has [llength $flops] flops for $count chains"
    }
    if {[llength $flops] > $count * $limit} {
      puts "scan: WARNING $clock has [llength $flops] flops for $count chains of at most $limit"
    }
  }

  set test_mode [$block findNet test_mode]
  set gate [$db findMaster AND2x2_ASAP7_75t_R]
  set index $first
  dict for {clock flops} $domains {
    set count [dict get $plan $clock]
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
      set from [expr {$strip * [llength $by_x] / $count}]
      set to [expr {($strip + 1) * [llength $by_x] / $count - 1}]
      set order [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $by_x $from $to]]
      if {$strip % 2} {
        set order [lreverse $order]
      }
      # a chain must not end on a synchronizer's first stage
      set last [expr {[llength $order] - 1}]
      if {[string match *stage1* [[lindex $order $last] getName]]} {
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
          if {![string match *stage1* [[lindex $order $i] getName]]} {
            set flop [lindex $order $i]
            lset order $i [lindex $order $last]
            lset order $last $flop
            break
          }
        }
      }
      stitch_chain $block $order $index $test_mode $gate
      incr index
    }
  }
  puts "scan: [expr {$index - $first}] chains over [dict size $domains] clock domains"
}

proc stitch_chain {block flops index test_mode gate} {
  set input [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $input
    set input [[$flop findITerm QN] getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $input
    }
  }

  # the RTL ties the output low: drop that driver and gate the chain's end with test_mode
  set port [$block findBTerm "scan_out\[$index\]"]
  set output [$port getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads [llength [[$other getNet] getITerms]]
          incr loads [llength [[$other getNet] getBTerms]]
        }
      }
      if {!$loads} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set and [odb::dbInst_create $block $gate "scan_out_gate_$index"]
  [$and findITerm A] connect $input
  [$and findITerm B] connect $test_mode
  [$and findITerm Y] connect $output
  lassign [[lindex $flops end] getLocation] x y
  $and setLocation $x $y
  $and setPlacementStatus PLACED
}

# the nets a net reaches through buffers and inverters, itself included
proc through_buffers {net} {
  set reached [list $net]
  for {set i 0} {$i < [llength $reached]} {incr i} {
    foreach iterm [[lindex $reached $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Chains as stitched: from each scan_in port along SI, through any repair buffers, to the last flop.
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    set flops {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next ""
      foreach reached [through_buffers $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || [lsearch -exact $flops $next] >= 0} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    dict set chains $index $flops
  }
  return $chains
}

# the scan_out port that a chain's last flop reaches through its test_mode gate
proc chain_output {flop} {
  foreach net [through_buffers [[$flop findITerm QN] getNet]] {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match AND2* [[$gate getMaster] getName]]} continue
      foreach reached [through_buffers [[$gate findITerm Y] getNet]] {
        foreach bterm [$reached getBTerms] {
          return [$bterm getName]
        }
      }
    }
  }
  return ""
}

# Chains were stitched by location before the tree. Once the tree is built, each chain visits its flops leaf by
# leaf, the latest leaf first, so that each shift from one leaf to the next runs from a later clock to an
# earlier one and needs no hold buffer. Within a leaf the stitched order stays.
proc order_chains_by_clock {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrival [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    dict set arrival [[sta::sta_to_db_inst $cell] getName] [get_property $pin arrival_max_rise]
  }
  set moved 0
  dict for {index flops} [scan_chains] {
    # the partitions' chains pass straight through
    if {![llength $flops]} continue
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0.0
      foreach flop $members {
        set sum [expr {$sum + [dict get $arrival [$flop getName]]}]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 0 $ranked] {
      lappend order {*}[lindex $group 1]
    }

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    if {[string match *stage1* [[lindex $order $last] getName]]} {
      for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![string match *stage1* [[lindex $order $i] getName]]} {
          set flop [lindex $order $i]
          lset order $i [lindex $order $last]
          lset order $last $flop
          break
        }
      }
    }

    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne $input} {
        $scan_input disconnect
        $scan_input connect $input
        incr moved
      }
      set input [[$flop findITerm QN] getNet]
    }
    set gate [[$block findInst scan_out_gate_$index] findITerm A]
    if {[$gate getNet] ne $input} {
      $gate disconnect
      $gate connect $input
    }
  }

  # buffers that served only a moved scan input
  set removed [remove_unloaded_buffers]
  puts "scan: chains ordered by clock arrival, $moved scan inputs moved, $removed buffers removed"
}
