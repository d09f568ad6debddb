# one mode and corner of the scan enable check (scripts/scan_enable.py), one row for each pin that scan_en reaches
set mode $::env(XPC_MODE)
set corner $::env(XPC_CORNER)
set spef $::env(XPC_SPEF)

source scripts/sta_common.tcl
read_db $::env(XPC_ODB)
read_corner_views $corner
set block [ord::get_db_block]

# bad input: a chain of delay cells between one pin and the net that drove it
if {[info exists ::env(XPC_LATE_PIN)] && $::env(XPC_LATE_PIN) ne ""} {
  set late_pin [get_pins $::env(XPC_LATE_PIN)]
  set inst [sta::sta_to_db_inst [$late_pin instance]]
  set iterm [$inst findITerm [get_property $late_pin lib_pin_name]]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  $iterm disconnect
  for {set i 0} {$i < $::env(XPC_LATE_CELLS)} {incr i} {
    set cell [odb::dbInst_create $block $master late_chain_$i]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_chain_net_$i]
    [$cell findITerm X] connect $net
  }
  $iterm connect $net
  puts "LATE PIN $::env(XPC_LATE_PIN) behind $::env(XPC_LATE_CELLS) delay cells"
}

# the mode with scan_en freed, on the built tree. The parasitics are read again after the constraints, since an
# arrival asked for while they are read keeps the net models of that moment.
read_parasitics $spef
set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
source constraints/xpc_$mode.sdc
source constraints/xpc_${mode}_scan_enable.sdc
read_parasitics $spef

# capture drops scan_en's hold, which leaves no earliest arrival to measure; shift's arrivals count from the pin
if {$mode eq "capture"} {
  unset_path_exceptions -hold -from [get_ports scan_en]
  set input_early 0.0
  set input_late 0.0
} else {
  set input_early $scan_mean
  set input_late [expr {$scan_mean + 20.0}]
}
sta::find_timing_cmd 1

# earliest and latest arrival in ns of scan_en's change at a data pin, either edge
proc data_arrivals {pin} {
  set early 1e9
  set late -1e9
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*clock prop*" [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9 - ($side eq "min" ? $::input_early : $::input_late)}]
        if {$side eq "min"} { set early [expr {min($early, $time)}] } else { set late [expr {max($late, $time)}] }
      }
      $paths finish
    }
  }
  return [list $early $late]
}

proc cell_pin {inst name} {
  return [get_pins -quiet "[get_full_name $inst]/$name"]
}

set channel [open $::env(XPC_ROWS) w]
puts $channel [join {pin master kind clock clock_early_ns clock_late_ns arrival_early_ns arrival_late_ns slack_ns hold_slack_ns} \t]
set reached {}
set selects {}
foreach pin [get_pins {u_clocks.u_occ_wave.u_mux.u_cell/S u_clocks.u_occ_tone.u_mux.u_cell/S}] {
  lappend selects [get_full_name $pin]
}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
  set name [get_full_name $pin]
  set inst [$pin instance]
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  set port [get_property $pin lib_pin_name]
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lappend loads [get_full_name $load]
  }
  if {[llength $loads] && [lsort -unique [concat $loads $selects]] eq [lsort $selects]} {
    # the controllers' mux selects, held by case analysis, so their driver ends the search
    dict set reached $name 1
    lassign [data_arrivals $pin] early late
    puts $channel [join [list $name $master mux_select - {} {} [format %.4f $early] [format %.4f $late] {} {}] \t]
    continue
  } elseif {[string match sg13g2_antenna* $master]} {
    set kind antenna
  } elseif {$port eq "SCE" && [string match sg13g2_slgcp* $master]} {
    set kind lane_gate
  } elseif {$port eq "SCE"} {
    set kind scan_enable
  } elseif {$port eq "RESET_B"} {
    set kind controller
  } else {
    set kind other
  }
  dict set reached $name 1
  set clock_pin [cell_pin $inst CLK]
  set clocks [expr {[llength $clock_pin] ? [rise_arrivals $clock_pin] : {}}]
  lassign [data_arrivals $pin] early late
  set slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  if {![dict size $clocks]} {
    puts $channel [join [list $name $master $kind - {} {} [format %.4f $early] [format %.4f $late] $slack $hold_slack] \t]
  }
  dict for {clock times} $clocks {
    lassign $times clock_early clock_late
    puts $channel [join [list $name $master $kind $clock [format %.4f $clock_early] [format %.4f $clock_late] \
      [format %.4f $early] [format %.4f $late] $slack $hold_slack] \t]
  }
}
close $channel

# every scan enable pin that no tie cell holds must be reached
set missed 0
foreach pin [get_pins -quiet */SCE] {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} continue
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [[[sta::sta_to_db_inst [$driver instance]] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} {
    puts "UNREACHED $name"
    incr missed
  }
}
puts "SCAN ENABLE ROWS [dict size $reached] unreached $missed"
