# The clock path from the block pin to each named sink, one line a stage with its cell, place and arrival at the
# slow corner on a sign-off SPEF, for tracing the ends of a domain's skew.
# run as: openroad -exit scripts/clock_path.tcl from the repository root, with XPC_ODB, XPC_SPEF, XPC_GRADE_SDC and
# XPC_SINKS (clock pins, as u_wave.u_hist.capture[80]$_DFF_P_/CLK) set
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(XPC_ODB)
read_spef $::env(XPC_SPEF)
set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
source constraints/xpc_func.sdc

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach sink $::env(XPC_SINKS) {
  set pin [get_pins $sink]
  puts "CLOCK PATH $sink"
  set stages {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      lappend stages [list [get_full_name [lindex [get_ports -of_objects $net] 0]] port - - 0.0]
      break
    }
    set inst [$driver instance]
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    lappend stages [list [get_full_name $inst] [get_property $inst ref_name] [format %.0f [expr {double($x) / $dbu}]] \
      [format %.0f [expr {double($y) / $dbu}]] [format %.3f [get_property $driver arrival_max_rise]]]
    set input ""
    foreach candidate {A A0 CLK} {
      set found [get_pins -quiet [get_full_name $inst]/$candidate]
      if {$found ne ""} { set input $found; break }
    }
    if {$input eq ""} break
    set pin $input
  }
  foreach stage [lreverse $stages] { puts "  [join $stage { }]" }
  puts "  sink arrival [format %.3f [get_property [get_pins $sink] arrival_max_rise]] ns"
}
