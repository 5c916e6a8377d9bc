# The clock muxes of each level: the cell on a clock port's net, and its drive strength. Sourced by the tree
# stage at both levels; the top's own tree steps are in top.tcl.

# the only cell other than a partition that the net drives: its input pin and its output net
proc clock_mux_on {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        return [list $inst $iterm [$pin getNet]]
      }
    }
  }
  error "no clock mux on [$net getName]"
}

# The clock muxes map to the weakest AND-OR cell, which drove the root of the tree with a 150 ps slew.
# Each one takes the next drive strength of its cell, with the same function and pins.
proc upsize_clock_muxes {ports} {
  set block [ord::get_db_block]
  foreach name $ports {
    if {[catch {clock_mux_on [[$block findBTerm $name] getNet]} found]} continue
    set mux [lindex $found 0]
    set master [$mux getMaster]
    if {![regsub {x1(_ASAP7_75t_)[A-Z]+$} [$master getName] {x2\1L} stronger]} continue
    set found [[ord::get_db] findMaster $stronger]
    if {$found ne "NULL"} {
      $mux swapMaster $found
      puts "clock: [$mux getName] on $name from [$master getName] to $stronger"
    }
  }
}
