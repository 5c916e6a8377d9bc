source flow/common/platform.tcl
sta::set_thread_count $::env(THREADS)

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set routed [expr {$::env(FLOW_TO) eq "final"}]
file mkdir $out

# Each loading step runs with its messages captured. A warning or error that is not listed here
# stops the session, so that nothing is timed on a design that was read only in part.
# Warning 1212 comes from the kit's Liberty. Warning 1010 names core_clk with an FC clock, whose
# only paths are the partitions' crossings, bounded below. Warning 1551 is the top's bound on the
# wire to each partition's reset pins, which are no endpoints once the partition is read flat. The
# bound from the reset ports covers those paths whole.
set known_messages {
  {^Warning 1212: .*timing group from output port\.$}
  {^Warning 1010: No common period was found between clocks core_clk and fc_(rx|tx)_clk_[0-7]\.$}
  {^Warning 1551: .*scupper_fcb\.(func|shift)\.sdc line [0-9]+, 'u_port[0-7]/(core|fc_rx|fc_tx)_rst_n' is not a valid endpoint\.$}
}
set faults {}
set kit_warnings 0
set started [clock seconds]

proc step {label body} {
  global known_messages faults kit_warnings
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  set unknown 0
  foreach line [split $text \n] {
    if {[regexp {^Warning 1212:} $line]} {
      incr kit_warnings
      continue
    }
    set known 1
    if {[regexp {^(Warning|Error)} $line]} {
      set known 0
      foreach pattern $known_messages {
        if {[regexp $pattern $line]} { set known 1 }
      }
    }
    if {!$known} {
      incr unknown
      if {$unknown <= 20} { lappend faults "$label: $line" }
    }
    if {$line ne "" && ($known || $unknown <= 20)} { puts $line }
  }
  if {$unknown > 20} { lappend faults "$label: [expr {$unknown - 20}] more messages of this kind" }
  if {$failed} { lappend faults "$label: $result" }
  puts "$label: done at [expr {[clock seconds] - $::started}] s"
  if {[llength $faults]} { give_up }
}

proc give_up {} {
  global faults out
  set file [open $out/faults.txt w]
  foreach fault $faults {
    puts "cannot run: $fault"
    puts $file $fault
  }
  close $file
  exit 2
}

# libraries of the corner, the SRAMs' typical view at every corner
step liberty {
  foreach lib [kit_libs $corner {L R SL}] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_2048x39} {
    read_liberty [macro_lib $macro]
  }
}
puts "liberty: $kit_warnings warnings of the kit's 'timing group from output port'"

step netlist {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PARTITION_NETLIST)
  link_design -no_black_boxes scupper_fcb
}

# eight copies, each linked to the partition's netlist
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fcb_port" *] {get_full_name $cell}]]
if {[llength $copies] != 8} {
  lappend faults "netlist: [llength $copies] instances of fcb_port at the top, 8 expected"
}
set copy_cells {}
foreach copy $copies {
  if {![get_property [lindex [get_cells $copy] 0] is_hierarchical]} {
    lappend faults "netlist: $copy is not linked to the partition's netlist"
    continue
  }
  dict set copy_cells $copy [llength [get_cells $copy/*]]
}
if {[llength [lsort -unique [dict values $copy_cells]]] > 1} {
  lappend faults "netlist: the copies differ in cell count ($copy_cells)"
}
if {[llength $faults]} { give_up }
set top_cells [llength [get_cells *]]
puts "netlist: [llength $copies] copies of fcb_port with [lindex [dict values $copy_cells] 0] cells each, $top_cells instances at the top"

# Every SPEF is read before anything is timed. A partition's SPEF read after a timing update was
# not joined to the top's part of its port nets, which then kept only the top's wire.
if {$routed} {
  step parasitics {
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
      read_spef -path $copy $::env(PARTITION_SPEF)
    }
  }
}

set ::clock_tree_built $routed
step constraints {
  read_sdc $::env(CONSTRAINTS)/scupper_fcb.$mode.sdc
}

# partition crossings
# The functional clocks meet only in the partitions' FIFOs and reset synchronizers, which the
# partition's own constraints bound by the core period with hold unchecked. The same bounds are
# set here for each copy's pair of FC clocks, since the top's constraints leave these paths out.
if {$mode eq "func"} {
  step crossings {
    foreach copy $copies {
      regexp {[0-9]+$} $copy port
      foreach fc "fc_rx_clk_$port fc_tx_clk_$port" {
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks $fc] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks $fc] -to [get_clocks core_clk]
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $fc]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $fc]
      }
    }
  }
}

if {$routed} {
  set_propagated_clock [all_clocks]
}

# parasitics on every driven net
# A driver with no load (an unused input port, a clock tree's dummy load) has no wire to extract
# and starts no path, so it is listed but not counted.
proc unloaded {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} { return 1 }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}
}

if {$routed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
  set drivers {}
  set excused {}
  set in_list 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
      set in_list 1
    } elseif {[regexp {^Found} $line]} {
      set in_list 0
    } elseif {$in_list && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[unloaded $name]} { lappend excused $name } else { lappend drivers $name }
    }
  }
  set file [open $out/annotation.txt w]
  puts $file $annotation
  puts $file "Of these, [llength $excused] drive no load:"
  puts $file [join $excused \n]
  close $file
  puts "parasitics: [llength $drivers] unannotated drivers with loads, $partial partially annotated,\
    [llength $excused] unannotated without load"
  if {[llength $drivers] + $partial > 0} {
    lappend faults "parasitics: [llength $drivers] unannotated drivers with loads and $partial partially\
      annotated, see $out/annotation.txt"
    give_up
  }
}

# reference pins of the port budgets
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "budget reference: $clock at $pin"
}

proc clock_name {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "NULL" || $clock eq ""} { return unclocked }
  return [get_name $clock]
}

# top, u_portN, or the scopes a path passes, in order
proc scopes {path} {
  set seen {}
  foreach point [get_property $path points] {
    set scope top
    regexp {^(u_port[0-9]+)/} [get_full_name [get_property $point pin]] -> scope
    if {[lindex $seen end] ne $scope} { lappend seen $scope }
  }
  return [join $seen >]
}

# start, end and scopes of a path
proc ends {path} {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [scopes $path]
}

# For each pin of a copy, the leaf pins that only paths across it reach: the loads inside for an
# input, the loads and ports outside for an output. Clock pins are left out, because the required
# times of every path that a clock launches reach back along its tree.
set crossing {}
foreach copy $copies {
  dict set crossing $copy {}
  foreach pin [get_pins $copy/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} continue
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input" && ![sta::is_clock $leaf]} {
        dict lappend crossing $copy $name $leaf
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      dict lappend crossing $copy $name $port
    }
  }
}

set summary [open $out/summary.tsv w]
set worst [open $out/worst.tsv w]
set boundary [get_pins -of_objects [get_cells $copies]]

set design_wns {setup 1e30 hold 1e30}
foreach {check side} {setup max hold min} {
  set rows {}

  # Path objects last only until the next search, so each is read out at once.

  # worst path of each clock, met or not
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [clock_name $path]
    set slack [get_property $path slack]
    if {$slack < [dict get $design_wns $check]} { dict set design_wns $check $slack }
    if {[dict exists $rows $clock] && $slack >= [dict get $rows $clock wns]} continue
    dict set rows $clock wns $slack
    dict set rows $clock tns 0.0
    dict set rows $clock failing 0
    dict set rows $clock ends [ends $path]
  }

  # every failing endpoint
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set clock [clock_name $path]
    dict set rows $clock tns [expr {[dict get $rows $clock tns] + $slack}]
    dict set rows $clock failing [expr {[dict get $rows $clock failing] + 1}]
  }

  if {![dict size $rows]} {
    puts "cannot run: no $check path was found"
    exit 2
  }
  foreach clock [lsort -dictionary [dict keys $rows]] {
    dict with rows $clock {
      puts $summary [join [list $check $clock [format %.1f $wns] [format %.1f $tns] $failing {*}$ends] \t]
    }
  }

  # worst slack across each copy's pins, from the pins' own slacks, since a search through the
  # pins of one copy took over a minute
  foreach copy $copies {
    set wns ""
    set failing 0
    foreach {pin leaf} [dict get $crossing $copy] {
      set slack [get_property $leaf slack_$side]
      if {$slack > 1e20} continue
      if {$slack < 0} { incr failing }
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
        set worst_pin $pin
        set worst_leaf [get_full_name $leaf]
      }
    }
    if {$wns eq ""} {
      puts $summary [join [list $check "$copy pins" - - - - - -] \t]
    } else {
      puts $summary [join [list $check "$copy pins" [format %.1f $wns] - $failing - $worst_leaf "across $worst_pin"] \t]
    }
  }

  # the twenty worst paths of the whole design
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
      -sort_by_slack] 0 19] {
    puts $worst [join [list $check [clock_name $path] [format %.1f [get_property $path slack]] {*}[ends $path]] \t]
  }

  report_checks -path_delay $side -group_path_count 2 -fields {slew cap input_pins} -digits 1 > $out/${check}_paths.txt
  report_checks -path_delay $side -through $boundary -group_path_count 2 -fields {slew cap input_pins} \
    -digits 1 > $out/${check}_boundary.txt
}
close $summary
close $worst

set setup_wns [dict get $design_wns setup]
set hold_wns [dict get $design_wns hold]
puts [format "result: %s %s, setup WNS %.1f ps, hold WNS %.1f ps, %d s" $mode $corner $setup_wns $hold_wns \
  [expr {[clock seconds] - $started}]]
if {$setup_wns < 0 || $hold_wns < 0} {
  exit 1
}
exit 0
