# The partition's mean core_clk register latency behind its clock pin, in one mode at SS, from its routed
# netlist and extracted parasitics. The top's tree stages bring each partition's registers to the top's own
# through this figure, core_clk's in functional mode and scan_clk's in shift mode, so it is written as a
# setting that those stages read (build/fcb_port/clock_latency.tcl, made by make from both modes).
#
# MODE=func measures the registers that core_clk reaches and lists them in LIST; MODE=shift measures the same
# registers from scan_clk, which reaches them through the same tree in that mode. The late arrival of the
# rising edge counts, with the constraints' derates, as the top's stages measure their own registers.
# A register that the mode's clock does not reach, a missing file or an empty list stops the script.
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
set clock [dict get {func core_clk shift scan_clk} $mode]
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

if {$mode eq "func"} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  set stream [open $::env(LIST) w]
  puts $stream [join $pins \n]
  close $stream
} else {
  set stream [open $::env(LIST)]
  set pins [split [string trim [read $stream]] \n]
  close $stream
}
if {[llength $pins] < 100} {
  fail "[llength $pins] core_clk registers"
}

set sum 0.0
foreach name $pins {
  set pin [get_pins $name]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    fail "$name is reached by {$clocks} in $mode mode, not $clock"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no arrival at $name in $mode mode"
  }
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $pins]}]
set variable [dict get {func partition_clock_latency shift partition_shift_latency} $mode]
set stream [open $::env(OUT) w]
puts $stream [format "# %s mode: mean of %d core_clk registers from the %s pin, SS, routed" $mode [llength $pins] $clock]
puts $stream [format "set %s %.1f" $variable $mean]
close $stream
puts [format "partition_latency: %s mode, %d registers, mean %.1f ps from %s" $mode [llength $pins] $mean $clock]
