# run as: openroad -exit scripts/handoff/constraints.tcl from the repository root, with the variables of
# load_block.tcl, XPC_GRADE_SDC and XPC_MODE set, XPC_SLEWS where the input slews are to be written and XPC_SDC
# where the constraints are to be written
source scripts/handoff/load_block.tcl
suppress_msg 1010
set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
source constraints/xpc_$::env(XPC_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(XPC_SPEF)

# slew that each input's driver gives at its port, for the timing model
if {[info exists ::env(XPC_SLEWS)]} {
  set slews [open $::env(XPC_SLEWS) w]
  foreach port [all_inputs] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        puts $slews "set_input_transition -$edge -$side $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $slews
}

if {[info exists ::env(XPC_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(XPC_SDC)
}
