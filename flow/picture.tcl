# Layout picture of mcs_top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros, blockages and pins, with the supply straps hidden
# The clock picture shows only the macros and the clock nets' wires. Spare cells are highlighted where asked.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
  }
  if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    select -type Inst -name spare_* -highlight 0
  }
  save_image -width 2400 $::env(PICTURE)
}

# The picture needs the viewer, which runs offscreen here
gui::show draw_picture false
