# channels between stacked SRAMs, and the band under the lowest SRAM of each column
# Each region is listed as name, side, x0 y0 x1 y1 and the y of the pin edge above it. The upper macro's pins
# stand on the region's top edge, and the region opens to the centre on the side away from the die edge.
proc sram_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set depth [expr {round($::env(XPC_CHANNEL) * $dbu)}]
  set columns {west {} east {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? "west" : "east"}]
    dict lappend columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set regions {}
  dict for {side macros} $columns {
    set macros [lsort -integer -decreasing -index 1 $macros]
    for {set i 0} {$i < [llength $macros]} {incr i} {
      lassign [lindex $macros $i] x0 y0 x1 y1 name
      if {$i + 1 < [llength $macros]} {
        set floor [lindex $macros [expr {$i + 1}] 3]
      } else {
        set floor [expr {max([$core yMin], $y0 - $depth)}]
      }
      lappend regions [list $name $side $x0 $floor $x1 $y0]
    }
  }
  return $regions
}

# index of the region that holds a point, or -1 in the centre
proc region_of {regions x y} {
  set index 0
  foreach region $regions {
    lassign $region name side x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 + 2000} { return $index }
    incr index
  }
  return -1
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
