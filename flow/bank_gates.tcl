# bank clock gates: held off the tree builder, then set one level above their leaves
# The tree builder hangs each gate on a leaf net, as if it were a register, builds a tree of its own below it and
# delays the rest of the domain to match (238 delay buffers with the bank gates, against 76 without). The gates'
# clock pins are therefore left off while the tree is built. Afterwards each gate's registers are split by
# position into groups of at most eight under leaf buffers, which a strong buffer after the gate drives, and the
# gate's clock pin joins the net three levels above the nearest leaf of its domain, in the place of a branch
# buffer, so its bank arrives at about the level of its ungated neighbours.

proc bank_gate_sinks {gate} {
  set sinks {}
  set buffers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

proc bank_gates_hold {} {
  set block [ord::get_db_block]
  set ::xpc_bank_gates {}
  foreach gate [$block getInsts] {
    if {![string match *slgcp* [[$gate getMaster] getName]] || [string match u_clocks.* [$gate getName]]} continue
    lassign [bank_gate_sinks $gate] sinks buffers
    if {[llength $sinks] > 64} continue
    set clock [$gate findITerm CLK]
    lappend ::xpc_bank_gates [list [$gate getName] [[$clock getNet] getName]]
    if {$::env(XPC_BANK_GATES) eq "held"} { $clock disconnect }
  }
  utl::info FLW 1030 "[llength $::xpc_bank_gates] bank clock gates, $::env(XPC_BANK_GATES) by the tree builder"
}

# cells from the domain's root mux to this one
proc bank_clock_depth {inst} {
  set depth 0
  while {![string match u_clocks.* [$inst getName]]} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    incr depth
  }
  return $depth
}

# nets of the tree below a net that clock registers or macros
proc bank_leaf_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {![string match *slgcp* $master] && ![string match sg13g2_inv* $master]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend found $net }
  }
  return $found
}

proc split_by_position {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set ordered {}
  foreach point [lsort -integer -index $index $points] { lappend ordered [lindex $point 2] }
  set half [expr {([llength $ordered] + 1) / 2}]
  return [concat [split_by_position [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [split_by_position [lrange $ordered $half end] $size]]
}

proc bank_gates_attach {} {
  set block [ord::get_db_block]
  set max_fanout 8
  set regions [sram_regions]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set levels {}
  set index 0
  foreach entry $::xpc_bank_gates {
    lassign $entry gate_name root_name
    set gate [$block findInst $gate_name]
    set root [$block findNet $root_name]
    if {$gate eq "NULL" || $root eq "NULL"} { utl::error FLW 1031 "bank gate $gate_name or its net $root_name is gone" }

    # leaves of the bank
    lassign [bank_gate_sinks $gate] sinks buffers
    foreach iterm $sinks { $iterm disconnect }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$buffer getITerms] { $iterm disconnect }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
    }
    # the gate's own cell is too weak for a bank's leaves, so one strong buffer stands between them
    set gate_net [odb::dbNet_create $block clknet_gate_${index}]
    $gate_net setSigType CLOCK
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_gate_${index}]
    $driver setSourceType TIMING
    [$driver findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$driver findITerm X] connect $gate_net
    set leaves {}
    set cx 0
    set cy 0
    foreach group [split_by_position $sinks $max_fanout] {
      set leaf [odb::dbInst_create $block $leaf_master clkbuf_gate_${index}_[llength $leaves]]
      set leaf_net [odb::dbNet_create $block clknet_gate_${index}_[llength $leaves]]
      $leaf_net setSigType CLOCK
      set x 0
      set y 0
      foreach iterm $group {
        $iterm connect $leaf_net
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      $leaf setSourceType TIMING
      [$leaf findITerm A] connect $gate_net
      [$leaf findITerm X] connect $leaf_net
      lappend leaves $leaf
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $leaves]}]
    set cy [expr {$cy / [llength $leaves]}]
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    set home [region_of $regions $cx $cy]

    # nearest leaf of the domain, in the bank's own region where it has one, and the net two levels above it
    set ranked {}
    foreach net [bank_leaf_nets $root] {
      lassign [inst_point [[$net getFirstOutput] getInst]] x y
      set outside [expr {[region_of $regions $x $y] == $home ? 0 : 1}]
      lappend ranked [list $outside [expr {abs($x - $cx) + abs($y - $cy)}] $net]
    }
    set target ""
    set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
    for {set climbs 3} {$climbs >= 0 && $target eq ""} {incr climbs -1} {
      foreach candidate $ranked {
        set leaf_net [lindex $candidate 2]
        set leaf_depth [bank_clock_depth [[$leaf_net getFirstOutput] getInst]]
        set net $leaf_net
        for {set climb 0} {$climb < $climbs} {incr climb} {
          set driver [[$net getFirstOutput] getInst]
          if {[string match u_clocks.* [$driver getName]]} break
          set net [[$driver findITerm A] getNet]
        }
        if {[llength [$net getITerms]] - 1 < $max_fanout} {
          set target $net
          break
        }
      }
    }
    if {$target eq ""} { utl::error FLW 1032 "no net with room above a leaf of $root_name for $gate_name" }
    [$gate findITerm CLK] connect $target

    # the gate and its buffer stand at the branch point, where the buffer that they replace would stand, so
    # the gate's weak output drives only the buffer beside it and the buffer drives the wire to the bank
    lassign [[[$target getFirstOutput] getInst] getLocation] bx by
    $gate setLocation $bx $by
    $gate setPlacementStatus PLACED
    $driver setLocation $bx $by
    dict incr levels [expr {[bank_clock_depth $gate] + 2 - $leaf_depth}]
    incr index
  }
  utl::info FLW 1033 "$index bank clock gates set above their leaves; leaf level against the nearest leaf: $levels"
}
