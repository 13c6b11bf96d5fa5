# Worst setup and hold paths of a saved stage, per clock

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

estimate_parasitics -placement

foreach clock {core_clk axi_clk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "worst setup $clock: no path"
  } else {
    puts [format "worst setup %s: %.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1
