# Picture of a stage's layout, read from its DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

# cells and macros without the supply straps; um per pixel and the file may be set
set resolution 1.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set picture $::env(BUILD)/reports/$::env(STAGE).png
if {[info exists ::env(PICTURE_FILE)]} {
  set picture $::env(PICTURE_FILE)
}
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $picture
