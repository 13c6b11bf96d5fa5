# Timing repair of the shrunk block, in the eastern fifth only

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl

# One session a mode, since the functional constraints hold scan_en constant
# and would keep it so under the shift constraints
set mode $::env(ECO_REPAIR_MODE)
if {$mode eq "func"} {
  set stage 7_4
  load_design 7_3_route.odb 7_0_base.sdc
  set output 7_4_repair.odb
} else {
  set stage 7_5
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/7_4_repair.odb
  set ::clock_tree_built 1
  source $::env(SHRINK_SHIFT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set output 7_5_shift.odb
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set movable_from [expr {int($::env(SHRINK_MOVABLE_FROM) * $::env(SHRINK_BASE_WIDTH) * $dbu)}]

# Extracted parasitics at both corners
# The worst setup and hold slack over both corners come back.
define_process_corner -ext_model_index 0 X
proc extract_and_report {stage} {
  extract_corners $stage
  set worst {}
  foreach check {max min} {
    set worst_check ""
    foreach corner $::env(CORNERS) {
      set slack ""
      foreach path [find_timing_paths -path_delay $check -scene $corner -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      utl::info FLW 821 [format "%s: %s slack %.1f ps at the %s corner." $stage \
        [expr {$check eq "max" ? "setup" : "hold"}] $slack $corner]
      if {$worst_check eq "" || $slack < $worst_check} {
        set worst_check $slack
      }
    }
    lappend worst $worst_check
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 823 "$stage: $slew slew and $cap capacitance violations."
  return [list {*}$worst [expr {$slew + $cap}]]
}
lassign [extract_and_report ${stage}_before] worst_setup worst_hold electrical

# Fence
# Cells west of the eastern fifth and nets wholly inside that part are left
# as they are. Only those without the mark are marked, and the mark is taken
# off again after the repair, so that the database keeps the base's own.
set west_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMin] < $movable_from && ![$inst isDoNotTouch]} {
    lappend west_cells $inst
  }
}
set west_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set east 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getBBox] xMax] > $movable_from} {
      set east 1
      break
    }
  }
  if {!$east && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
    lappend west_nets $net
  }
}
foreach inst $west_cells {
  $inst setDoNotTouch 1
}
foreach net $west_nets {
  $net setDoNotTouch 1
}
utl::info FLW 822 "Repair leaves [llength $west_cells] cells and [llength $west_nets] nets in the west as they are."

# Repair
# Each kind of repair runs only where the extracted block misses its limit,
# so that an ECO that breaks nothing adds nothing.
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

legalize_east $movable_from
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

foreach inst $west_cells {
  $inst setDoNotTouch 0
}
foreach net $west_nets {
  $net setDoNotTouch 0
}
lassign [extract_and_report ${stage}_after] worst_setup worst_hold electrical

# A shift hold miss left here lies in the west, where the base must mend it
if {$mode ne "func" && $worst_hold < $::env(HOLD_SLACK_MARGIN)} {
  utl::error FLW 824 [format "Shift hold slack %.1f ps stays under the %s ps margin." \
    $worst_hold $::env(HOLD_SLACK_MARGIN)]
}

write_db $::env(RESULTS_DIR)/$output
