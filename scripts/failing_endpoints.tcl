# Every setup endpoint of one mode below XPC_SLACK_MAX at the slow corner on a globally routed database, one line
# each, for scripts/failing_endpoints.py.
# run as: openroad -exit scripts/failing_endpoints.tcl from the repository root, with XPC_ODB, XPC_MODE,
# XPC_GRADE_SDC, XPC_SLACK_MAX and XPC_ENDPOINTS set
# the three corners that the layer capacitances name; the kit has no SRAM view at -40 C, so the fast corner
# takes the one at -55 C
define_corners slow typ fast
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
read_db $::env(XPC_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/layer_rc.tcl

set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
source constraints/xpc_$::env(XPC_MODE).sdc

if {![grt::have_routes]} { error "$::env(XPC_ODB) holds no global route" }
estimate_parasitics -global_routing

set out [open $::env(XPC_ENDPOINTS) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(XPC_SLACK_MAX) -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -corner slow] {
  set path [$path_end path]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set cells 0
  set buffers 0
  # the path also holds the launch clock's network, so only the pins from the startpoint to the endpoint count
  set pins [$path pins]
  set first [lsearch -exact $pins $start]
  set last [lsearch -exact $pins $end]
  if {$first < 0 || $last < 0} { error "path to [get_full_name $end] lacks its start or end pin" }
  if {$first > $last} { lassign [list $last $first] first last }
  foreach pin [lrange $pins $first $last] {
    if {[$pin is_driver] && [$pin instance] ne "NULL" && ![$pin is_top_level_port]} {
      incr cells
      if {[regexp {^sg13g2_(buf|inv)_} [get_name [[$pin instance] cell]]]} { incr buffers }
    }
  }
  puts $out [join [list $::env(XPC_MODE) [format %.3f [get_property $path_end slack]] \
    [get_full_name $start] [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
    [get_full_name $end] [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
    $cells $buffers] "\t"]
  incr count
}
close $out
puts "FAILING ENDPOINTS $::env(XPC_MODE) $count"
