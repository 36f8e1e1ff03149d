# Picture of a stage's layout, read from its DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

# cells and macros without the supply straps
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/reports/$::env(STAGE).png
