# Layout picture of mcs_top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros, blockages and pins, with the supply straps hidden
# The clock picture shows only the macros and the clock nets' wires. Spare cells are highlighted where asked, and
# an ECO's touched nets and used spare cells in a second colour, read from the ECO stage's lists. PICTURE_AREA
# (x0 y0 x1 y1 in um) zooms to a part of the layout.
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
  if {[info exists ::env(PICTURE_ECO_DIR)] && $::env(PICTURE_ECO_DIR) ne ""} {
    set file [open $::env(PICTURE_ECO_DIR)/touched_nets.txt]
    set nets [split [string trim [read $file]] "\n"]
    close $file
    foreach net $nets {
      if {[select -type Net -name $net -highlight 1] != 1} {
        error "picture: touched net $net not found"
      }
    }
    set file [open $::env(PICTURE_ECO_DIR)/spares_used.csv]
    gets $file
    set cells 0
    while {[gets $file line] >= 0} {
      set cell [lindex [split $line ,] 0]
      if {[select -type Inst -name $cell -highlight 1] != 1} {
        error "picture: used spare $cell not found"
      }
      incr cells
    }
    close $file
    puts "picture: [llength $nets] touched nets and $cells used spare cells highlighted"
  }
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -area $::env(PICTURE_AREA) -width 2400 $::env(PICTURE)
  } else {
    save_image -width 2400 $::env(PICTURE)
  }
}

# The picture needs the viewer, which runs offscreen here
gui::show draw_picture false
