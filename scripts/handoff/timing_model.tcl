# run as: openroad -exit scripts/handoff/timing_model.tcl from the repository root, with the variables of
# load_block.tcl, XPC_GRADE_SDC, XPC_MODE, XPC_CORNER, XPC_SLEWS and XPC_MODEL set
source scripts/handoff/load_block.tcl
suppress_msg 1010

# The inputs' drivers are left out, because write_timing_model would count their delay into every arc.
# Each input keeps the slew that its driver gives instead, and the top adds its own driver.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
source constraints/xpc_$::env(XPC_MODE).sdc
source $::env(XPC_SLEWS)
set_propagated_clock [all_clocks]
read_spef $::env(XPC_SPEF)

write_timing_model -library_name xpc_$::env(XPC_MODE)_$::env(XPC_CORNER) -cell_name xpc $::env(XPC_MODEL)
