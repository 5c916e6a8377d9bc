# The top's placement steps beside the partition row (sourced by flow/place.tcl at the top only).

# Global placement keeps its cells out of the gaps beside the partitions, from the row's foot to its top.
# The partitions' abstracts block M2 to M6 and M7 runs north-south, so no horizontal layer crosses the row,
# and cells that placement put in the gaps (4,539 in the ninth rebuild, read-data multiplexers among them)
# had nets to each other across a partition: that rebuild's global route stood at 56,088 gcells of overflow
# after two passes, 13,164 of them in gcells over the partitions with no capacity
# (runs/scupper_fcb_route.rst). The partitions' functional pins are all on their south and north edges, and
# the gaps keep the scan wires from the north edge to their west and east pins. The blockages are soft, so
# that legalization may still put a cell there: with hard ones, 45 scan port buffers that global placement
# left in the gaps were more than the legalizer's reach (27 um) from a free row (DPL-0036).
proc keep_partition_gaps_free {partition} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      set box [$inst getBBox]
      lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $row]} {
    error "place: no instance of $partition"
  }
  set row [lsort -integer -index 0 $row]
  set bottom [tcl::mathfunc::min {*}[lmap box $row {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]]
  set left [$core xMin]
  set gaps 0
  foreach box [concat $row [list [list [$core xMax] 0 [$core xMax] 0]]] {
    if {[lindex $box 0] > $left} {
      set blockage [odb::dbBlockage_create $block $left $bottom [lindex $box 0] $top]
      $blockage setSoft
      incr gaps
    }
    set left [lindex $box 2]
  }
  puts "place: $gaps gaps beside the partitions under soft blockages"
}
