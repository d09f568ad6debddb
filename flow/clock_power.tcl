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
# inverters). Each buffer is sized to its own load below, so they only add clock power. Spare flip-flops have
# no output net either and are passed over by name.
set dummies 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst getSourceType] ne "TIMING" || [clock_output $inst] ne "NULL"} continue
  set input [clock_input $inst]
  if {$input eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  incr dummies
}
utl::info FLW 1020 "$dummies dummy clock loads removed"

# clock buffers sized to their loads
# Every branch and leaf buffer of the tree builder is sg13g2_buf_16. From the leaves up, each takes the
# smallest buffer that keeps the slew at every pin it drives and its delay against sg13g2_buf_16 within
# bounds at the slow corner, so a leaf is sized with its SRAM clock pins in place. Branch bounds are
# tighter, because a branch's extra delay reaches every sink below it. Root repeaters, region mouths and the
# ring delay chain keep their cells. The edits above dropped the parasitics of every net that they touched.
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

# A size is chosen without the wire into the buffer, because resizing a cell drops the parasitics of both nets
# on it, and the leaves then missed their slew bound by up to 21 ps in release 1.3 (0.171 ns) and 129 ps in run
# 25 (0.279 ns). With the tree estimated again, each leaf that misses its bound takes the next size.
set upsized 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set missed {}
  dict for {inst height} $heights {
    if {$height != 0} continue
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {[lindex [load_figures $inst] 0] > $::env(XPC_CLOCK_SLEW) && $size >= 0 && $size < [llength $sizes] - 1} {
      lappend missed $inst [lindex $sizes [expr {$size + 1}]]
    }
  }
  if {![llength $missed]} break
  foreach {inst size} $missed { replace_cell [get_cells [$inst getName]] $size }
  incr upsized [expr {[llength $missed] / 2}]
}
utl::info FLW 1017 "$upsized leaf buffers took a larger size once judged with the wire into them"
estimate_parasitics -placement

set worst 0.0
dict for {inst height} $heights {
  if {$height == 0} { set worst [expr {max($worst, [lindex [load_figures $inst] 0])}] }
}
utl::info FLW 1019 [format "worst clock-pin slew below a sized leaf %.3f ns against %.3f ns" $worst $::env(XPC_CLOCK_SLEW)]
