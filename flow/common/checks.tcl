# Reads an SDC and stops on any pattern that matched nothing, which OpenSTA only warns about.
proc read_constraints {sdc} {
  tee -variable log [list source $sdc]
  set missed [regexp -all -inline -line {^.*(?:not found|matched nothing|no matches).*$} $log]
  if {[llength $missed]} {
    error "$sdc: [llength $missed] constraints match nothing:\n[join $missed \n]"
  }
}

# Shift mode's constraints for the repair stages. The SDC holds test_mode at 1 and with it every clock gate's
# SE, and OpenSTA passes no clock edge through an ICG whose SE or ENA is held: the registers behind clock gates
# went untimed in the flow's shift-mode sessions, while sign-off times them, and the partition's ten shift-mode
# hold misses at FF were all behind the receive path's gate. The gates' SE pins alone are held at 0 here, which
# leaves each gate passing the clock under its free enable; test_mode stays at 1 everywhere else. (Left free
# at the top, test_mode gave 4,350 hold misses of up to 417 ps that the mode does not have.)
proc read_shift_constraints {} {
  global level
  read_constraints constraints/$level.shift.sdc
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
  puts "constraints: SE of [llength $gates] clock gates held at 0 in shift mode, so that their registers are timed"
}

# Unconstrained endpoints, unclocked registers, loops and ports without a delay stop the flow, all but the
# inputs that the level's settings name as having none.
proc check_constrained {report exempt} {
  set faults {}
  set found {}
  foreach {kind flags} {
    "inputs without delay" {1 0 0 0 0 0 0}
    "outputs without delay" {0 1 0 0 0 0 0}
    "register clock pins without clock" {0 0 0 1 0 0 0}
    "unconstrained endpoints" {0 0 0 0 1 0 0}
    "combinational loops" {0 0 0 0 0 1 0}
    "generated clocks" {0 0 0 0 0 0 1}
  } {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      set names [lrange $finding 1 end]
      if {$kind eq "inputs without delay"} {
        set names [lmap name $names {
          set skip 0
          foreach pattern $exempt {
            if {[string match $pattern $name]} {
              set skip 1
            }
          }
          expr {$skip ? [continue] : $name}
        }]
      }
      if {[llength $names]} {
        lappend faults "[llength $names] $kind: [join [lrange $names 0 9] {, }]"
        lappend found "$kind:" {*}$names
      }
    }
  }
  set file [open $report w]
  puts $file [join $found \n]
  close $file
  if {[llength $faults]} {
    error "check_setup is not clean:\n[join $faults \n]"
  }
  puts "constraints: every endpoint and port constrained"
}

# Every macro placed, inside the core, on the manufacturing grid, in an allowed orientation and clear of the others.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      lappend faults "$name is not placed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend macros [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance on a supply net and, once cells sit on rows, each supply net whole.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are unconnected: [join [lrange $faults 0 9] {, }]"
  }
  foreach net [$block getNets] {
    if {$grid && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected"
}
