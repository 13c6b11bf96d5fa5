# Clock skew and insertion delay of the core_clk and axi_clk trees

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A routed stage is read with its extracted SPEF at every corner, since one
# read serves the first corner only. Earlier stages use estimates.
set spef $::env(RESULTS_DIR)/$stage.spef
set corners $::env(CORNERS)
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The two trees must insert within this much of each other.
set tree_match_limit [expr {[info exists ::env(CLOCK_TREE_MATCH_PS)] ? $::env(CLOCK_TREE_MATCH_PS) : 30.0}]

# Latency of a clock pin's rising edge, midway between early and late
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

# Registers and SRAMs by clock
# Clock gates drive clocks of their own and are no sinks of the tree.
set sinks {}
foreach clock {core_clk axi_clk} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock]} {
      lappend memories $pin
    } elseif {![string match ICG* [$master getName]]} {
      lappend registers $pin
    }
  }
  dict set sinks $clock registers $registers
  dict set sinks $clock memories $memories
}

# Registers that ports launch or capture
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] ne "input"} {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# A stage other than the final one, such as a broken copy, reports apart
set report_name [expr {$stage eq "6_final" ? "clock_report.txt" : "clock_report_$stage.txt"}]
set report [open $::env(REPORTS_DIR)/$report_name w]
proc say {line} {
  puts $line
  puts $::report $line
}

say "Clock trees of $stage (ps, latency of the rising edge at the clock pin)"
say ""
say [format "%-8s %-6s %-9s %6s %8s %8s %8s %6s %9s" corner clock sinks count min mean max skew port_off]
set failures 0
foreach corner $corners {
  set means {}
  foreach clock {core_clk axi_clk} {
    foreach kind {registers memories} {
      set values {}
      set port_values {}
      foreach pin [dict get $sinks $clock $kind] {
        set latency [pin_latency $pin $clock $corner]
        if {$latency eq ""} {
          continue
        }
        lappend values $latency
        if {[dict exists $port_pins [get_full_name [get_cells -of_objects $pin]]]} {
          lappend port_values $latency
        }
      }
      if {$values eq ""} {
        continue
      }
      lassign [summary $values] count low mean high
      set port_off ""
      if {$port_values ne ""} {
        set worst 0.0
        foreach value $port_values {
          set worst [expr {max($worst, abs($value - $mean))}]
        }
        set port_off [format %.1f $worst]
      }
      if {$kind eq "registers"} {
        dict set means $clock $mean
      }
      say [format "%-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %6.1f %9s" $corner $clock $kind $count $low $mean $high [expr {$high - $low}] $port_off]
    }
  }
  set between [expr {[dict get $means core_clk] - [dict get $means axi_clk]}]
  say [format "%-8s trees apart by %.1f ps (core_clk mean less axi_clk mean), limit %.0f" $corner $between $tree_match_limit]
  if {abs($between) > $tree_match_limit} {
    incr failures
  }
}

# Clock slew at the sinks, the worst over the corners loaded
set worst_slew 0.0
set worst_pin ""
dict for {clock kinds} $sinks {
  foreach pin [concat [dict get $kinds registers] [dict get $kinds memories]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
say [format "largest clock slew at a sink: %.1f ps (%s)" $worst_slew $worst_pin]
say ""
say "port_off: largest distance of a port register from its clock's mean."
say ""

# Skew between related registers as the timer sees it
foreach check {setup hold} {
  say "report_clock_skew -$check"
  with_output_to_variable text [list report_clock_skew -$check -digits 1]
  say $text
}
close $report

if {$failures} {
  utl::error FLW 961 "The core_clk and axi_clk trees are over $tree_match_limit ps apart at $failures corner(s)."
}
utl::info FLW 962 "Clock trees within $tree_match_limit ps of each other."
