set mode $::env(XPC_MODE)
set corner $::env(XPC_CORNER)
set spef $::env(XPC_SPEF)
set out $::env(XPC_OUT)

source scripts/sta_common.tcl

# one corner's views
foreach liberty [split $::env(XPC_LIBERTY) \n] {
  read_liberty $liberty
}
read_db $::env(XPC_ODB)
read_parasitics $spef

# mode constraints on the built tree, read from the project root with sign-off's variables
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(XPC_ROLE)
foreach sdc [split $::env(XPC_SDC) \n] {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics again, because an arrival asked for while the SDC is read keeps the net models of that moment
read_parasitics $spef

set_cmd_units -time ns -capacitance fF -resistance kohm
set worst [open $out/worst.txt w]
foreach {side name} $::env(XPC_CHECKS) {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 4 > $out/$name.rpt
  puts $worst "worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}
close $worst
