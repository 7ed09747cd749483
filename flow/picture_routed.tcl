# VIEWS
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lefs/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lefs/fakeram_256x128.lef
read_lef $lefs/fakeregfile_128x64.lef
read_def $::env(DEF)

# Signal and clock wires over the macros; the M8 and M9 straps and the
# filler cells would cover them.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PNG)
