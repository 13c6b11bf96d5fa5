# Placement check: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set findings 0
proc finding {message} {
  puts "FINDING: $message"
  incr ::findings
}

# Constraints
# The SDC as the flow keeps it has lost any pattern that matched nothing, so
# the source file is read again and its warnings counted.
tee -quiet -variable sdc_messages [list read_sdc $::env(IMM_SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    finding "SDC: $line"
  }
}

# An endpoint that only a set_max_delay bounds, such as a synchronizer input,
# is listed as unconstrained but has a setup slack, so it counts as constrained.
tee -quiet -variable setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
set listing ""
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $line]} {
    set listing unconstrained
    continue
  }
  if {$listing eq "unconstrained" && [string match " *" $line]} {
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint ne "" && [get_property $endpoint slack_max] ne "INF"} {
      puts "Note: $name is bounded by a path delay only."
      continue
    }
    finding "check_setup: unconstrained endpoint $name"
    continue
  }
  set listing ""
  finding "check_setup: $line"
}

# Placement
if {[catch { tee -quiet -variable placement_messages { check_placement -verbose } } message]} {
  finding "check_placement: $message"
  set placement_messages ""
}
foreach line [split $placement_messages "\n"] {
  if {[string trim $line] ne ""} {
    finding "check_placement: $line"
  }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "$name is [$inst getPlacementStatus], not fixed."
  }
  if {[$inst getOrient] ni {R0 MY}} {
    finding "$name has orientation [$inst getOrient]."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "$name lies outside the core."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    finding "$name is off the manufacturing grid."
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "[$first getName] overlaps [$second getName]."
    }
  }
}

# Supplies
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected ne ""} {
  finding "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 3]"
}
foreach net {VDD VSS} {
  if {[catch { tee -quiet -variable grid_messages [list check_power_grid -net $net] } message]} {
    finding "check_power_grid $net: $message"
    continue
  }
  foreach line [split $grid_messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      finding "check_power_grid $net: $line"
    }
  }
}

# Setup at placement, by capture clock
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format end
tee -quiet -file $timing_report {report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1}

if {$findings} {
  utl::error FLW 931 "Placement check: $findings findings."
}
utl::info FLW 932 "Placement check clean."
