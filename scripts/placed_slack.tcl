# worst setup and hold slack by clock for one mode on a placed database, ideal clocks, slow corner
# run as: openroad -exit scripts/placed_slack.tcl with XPC_ODB, XPC_MODE and XPC_GRADE_SDC (the speed grade) set
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(XPC_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(XPC_GRADE_SDC)
read_sdc constraints/xpc_$::env(XPC_MODE).sdc
estimate_parasitics -placement

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set setup_slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1 -path_delay min]
  set hold_slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts "SLACK $::env(XPC_MODE) $name setup $setup_slack hold $hold_slack"
}
