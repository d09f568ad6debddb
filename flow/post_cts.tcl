set block [ord::get_db_block]
# the kit's Liberty fanout limit binds clock nets too
set max_fanout 8

# sram clocks onto the register leaves
# each macro takes the nearest leaf net of its own domain that has room, which is the leaf of its
# capture registers in the channel below it.
set macros {}
foreach entry $::xpc_sram_clocks {
  lassign $entry inst_name pin root
  dict lappend macros $inst_name [list $pin $root]
}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [lindex $pins 0 1]

  set leaf_net ""
  set leaf_distance 0
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${root}_regs" [$leaf getName]]} continue
    set net [[$leaf getFirstOutput] getNet]
    if {[llength [$net getITerms]] - 1 + [llength $pins] > $max_fanout} continue
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
    if {$leaf_net eq "" || $distance < $leaf_distance} {
      set leaf_net $net
      set leaf_distance $distance
    }
  }
  if {$leaf_net eq ""} { utl::error FLW 961 "no leaf of the $root tree has room for $inst_name" }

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

# port budgets count from the mean arrival of the built tree, so the constraints are read again now
# and repair works on them.
set ::clock_tree_built 1
source $::env(XPC_SDC)
source $::env(XPC_ROOT)/constraints/xpc_flow_shift.sdc

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
