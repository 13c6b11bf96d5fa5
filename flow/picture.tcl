# Placement and congestion pictures from a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The congestion map needs routing data, which DEF does not carry, so the
# global route is repeated here with the flow's own layer settings.
if {$::env(PICTURE_KIND) eq "congestion"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_picture.rpt
}

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(PICTURE_KIND) eq "congestion"} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Layers/*" visible false
    gui::set_heatmap Routing ShowLegend 1
  }
  if {$::env(PICTURE_KIND) eq "region"} {
    region_picture
    return
  }
  if {$::env(PICTURE_KIND) eq "highlight"} {
    foreach pattern $::env(PICTURE_CELLS) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $::env(PICTURE_FILE)
}

# Close-up of the cells whose names match PICTURE_CELLS, which are
# highlighted, with 8 um around them
proc region_picture {} {
  set block [ord::get_db_block]
  set box ""
  foreach pattern $::env(PICTURE_CELLS) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set bbox [$inst getBBox]
      if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
          [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
      }
    }
    select -type Inst -name $pattern -highlight 0
  }
  if {$box eq ""} {
    error "No cell matches $::env(PICTURE_CELLS)."
  }
  set area [lmap value $box sign {-1 -1 1 1} { expr {[ord::dbu_to_microns $value] + 8 * $sign} }]
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / 900.0}] $::env(PICTURE_FILE)
}

gui::show draw_picture false
