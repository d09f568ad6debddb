# cells that join two channels of one column
# The global placer prices a net as if it could cross an SRAM, but no signal layer runs upright over a macro, so a
# net from one channel to the next runs out through both mouths. The page mux between the C1 and C3 capture
# registers sat in both channels, and its nets ran 1.2 mm round C3 (run 7). A cell on a failing path that sits
# in a channel and has a pin in another channel of its column, or above or below the column's macros, moves to
# its channel's mouth. Moving every such cell after global placement crowded the mouths until global routing
# failed (run 9), so only the cells of failing paths move, in the timing ECO.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::xpc_escape_fanout 20

# channels between stacked macros, with the side that opens to the centre
set columns {west {} east {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? "west" : "east"}]
  dict lappend columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels {}
dict for {side macros} $columns {
  set macros [lsort -integer -decreasing -index 1 $macros]
  for {set i 0} {$i + 1 < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] x0 y0 x1
    set lower_top [lindex [lindex $macros [expr {$i + 1}]] 3]
    lappend channels [list $side $x0 $lower_top $x1 $y0]
  }
}

# the upper macro's pins stand on the channel's top edge
proc channel_of {channels x y} {
  set index 0
  foreach channel $channels {
    lassign $channel side x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 + 2000} { return $index }
    incr index
  }
  return -1
}

# the column that a point lies over, west or east, outside the centre
proc column_of {channels x} {
  foreach channel $channels {
    lassign $channel side x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} { return $side }
  }
  return ""
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the channel of each given cell that has a pin in another channel of its column
proc channel_strays {channels insts} {
  set moves {}
  foreach inst $insts {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set home [channel_of $channels [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$home < 0} continue
    lassign [lindex $channels $home] side
    set stray 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
      if {[llength [$net getITerms]] > $::xpc_escape_fanout} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SCD SCE}} continue
        lassign [pin_point $other] x y
        if {[column_of $channels $x] eq $side && [channel_of $channels $x $y] != $home} { set stray 1 }
      }
    }
    if {$stray} { lappend moves $inst $home }
  }
  return $moves
}

proc move_to_mouths {channels moves} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {inst home} $moves {
    lassign [lindex $channels $home] side x0 y0 x1 y1
    set width [[$inst getMaster] getWidth]
    set x [expr {$side eq "west" ? $x1 + 10 * $dbu : $x0 - 10 * $dbu - $width}]
    $inst setLocation $x [lindex [$inst getLocation] 1]
  }
}
