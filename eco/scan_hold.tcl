# Hold repair in shift mode of paths that lie wholly west of the eastern fifth
#
# The flow's constraints hold scan_en at 0, so the base's repair never timed
# the path from scan_en to the SE pins; in shift mode, where scan_en is free,
# its first branch near the west pin misses hold. No cell west of the eastern
# fifth may change, so a path that lies wholly there can gain delay only from
# wire: its branch is led through a buffer placed just inside the eastern
# fifth, and the length of the two legs is the hold delay.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_4_repair.odb
set ::clock_tree_built 1
source $::env(SHRINK_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set movable_from [expr {int($::env(SHRINK_MOVABLE_FROM) * $::env(SHRINK_BASE_WIDTH) * $dbu)}]
set margin $::env(HOLD_SLACK_MARGIN)

# Extraction model
define_process_corner -ext_model_index 0 X

# Hold ends under the margin at any corner, and the worst slack by corner
proc hold_misses {stage} {
  set misses [dict create]
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::margin]
    set worst ""
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    utl::info FLW 831 [format "%s: shift hold slack %.1f ps at the %s corner, %d ends under %s ps." \
      $stage $worst $corner [llength $paths] $::margin]
    foreach path $paths {
      dict set misses [get_full_name [get_property $path endpoint]] $path
    }
  }
  utl::info FLW 832 "$stage: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations."
  report_check_types -max_slew -max_capacitance -violators
  return $misses
}

proc inst_of {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

extract_corners 7_5_before
set misses [hold_misses 7_5_before]

# Branches to lead east
# For each miss, the branch is the load pin that follows the path's first
# cell. Every cell of such a path must lie west of the eastern fifth: a miss
# with a cell in the eastern fifth is the repair step's to mend.
set branches [dict create]
dict for {end path} $misses {
  set first_driver ""
  set branch ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [inst_of $pin]
    if {[[$inst getBBox] xMax] > $movable_from} {
      utl::error FLW 833 "Hold miss at $end runs through [$inst getName] in the eastern fifth."
    }
    if {$first_driver eq ""} {
      if {[get_property $pin direction] eq "output"} {
        set first_driver $pin
      }
    } elseif {$branch eq ""} {
      set branch $pin
    }
  }
  if {$branch eq ""} {
    utl::error FLW 834 "Hold miss at $end has no branch after a first cell."
  }
  dict set branches [get_property $branch net] $branch 1
}

# Detour buffers
# One buffer a net, at the first placement column inside the eastern fifth
# and at the mean height of the branch's loads; the legalizer may move only
# the eastern fifth.
global_route -start_incremental
set index 0
set touched {}
set detours {}
dict for {net loads} $branches {
  set y 0
  foreach load [dict keys $loads] {
    set y [expr {$y + [[[inst_of $load] getBBox] yCenter]}]
  }
  set y [expr {$y / [dict size $loads] / double($dbu)}]
  set x [expr {$movable_from / double($dbu) + 1.0}]
  set name scan_hold_detour_$index
  set db_net [sta::sta_to_db_net $net]
  insert_buffer -buffer_cell $::env(SHRINK_DETOUR_BUFFER) -net $net \
    -load_pins [dict keys $loads] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set new_net [[sta::sta_to_db_pin [lindex [dict keys $loads] 0]] getNet]
  set driver [$new_net getFirstOutput]
  if {$new_net eq $db_net || $driver eq "NULL"} {
    utl::error FLW 838 "No detour buffer was inserted on [$db_net getName]."
  }
  utl::info FLW 835 "Led [dict size $loads] loads of [$db_net getName] through\
    [[$driver getInst] getName] onto [$new_net getName]."
  lappend touched $db_net $new_net
  lappend detours [$driver getInst]
  incr index
}

legalize_east $movable_from

# The split nets lose their wires and are routed again with the new ones
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

extract_corners 7_5_after
set left [hold_misses 7_5_after]
foreach net $touched {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  utl::info FLW 836 [format "Net %s: %.1f um of wire." [$net getName] $length]
}

# Worst hold path through each detour buffer, at each corner
set report [open $::env(REPORTS_DIR)/7_5_hold_paths.txt w]
foreach inst $detours {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach corner $::env(CORNERS) {
    with_output_to_variable text {
      report_checks -path_delay min -scene $corner -through $output -fields {slew cap} -digits 1
    }
    puts $report $text
  }
}
close $report

if {[dict size $left] > 0} {
  utl::error FLW 837 "[dict size $left] shift hold ends stay under the margin."
}

write_db $::env(RESULTS_DIR)/7_5_hold.odb
