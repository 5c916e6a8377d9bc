# WNS and TNS for each capturing clock, and the worst path of each, written to a file and summed up.
proc report_clock_timing {file} {
  set report [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
    }
    set slack ""
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
      set this [sta::time_sta_ui [$path slack]]
      if {$slack eq "" || $this < $slack} {
        set slack $this
      }
    }
    if {$slack eq ""} {
      puts $report "clock $name: no path"
      continue
    }
    set line [format "clock %s: worst slack %.1f ps, TNS %.1f ps over %d failing endpoints" $name $slack $tns [llength $ends]]
    puts $line
    puts $report $line
  }
  close $report
  foreach clock [all_clocks] {
    report_checks -path_delay max -to $clock -group_path_count 1 -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1 >> $file
  }
}

# worst hold slack of each capturing clock, with its path
proc report_worst_hold {file} {
  set report [open $file w]
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay min -to $clock -group_path_count 1]
    if {![llength $paths]} {
      puts $report "clock [get_name $clock]: no hold path"
      continue
    }
    set line [format "clock %s: worst hold slack %.1f ps" [get_name $clock] [sta::time_sta_ui [[lindex $paths 0] slack]]]
    puts $line
    puts $report $line
  }
  close $report
  foreach clock [all_clocks] {
    report_checks -path_delay min -to $clock -group_path_count 1 -format full_clock_expanded -digits 1 >> $file
  }
}

# Hold repair takes each scan input's earliest arrival a margin earlier than the constraints give. The first
# flop of a chain can sit anywhere in its clock tree, and after routing the partition's missed hold from
# scan_in by up to 21 ps in sign-off where the placement estimate had shown 34 ps to spare.
proc advance_scan_inputs {margin} {
  set written [file tempfile name .sdc]
  close $written
  write_sdc -no_timestamp $name
  set stream [open $name]
  set lines [split [read $stream] \n]
  close $stream
  file delete $name
  set count 0
  foreach line $lines {
    if {[regexp {^set_input_delay (\S+) (.* -min .*\[get_ports \{scan_in\[\d+\]\}\])$} $line -> value rest]} {
      eval "set_input_delay [expr {$value - $margin}] $rest"
      incr count
    }
  }
  if {!$count} {
    error "advance_scan_inputs: no scan input has a minimum input delay"
  }
  puts "constraints: $count scan inputs $margin ps earlier for hold repair"
}
