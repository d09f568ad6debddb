# A database without spares for the floorplan check: every spare cell and tie net whose name matches
# XPC_SPARE_PATTERN (all spares by default) removed. Run with openroad -exit, XPC_ODB and XPC_EDITED_ODB set.
read_db $::env(XPC_ODB)
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(XPC_SPARE_PATTERN)] ? $::env(XPC_SPARE_PATTERN) : "spare_*"}]

set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
if {![llength $cells]} { error "no spare cell matches $pattern in $::env(XPC_ODB)" }
set nets {}
foreach net [$block getNets] {
  if {[string match $pattern [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach name $cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets { odb::dbNet_destroy $net }
puts "$pattern: [llength $cells] spare cells and [llength $nets] tie nets removed"

write_db $::env(XPC_EDITED_ODB)
