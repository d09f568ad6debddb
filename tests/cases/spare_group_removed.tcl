# A channel group taken out for the floorplan check: every cell and tie net of the second group under C0,
# which leaves about 390 um between its neighbours. Run with openroad -exit, XPC_ODB and XPC_EDITED_ODB set.
set ::env(XPC_SPARE_PATTERN) spare_gC0b_*
source [file join [file dirname [info script]] spares_removed.tcl]
