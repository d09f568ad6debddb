# run as: openroad -exit scripts/handoff/netlist.tcl with XPC_ODB and XPC_OUT set
read_db $::env(XPC_ODB)

# fill, taps and end caps carry no function. Antenna diodes stay, because they load their nets
# and the parasitics name them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(XPC_OUT)/xpc.v
write_verilog -include_pwr_gnd $::env(XPC_OUT)/xpc_physical.v
