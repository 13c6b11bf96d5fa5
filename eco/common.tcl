# Steps that the ECO's stages share

# Legalization of the eastern fifth, with the rest of the die held

proc legalize_east {movable_from} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getBBox] xMin] < $movable_from && $status ni {LOCKED FIRM COVER}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

# Extraction, read at every corner
proc extract_corners {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
