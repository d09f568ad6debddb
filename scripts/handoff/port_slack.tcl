# run as: openroad -exit scripts/handoff/port_slack.tcl from the repository root, with XPC_LIBS,
# XPC_SDC (files read in order) and either XPC_ODB (and XPC_SRAM_LIBS, a pattern with NAME for the
# macro) or XPC_NETLIST and XPC_TOP set, XPC_SPEF where the design has parasitics, and XPC_NOMINAL to
# drop the derates
suppress_msg 1010
foreach lib $::env(XPC_LIBS) { read_liberty $lib }
if {[info exists ::env(XPC_ODB)]} {
  read_db $::env(XPC_ODB)
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { read_liberty [string map [list NAME [$master getName]] $::env(XPC_SRAM_LIBS)] }
    }
  }
} else {
  read_verilog $::env(XPC_NETLIST)
  link_design $::env(XPC_TOP)
}
set spef [expr {[info exists ::env(XPC_SPEF)] ? $::env(XPC_SPEF) : ""}]
if {$spef ne ""} { read_spef $spef }

# the SDC's own warnings count as a failure of the view
sta::redirect_string_begin
set ::clock_tree_built 1
set failed [catch {foreach sdc $::env(XPC_SDC) { source $sdc }} message]
set log [sta::redirect_string_end]
puts $log
if {$failed} { puts "SDC ERROR $message" }
foreach line [split $log \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} { puts "SDC ERROR $line" }
}
set_propagated_clock [all_clocks]
# a timing model holds no derate, so the block it is compared with is timed without one too
if {[info exists ::env(XPC_NOMINAL)]} { unset_timing_derate }
if {$spef ne ""} { read_spef $spef }

# worst slack of each port group, a bus or a single port
proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
}
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[lmap pin [$clock sources] { get_full_name $pin }] }
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  dict lappend groups [regsub {\[[0-9]+\]$} $name {}] $port
}
dict for {group ports} $groups {
  set way [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  puts "GROUP $group setup [worst max $way $ports] hold [worst min $way $ports]"
}
foreach clock [all_clocks] { puts "PERIOD [get_name $clock] [format %.4f [get_property $clock period]]" }
puts "WORST setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# mean clock arrival at the registers, where the constraints give it
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] { puts "ARRIVAL [get_name $clock] [format %.4f [mean_clock_arrival [get_name $clock]]]" }
}
