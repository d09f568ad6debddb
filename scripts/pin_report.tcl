# SRAM pin nets, capture bands, clock nets and synchronizer stages of one database
# Writes the report to XPC_REPORT and stops with an error if a capture register or an SRAM input's driver
# stands outside its macro's capture band, if a clock net runs round a macro, or if a synchronizer's stages
# stand apart. With XPC_SPEF, the ten worst clock-pin slews at the typical corner are listed too. With
# XPC_BEFORE_TREE set, the clock nets are listed but not judged.
read_db $::env(XPC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(XPC_CAPTURE_BAND) * $dbu)}]
source $::env(XPC_ROOT)/flow/sram_regions.tcl
set regions [sram_regions]
set out [open $::env(XPC_REPORT) w]

proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set total 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      incr total [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
  }
  return $total
}

proc microns {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# sram pin nets
set pin_nets {}
set outside {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name "[$macro getName]/[[$pin getMTerm] getName]"
    lappend pin_nets [list [wire_length $net] $name [$net getName]]
    set cells {}
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $macro} { lappend cells [$load getInst] }
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend cells [[$net getFirstOutput] getInst]
    }
    foreach cell $cells {
      lassign [inst_point $cell] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] - $band || $y > [$box yMin]} {
        lappend outside "$name [$cell getName] at ([microns $x], [microns $y])"
      }
    }
  }
}
set pin_nets [lsort -integer -decreasing -index 0 $pin_nets]
puts $out "longest SRAM pin nets (um)"
foreach entry [lrange $pin_nets 0 9] {
  lassign $entry length name net
  puts $out "  [microns $length] $name"
}
puts $out "SRAM pins whose driver or capture cell is outside the capture band: [llength $outside]"
foreach line [lrange $outside 0 19] { puts $out "  $line" }

# clock nets
# A clock net runs round a macro where neither L-shaped path from its driver to a load is free of macros.
set macro_boxes {}
set margin [expr {1 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}] [$inst getName]]
}

proc segment_blocked {macro_boxes x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1 name
    if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} { return $name }
  }
  return ""
}

proc detour {macro_boxes from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set first [segment_blocked $macro_boxes $x0 $y0 $x1 $y0]
  if {$first eq ""} { set first [segment_blocked $macro_boxes $x1 $y0 $x1 $y1] }
  set second [segment_blocked $macro_boxes $x0 $y0 $x0 $y1]
  if {$second eq ""} { set second [segment_blocked $macro_boxes $x0 $y1 $x1 $y1] }
  if {$first ne "" && $second ne ""} { return $first }
  return ""
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return [iterm_point $iterm] }
  return [inst_point $inst]
}

set judge_clocks [expr {![info exists ::env(XPC_BEFORE_TREE)]}]
set clock_nets {}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [list [wire_length $net] [$net getName] [llength [$net getITerms]]]
  if {!$judge_clocks} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set from [pin_point $driver]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set macro [detour $macro_boxes $from [pin_point $iterm]]
    if {$macro ne ""} {
      lappend crossing "[$net getName]: [[$iterm getInst] getName] from [[$driver getInst] getName] round $macro"
    }
  }
}
set clock_nets [lsort -integer -decreasing -index 0 $clock_nets]
puts $out "longest clock nets (um, pins)"
foreach entry [lrange $clock_nets 0 4] {
  lassign $entry length name pins
  puts $out "  [microns $length] $name $pins"
}
if {$judge_clocks} {
  puts $out "clock pins reached round a macro: [llength $crossing]"
} else {
  puts $out "clock pins reached round a macro: not judged, the clock tree is not built"
}
foreach line $crossing { puts $out "  $line" }

# synchronizer stages
# the limit allows two abutting scan flops one row's step of legalization
source $::env(XPC_ROOT)/flow/synchronizers.tcl
set stage_limit [expr {25 * $dbu}]
set synchronizers [synchronizer_pairs $block]
set apart {}
puts $out "synchronizer stages, centre to centre (um, x plus y), first stage and second stage"
foreach pair $synchronizers {
  lassign $pair name first second
  if {$second eq ""} {
    puts $out "  - $name [$first getName] none"
    lappend apart $name
    continue
  }
  set distance [stage_distance $first $second]
  puts $out "  [microns $distance] $name [$first getName] [$second getName]"
  if {$distance > $stage_limit} { lappend apart $name }
}
if {[llength $synchronizers] == 0} { lappend apart "none found" }
puts $out "synchronizers found: [llength $synchronizers]"
puts $out "synchronizers whose stages stand more than [microns $stage_limit] um apart or alone: [llength $apart]"
foreach name $apart { puts $out "  $name" }

# clock-pin slew at the typical corner
if {[info exists ::env(XPC_SPEF)]} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] 1 }
  }
  foreach master [dict keys $masters] {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  set ::clock_tree_built 1
  source $::env(XPC_GRADE_SDC)
  source $::env(XPC_ROOT)/constraints/xpc_func.sdc
  read_spef $::env(XPC_SPEF)
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    lappend slews [list $slew [get_full_name $pin]]
  }
  if {[llength $slews] == 0} { error "no clock pin slews read" }
  set slews [lsort -real -decreasing -index 0 $slews]
  puts $out "ten worst clock-pin slews at typ (ps)"
  foreach entry [lrange $slews 0 9] {
    lassign $entry slew name
    puts $out "  [format %.1f [expr {$slew * 1000}]] $name"
  }
}
close $out

if {[llength $outside] || [llength $crossing] || [llength $apart]} {
  error "PIN REPORT FAIL: [llength $outside] SRAM pin cells outside their band, [llength $crossing] clock pins reached round a macro,\
    [llength $apart] synchronizers with their stages apart"
}
puts "PIN REPORT PASS"
