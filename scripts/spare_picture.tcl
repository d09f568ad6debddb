# picture of the final layout with the spare cells highlighted, 3 um to the pixel
read_db $::env(XPC_ODB)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { incr spares }
}
if {$spares == 0} { error "no spare cell in $::env(XPC_ODB)" }

# Signal wiring covers the whole core at this scale and hides the highlights, so only its segments and vias are
# left out. The grid, pins, cells and macros stay.
gui::show {
  gui::set_display_controls "Shape Types/Routing/Segments" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  select -type Inst -name spare_c* -highlight 1
  select -type Inst -name spare_g* -highlight 0
  save_image -resolution 3.0 $::env(XPC_PICTURE)
} false
