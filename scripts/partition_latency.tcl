# The partition's mean core_clk register latency behind its clock pins at SS, from its routed netlist and
# extracted parasitics. The top's tree stages bring each partition's registers to the top's own through these
# figures, core_clk's in functional mode and scan_clk's in shift mode, so they are written as settings that
# those stages read (build/fcb_port/clock_latency.tcl, made by make).
#
# MODE=func lists the registers that core_clk reaches in LIST, each with its arrival; MODE=shift then measures
# the same registers from scan_clk, which reaches them through the same tree in that mode, and writes both
# means to OUT. The late arrival of the rising edge counts, with the constraints' derates, as the top's stages
# measure their own registers. A register that the mode's clock does not reach, a missing file, too short a
# list or a missing arrival stops the script.
set level fcb_port
source flow/common/platform.tcl
source flow/$level.cfg.tcl
source scripts/parasitics.tcl
if {[info commands suppress_message] ne ""} {
  source $platform_dir/liberty_suppressions.tcl
}

proc fail {message} {
  puts "partition_latency: cannot run, $message"
  exit 1
}
foreach name {MODE LIST OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
foreach path [list build/$level/6_final.v build/$level/6_final.spef constraints/$level.$mode.sdc] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

foreach lib [kit_libs slow $place_flavours] {
  read_liberty $lib
}
read_verilog build/$level/6_final.v
link_design $level
read_spef build/$level/6_final.spef
lassign [missing_parasitics] loaded partial
if {[llength $loaded] || $partial} {
  fail "[llength $loaded] loaded drivers without parasitics and $partial with part of them"
}
set ::clock_tree_built 0
captured {source constraints/$level.$mode.sdc}
set_propagated_clock [all_clocks]

# The late arrival of the rising edge at a register's clock pin, or "" where none comes.
proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

if {$mode eq "func"} {
  set stream [open $::env(LIST) w]
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    set arrival [rise_arrival $pin]
    if {$clocks ne [list core_clk] || $arrival eq ""} {
      fail "[get_full_name $pin] is reached by {$clocks} with arrival {$arrival} in func mode"
    }
    puts $stream "[get_full_name $pin] $arrival"
    incr count
  }
  close $stream
  if {$count < 100} {
    fail "$count core_clk registers"
  }
  puts "partition_latency: func mode, $count core_clk registers listed with their arrivals"
  exit 0
}

# Shift mode. Each register behind a clock gate whose test enable is held at 1 gets no rising edge in this
# tool (the gate passes none), so the mean counts the registers that the rising edge of scan_clk reaches, and
# the functional mean is taken over the same registers, so that the two figures compare like with like.
set stream [open $::env(LIST)]
set rows [split [string trim [read $stream]] \n]
close $stream
set func_sum 0.0
set shift_sum 0.0
set counted 0
set skipped 0
foreach row $rows {
  lassign $row name func_arrival
  set pin [get_pins $name]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list scan_clk]} {
    fail "$name is reached by {$clocks} in shift mode, not scan_clk"
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    if {[get_property $pin arrival_max_fall] eq "" || abs([get_property $pin arrival_max_fall]) > 1e6} {
      fail "no arrival of either edge at $name in shift mode"
    }
    incr skipped
    continue
  }
  set func_sum [expr {$func_sum + $func_arrival}]
  set shift_sum [expr {$shift_sum + $arrival}]
  incr counted
}
if {$counted < 100 || $counted < $skipped} {
  fail "$counted registers with a rising scan_clk edge against $skipped without"
}
set func_mean [expr {$func_sum / $counted}]
set shift_mean [expr {$shift_sum / $counted}]
set stream [open $::env(OUT) w]
puts $stream [format "# means over the %d of %d core_clk registers that the rising edge reaches in both modes, SS, routed" \
  $counted [llength $rows]]
puts $stream [format "set partition_clock_latency %.1f" $func_mean]
puts $stream [format "set partition_shift_latency %.1f" $shift_mean]
close $stream
puts [format "partition_latency: %d registers (%d behind a held clock gate left out), mean %.1f ps from core_clk, %.1f ps from scan_clk" \
  $counted $skipped $func_mean $shift_mean]
