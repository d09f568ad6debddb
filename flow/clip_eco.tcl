source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json
read_db $::env(XPC_ECO_IN)

set ::clock_tree_built 1
source $::env(XPC_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(XPC_ROOT)/flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
sta::set_recovery_removal_checks_enabled 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(XPC_CLIP_CONES)]
set plan [json::json2dict [read $channel]]
close $channel

# The procedures below repeat those of release 1.0's timing ECO, whose script stays frozen.

# extracted parasitics, scaled by corner as sign-off scales them
# As in release 1.0's timing ECO, each wire is kept in its net's global wire during extraction, because the
# router cannot read back the ordered wires that extraction writes (DRT-1010).
proc extract_corners {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[$net getGlobalWire] ne "NULL"} { utl::error FLW 991 "[$net getName] already has a global wire" }
    [odb::dbWire_create $net 1] append [$net getWire]
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file dirname $::env(XPC_ECO_OUT)]/clip
  write_spef ${spef}_typ.spef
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

proc timing_missed {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 997 [format "%s: worst setup slack %.3f ns, hold %.3f ns" $label $setup $hold]
  return [expr {$setup < 0 || $hold < 0}]
}

# slew, capacitance and fanout violations at the limits, antenna diodes not counted into fanout
proc limit_violations {label} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [utl::redirectStringEnd]
  set counts {slew 0 capacitance 0 fanout 0}
  set check ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line - kind]} { set check $kind }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line - name limit value]} continue
    if {$check ne "fanout"} { dict incr counts $check }
  }
  # The constraints set no fanout limit, so STA reports none: the Liberty limit is counted here.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [loads $net] <= $::fanout_limit} continue
    utl::warn FLW 955 "$label: [$net getName] drives [loads $net] loads"
    dict incr counts fanout
  }
  utl::info FLW 996 "$label: [dict get $counts slew] slew, [dict get $counts capacitance] capacitance and [dict get $counts fanout] fanout violations at the limits"
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout]}]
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

# Every cell of the frozen database is locked while the placer legalizes, so only the ECO's own cells move.
proc place_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Nets whose pins changed or moved are routed again, and, as in release 1.0's timing ECO, every clock net
# with a non-default rule, whose wires the router reads back with spacing markers. A pin left without an
# access point (DRT-1231) takes its net's wire with it, and the route runs again.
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
    dict set ::rerouted $name 1
    incr changed
  }
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    dict set ::rerouted [$net getName] 1
    incr ruled
  }
  utl::info FLW 970 "$label: $changed nets with changed or moved pins routed again, and $ruled with a non-default rule"
  global_route -end_incremental

  set report $::env(REPORTS_DIR)/5_5_clip_drc.rpt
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
      dict set ::rerouted [$net getName] 1
      incr cleared
    }
    utl::warn FLW 978 "$label: [expr {[llength $pins] / 2}] pins without access, $cleared more nets routed again"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {[llength $counts] == 0} { utl::error FLW 990 "$label: no violation count in the router's output" }
  return [lindex $counts end]
}

# The database keeps brackets that are not bus indices escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 960 "no cell $name in the frozen database" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 960 "[$inst getName]/$pin is not connected" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {insts point} {
  lassign $point x y
  set best ""
  foreach inst $insts {
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# loads as sign-off counts fanout, antenna diodes left out
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

proc new_tie {name value point} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  dict set ::anchors $tie $point
  return $net
}

# timing of the frozen database on its extracted wiring
extract_corners
timing_missed "release 1.0"
remove_fillers
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
set before [pin_state]
set frozen_state $before
set rerouted {}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# cone leaves, tapped on the frozen nets
# A leaf net whose worst path keeps less than the tap margin feeds the copied cone through a buffer, so
# that its critical sinks keep their load.
set tap_margin $::env(XPC_CLIP_TAP_MARGIN)
set leaf_nets {}
set tapped {}
dict for {name leaf} [dict get $plan leaves] {
  switch [dict get $leaf kind] {
    port {
      set bterm [$block findBTerm [dict get $leaf name]]
      if {$bterm eq "NULL"} { utl::error FLW 960 "no port [dict get $leaf name]" }
      dict set leaf_nets $name [$bterm getNet]
    }
    cell {
      set inst [$block findInst [db_name [dict get $leaf inst]]]
      if {$inst eq "NULL"} continue
      set net [pin_net $inst [dict get $leaf pin]]
      set slack [get_property [get_pins [$inst getName]/[dict get $leaf pin]] slack_max]
      dict set leaf_nets $name $net
      dict set tapped $name [list $inst $slack]
    }
  }
}

# new registers as scan cells, with their names from the resynthesized netlist
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_nets {}
set registers {}
set anchors {}
foreach entry [dict get $plan new_registers] {
  set name [dict get $entry name]
  set master [dict get $entry master]
  if {![dict exists $scan_twins $master]} { utl::error FLW 961 "no scan twin for $master ($name)" }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [db_name $name]]
  dict set registers $name [list $inst $entry]
  set q_net [dict get $entry pins Q net]
  if {[$block findNet [db_name $q_net]] ne "NULL"} { utl::error FLW 961 "net $q_net of $name already stands in the frozen database" }
  set net [odb::dbNet_create $block [db_name $q_net]]
  [$inst findITerm Q] connect $net
  dict set new_nets $q_net $net
}

# copied cone cells and their nets
set copies {}
set index 0
foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] clip_cone_$index]
  incr index
  dict set copies $inst [dict get $cell pins]
}
proc cone_net {name} {
  if {[dict exists $::leaf_nets $name]} { return [dict get $::leaf_nets $name] }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] clip_net_[dict size $::new_nets]]
  }
  return [dict get $::new_nets $name]
}
dict for {inst pins} $copies {
  dict for {pin name} $pins {
    if {[regexp {^\d+'[hb]} $name]} { utl::error FLW 962 "constant $name on a copied cell" }
    [$inst findITerm $pin] connect [cone_net $name]
  }
}
foreach {name item} $registers {
  lassign $item inst entry
  [$inst findITerm D] connect [cone_net [dict get $entry pins D net]]
}
foreach {name leaf} [dict get $plan leaves] {
  if {[dict get $leaf kind] eq "constant"} { utl::error FLW 962 "constant leaf $name in a cone" }
}

# places beside the cones: each new cell at the mean of the pins that it joins, the frozen ones fixed
proc frozen_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::start_cells [$inst getName]]} { return [center $inst] }
  return ""
}
# A toggle's net into its synchronizer crosses the block, so it pulls neither end: the toggle stays with its
# cone and the synchronizer with the ring node.
set crossing_nets {}
foreach {name item} $registers {
  if {[regexp {\.first\$} $name]} { dict set crossing_nets [[[lindex $item 0] findITerm D] getNet] 1 }
}
set new_cells [concat [lmap {name item} $registers {lindex $item 0}] [dict keys $copies]]
set points {}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $crossing_nets $net]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set point [frozen_point $other]
        if {$point eq "" && [dict exists $points $neighbour]} { set point [dict get $points $neighbour] }
        if {$point eq ""} continue
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} { dict set points $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  if {[dict get $points $inst] eq ""} { utl::error FLW 963 "[$inst getName] has no placed neighbour" }
}

# clock, reset and scan enable of each new register from its nearest peer on the same nets
set fanout_limit 8
set chain_peers {}
foreach {name item} $registers {
  lassign $item inst entry
  set point [dict get $points $inst]
  foreach pin {CLK RESET_B} {
    set connection [dict get $entry pins $pin]
    if {[dict exists $connection constant]} {
      [$inst findITerm $pin] connect [new_tie [db_name ${name}_tie] [dict get $connection constant] $point]
      continue
    }
    # the kit's Liberty limits fanout to 8, and many leaf, reset and scan enable nets already hold 8
    set peers {}
    foreach peer [dict get $connection peers] {
      set cell [$block findInst [db_name $peer]]
      if {$cell eq "NULL" || ![string match sg13g2_sdf* [[$cell getMaster] getName]]} continue
      if {[loads [pin_net $cell $pin]] >= $fanout_limit} continue
      # a new register enters the chain just ahead of its clock peer, never between a synchronizer's stages
      if {$pin eq "CLK" && [loads [pin_net $cell SCE]] >= $fanout_limit} continue
      if {$pin eq "CLK" && [regexp {\.(second|q)\$} $peer]} continue
      lappend peers $cell
    }
    if {[llength $peers] == 0} { utl::error FLW 964 "no scan cell with room on its nets shares $name/$pin" }
    set peer [nearest $peers $point]
    [$inst findITerm $pin] connect [pin_net $peer $pin]
    if {$pin eq "CLK"} { dict set chain_peers $name $peer }
  }
  [$inst findITerm SCE] connect [pin_net [dict get $chain_peers $name] SCE]
}

# ring_out[4] and [5] in the header cycle
# The status bits join the frozen D logic through an OR in front of the D pin, so no start cell goes dead.
# The reply's first byte is loaded when ring_out holds a status header with no packet byte due.
set header_low [odb::dbInst_create $block [$db findMaster sg13g2_nor4_1] clip_header_low]
set header [odb::dbInst_create $block [$db findMaster sg13g2_and3_1] clip_header]
set header_low_net [odb::dbNet_create $block clip_header_low_net]
set header_net [odb::dbNet_create $block clip_status_high_next]
foreach {pin register} {A u_ring.expected[1]$_DFFE_PN0P_ B u_ring.expected[0]$_DFFE_PN0P_ C u_ring.ring_out[6]$_DFF_PN0_ D u_ring.ring_out[5]$_DFF_PN0_} {
  [$header_low findITerm $pin] connect [pin_net [find_inst $register] Q]
}
[$header_low findITerm Y] connect $header_low_net
[$header findITerm A] connect $header_low_net
[$header findITerm B] connect [pin_net [find_inst {u_ring.ring_out[7]$_DFF_PN0_}] Q]
[$header findITerm C] connect [pin_net [find_inst {u_ring.ring_out[4]$_DFF_PN0_}] Q]
[$header findITerm X] connect $header_net
set edits {}
foreach changed [dict get $plan changed_registers] {
  set added [dict get $changed added_inputs]
  if {[llength $added] == 0} continue
  if {[llength $added] != 1 || ![dict exists $registers [lindex $added 0]]} {
    utl::error FLW 966 "[dict get $changed name] gains $added, which this ECO does not edit"
  }
  set register [find_inst [dict get $changed name]]
  set sticky [lindex [dict get $registers [lindex $added 0]] 0]
  set d_pin [$register findITerm D]
  set old [$d_pin getNet]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] clip_status_[llength $edits]]
  set output [odb::dbNet_create $block clip_status_[llength $edits]_net]
  $d_pin disconnect
  [$gate findITerm A1] connect $header_net
  [$gate findITerm A2] connect [pin_net $sticky Q]
  [$gate findITerm B1] connect $old
  [$gate findITerm X] connect $output
  $d_pin connect $output
  lappend edits $gate
  dict set points $gate [center $register]
}
foreach inst [list $header_low $header] { dict set points $inst [center [find_inst {u_ring.ring_out[7]$_DFF_PN0_}]] }
utl::info FLW 967 "[llength $edits] registers edited in front of their D pins"

# A leaf net without room for its new loads hands them to a buffer of the same signal that has room.
set moved_taps 0
set shared_taps 0
dict for {name net} $leaf_nets {
  if {[loads $net] <= $fanout_limit} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} { lappend new_loads $iterm }
  }
  set best ""
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set copy [pin_net $buffer X]
    if {[loads $copy] + [llength $new_loads] > $fanout_limit} continue
    set slack [get_property [get_pins [$buffer getName]/X] slack_max]
    if {$best eq "" || $slack > $best_slack} {
      set best $copy
      set best_slack $slack
    }
  }
  if {$best ne ""} {
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $best
    }
    dict set leaf_nets $name $best
    incr moved_taps
    continue
  }

  # Otherwise a buffer beside the driver takes the new loads and the frozen loads with the most slack,
  # so that the critical sinks stay on the driver with no more load than before.
  set frozen_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $start_cells [$inst getName]]} continue
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend frozen_loads [list $pin [get_property $pin slack_max]]
  }
  set excess [expr {[loads $net] - [llength $new_loads] + 1 - $fanout_limit}]
  set pins [lmap iterm $new_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  foreach entry [lrange [lsort -real -decreasing -index 1 $frozen_loads] 0 [expr {$excess - 1}]] {
    lappend pins [lindex $entry 0]
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [center $driver] x y
  insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clip_fanout_buffer
  dict set leaf_nets $name [[lindex $new_loads 0] getNet]
  incr shared_taps
}
utl::info FLW 958 "$moved_taps cone taps moved to a buffered copy of their leaf, $shared_taps leaves behind a new buffer with their slackest sinks, for fanout"

# tight leaves behind a buffer beside their driver
set buffered 0
dict for {name item} $tapped {
  lassign $item driver slack
  if {$slack >= $tap_margin} continue
  set net [dict get $leaf_nets $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} continue
  lassign [center $driver] x y
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_1 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clip_tap_buffer
  incr buffered
}
utl::info FLW 965 "cone taps: [dict size $tapped] frozen nets, $buffered of them under $tap_margin ns of setup slack behind a buffer"

# scan: each new register enters its peer's chain just ahead of the peer, and a synchronizer's second
# stage follows its first
proc insert_on_chain {cells ahead_of} {
  set scd [$ahead_of findITerm SCD]
  set net [$scd getNet]
  if {$net eq "NULL"} { utl::error FLW 968 "[$ahead_of getName] is on no chain" }
  foreach inst $cells {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $scd disconnect
  $scd connect $net
}
proc plain {name} { return [string map {\\ {}} $name] }
set stitched {}
foreach {name item} $registers {
  if {[dict exists $stitched $name]} continue
  lassign $item inst entry
  set group [list $inst]
  set names [list $name]
  if {[regexp {^(.*)\.first\$} $name -> stem]} {
    foreach {other other_item} $registers {
      if {[string first "$stem.q\$" $other] == 0} {
        lappend group [lindex $other_item 0]
        lappend names $other
      }
    }
  } elseif {[regexp {\.q\$} $name]} {
    continue
  }
  set peer [dict get $chain_peers $name]
  if {[regexp {\.(second|q)\$} [plain [$peer getName]]]} {
    utl::error FLW 969 "$name would enter a chain between a synchronizer's stages at [$peer getName]"
  }
  insert_on_chain $group $peer
  foreach stitched_name $names { dict set stitched $stitched_name 1 }
}
if {[dict size $stitched] != [dict size $registers]} { utl::error FLW 969 "[dict size $stitched] of [dict size $registers] new registers stitched" }

# the crossing constraints again, so that they take in the new synchronizer stages
source $::env(XPC_ROOT)/constraints/xpc_crossings.sdc

# placement, the frozen cells locked
dict for {inst point} $anchors { dict set points $inst $point }
dict for {inst point} $points {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match clip_*_buffer* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
place_new
set displacement -1
dict for {inst point} $points {
  lassign $point x y
  lassign [$inst getLocation] x1 y1
  if {abs($x1 - $x) + abs($y1 - $y) > $displacement} {
    set displacement [expr {abs($x1 - $x) + abs($y1 - $y)}]
    set farthest [$inst getName]
  }
}
utl::info FLW 971 [format "%d new cells placed, moved at most %.1f um by legalization (%s)" [dict size $points] \
  [expr {$displacement / double($dbu)}] $farthest]
if {[info exists ::env(XPC_CLIP_PLACED)]} { write_db $::env(XPC_CLIP_PLACED) }

set violations [route_touched $before clip]

# design rules, setup and hold on the routed parasitics
# Setup is met by the placement of the cones, so repair only adds buffers for design rules and hold.
# Repair never sizes a frozen cell here, because a larger cell would have to move.
proc report_worst {label} {
  utl::info FLW 957 "$label: worst paths"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 3
}
extract_corners
set limits [limit_violations routed]
set timing [timing_missed routed]
report_worst routed
if {[info exists ::env(XPC_CLIP_ROUTED)]} { write_db $::env(XPC_CLIP_ROUTED) }
set round 0
while {($limits > 0 || $timing) && $round < 3} {
  if {[sta::worst_slack -max] < 0} { utl::error FLW 956 "setup missed after the route, which hold and design-rule repair cannot mend" }
  incr round
  set before [pin_state]
  global_route -start_incremental
  est::set_parasitics_src placement
  if {$limits > 0} { repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -verbose
  place_new
  set violations [route_touched $before "round $round"]
  extract_corners
  set limits [limit_violations "round $round"]
  set timing [timing_missed "round $round"]
}
if {$timing} { utl::warn FLW 998 "setup or hold still missed after $round rounds" }
if {$limits > 0} {
  write_db [file rootname $::env(XPC_ECO_OUT)]_missed.odb
  utl::error FLW 979 "$limits violations at the limits after $round rounds"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  set before [pin_state]
  global_route -start_incremental
  repair_antennas
  place_new
  set violations [route_touched $before "antenna round $rounds"]
}
if {$rounds > 0} {
  extract_corners
  if {[limit_violations "after antenna repair"] > 0} {
    write_db [file rootname $::env(XPC_ECO_OUT)]_missed.odb
    utl::error FLW 994 "violations at the limits after antenna repair"
  }
  timing_missed "after antenna repair"
}
if {$violations > 0} { utl::error FLW 995 "$violations routing violations left" }
report_worst final

# figures of the change
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists [lindex $::frozen_state 0] $name]} {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]] && ![string match sg13g2_decap* [[$inst getMaster] getName]]} { incr added }
    continue
  }
  lassign [dict get [lindex $::frozen_state 0] $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
utl::info FLW 973 "clip ECO: $added cells added, $resized resized, $moved moved, [dict size $rerouted] nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(XPC_ECO_OUT)
