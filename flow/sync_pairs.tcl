source $::env(XPC_ROOT)/flow/synchronizers.tcl

# synchronizer stages side by side
# Each second stage is put on the nearest free site of its row and its first stage on the site beside it, on
# the side that the first stage came from. A pair that already abuts in one row stays. The placed pairs join
# the fixed cells as obstacles, so that no two pairs claim the same sites.
set block [ord::get_db_block]

proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# fixed cells other than the stages themselves, since the OCC's synchronizers are held fixed from the tree on
set stages {}
foreach pair [synchronizer_pairs $block] {
  foreach stage [lrange $pair 1 2] { dict set stages $stage 1 }
}
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $stages $inst]} continue
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend taken [box_corners [$inst getBBox]] }
}

proc rows_by_distance {block x y} {
  set ranked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    lappend ranked [list [expr {$dx + abs($y - [$box yMin])}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

proc free_span {taken x0 y0 x1 y1} {
  foreach box $taken {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 0 }
  }
  return 1
}

set moved 0
set kept 0
set pairs [synchronizer_pairs $block]
foreach pair $pairs {
  lassign $pair name first second
  if {$second eq ""} { utl::error FLW 1002 "synchronizer $name has no second stage" }
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  # A pair placed before the spare stage can abut under a spare cluster fixed since, so it is kept only when
  # both stages are clear of the fixed cells (cluster c52 on the ring reset synchronizer, run 26).
  set clear [expr {[free_span $taken {*}[box_corners $first_box]] && [free_span $taken {*}[box_corners $second_box]]}]
  if {[stages_abut $first $second] && ($clear || [$first isFixed] || [$second isFixed])} {
    lappend taken [box_corners $first_box] [box_corners $second_box]
    incr kept
    continue
  }

  set first_width [[$first getMaster] getWidth]
  set second_width [[$second getMaster] getWidth]
  set height [[$second getMaster] getHeight]
  set sides [expr {[$first_box xMin] + [$first_box xMax] < [$second_box xMin] + [$second_box xMax] ? "left right" : "right left"}]
  lassign [$second getLocation] x y

  # a fixed cell or an earlier pair on the spot: the pair slides along the row, nearest offset first, and
  # only then tries the nearest other rows
  set placed 0
  foreach row [lrange [rows_by_distance $block $x $y] 0 4] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    set start [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
    set start [expr {min(max($start, [$row_box xMin]), [$row_box xMax] - $second_width)}]
    for {set step 0} {$step <= 80 && !$placed} {incr step} {
      set second_x [expr {$start + ($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site}]
      foreach side $sides {
        set first_x [expr {$side eq "left" ? $second_x - $first_width : $second_x + $second_width}]
        set x0 [expr {min($first_x, $second_x)}]
        set x1 [expr {$x0 + $first_width + $second_width}]
        if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} continue
        if {![free_span $taken $x0 $row_y $x1 [expr {$row_y + $height}]]} continue
        foreach {inst inst_x} [list $first $first_x $second $second_x] {
          $inst setOrient [$row getOrient]
          $inst setLocation $inst_x $row_y
          $inst setPlacementStatus PLACED
        }
        lappend taken [box_corners [$first getBBox]] [box_corners [$second getBBox]]
        set placed 1
        break
      }
    }
    if {$placed} break
  }
  if {!$placed} {
    utl::warn FLW 1004 "no free sites beside the second stage of synchronizer $name"
    continue
  }
  incr moved
}
utl::info FLW 1001 "[llength $pairs] synchronizers: $moved placed with their stages side by side, $kept already so"
