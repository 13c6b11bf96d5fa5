# Miscorrection interrupt: timing and electrical repair within the change

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/common.tcl

# One session a mode, since the functional constraints hold scan_en constant
set mode $::env(ECO_REPAIR_MODE)
if {$mode eq "func"} {
  set stage 8_4
  set input 8_3_route.odb
  set sdc $::env(RESULTS_DIR)/8_0_base.sdc
} else {
  set stage 8_5
  set input 8_4_repair.odb
  set sdc $::env(ECO1_SHIFT_SDC)
}
read_db $::env(RESULTS_DIR)/$input
set ::clock_tree_built 1
source $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
proc extract_and_report {stage} {
  extract_corners $stage
  set worst {}
  foreach check {max min} {
    set worst_check ""
    foreach corner $::env(CORNERS) {
      set slack ""
      foreach path [find_timing_paths -path_delay $check -scene $corner -group_path_count 1] {
        set slack [get_property $path slack]
      }
      utl::info FLW 881 [format "%s: %s slack %.1f ps at the %s corner." $stage \
        [expr {$check eq "max" ? "setup" : "hold"}] $slack $corner]
      if {$worst_check eq "" || $slack < $worst_check} {
        set worst_check $slack
      }
    }
    lappend worst $worst_check
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 882 "$stage: $slew slew and $cap capacitance violations."
  return [list {*}$worst [expr {$slew + $cap}]]
}
lassign [extract_and_report ${stage}_before] worst_setup worst_hold electrical

# Fence
# The change's cells carry a mark; every other cell, and every net that
# touches none of them, is held.
proc in_change {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco1_change] ne "NULL"}]
}
set held_cells {}
set open_nets [dict create]
foreach inst [$block getInsts] {
  if {[in_change $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 883 "Repair may change [dict size $open_nets] nets."

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Each kind runs only where the block misses its limit.
remove_fillers
global_route -start_incremental
if {$electrical > 0} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
if {$worst_setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {$worst_hold < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# New and resized cells join the change and are legalized with every other
# cell locked; their nets are routed again.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {![in_change $inst]} {
      odb::dbBoolProperty_create $inst eco1_change 1
    }
  } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set report [open $::env(REPORTS_DIR)/${stage}_cells.txt w]
foreach inst $changed {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report
utl::info FLW 884 "[llength $changed] cells added or resized."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
lassign [extract_and_report ${stage}_after] worst_setup worst_hold electrical
if {$worst_setup < 0 || $worst_hold < $::env(HOLD_SLACK_MARGIN) || $electrical > 0} {
  utl::error FLW 885 [format "%s mode stays short: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations." \
    $mode $worst_setup $worst_hold $electrical]
}

write_db $::env(RESULTS_DIR)/${stage}_repair.odb
