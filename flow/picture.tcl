source flow/libs.tcl
read_kit_lef
read_def $::env(PICTURE_DEF)

save_image -width 640 $::env(PICTURE_PNG)
