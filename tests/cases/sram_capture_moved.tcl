read_db $::env(XPC_ODB)
set block [ord::get_db_block]

# first read data pin of the first SRAM, its capture register 200 um into the centre
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
foreach pin [$macro getITerms] {
  if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} break
}
foreach load [[$pin getNet] getITerms] {
  if {[$load getInst] ne $macro} {
    set register [$load getInst]
    break
  }
}
lassign [$register getLocation] x y
$register setLocation $x [expr {$y - 200 * [$block getDbUnitsPerMicron]}]
write_db $::env(XPC_EDITED_ODB)
