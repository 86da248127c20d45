# Picture of the change: the west end of band N with the rerouted nets lit

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set handle [open $::env(CHANGE_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach name $nets {
  select -type Net -name $name -highlight 0
}
foreach name $::env(CHANGE_CELLS) {
  select -type Inst -name $name -highlight 1
}
save_image -area {0 1000 320 1260} -width 1400 $::env(IMAGE_PREFIX).png
