source $::env(XPC_ROOT)/flow/sram_regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# cell mix
# Reset pins and NAND2 inputs are tied high and every other input low, and each tie cell drives at most eight
# pins, the kit's default fanout limit.
set cluster_mix {
  dff sg13g2_sdfrbpq_1 2  inv sg13g2_inv_2 2  nand2 sg13g2_nand2_2 2  nor2 sg13g2_nor2_2 2
  xor2 sg13g2_xor2_1 1  mux2 sg13g2_mux2_2 1  a21oi sg13g2_a21oi_2 1  o21ai sg13g2_o21ai_1 1
  nand3 sg13g2_nand3_1 1  buf sg13g2_buf_4 1  dly sg13g2_dlygate4sd3_1 2  diode sg13g2_antennanp 2
}
set group_mix {
  dff sg13g2_sdfrbpq_1 1  nand2 sg13g2_nand2_2 1  nor2 sg13g2_nor2_2 1  buf sg13g2_buf_4 1
  dly sg13g2_dlygate4sd3_1 2  diode sg13g2_antennanp 2
}
set tie_fanout 8

proc tie_level {role pin} {
  if {$pin eq "RESET_B" || $role eq "nand2"} { return high }
  return low
}

proc mix_width {mix} {
  set width 0
  foreach {role master count} $mix {
    incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
  }
  return $width
}

# clock domains by root net
set domains {}
foreach {domain root_name} {clk_wave u_clocks.u_occ_wave.u_mux.u_cell clk_tone u_clocks.u_occ_tone.u_mux.u_cell
  clk_ring u_clocks.u_ring_mux.u_cell} {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} { utl::error FLW 1030 "no clock root cell $root_name" }
  dict set domains [[[$root findITerm X] getNet] getName] $domain
}

proc net_domain {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::domains [$net getName]]} { return [dict get $::domains [$net getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {A CLK A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} break
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]?_?CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# functional registers by domain; the OCC control registers and reset synchronizers run on the raw clock
set registers {}
set std_cells {}
set occ_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_clocks\.u_occ_(wave|tone)\.} $name]} { lappend occ_cells $inst }
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} continue
  lappend std_cells $inst
  if {![$master isSequential] || [string match *lgcp* [$master getName]]} continue
  if {[string match u_clocks.* $name]} continue
  set clock [clock_pin $inst]
  if {$clock eq "NULL"} continue
  set domain [net_domain [$clock getNet]]
  if {$domain eq ""} continue
  lassign [inst_point $inst] x y
  lappend registers [list $x $y $domain]
}
utl::info FLW 1031 "[llength $registers] functional registers and [llength $std_cells] cells to cover"

# macros, channels and bands
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
lassign $::env(XPC_KEEPOUT) keepout_x keepout_y
set keepout_x [um $keepout_x]
set keepout_y [um $keepout_y]
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# the south port registers' rows
# The pins' own registers stand in the rows nearest the south edge, and a cluster there would push them from
# their pins, whose budgets leave no room.
set port_top [expr {[$core yMin] + [um $::env(XPC_SPARE_PORT_ROWS)]}]

# density hot spots, each as x0 y0 x1 y1 in um
set hot_spots {}
foreach {x0 y0 x1 y1} $::env(XPC_SPARE_HOT_SPOTS) {
  lappend hot_spots [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

# rows of the core, by their bottom edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_covers {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} { return 1 }
  }
  return 0
}

proc snap {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# two rows of cells whose lower left corner lies at x y
proc footprint {x y width} {
  return [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::row_height}]]
}

set clusters {}
proc free_for_cluster {box} {
  lassign $box x0 y0 x1 y1
  if {![row_covers $y0 $x0 $x1] || ![row_covers [expr {$y0 + $::row_height}] $x0 $x1]} { return 0 }
  if {$y0 < $::port_top} { return 0 }
  foreach macro $::macros {
    lassign $macro mx0 my0 mx1 my1
    if {[overlaps $box [list [expr {$mx0 - $::keepout_x}] [expr {$my0 - $::keepout_y}] [expr {$mx1 + $::keepout_x}] \
      [expr {$my1 + $::keepout_y}]]]} { return 0 }
  }
  foreach area [concat $::channels $::hot_spots] {
    if {[overlaps $box $area]} { return 0 }
  }
  # legalization moves the OCC cells after this stage, so a cluster keeps 103 um from them for the floorplan
  # check's 100 um (c51 ended at 99.8 um in run 27). At 110 um the OCC corner was left 161 um from a spare.
  foreach inst $::occ_cells {
    set cell [$inst getBBox]
    if {[box_distance $box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]] < [um 103]} { return 0 }
  }
  foreach cluster $::clusters {
    if {[box_distance $box [lindex $cluster 1]] < [um 20]} { return 0 }
  }
  return 1
}

# the nearest free place to a point, searched outwards on the row and site grid
proc free_place {x y width reach} {
  set best ""
  set best_distance ""
  set step_x [expr {10 * $::site_width}]
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $::row_height} {
    set place_y [snap [expr {$y + $dy - $::row_height}] [$::core yMin] $::row_height]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step_x} {
      set place_x [snap [expr {$x + $dx - $width / 2}] [$::core xMin] $::site_width]
      set distance [expr {hypot($place_x + $width / 2 - $x, $place_y + $::row_height - $y)}]
      if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} continue
      set box [footprint $place_x $place_y $width]
      if {![free_for_cluster $box]} continue
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

# distances along a path that a route can take
# A 10 um grid over the core, without the nodes on a macro, since no signal layer crosses one. Steps cost 10 um
# and diagonals 14 um.
set grid_step [um 10]
set grid_nx [expr {([$core xMax] - [$core xMin]) / $grid_step + 1}]
set grid_ny [expr {([$core yMax] - [$core yMin]) / $grid_step + 1}]
set blocked [lrepeat [expr {$grid_nx * $grid_ny}] 0]
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  for {set iy [expr {($y0 - [$core yMin]) / $grid_step}]} {$iy < $grid_ny} {incr iy} {
    set y [expr {[$core yMin] + $iy * $grid_step}]
    if {$y >= $y1} break
    if {$y <= $y0} continue
    for {set ix 0} {$ix < $grid_nx} {incr ix} {
      set x [expr {[$core xMin] + $ix * $grid_step}]
      if {$x > $x0 && $x < $x1} { lset blocked [expr {$iy * $grid_nx + $ix}] 1 }
    }
  }
}

# the nearest open node to a point
# A cell that global placement leaves deep over a macro (up to 300 um in from its edge) takes the nearest node
# off the macro, since legalization moves it out.
proc grid_node {x y} {
  set ix [expr {min($::grid_nx - 1, max(0, round(double($x - [$::core xMin]) / $::grid_step)))}]
  set iy [expr {min($::grid_ny - 1, max(0, round(double($y - [$::core yMin]) / $::grid_step)))}]
  for {set reach 0} {$reach < 31} {incr reach} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy} {
      for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx} {
        set jx [expr {$ix + $dx}]
        set jy [expr {$iy + $dy}]
        if {$jx < 0 || $jy < 0 || $jx >= $::grid_nx || $jy >= $::grid_ny} continue
        set node [expr {$jy * $::grid_nx + $jx}]
        if {![lindex $::blocked $node]} { return $node }
      }
    }
  }
  return -1
}

# distance in um from every node to the nearest source point
proc distance_field {points} {
  set nx $::grid_nx
  set ny $::grid_ny
  set far 1000000
  set distance [lrepeat [expr {$nx * $ny}] $far]
  array set bucket {}
  foreach point $points {
    set node [grid_node {*}$point]
    if {$node < 0} continue
    lset distance $node 0
    lappend bucket(0) $node
  }
  set last 0
  for {set d 0} {$d <= $last} {incr d} {
    if {![info exists bucket($d)]} continue
    foreach node $bucket($d) {
      if {[lindex $distance $node] != $d} continue
      set ix [expr {$node % $nx}]
      set iy [expr {$node / $nx}]
      foreach {dx dy cost} {1 0 10 -1 0 10 0 1 10 0 -1 10 1 1 14 1 -1 14 -1 1 14 -1 -1 14} {
        set jx [expr {$ix + $dx}]
        set jy [expr {$iy + $dy}]
        if {$jx < 0 || $jy < 0 || $jx >= $nx || $jy >= $ny} continue
        set next [expr {$jy * $nx + $jx}]
        if {[lindex $::blocked $next]} continue
        set reached [expr {$d + $cost}]
        if {$reached < [lindex $distance $next]} {
          lset distance $next $reached
          lappend bucket($reached) $next
          if {$reached > $last} { set last $reached }
        }
      }
    }
    unset bucket($d)
  }
  return $distance
}

# a point's distance, with the offset to its node
proc field_distance {field x y} {
  set node [grid_node $x $y]
  set node_x [expr {[$::core xMin] + ($node % $::grid_nx) * $::grid_step}]
  set node_y [expr {[$::core yMin] + ($node / $::grid_nx) * $::grid_step}]
  return [expr {[lindex $field $node] + hypot($x - $node_x, $y - $node_y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the footprint's corners and centre, as source points
proc footprint_points {box} {
  lassign $box x0 y0 x1 y1
  return [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1] \
    [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}

# channel groups
# Rows just below each capture band, spread evenly along the channel at most 200 um apart. A group takes the
# clock of its channel's macro.
proc macro_role {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {g_page\[(\d)\]\.g_half\[(\d)\]} $name -> page half]} { return C[expr {2 * $page + $half}] }
  if {[regexp {u_hist\.g_bank\[(\d)\]} $name -> bank]} { return H$bank }
  if {[string match *u_crosstalk* $name]} { return T0 }
  if {[string match *u_cubic* $name]} { return T1 }
  utl::error FLW 1033 "no role for macro $name"
}

set band [um $::env(XPC_CAPTURE_BAND)]
set group_width [expr {[mix_width $group_mix] + 2 * [[$db findMaster sg13g2_tielo] getWidth]}]
set group_width [expr {($group_width / 2 / $site_width + 2) * $site_width}]
set groups {}
foreach region [sram_regions] {
  lassign $region name side x0 y0 x1 y1
  set macro [$block findInst $name]
  set domain [net_domain [[clock_pin $macro] getNet]]
  if {$domain eq ""} { utl::error FLW 1034 "no clock domain for $name" }
  set role [macro_role $name]
  set count [expr {int(ceil(double($x1 - $x0) / [um 200]))}]
  set y [expr {$y1 - $band - 2 * $row_height}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count - $group_width / 2}]
    set x [snap $x [$core xMin] $site_width]
    set box [footprint $x $y $group_width]
    if {![row_covers $y $x [lindex $box 2]] || ![row_covers [expr {$y + $row_height}] $x [lindex $box 2]]} {
      utl::error FLW 1035 "no rows for the spare group [expr {$index + 1}] under $role"
    }
    lappend groups [list g$role[format %c [expr {97 + $index}]] $box [list $domain]]
  }
}
utl::info FLW 1036 "[llength $groups] spare groups in the SRAM channels"

# logic clusters on a grid over the logic
set cluster_width [expr {[mix_width $cluster_mix] + 5 * [[$db findMaster sg13g2_tielo] getWidth]}]
set cluster_width [expr {($cluster_width / 2 / $site_width + 2) * $site_width}]
set pitch [um $::env(XPC_SPARE_PITCH)]
set keep [um 75]
set logic_points {}
foreach inst $std_cells { lappend logic_points [inst_point $inst] }

proc near_logic {x y reach} {
  foreach point $::logic_points {
    lassign $point px py
    if {abs($px - $x) <= $reach && abs($py - $y) <= $reach && hypot($px - $x, $py - $y) <= $reach} { return 1 }
  }
  return 0
}

proc in_any {x y areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

set macro_areas {}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  lappend macro_areas [list [expr {$x0 - $keepout_x}] [expr {$y0 - $keepout_y}] [expr {$x1 + $keepout_x}] [expr {$y1 + $keepout_y}]]
}
set dropped 0
set moved 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[in_any $x $y [concat $macro_areas $channels]] || ![near_logic $x $y $keep]} {
      incr dropped
      continue
    }
    set box [free_place $x $y $cluster_width [um 75]]
    if {$box eq ""} {
      utl::warn FLW 1037 "no free place for the cluster at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
      incr dropped
      continue
    }
    lassign $box x0 y0
    if {hypot($x0 + $cluster_width / 2 - $x, $y0 + $row_height - $y) > [um 5]} { incr moved }
    lappend clusters [list [format c%02d [llength $clusters]] $box {}]
  }
}
utl::info FLW 1038 "[llength $clusters] spare clusters on the grid, $moved moved to free sites, $dropped points dropped"

# clusters where logic is still out of reach
# The grid leaves gaps beside the OCC keep-out, the port rows and the hot spots. The farthest cell then gets a
# cluster of its own, with a margin for the cells that the tree and repair still move.
set cover_limit $::env(XPC_SPARE_CELL_REACH)
for {set round 0} {$round < 40} {incr round} {
  set sources {}
  foreach spare [concat $clusters $groups] { lappend sources {*}[footprint_points [lindex $spare 1]] }
  set field [distance_field $sources]
  set worst ""
  set worst_distance 0
  foreach inst $std_cells {
    set distance [field_distance $field {*}[inst_point $inst]]
    if {$distance > $worst_distance} { set worst $inst; set worst_distance $distance }
  }
  if {$worst_distance <= $cover_limit} break
  lassign [inst_point $worst] x y
  set box ""
  for {set reach [um 20]} {$box eq "" && $reach <= [um 140]} {incr reach [um 20]} {
    set box [free_place $x $y $cluster_width $reach]
  }
  if {$box eq ""} {
    utl::warn FLW 1039 "[$worst getName] lies [format %.0f $worst_distance] um from a spare, with no free place nearer"
    break
  }
  lappend clusters [list [format c%02d [llength $clusters]] $box {}]
  utl::info FLW 1040 "cluster [llength $clusters] added for [$worst getName] at [format %.0f $worst_distance] um"
}
utl::info FLW 1041 "farthest cell [format %.0f $worst_distance] um from a spare cluster or group"

# clock of each cluster's flip-flops
# The functional registers within 75 um vote. A cluster with none in reach takes the clock of the nearest.
proc vote {x y} {
  set counts {}
  set nearest ""
  set nearest_distance ""
  foreach register $::registers {
    lassign $register rx ry domain
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance <= $::keep} { dict incr counts $domain }
    if {$nearest eq "" || $distance < $nearest_distance} { set nearest $domain; set nearest_distance $distance }
  }
  set best $nearest
  set best_count 0
  foreach domain [lsort [dict keys $counts]] {
    if {[dict get $counts $domain] > $best_count} { set best $domain; set best_count [dict get $counts $domain] }
  }
  return $best
}

set voted {}
foreach cluster $clusters {
  lassign $cluster id box
  lassign $box x0 y0 x1 y1
  set domain [vote [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend voted [list $id $box [list $domain $domain]]
}
set clusters $voted

# registers out of reach of a spare flip-flop of their own clock
# A domain in the minority everywhere (the ring registers among the wave and tone logic at the north) would lose
# every vote, so the nearest cluster with two flip-flops of another clock gives its second one to that domain.
set flop_limit $::env(XPC_SPARE_FLOP_REACH)
for {set round 0} {$round < 40} {incr round} {
  set fields {}
  foreach domain [lsort -unique [lmap register $registers { lindex $register 2 }]] {
    set sources {}
    foreach spare [concat $clusters $groups] {
      lassign $spare id box flops
      if {$domain in $flops} { lappend sources {*}[footprint_points $box] }
    }
    dict set fields $domain [distance_field $sources]
  }
  set worst ""
  set worst_distance 0
  foreach register $registers {
    lassign $register x y domain
    set distance [field_distance [dict get $fields $domain] $x $y]
    if {$distance > $worst_distance} { set worst $register; set worst_distance $distance }
  }
  if {$worst_distance <= $flop_limit} break
  lassign $worst x y domain
  set best ""
  set best_distance ""
  set index 0
  foreach cluster $clusters {
    lassign $cluster id box flops
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2 - $x, ($y0 + $y1) / 2 - $y)}]
    if {[lindex $flops 0] eq [lindex $flops 1] && $domain ni $flops && ($best eq "" || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best eq ""} {
    utl::warn FLW 1042 "a $domain register lies [format %.0f $worst_distance] um from a spare of its clock"
    break
  }
  lset clusters $best 2 1 $domain
  utl::info FLW 1043 "[lindex $clusters $best 0] takes a $domain flip-flop for a register [format %.0f $worst_distance] um away"
}
utl::info FLW 1044 "farthest register [format %.0f $worst_distance] um from a spare flip-flop of its clock"

# cells
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$power_net eq "NULL" || $ground_net eq "NULL"} { utl::error FLW 1046 "no VDD or VSS net for the spares" }
set root_nets {}
dict for {net_name domain} $domains { dict set root_nets $domain [$block findNet $net_name] }

proc create_spares {id box mix flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set low {}
  set high {}
  foreach {role master_name count} $mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${id}_${role}_$index]
      lappend cells $inst
      if {$role eq "diode"} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$role eq "dff" && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect [dict get $::root_nets [lindex $flops $index]]
          continue
        }
        lappend [tie_level $role [$mterm getName]] [$inst findITerm [$mterm getName]]
      }
    }
  }

  foreach {level master_name pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
    set pins [set $level]
    for {set index 0} {$index * $::tie_fanout < [llength $pins]} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${id}_tie${level}_$index]
      set net [odb::dbNet_create $block spare_${id}_${level}_$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$index * $::tie_fanout}] [expr {($index + 1) * $::tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
    }
  }

  # supplies first, since global_connect passes over a dont_touch cell
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect $::power_net }
        GROUND { $iterm connect $::ground_net }
      }
    }
    if {![string match *_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }

  # two rows, the flip-flops first, each cell into the shorter row
  # The spares are fixed from the start. Placed like logic, legalization spread some clusters over seven rows and
  # pushed groups into their capture bands.
  lassign $box x0 y0
  set ends [list $x0 $x0]
  foreach inst $cells {
    set row [expr {[lindex $ends 1] < [lindex $ends 0]}]
    set y [expr {$y0 + $row * $::row_height}]
    $inst setOrient [lindex [dict get $::rows $y] 0 2]
    $inst setLocation [lindex $ends $row] $y
    $inst setPlacementStatus FIRM
    lset ends $row [expr {[lindex $ends $row] + [[$inst getMaster] getWidth]}]
  }
  return [llength $cells]
}

set created 0
foreach cluster $clusters {
  lassign $cluster id box flops
  incr created [create_spares $id $box $cluster_mix $flops]
}
foreach group $groups {
  lassign $group id box flops
  incr created [create_spares $id $box $group_mix $flops]
}
utl::info FLW 1045 "$created spare cells in [llength $clusters] clusters and [llength $groups] groups"
