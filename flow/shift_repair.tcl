# Shift-mode repair of the scan enable tree on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/scan_enable.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# The shift constraints alone. The functional ones hold scan_en at 0, so no
# earlier repair saw its tree, and sourced under these they would keep it so.
set ::clock_tree_built 1
source $::env(IMM_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set hold_margin $::env(IMM_ROUTED_HOLD_MARGIN)
define_process_corner -ext_model_index 0 X

# Extraction at both corners, then shift hold and the tree's slew
proc shift_report {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  set misses 0
  foreach corner $::env(CORNERS) {
    set worst ""
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 1] {
      set worst [get_property $path slack]
    }
    set ends [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::hold_margin]
    incr misses [llength $ends]
    utl::info FLW 841 [format "%s: shift hold slack %.1f ps at the %s corner, %d ends under %s ps." \
      $stage $worst $corner [llength $ends] $::hold_margin]
  }

  lassign [scan_enable_tree] nets cells
  foreach corner $::env(CORNERS) {
    set worst 0
    set worst_pin ""
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [pin_slew $pin $corner]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    utl::info FLW 842 [format "%s: scan enable tree of %d buffers, worst slew %.1f ps at the %s corner on %s." \
      $stage [llength $cells] $worst $corner $worst_pin]
  }
  utl::info FLW 843 "$stage: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations in the block."
  return $misses
}

shift_report 5_4_before

# Hold everything outside the tree
# Marks that the database already carries stay, and ours come off again.
lassign [scan_enable_tree] tree_nets tree_cells
remove_fillers
set held_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $tree_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $tree_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 844 "Repair may change [llength $tree_cells] cells and [llength $tree_nets] nets of the scan enable tree."

# Every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew first, since buffering the tree changes its delays, then hold
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $hold_margin

# New and resized cells are legalized with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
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

# Only the nets of new, resized or moved cells are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 845 "[llength $changed] cells added or resized, [llength $rerouted] nets routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Changed cells for the run record
set report [open $::env(REPORTS_DIR)/5_4_shift_cells.txt w]
foreach inst $changed {
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach net $rerouted {
  puts $report "net [$net getName]"
}
close $report

set misses [shift_report 5_4_after]
if {$misses > 0} {
  utl::error FLW 846 "$misses shift hold ends stay under the $hold_margin ps margin."
}

write_db $::env(RESULTS_DIR)/5_4_shift.odb
