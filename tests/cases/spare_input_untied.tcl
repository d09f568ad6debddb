# A spare input left open for the floorplan check: input B of the first cluster's nand3 loses its tie net.
# Run with openroad -exit, XPC_ODB and XPC_EDITED_ODB set.
read_db $::env(XPC_ODB)
set inst [[ord::get_db_block] findInst spare_c00_nand3_0]
if {$inst eq "NULL"} { error "no spare_c00_nand3_0 in $::env(XPC_ODB)" }
set net [[$inst findITerm B] getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "spare_c00_nand3_0/B untied"

write_db $::env(XPC_EDITED_ODB)
