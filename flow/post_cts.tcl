set block [ord::get_db_block]
# the kit's Liberty fanout limit binds clock nets too
set max_fanout 8

# sram clocks onto the register leaves
# each macro takes the nearest sink net of its own domain's sub-tree in the region under it, which holds its
# capture registers, through buffers only, so no clock gate stands in front of it.
source $::env(XPC_ROOT)/flow/sram_regions.tcl
proc sink_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getSourceType] eq "TIMING" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        set drives_sinks 1
      }
    }
    if {$drives_sinks} { lappend found $net }
  }
  return $found
}

set sram_branches 0
set macros {}
foreach entry $::xpc_sram_clocks {
  lassign $entry inst_name pin root
  dict lappend macros $inst_name [list $pin $root]
}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  lassign [iterm_point [$inst findITerm [lindex $pins 0 0]]] x y
  set root [lindex $pins 0 1]
  set key [list $root $inst_name]
  if {![dict exists $::xpc_region_nets $key]} {
    utl::error FLW 961 "the $root tree has no sub-tree under $inst_name"
  }

  set leaf_net ""
  set leaf_distance 0
  set full_net ""
  set full_distance 0
  foreach net [sink_nets [$block findNet [dict get $::xpc_region_nets $key]]] {
    lassign [inst_point [[$net getFirstOutput] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[llength [$net getITerms]] - 1 + [llength $pins] > $max_fanout} {
      if {$full_net eq "" || $distance < $full_distance} {
        set full_net $net
        set full_distance $distance
      }
    } elseif {$leaf_net eq "" || $distance < $leaf_distance} {
      set leaf_net $net
      set leaf_distance $distance
    }
  }

  # every sink net of the sub-tree full: a branch of as many buffers as the levels climbed, from the first net
  # above the nearest leaf that has room, so the macro keeps its registers' depth
  if {$leaf_net eq ""} {
    if {$full_net eq ""} { utl::error FLW 971 "no sink net under $inst_name" }
    set leaf_master [[[$full_net getFirstOutput] getInst] getMaster]
    set net $full_net
    set depth 0
    set added [llength $pins]
    while {[llength [$net getITerms]] - 1 + $added > $max_fanout} {
      set added 1
      set input [[[$net getFirstOutput] getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { utl::error FLW 973 "no net with room above [$full_net getName]" }
      set net [$input getNet]
      incr depth
    }
    for {set level 0} {$level < $depth} {incr level} {
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_${sram_branches}_$level]
      set branch_net [odb::dbNet_create $block clknet_sram_${sram_branches}_$level]
      $branch_net setSigType CLOCK
      $buffer setLocation $x [expr {$y - 10 * [$block getDbUnitsPerMicron]}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch_net
      set net $branch_net
    }
    incr sram_branches
    set leaf_net $net
    set leaf_distance 0
    utl::info FLW 974 "$inst_name clocked through a branch of $depth buffers beside [$full_net getName]"
  }

  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $leaf_net
  }
  utl::info FLW 962 "$inst_name clocked from [$leaf_net getName], [expr {$leaf_distance / 1000.0}] um away"
}

# root repeaters
# the tree builder puts each domain's first buffer at the centre of its sinks, so the OCC mux in the
# top row drove 0.6 to 1.1 mm of wire alone (0.43 ns slew and 0.56 ns of mux and wire delay at the
# slow corner on placement parasitics). A chain of the tree's own buffer cell, the first beside the
# mux and the rest every 300 um on the way to the loads, carries the root net down instead.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_step [expr {300 * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach root_name {u_clocks.u_occ_wave.u_mux.u_cell u_clocks.u_occ_tone.u_mux.u_cell u_clocks.u_ring_mux.u_cell} {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} { utl::error FLW 964 "no clock root cell $root_name" }
  set root_term [$root findITerm X]
  set root_net [$root_term getNet]
  set loads {}
  set cx 0
  set cy 0
  foreach iterm [$root_net getITerms] {
    if {$iterm eq $root_term} continue
    lappend loads $iterm
    set box [$iterm getBBox]
    incr cx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr cy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $loads] == 0} { utl::error FLW 965 "clock root $root_name drives nothing" }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]
  set box [$root_term getBBox]
  set mx [expr {([$box xMin] + [$box xMax]) / 2}]
  set my [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($cx - $mx) + abs($cy - $my)}]
  set count [expr {max(1, int(ceil(double($distance) / $repeater_step)))}]

  set from_net $root_net
  dict set ::xpc_first_repeater $root_name clkbuf_root_$repeaters
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $repeater_master clkbuf_root_$repeaters]
    set net [odb::dbNet_create $block clknet_root_$repeaters]
    $net setSigType CLOCK
    set x [expr {$mx + ($cx - $mx) * $i / $count}]
    set y [expr {$my + ($cy - $my) * $i / $count}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $from_net }
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set from_net $net
    incr repeaters
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from_net
  }
  utl::info FLW 966 "$root_name drives [llength $loads] loads [expr {$distance / 1000.0}] um away through $count repeaters"
}

# clock nets over the fanout limit
# with buffers 300 um apart the small clk_ring tree collapses into one buffer that drives all its
# branches, so those loads are split by position under new buffers of the same cell.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend loads $iterm }
  }
  if {[llength $loads] <= $max_fanout} continue

  set ordered {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend ordered [list [expr {[$box xMin] + [$box xMax]}] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_split_$split]
    set group_net [odb::dbNet_create $block clknet_split_$split]
    $group_net setSigType CLOCK
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 1]
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
      if {[$iterm isOutputSignal]} { $iterm connect $group_net }
    }
    incr split
  }
  utl::info FLW 963 "[$net getName] split from [llength $loads] loads into $groups"
}

# ring tree latency
# in shift mode every domain runs on clk_scan, and the ring tree, a third as deep as the wave and tone
# trees, clocked the ring side of each handshake about 1.2 ns early at the slow corner (run 7: 1.11 ns
# against 2.23 and 2.34 ns), a hold miss on every request and payload bit and at ring_out. A chain of
# XPC_RING_DELAY repeaters after the ring mux, about 0.12 ns each, brings it up to the other trees.
set first [$block findInst [dict get $::xpc_first_repeater u_clocks.u_ring_mux.u_cell]]
set location [[$block findInst u_clocks.u_ring_mux.u_cell] getLocation]
set first_input [$first findITerm A]
set from_net [$first_input getNet]
for {set i 0} {$i < $::env(XPC_RING_DELAY)} {incr i} {
  set buffer [odb::dbInst_create $block $repeater_master clkbuf_ring_delay_$i]
  set net [odb::dbNet_create $block clknet_ring_delay_$i]
  $net setSigType CLOCK
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $net
  set from_net $net
}
$first_input disconnect
$first_input connect $from_net

# clock buffers into their own regions
# The tree builder places branch and delay buffers at points of its own topology and moves those that fall on a
# macro to its nearest edge, so some land in a neighbouring channel and their nets run round the macro. Every
# buffer of a region's sub-tree moves into that region, below its capture band, and every other clock buffer
# in a region moves to the centre just outside the region's mouth.
set regions [sram_regions]
set region_index {}
set index 0
foreach region $regions {
  dict set region_index [lindex $region 0] $index
  incr index
}
set members {}
dict for {key net_name} $::xpc_region_nets {
  set home [dict get $region_index [lindex $key 1]]
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getSourceType] ne "TIMING" || [dict exists $members $inst]} continue
      dict set members $inst $home
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set moved_in 0
set moved_out 0
set mouth_inset [expr {10 * [$block getDbUnitsPerMicron]}]
set band [expr {round($::env(XPC_CAPTURE_BAND) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING"} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set region [region_of $regions {*}[inst_point $inst]]
  if {[dict exists $members $inst]} {
    set home [dict get $members $inst]
    if {$region == $home} continue
    lassign [lindex $regions $home] macro side x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    set y [expr {min(max($y, $y0), max($y0, $y1 - $band - $height))}]
    $inst setLocation $x $y
    incr moved_in
  } elseif {$region >= 0} {
    lassign [lindex $regions $region] macro side x0 y0 x1 y1
    $inst setLocation [expr {$side eq "west" ? $x1 + $mouth_inset : $x0 - $mouth_inset - $width}] $y
    incr moved_out
  }
}
utl::info FLW 975 "$moved_in sub-tree buffers moved into their regions, $moved_out other clock buffers moved out"

# port budgets count from the mean arrival of the built tree, so the constraints are read again now
# and repair works on them.
set ::clock_tree_built 1
source $::env(XPC_SDC)
source $::env(XPC_ROOT)/constraints/xpc_flow_shift.sdc

estimate_parasitics -placement
source $::env(XPC_ROOT)/flow/clock_power.tcl
repair_timing_helper
source $::env(XPC_ROOT)/flow/capture_bands.tcl
source $::env(XPC_ROOT)/flow/sync_pairs.tcl
detailed_placement
check_placement -verbose
global_connect
