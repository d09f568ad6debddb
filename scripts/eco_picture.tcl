# picture of the clip ECO's cells in its final layout, 2 um to the pixel, with the wiring hidden
read_db $::env(XPC_ODB)
set commands {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  select -type Inst -name *clip* -highlight 0
  select -type Inst -name *g_status?4?.u_status_sync* -highlight 0
  select -type Inst -name *g_status?5?.u_status_sync* -highlight 0
}
append commands "save_image -resolution 2.0 $::env(XPC_PICTURE)"
gui::show $commands false
