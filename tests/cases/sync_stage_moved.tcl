read_db $::env(XPC_ODB)
set block [ord::get_db_block]

# first synchronizer first stage, 100 um west
foreach inst [$block getInsts] {
  if {[string match {*.first$*} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set stage $inst
    break
  }
}
lassign [$stage getLocation] x y
$stage setLocation [expr {$x - 100 * [$block getDbUnitsPerMicron]}] $y
puts "moved [$stage getName]"
write_db $::env(XPC_EDITED_ODB)
