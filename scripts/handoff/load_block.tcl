# the final database with one corner's Liberty and parasitics, from XPC_ODB, XPC_CELL_LIB, XPC_SRAM_LIBS
# (a pattern with NAME for the macro) and XPC_SPEF
read_db $::env(XPC_ODB)
read_liberty $::env(XPC_CELL_LIB)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { read_liberty [string map [list NAME [$master getName]] $::env(XPC_SRAM_LIBS)] }
  }
}
read_spef $::env(XPC_SPEF)
