# Timing model, abstract and port slacks of the routed block at one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# One corner a session
# With several corners loaded, every model gets the slow corner's clock
# tree, so each corner is written from a session of its own.
switch $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics, then constraints
# The constraints measure the mean clock arrival as they are read, so the
# SPEF must already be there.
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Reference registers of the port budgets
# The model check clocks the top's outside registers at these arrivals.
set figures [open $out/block_$corner.txt w]
foreach {clock arrival} [list core_clk $core_arrival axi_clk $axi_arrival] {
  set at [lsearch -exact $arrival -reference_pin]
  if {$at < 0} {
    error "the budgets of $clock name no reference register"
  }
  set pin [lindex $arrival $at+1]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set start [string first $head $text]
  if {$start < 0 || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  puts $figures [format "reference %s %.3f %.3f %s" $clock $early $late [get_full_name $pin]]
  puts $figures [format "mean %s %.3f" $clock [mean_clock_arrival $clock]]
}

# Block port slacks
# The block credits the clock tree that a port register shares with the
# reference register. An outside register at the top shares none of it, so
# the model check compares slacks without that credit. Both are kept.
source $flow_dir/port_slack.tcl
foreach line [port_slacks $corner] {
  puts $figures [string map {"slack " "credited "} $line]
}
set ::sta_crpr_enabled 0
foreach line [port_slacks $corner] {
  puts $figures $line
}
set ::sta_crpr_enabled 1
close $figures

# Timing model
write_timing_model -scene $corner -library_name $::env(VIEW_LIBRARY)_$corner \
  -cell_name $::env(DESIGN_NAME) $out/raw_$corner.lib

# Abstract and top wrapper, once per revision
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_WRAPPER)] && $::env(VIEW_WRAPPER) ne ""} {
  set widths {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
      dict set widths $base [list $direction $high]
    } else {
      dict set widths $name [list $direction ""]
    }
  }
  set wrapper [open $::env(VIEW_WRAPPER) w]
  puts $wrapper "module $::env(DESIGN_NAME)_top ("
  puts $wrapper "  [join [dict keys $widths] ",\n  "]"
  puts $wrapper ");"
  dict for {name spec} $widths {
    lassign $spec direction high
    set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
    puts $wrapper "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
  puts $wrapper "  $::env(DESIGN_NAME) block ("
  puts $wrapper "    [join $connections ",\n    "]"
  puts $wrapper "  );"
  puts $wrapper "endmodule"
  close $wrapper
}
