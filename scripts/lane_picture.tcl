# picture of a placed or routed database with the eight electrode lanes' cells highlighted, one colour a lane,
# 4 um to the pixel
read_db $::env(XPC_ODB)

proc highlight_lanes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_wave\.g_lane\\\[(\d)\\\]\.} [$inst getName] -> lane]} {
      gui::highlight_inst [$inst getName] $lane
    }
  }
}

gui::show "gui::set_display_controls {Layers/*} visible false; gui::set_display_controls {Instances/Physical/*} visible false; highlight_lanes; save_image -resolution 4.0 $::env(XPC_PICTURE)" false
