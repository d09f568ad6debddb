set block [ord::get_db_block]
set max_fanout 8

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# region mouth buffers keep the netlist source type (pre_cts.tcl)
proc is_clock_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  return [expr {[$inst getSourceType] eq "TIMING" || [string match clkbuf_region_* [$inst getName]]}]
}

proc remove_buffer {inst} {
  set output [clock_output $inst]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
}

# cells from the domain's root mux to this one, the mux excluded
proc clock_depth {inst} {
  set depth 0
  while {![string match u_clocks.* [$inst getName]]} {
    set input [clock_input $inst]
    if {$input eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    incr depth
  }
  return $depth
}

# registers and buffers below a clock gate
proc gate_subtree {gate} {
  set buffers {}
  set sinks {}
  set pending [list [clock_output $gate]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] && [clock_output $inst] ne "NULL"} {
        lappend buffers $inst
        lappend pending [clock_output $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# latency balancing
# The tree builder balances each gated branch as it built it, a gate with a tree of its own below, and delays
# the rest of its domain to match with chains of sg13g2_buf_16 (238 cells with the bank gates, against 76 without).
# Each gate is set one level above its leaves below, which removes the depth that the chains balance, so every
# chain goes and the clock targets judge the result.
set chains 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [clock_input $inst]
  set output [clock_output $inst]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set above [$input getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength [$above getITerms]] - 2 + [llength $loads] > $max_fanout} continue
  foreach iterm $loads { $iterm disconnect }
  remove_buffer $inst
  foreach iterm $loads { $iterm connect $above }
  incr chains
}
utl::info FLW 1021 "$chains latency-balancing delay buffers removed"

# OCC control registers off latency balancing
# The capture control flops of each OCC run on the raw clock and share no data path with their domain, so
# the tree builder's chains of sg13g2_buf_16 that delay them to the domain's insertion only burn power.
# They join the net of their own OCC gate's clock pin, and the chain goes.
set removed 0
foreach occ {u_clocks.u_occ_wave u_clocks.u_occ_tone} {
  set gate [$block findInst $occ.u_gate.u_cell]
  if {$gate eq "NULL"} { utl::error FLW 1011 "no OCC gate in $occ" }
  set gate_net [[$gate findITerm CLK] getNet]
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match $occ.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {[string match *slgcp* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq $gate_net} continue
    dict set old_nets [$net getName] $net
    $clock disconnect
    $clock connect $gate_net
  }
  if {[llength [$gate_net getITerms]] - 1 > $max_fanout} { utl::error FLW 1012 "[$gate_net getName] over the fanout limit" }
  set pending [dict values $old_nets]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getITerms]] != 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set above [[clock_input [$driver getInst]] getNet]
    remove_buffer [$driver getInst]
    incr removed
    lappend pending $above
  }
}
utl::info FLW 1013 "$removed balance buffers ahead of the OCC control registers removed"

# dummy loads
# The tree builder evens out branch loads with cells whose outputs are left open (sg13g2_buf_16 and _8,
# inverters). Each buffer is sized to its own load below, so they only add clock power.
set dummies 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || [clock_output $inst] ne "NULL"} continue
  set input [clock_input $inst]
  if {$input eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  incr dummies
}
utl::info FLW 1020 "$dummies dummy clock loads removed"

# bank clock gates one level above the leaves
# The tree builder hangs each bank gate on a leaf net, as if it were a register, and builds a tree of its own
# below it, so a gated bank came two or more levels later than its ungated neighbours. Each gate's registers are
# split by position into groups of at most eight, each driven by a leaf buffer at its centre, the gate drives
# those leaves directly, and its clock pin climbs to the net two levels above its neighbours' leaves, in the
# place of a branch buffer.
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

set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set gates 0
set climbs {}
foreach gate [$block getInsts] {
  if {![string match *slgcp* [[$gate getMaster] getName]] || [string match u_clocks.* [$gate getName]]} continue
  lassign [gate_subtree $gate] buffers sinks
  if {[llength $sinks] > $max_fanout * $max_fanout} continue

  set gate_net [clock_output $gate]
  foreach iterm $sinks { $iterm disconnect }
  foreach buffer $buffers { remove_buffer $buffer }
  set leaves {}
  foreach group [split_by_position $sinks $max_fanout] {
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_gate_${gates}_[llength $leaves]]
    set leaf_net [odb::dbNet_create $block clknet_gate_${gates}_[llength $leaves]]
    $leaf_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $leaf_net
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    $leaf setSourceType TIMING
    [$leaf findITerm A] connect $gate_net
    [$leaf findITerm X] connect $leaf_net
    lappend leaves $leaf
  }

  # depth of the neighbours' leaves: the nearest net below the gate's own net, or below a net above it, that
  # clocks a register, a macro or another gate
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set leaf_depth ""
  set start $net
  while {$leaf_depth eq "" && $start ne "NULL"} {
    set pending [list $start]
    while {[llength $pending] && $leaf_depth eq ""} {
      set probe [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$probe getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $clock} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
          if {[clock_output $inst] ne "NULL"} { lappend pending [clock_output $inst] }
        } else {
          set leaf_depth [clock_depth [[$probe getFirstOutput] getInst]]
          break
        }
      }
    }
    set driver [[$start getFirstOutput] getInst]
    set above [clock_input $driver]
    set start [expr {$above eq "NULL" || [string match u_clocks.* [$driver getName]] ? "NULL" : [$above getNet]}]
  }
  if {$leaf_depth eq ""} { utl::error FLW 1016 "no register found near [$gate getName]" }

  set target $net
  while {[clock_depth [[$target getFirstOutput] getInst]] > $leaf_depth - 2} {
    set above [clock_input [[$target getFirstOutput] getInst]]
    if {$above eq "NULL" || [string match u_clocks.* [[$above getInst] getName]]} break
    set candidate [$above getNet]
    if {[llength [$candidate getITerms]] - 1 >= $max_fanout} break
    set target $candidate
  }
  if {$target ne $net} {
    $clock disconnect
    $clock connect $target
    while {$net ne $target && [llength [$net getITerms]] == 1} {
      set driver [[$net getFirstOutput] getInst]
      if {![is_clock_buffer $driver]} break
      set above [[clock_input $driver] getNet]
      remove_buffer $driver
      set net $above
    }
  }

  # the gate stands among its leaves
  set x 0
  set y 0
  foreach buffer $leaves {
    lassign [$buffer getLocation] bx by
    incr x $bx
    incr y $by
  }
  $gate setLocation [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
  $gate setPlacementStatus PLACED
  set gate_depth [expr {[clock_depth $gate]}]
  dict incr climbs "[expr {$gate_depth + 1 - $leaf_depth}]"
  incr gates
}
utl::info FLW 1017 "$gates bank clock gates drive their leaves; leaf level against the neighbours: $climbs"

# clock buffers sized to their loads
# Every branch and leaf buffer of the tree builder is sg13g2_buf_16. From the leaves up, each takes the
# smallest buffer that keeps the slew at every pin it drives and its delay against sg13g2_buf_16 within
# bounds at the slow corner, so a leaf is sized with its SRAM clock pins in place. Branch bounds are
# tighter, because a branch's extra delay reaches every sink below it. Root repeaters, region mouths and the ring delay chain
# keep their cells.
# the edits above dropped the parasitics of every net that they touched
estimate_parasitics -placement
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set heights {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  if {[regexp {^(clkbuf_root_|clkbuf_region_|clkbuf_ring_delay_|delaybuf_)} [$inst getName]]} continue
  dict set heights $inst 0
}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst height} $heights {
    set input [clock_input $inst]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [$driver getInst]
    if {[dict exists $heights $parent] && [dict get $heights $parent] <= $height} {
      dict set heights $parent [expr {$height + 1}]
      set changed 1
    }
  }
}

proc load_figures {inst} {
  set slew 0.0
  set arrival -1e9
  set net [get_nets -of_objects [get_pins [$inst getName]/X]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return [list $slew $arrival]
}

# resizing a cell drops the parasitics of the net that drives it, so each level is estimated again
set resized {}
set level -1
foreach item [lsort -integer -index 1 [lmap {inst height} $heights {list $inst $height}]] {
  lassign $item inst height
  if {$height != $level} {
    estimate_parasitics -placement
    set level $height
  }
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set slew_limit [expr {$height == 0 ? $::env(XPC_CLOCK_SLEW) : $::env(XPC_CLOCK_BRANCH_SLEW)}]
  set delay_limit [expr {$height == 0 ? $::env(XPC_CLOCK_LEAF_DELAY) : $::env(XPC_CLOCK_BRANCH_DELAY)}]
  set latest [expr {[lindex [load_figures $inst] 1] + $delay_limit}]
  foreach size $sizes {
    if {$size ne [[$inst getMaster] getName]} { replace_cell [get_cells $name] $size }
    lassign [load_figures $inst] slew arrival
    if {$slew <= $slew_limit && $arrival <= $latest} break
  }
  dict incr resized "$original>[[$inst getMaster] getName]"
}
utl::info FLW 1018 "clock buffers sized to their loads: $resized"
estimate_parasitics -placement

set worst 0.0
dict for {inst height} $heights {
  if {$height == 0} { set worst [expr {max($worst, [lindex [load_figures $inst] 0])}] }
}
utl::info FLW 1019 [format "worst clock-pin slew below a sized leaf %.3f ns against %.3f ns" $worst $::env(XPC_CLOCK_SLEW)]
