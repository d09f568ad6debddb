# picture of release 1.4 around the ring node, with the used spares and the changed nets highlighted
read_db $::env(XPC_ODB)
set block [ord::get_db_block]

set spares {}
foreach line [split [read [open $::env(XPC_USED)]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} { continue }
  if {[$block findInst $name] eq "NULL"} { error "no used spare $name in $::env(XPC_ODB)" }
  lappend spares $name
}

set nets {}
foreach line [split [read [open $::env(XPC_NETS)]] "\n"] {
  set name [string trim $line]
  if {$name eq ""} { continue }
  if {[$block findNet $name] eq "NULL"} { error "no changed net $name in $::env(XPC_ODB)" }
  lappend nets $name
}
if {[llength $spares] == 0 || [llength $nets] == 0} { error "no used spare or no changed net to show" }

# Signal segments and vias are left out because the wiring around the ring node hides the highlights, and the
# highlighted nets are drawn all the same. Select takes a pattern, so each exact name must match one object.
gui::show {
  gui::set_display_controls "Shape Types/Routing/Segments" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  foreach name $nets {
    if {[select -type Net -name $name -highlight 3] != 1} { error "net $name is not exactly one net in the layout view" }
  }
  foreach name $spares {
    if {[select -type Inst -name $name -highlight 1] != 1} { error "spare $name is not exactly one cell in the layout view" }
  }
  save_image -resolution 0.25 -area {780 900 980 1149} $::env(XPC_PICTURE)
  save_image -resolution 3.0 $::env(XPC_DIE_PICTURE)
} false
