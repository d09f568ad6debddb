source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XPC_ECO_IN)

# the flow's constraints on the built tree, with the shift tester window, so that hold is repaired in shift
# as well as in func (the func constraints alone left shift hold at +0.002 ns in release 1.1)
set ::clock_tree_built 1
source $::env(XPC_ECO_SDC)
source $::env(XPC_ROOT)/constraints/xpc_flow_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(XPC_ROOT)/flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# the flow leaves recovery and removal checks off, and the tone reset tree then missed recovery at the capture
# registers under T0 by 0.67 ns at the slow corner in sign-off (run 12), so the ECO repairs them too
sta::set_recovery_removal_checks_enabled 1

# extracted parasitics, scaled by corner as sign-off scales them
# extract_parasitics rewrites every wire as an ordered tree (odb::orderWires), and the router's reader does
# not see a turn whose next point carries an extension, so it reads the planar accesses to the SRAM and block
# pins as diagonal wires (DRT-1010). Each wire is copied into its net's global wire before extraction and
# put back as the router wrote it afterwards.
proc extract_corners {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[$net getGlobalWire] ne "NULL"} { utl::error FLW 991 "[$net getName] already has a global wire" }
    [odb::dbWire_create $net 1] append [$net getWire]
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file dirname $::env(XPC_ECO_OUT)]/eco
  write_spef ${spef}_typ.spef
  # adjust_rc scales the extracted values by an absolute factor and keeps that factor for the next
  # extraction in the session, so each extraction ends at 1.0.
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${spef}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${spef}_fast.spef
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  foreach net [$block getNets] {
    set routed [$net getGlobalWire]
    if {$routed eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $routed
    odb::dbWire_destroy $routed
    $net setWireOrdered 0
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${spef}_$corner.spef
  }
}

# setup or hold missed on the extracted parasitics, recovery and removal included
# Hold under half the repair margin counts as missed too. Release 1.3's design-rule round left an SRAM write
# input at +0.013 ns here (+0.015 ns at sign-off), and the rounds ended because only a negative slack counted.
proc timing_missed {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 997 [format "%s: worst setup slack %.3f ns, hold %.3f ns" $label $setup $hold]
  return [expr {$setup < 0 || $hold < 0.5 * $::env(HOLD_SLACK_MARGIN)}]
}

# SRAM pins over the flow's slew and capacitance margins at the slow corner
proc sram_pin_misses {label} {
  set slew_share [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
  set cap_share [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
  set checks {}
  set nets {}
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] ni {SIGNAL CLOCK}} continue
      lappend checks [list [get_full_name $pin] slew]
      if {[get_property $pin direction] eq "output"} { lappend checks [list [get_full_name $pin] capacitance] }
      dict set nets [get_full_name $net] $net
    }
  }
  if {[llength $checks] == 0} { utl::error FLW 992 "no SRAM pin found" }

  set figures {}
  set pattern {Pin (\S+) [^\n]*\(corner slow\)\nmax (slew|capacitance)\s+(\S+)\n\S+\s+(\S+)\n}
  set_cmd_units -capacitance fF
  dict for {name net} $nets {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -corner slow -net $net -verbose -digits 4 -max_count 1000
    set report [utl::redirectStringEnd]
    foreach {- pin check limit value} [regexp -all -inline $pattern $report] {
      dict set figures $pin $check [list $value $limit]
    }
  }

  set misses {}
  set worst {slew {0 1 none} capacitance {0 1 none}}
  foreach check $checks {
    lassign $check pin kind
    if {![dict exists $figures $pin $kind]} { utl::error FLW 992 "no $kind figure read for $pin" }
    lassign [dict get $figures $pin $kind] value limit
    set share [expr {$kind eq "slew" ? $slew_share : $cap_share}]
    if {$value > $limit * $share} { lappend misses [list $pin $kind $value $limit] }
    lassign [dict get $worst $kind] worst_value worst_limit
    if {$value / $limit > $worst_value / $worst_limit} { dict set worst $kind [list $value $limit $pin] }
  }
  lassign [dict get $worst slew] slew slew_limit slew_pin
  lassign [dict get $worst capacitance] cap cap_limit cap_pin
  utl::info FLW 976 [format "%s: worst SRAM pin slew %.3f ns of %.3f (%s), capacitance %.1f fF of %.1f (%s), %d of %d checks over the margin" \
    $label $slew $slew_limit $slew_pin $cap $cap_limit $cap_pin [llength $misses] [llength $checks]]

  set report [open $::env(REPORTS_DIR)/5_4_eco_sram_pins.rpt a]
  puts $report "$label: [llength $misses] of [llength $checks] checks over the margin (slow corner, slew in ns, capacitance in fF)"
  foreach miss [lsort -real -decreasing -index 2 $misses] {
    lassign $miss pin kind value limit
    puts $report [format "  %-12s %8.3f of %8.3f  %s" $kind $value $limit $pin]
  }
  close $report
  return $misses
}

# slew, capacitance and fanout violations at the limits, at every corner
# A net's antenna diodes are not counted into its fanout, as sign-off leaves them out.
proc limit_violations {label} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [utl::redirectStringEnd]
  set counts {slew 0 capacitance 0 fanout 0}
  set ::xpc_capacitance_drivers {}
  set check ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line - kind]} { set check $kind }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line - name limit value]} continue
    if {$check eq "fanout"} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
      }
      if {$loads <= $limit} continue
    }
    if {$check eq "capacitance"} { lappend ::xpc_capacitance_drivers $name }
    dict incr counts $check
  }
  set ::xpc_limit_counts $counts
  utl::info FLW 996 "$label: [dict get $counts slew] slew, [dict get $counts capacitance] capacitance and [dict get $counts fanout] fanout violations at the limits"
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout]}]
}

# a buffer at each SRAM pin still over the margin, below the macro at the pin's x
# Legalization and the route turn the straight-line estimate of repair_design into detours along the
# channels, so it leaves SRAM outputs over their capacitance limit and inputs over their slew limit. A buffer
# right at the pin takes the long wire off the SRAM output, or off the SRAM input.
proc buffer_sram_pins {misses} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered {}
  foreach miss $misses {
    set name [lindex $miss 0]
    if {[dict exists $buffered $name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    if {[$db_net getSigType] eq "CLOCK"} {
      utl::warn FLW 993 "$name is a clock pin, left to the tree"
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {[[[$iterm getInst] getBBox] yMin] / double($dbu) - 3.0}]
    if {[get_property $pin direction] eq "output"} {
      set loads [$db_net getITerms]
      if {[llength $loads] == 2 && [string match sram_pin_buffer* [[[lindex [lsearch -all -inline -not $loads $iterm] 0] getInst] getName]]} {
        utl::warn FLW 993 "$name already drives its own buffer"
        continue
      }
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name sram_pin_buffer
    } else {
      set driver [$db_net getFirstOutput]
      if {$driver ne "NULL" && [string match sram_pin_buffer* [[$driver getInst] getName]]} {
        utl::warn FLW 993 "$name is already driven by its own buffer"
        continue
      }
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name sram_pin_buffer
    }
    dict set buffered $name 1
  }
  return [dict size $buffered]
}

# cell and pin list state, to find what an edit touched
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc pin_state {} {
  set insts {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] { dict set insts [$inst getName] [inst_state $inst] }
  foreach net [[ord::get_db_block] getNets] { dict set nets [$net getName] [net_pins $net] }
  return [list $insts $nets]
}

proc changed_insts {before} {
  set insts [lindex $before 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [dict get $insts $name] ne [inst_state $inst]} { lappend changed $inst }
  }
  return $changed
}

# Unchanged cells are locked while the placer legalizes, so only new, resized and moved cells move.
proc place_changed {before} {
  set locked {}
  set changed {}
  foreach inst [changed_insts $before] { dict set changed $inst 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# The router reads back the wires of the clock nets with a non-default rule with Metal1 spacing markers
# against the rails at their pin vias (149 on the run 10 database, none resolved in two passes), so those nets
# are routed again with every route. A pin left without an access point (DRT-1231) takes its net's wire
# with it, and the route runs again.
proc route_touched {before label} {
  set block [ord::get_db_block]
  set nets [lindex $before 1]
  set touched {}
  foreach inst [changed_insts $before] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set touched $name $net }
  }
  set changed 0
  dict for {name net} $touched {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr ruled
  }
  utl::info FLW 970 "$label: $changed nets with changed or moved pins routed again, and $ruled with a non-default rule"
  global_route -end_incremental

  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -save_guide_updates -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || [llength $pins] == 0} { error $message }
    set cleared 0
    foreach {- name} $pins {
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::warn FLW 978 "$label: [expr {[llength $pins] / 2}] pins without access, $cleared more nets routed again"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {[llength $counts] == 0} { utl::error FLW 990 "$label: no violation count in the router's output" }
  return [lindex $counts end]
}

extract_corners
report_worst_slack -max
report_worst_slack -min

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set before [pin_state]
global_route -start_incremental
# cells of failing paths out of the channels, before repair
source $::env(XPC_ROOT)/flow/channel_escape.tcl
set path_insts {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[$pin instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set path_insts $inst 1 }
  }
}
set moves [channel_strays $channels [dict keys $path_insts]]
move_to_mouths $channels $moves
utl::info FLW 972 "[expr {[llength $moves] / 2}] cells of failing paths moved to their channel mouths"

# Design rules are left to the rounds after the route. repair_design placed its wire buffers on the
# straight-line tree of the history write bus, across the SRAMs, and the routed detours then broke the slew
# limit at seven SRAM inputs (trial on the run 8 database).
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {[file exists $::env(XPC_ROOT)/flow/capture_bands.tcl]} { source $::env(XPC_ROOT)/flow/capture_bands.tcl }
place_changed $before
set violations [route_touched $before eco]

# slew, capacitance and fanout on the routed parasitics
# repair_design sees the extracted wiring of every net it did not touch, and each round is extracted again
# before the SRAM pins are judged.
extract_corners
set misses [sram_pin_misses routed]
set limits [limit_violations routed]
set timing [timing_missed routed]
set round 0
while {([llength $misses] > 0 || $limits > 0 || $timing) && $round < 3} {
  incr round
  set before [pin_state]
  global_route -start_incremental
  # Steiner trees for the nets that repair_design rebuffers. With a routing source it builds them from the
  # incremental global route, which holds no complete route for most nets after a detailed route (RSZ-0074).
  est::set_parasitics_src placement
  # A first round for capacitance alone only upsizes the drivers over their limit. In run 27 repair_design on
  # placement estimates rebuffered 46 nets for two capacitance misses and took setup from +0.114 to -0.569 ns.
  if {[llength $misses] > 0 || [dict get $::xpc_limit_counts slew] > 0 || [dict get $::xpc_limit_counts fanout] > 0
      || ($round > 1 && [dict get $::xpc_limit_counts capacitance] > 0)} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  # repair_design judges the nets that it rebuffers on placement estimates, so a driver that stays over its
  # capacitance limit on the routed wiring (a scan register's output at 0.31 pF against 0.30 pF at slow) takes
  # the next drive strength of its cell
  foreach name [lsort -unique $::xpc_capacitance_drivers] {
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { utl::error FLW 988 "no instance $inst_name" }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master - stem strength]} continue
    foreach next {2 4 8} {
      if {$next > $strength && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster $stem$next]
        utl::info FLW 989 "$master of [$inst getName] over its capacitance limit, now $stem$next"
        break
      }
    }
  }
  set pin_buffers [buffer_sram_pins $misses]
  # the design-rule repair of run 12 took the tone reset tree 0.76 ns back past recovery, so timing is
  # repaired again in every round
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

  # new cells left over an SRAM
  set added {}
  foreach inst [changed_insts $before] {
    if {![dict exists [lindex $before 0] [$inst getName]]} { dict set added $inst [$inst getLocation] }
  }
  set over_macros 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    dict for {inst location} $added {
      lassign $location x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { incr over_macros }
    }
  }

  if {[file exists $::env(XPC_ROOT)/flow/capture_bands.tcl]} { source $::env(XPC_ROOT)/flow/capture_bands.tcl }
  place_changed $before
  set displacement 0
  dict for {inst location} $added {
    lassign $location x y
    lassign [$inst getLocation] x1 y1
    set displacement [expr {max($displacement, abs($x1 - $x) + abs($y1 - $y))}]
  }
  utl::info FLW 977 [format "round %d: %d new cells (%d at SRAM pins), %d of them placed over an SRAM, moved at most %.1f um by legalization" \
    $round [dict size $added] $pin_buffers $over_macros [expr {$displacement / double([[ord::get_db_block] getDbUnitsPerMicron])}]]

  set violations [route_touched $before "round $round"]
  extract_corners
  set misses [sram_pin_misses "round $round"]
  set limits [limit_violations "round $round"]
  set timing [timing_missed "round $round"]
}
if {$timing} { utl::warn FLW 998 "setup or hold still missed after $round rounds" }
if {[llength $misses] > 0 || $limits > 0} {
  write_db [file rootname $::env(XPC_ECO_OUT)]_missed.odb
  utl::error FLW 979 "[llength $misses] SRAM pin checks over the margin and $limits violations at the limits after $round rounds"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  set before [pin_state]
  global_route -start_incremental
  repair_antennas
  set violations [route_touched $before "antenna round $rounds"]
}
if {$rounds > 0} {
  extract_corners
  set misses [sram_pin_misses "after antenna repair"]
  set limits [limit_violations "after antenna repair"]
  if {[llength $misses] > 0 || $limits > 0} {
    write_db [file rootname $::env(XPC_ECO_OUT)]_missed.odb
    utl::error FLW 994 "[llength $misses] SRAM pin checks over the margin and $limits violations at the limits after antenna repair"
  }
}
if {$violations > 0} { utl::error FLW 995 "$violations routing violations left" }
report_worst_slack -max
report_worst_slack -min

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(XPC_ECO_OUT)
