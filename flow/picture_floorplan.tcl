# VIEWS
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lefs/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lefs/fakeram_256x128.lef
read_lef $lefs/fakeregfile_128x64.lef
read_def $::env(DEF)

# Selection and highlights exist only while the GUI is up, so the picture is
# drawn inside it and the GUI closes when the script ends.
gui::show {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]

  # STANDARD CELLS
  # Cells under a pixel are not drawn, so the placed logic is shown as a
  # placement density map without fillers and taps, saturated at any use.
  foreach {option value} {GridX 2 GridY 2 DisplayMin 0 DisplayMax 0.01 ShowMin 0 ShowMax 1
                          Filler 0 Taps 0 Alpha 80 ShowLegend 0} {
    gui::set_heatmap Placement $option $value
  }
  gui::set_heatmap Placement rebuild

  # MACROS
  select -type Inst -filter Master=fakeram_256x128 -highlight 1
  select -type Inst -filter Master=fakeregfile_128x64 -highlight 1

  # SPARE CELLS
  # A cluster is a few microns wide, so a ring is drawn around each one to
  # find it at this scale.
  select -type Inst -name spare_* -highlight 2
  set rings {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    set near 0
    foreach ring $rings {
      if {abs([lindex $ring 0] - $x) < 10 && abs([lindex $ring 1] - $y) < 10} {
        set near 1
      }
    }
    if {!$near} {
      lappend rings [list $x $y]
      add_label -position [list $x $y] -anchor center -color cyan -size 24 O
    }
  }

  # POWER GRID
  gui::set_display_controls Layers/M8 color #7090ff90
  gui::set_display_controls Layers/M9 color #ffffff90

  # Yellow SRAM macros, red standard cells, cyan spare cells in rings, blue M8 and white M9 straps
  save_image -width 800 \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {Blockages/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Layers/* false} \
    -display_option {Layers/M8 true} \
    -display_option {Layers/V8 true} \
    -display_option {Layers/M9 true} \
    $::env(PNG)
} false
