# Setup and hold by clock for one mode on a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The mode's own constraints, read as they are committed, after the tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics: the extracted SPEF at every corner once routed
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set report [open $::env(REPORTS_DIR)/timing_${stage}_$mode.txt w]
puts $report "Timing of $stage with $::env(TIMING_SDC) (ps)"
puts $report [format "%-8s %-6s %-9s %10s %12s %10s" check corner clock worst total failing]
foreach check {max min} corner [list [lindex $::env(CORNERS) 0] [lindex $::env(CORNERS) end]] {
  foreach clock {core_clk axi_clk} {
    set ends [find_timing_paths -path_delay $check -scene $corner -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set line [format "%-8s %-6s %-9s %10.1f %12.1f %10d" $name $corner $clock $worst $total $failing]
    puts $line
    puts $report $line
  }
}
puts $report ""
with_output_to_variable text {report_checks -path_delay max -group_path_count 1 -format end}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -group_path_count 1 -format end}
puts $report $text
close $report
