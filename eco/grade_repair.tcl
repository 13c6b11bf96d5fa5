# Revision imm_1g1: one step of the speed grade's timing ECO on a routed
# database
#
# GRADE_STEP names the step:
#   setup       functional mode at the grade's period: launch flops sized,
#               hold buffers on setup-critical shared segments moved onto
#               their short branch, then sizing, buffering and cloning of
#               gates, and last Vt swaps on paths that still fail
#   hold_func   hold repair in functional mode, setup held
#   hold_shift  hold and slew repair in shift mode, setup held
# Only sizes, buffers and gate clones change; registers are resized, never
# added. Every unchanged cell is locked while the changed ones are
# legalized, and only the nets of new, resized or rewired cells are routed
# again. The step always writes its routed database and reports its worst
# slacks, met or not, so that sign-off judges the result.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/grade_common.tcl

set step $::env(GRADE_STEP)
switch $step {
  setup      { set input $::env(GRADE_START); set stage 9_1_setup; set mode func }
  hold_func  { set input 9_1_setup;           set stage 9_2_hold;  set mode func }
  hold_shift { set input 9_2_hold;            set stage 9_3_shift; set mode shift }
  default    { utl::error FLW 910 "Unknown step $step." }
}
read_db $::env(RESULTS_DIR)/$input.odb
read_grade_constraints $mode
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]

define_process_corner -ext_model_index 0 X
read_grade_parasitics ${stage}_before
lassign [grade_slacks ${stage}_before] setup_before hold_before electrical_before
if {$mode eq "func"} {
  report_endpoints $::env(REPORTS_DIR)/${stage}_before.txt \
    "Setup before $stage at core_clk $::env(IMM_CORE_PERIOD_PS) ps on the flow's extraction"
}
utl::info FLW 911 "SLVT before $stage: [slvt_share]"

# Start state: every instance's master, place and connections
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
global_route -start_incremental

set log [open $::env(REPORTS_DIR)/${stage}_levers.txt w]
puts $log "Levers of $stage, in the order applied"

# Failing setup paths at the slow corner, one an endpoint
proc failing_paths {} {
  return [find_timing_paths -path_delay max -scene [lindex $::env(CORNERS) 0] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
}

proc worst_setup {} {
  set slack 0.0
  foreach path [find_timing_paths -path_delay max -scene [lindex $::env(CORNERS) 0] -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

# Worst slack of the paths through an instance's pins, of one kind
proc slack_through {inst check corner} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path [find_timing_paths -path_delay $check -scene $corner -through $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$step eq "setup"} {
  set margin $::env(GRADE_SETUP_MARGIN)

  # 1. Launch flops: a register that starts a failing path takes the
  # strongest drive of its own kind and flavour that gains at least
  # GRADE_FLOP_GAIN_PS on the worst path through it.
  set flops [dict create]
  foreach path [failing_paths] {
    set name [get_full_name [get_property $path startpoint]]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set flops $inst 1
    }
  }
  foreach inst [dict keys $flops] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x[0-9]+(_ASAP7_75t_.*)$} $master -> kind flavour]} {
      continue
    }
    set old_slack [slack_through $inst max $slow]
    set best $master
    set best_slack $old_slack
    foreach drive {2 3 4} {
      set candidate ${kind}x${drive}$flavour
      if {$candidate eq $master || [get_lib_cells -quiet */$candidate] eq ""} {
        continue
      }
      replace_cell $inst $candidate
      set slack [slack_through $inst max $slow]
      if {$slack ne "" && $slack > $best_slack + $::env(GRADE_FLOP_GAIN_PS)} {
        set best $candidate
        set best_slack $slack
      }
    }
    replace_cell $inst $best
    puts $log [format "launch flop %s: %s -> %s, worst setup through it %.1f -> %.1f ps" \
      [$inst getName] $master $best $old_slack $best_slack]
  }
  utl::info FLW 912 [format "Launch flops: %d tried; worst setup now %.1f ps." [dict size $flops] [worst_setup]]

  # 2. Hold buffers on a segment that a failing path shares with the short
  # path that needed them: the buffer leaves the shared segment and goes in
  # front of the gate input where the short path joins the failing one.
  # The move stays only where setup gains and hold at the endpoint keeps
  # the margin at the fast corner.
  set fast [lindex $::env(CORNERS) end]
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set moved 0
  foreach path [failing_paths] {
    set end_pin [get_property $path endpoint]
    if {[get_property $path slack] >= 0} {
      continue
    }
    set on_path [dict create]
    foreach point [get_property $path points] {
      dict set on_path [get_full_name [get_property $point pin]] 1
    }
    foreach inst [path_instances $path] {
      if {![string match hold* [$inst getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
        continue
      }
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        continue
      }
      # The short path through the buffer, and the gate input where it
      # joins the failing path: the pin before its first pin on that path
      set hold_path [lindex [find_timing_paths -path_delay min -scene $fast \
        -through [get_pins [$inst getName]/Y] -group_path_count 1] 0]
      if {$hold_path eq ""} {
        continue
      }
      set branch ""
      set previous ""
      foreach point [get_property $hold_path points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $on_path $name]} {
          set branch $previous
          break
        }
        set previous $name
      }
      set slash [string last / $branch]
      if {$slash < 0} {
        puts $log "hold buffer [$inst getName]: its short path shares the failing path from its start; kept"
        continue
      }
      set gate [$block findInst [string range $branch 0 [expr {$slash - 1}]]]
      set branch_iterm [$gate findITerm [string range $branch [expr {$slash + 1}] end]]
      if {$gate eq $inst || ![$branch_iterm isInputSignal]} {
        continue
      }
      set branch_net [$branch_iterm getNet]
      set load [lindex $loads 0]
      set setup_old [get_property $path slack]
      set hold_old [get_property $hold_path slack]
      set location [$inst getLocation]
      # Move: the load takes the buffer's input net; the branch input takes
      # the buffer, which stands at the gate
      $load disconnect
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      $load connect $in_net
      $branch_iterm disconnect
      [$inst findITerm A] connect $branch_net
      [$inst findITerm Y] connect $out_net
      $branch_iterm connect $out_net
      $inst setLocation {*}[$gate getLocation]
      set setup_new [lindex [lmap p [find_timing_paths -path_delay max -scene $slow -to $end_pin \
        -group_path_count 1] {get_property $p slack}] 0]
      set hold_new [lindex [lmap p [find_timing_paths -path_delay min -scene $fast -to $end_pin \
        -group_path_count 1] {get_property $p slack}] 0]
      set hold_branch [slack_through $inst min $fast]
      if {$setup_new ne "" && $setup_new > $setup_old && $hold_new ne "" && $hold_new >= $hold_margin
          && ($hold_branch eq "" || $hold_branch >= $hold_margin)} {
        incr moved
        dict set ::grade_moved [$inst getName] 1
        puts $log [format "hold buffer %s: moved from the input of %s onto %s; setup at %s %.1f -> %.1f ps, hold there %.1f -> %.1f ps" \
          [$inst getName] [get_full_name $end_pin] $branch [get_full_name $end_pin] $setup_old $setup_new $hold_old $hold_new]
      } else {
        # Back as it was
        $branch_iterm disconnect
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        $load disconnect
        $branch_iterm connect $branch_net
        [$inst findITerm A] connect $in_net
        [$inst findITerm Y] connect $out_net
        $load connect $out_net
        $inst setLocation {*}$location
        puts $log [format "hold buffer %s: kept at %s; the move onto %s gave setup %s ps, hold %s ps at the endpoint, %s ps on the branch" \
          [$inst getName] [get_full_name $end_pin] $branch $setup_new $hold_new $hold_branch]
      }
    }
  }
  utl::info FLW 913 [format "Hold buffers: %d moved; worst setup now %.1f ps." $moved [worst_setup]]

  # 3. Sizing and pin swaps of gates; 4. Vt swaps, LVT to SLVT, on the
  # paths that still fail; 5. buffering and gate cloning. Each runs only on
  # what still fails, removes no buffer (hold buffers among them), rebuilds
  # no logic, copies no register and leaves the clock tree alone. Vt swaps
  # come before buffering because this repair's buffering step buffered
  # 374 nets at once, most of them counter register outputs: 408 buffers
  # and 3,773 nets routed again for four endpoints 1.5 ps short (run 016,
  # attempt 1), where a swap moves no cell and touches no wire.
  foreach {lever sequence vt tns} [list 3 $::env(GRADE_SIZE_SEQUENCE) 0 100 \
      4 $::env(GRADE_VT_SEQUENCE) 1 100 5 $::env(GRADE_BUFFER_SEQUENCE) 1 $::env(GRADE_BUFFER_TNS)] {
    if {[worst_setup] < $margin} {
      set options [list -setup -setup_margin $margin -sequence $sequence -skip_buffer_removal -skip_last_gasp \
        -copy_registers off -max_passes $::env(GRADE_MAX_PASSES) -repair_tns $tns]
      if {!$vt} {
        lappend options -skip_vt_swap
      }
      repair_timing {*}$options
    }
    puts $log [format "lever %d (%s): worst setup %.1f ps, SLVT %s" $lever $sequence [worst_setup] [slvt_share]]
    utl::info FLW 914 [format "Lever %d (%s): worst setup now %.1f ps; SLVT %s." $lever $sequence [worst_setup] [slvt_share]]
  }
} else {
  # Hold at both corners, setup held; in shift mode the slew of the scan
  # enable tree too
  if {$electrical_before > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN)
  }
  if {$hold_before < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
}

# Changed cells: new, resized, or with a changed connection
set changed {}
set rewired {}
set locked {}
set report [open $::env(REPORTS_DIR)/${stage}_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts $report "added $name $master"
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] old_master location nets
  set now {}
  foreach iterm [$inst getITerms] {
    lappend now [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  if {$old_master ne $master} {
    puts $report "resized $name $old_master $master"
    lappend changed $inst
    continue
  }
  if {[info exists ::grade_moved] && [dict exists $::grade_moved $name]} {
    puts $report "moved $name $master"
    lappend changed $inst
    continue
  }
  if {$now ne $nets} {
    # Same cell, other nets: it stays where it is, and its nets are routed again
    puts $report "rewired $name $master"
    lappend rewired $inst
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name] && ![string match TAP* $name]} {
    puts $report "removed $name [lindex [dict get $before $name] 0]"
  }
}
close $report
close $log
utl::info FLW 916 "[llength $changed] cells added, resized or moved; [llength $rewired] rewired in place."

# Legalization of the changed cells alone
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Routes of every net of a changed cell are made again
set rerouted [dict create]
foreach inst [concat $changed $rewired] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set nets [open $::env(REPORTS_DIR)/${stage}_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $nets $name
}
close $nets
utl::info FLW 917 "[dict size $rerouted] nets routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# The routed result, met or not
write_db $::env(RESULTS_DIR)/$stage.odb
read_grade_parasitics ${stage}_after
lassign [grade_slacks ${stage}_after] setup_after hold_after electrical_after
if {$mode eq "func"} {
  report_endpoints $::env(REPORTS_DIR)/${stage}_after.txt \
    "Setup after $stage at core_clk $::env(IMM_CORE_PERIOD_PS) ps on the flow's extraction"
}
utl::info FLW 918 "SLVT after $stage: [slvt_share]"
utl::info FLW 919 [format "%s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, electrical %d -> %d." $stage \
  $setup_before $setup_after $hold_before $hold_after $electrical_before $electrical_after]
if {$setup_after < 0 || $hold_after < 0 || $electrical_after > 0} {
  utl::warn FLW 920 "$stage leaves misses for sign-off to judge."
}
