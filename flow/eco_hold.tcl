# Hold repair on the routed database

# Global route estimates leave a few hold ends within a picosecond or two of
# their margin, and extracted wires can put them below it. So the routed
# design is extracted and timed at both corners, and any end under the
# margin gets hold cells, which are then placed and routed incrementally.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set hold_margin $::env(IMM_ROUTED_HOLD_MARGIN)
set worst_hold [time_extracted $spef]
utl::info FLW 971 [format "Worst hold slack after routing: %.1f ps." $worst_hold]

if {$worst_hold < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  set worst_hold [time_extracted $spef]
  utl::info FLW 972 [format "Worst hold slack after the repair: %.1f ps." $worst_hold]
}
