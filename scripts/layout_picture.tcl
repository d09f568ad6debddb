# picture of the final layout for the run records, 4 um to the pixel
read_db $::env(XPC_ODB)
gui::show "save_image -resolution 4.0 $::env(XPC_PICTURE)" false
