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
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $::env(PICTURE_FILE)
}

gui::show draw_picture false
