set level $::env(LEVEL)
source flow/$level.cfg.tcl

proc cannot_run {message} {
  puts "cell_checks: cannot run, $message"
  exit 1
}

proc verdict {good what} {
  global misses
  puts [format "%-5s %s" [expr {$good ? "ok" : "MISS"}] $what]
  if {!$good} {
    incr misses
  }
}

# the final database unless one is given
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/6_final.odb"}]
if {![file exists $database]} {
  cannot_run "$database is missing"
}
read_db $database
set block [ord::get_db_block]
puts "cell_checks: $database"
set misses 0

# Standard cells without fill and taps, and the macros (the partitions at the top). repair_timing -hold
# names each buffer that it inserts hold<N>. RTL registers may start with hold_ too, so the whole name is matched.
set cell_area 0.0
set cell_count 0
set slvt_count 0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    if {![string match FILLER* $name]} {
      set physical_area [expr {$physical_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  }
}
if {!$cell_count} {
  cannot_run "no standard cells in $database"
}

# Hold buffers. None found means the naming has changed or hold was never repaired, and either is
# a reason to look rather than to pass.
if {!$hold_count} {
  cannot_run "no hold buffers (instances hold<N>) in $database"
}
set hold_limit [expr {[info exists partition] ? 10.0 : 8.0}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_share < $hold_limit}] [format "hold buffers %.2f%% of the standard cell area (under %.0f%%): %d buffers, %.1f of %.1f um2" \
  $hold_share $hold_limit $hold_count $hold_area $cell_area]
set masters [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]
puts "      hold buffer cells: [join [lmap {master count} $masters {expr {"$master $count"}}] {, }]"

# SLVT share by instance count
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
verdict [expr {$slvt_share <= 28.0}] [format "SLVT %.2f%% of the standard cells (at most 28%%): %d of %d" $slvt_share $slvt_count $cell_count]

# Utilization of the final layout as a figure; the floorplan check holds the target at synthesis.
set core [$block getCoreArea]
set core_area [expr {[$block dbuToMicrons [$core dx]] * [$block dbuToMicrons [$core dy]]}]
set used [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
puts [format "      utilization %.1f%% (target %.1f%%): cells %.1f, taps %.1f, macros %.1f of %.1f um2 core" \
  $used $utilization $cell_area $physical_area $macro_area $core_area]

if {$misses} {
  puts "cell_checks: $misses misses"
  exit 1
}
puts "cell_checks: hold buffer and SLVT shares within their limits"
