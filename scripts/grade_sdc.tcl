# Writes one mode's constraints at one speed grade as the timer reads them, for scripts/grade_sdc.py.
# run as: openroad -exit scripts/grade_sdc.tcl from the root of the constraints, with XPC_ODB, XPC_GRADE_SDC,
# XPC_MODE_SDC (the mode's files in order) and XPC_WRITTEN_SDC set
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(XPC_ODB)
set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
foreach file $::env(XPC_MODE_SDC) {
  source $file
}
write_sdc -no_timestamp -digits 4 $::env(XPC_WRITTEN_SDC)
puts "GRADE SDC WRITTEN $::env(XPC_WRITTEN_SDC)"
