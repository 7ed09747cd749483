# Layout picture from a DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(PNG)
