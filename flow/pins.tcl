# Pin plan for the imm block

proc track_grid {layer axis} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $layer} {
      continue
    }
    if {$axis eq "x"} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
  }
  utl::error FLW 911 "No $axis tracks on $layer."
}

# Ports matching each pattern, bits in ascending order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {$matched eq ""} {
      utl::error FLW 912 "No port matches $pattern."
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins go on tracks from x or y start onwards, pitch tracks apart.
proc place_row {names layer edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {south north}} {
    lassign [track_grid $layer x] origin spacing
  } else {
    lassign [track_grid $layer y] origin spacing
  }
  set index [expr {int(ceil(double($start - $origin) / $spacing))}]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set length [expr {4 * $spacing}]
  foreach name $names {
    set along [expr {$origin + $index * $spacing}]
    switch $edge {
      south { set location [list $along [$die yMin]]; set size [list $width $length] }
      north { set location [list $along [$die yMax]]; set size [list $width $length] }
      west { set location [list [$die xMin] $along]; set size [list $length $width] }
      east { set location [list [$die xMax] $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [lmap value $location { expr {double($value) / $dbu} }] \
      -pin_size [lmap value $size { expr {double($value) / $dbu} }]
    incr index $pitch
  }
  return [expr {$origin + ($index - $pitch) * $spacing}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_limit [expr {[$die xMin] + int(0.9 * [$die dx])}]

# Tap pins
# Controls and tags first, then each LLR followed by its decision bit, in
# LLR order from west to east.
set tap_pins [ports_of {llr_valid llr_sof llr_tag* dec_valid dec_sof dec_tag*}]
for {set j 0} {$j < 64} {incr j} {
  for {set bit [expr {6 * $j}]} {$bit < 6 * $j + 6} {incr bit} {
    lappend tap_pins "llr_data\[$bit\]"
  }
  lappend tap_pins "dec_data\[$j\]"
}
set tap_count [llength [ports_of {llr_* dec_*}]]
if {[llength $tap_pins] != $tap_count || $tap_count != 468} {
  utl::error FLW 913 "Tap order holds [llength $tap_pins] of $tap_count tap ports."
}

# The taps spread over the west 90% of the south edge, on M5 at a whole number
# of tracks. At least two tracks must separate neighbours.
lassign [track_grid M5 x] m5_origin m5_spacing
set tap_start [$core xMin]
set tap_span [expr {$pin_limit - $tap_start - $m5_spacing}]
set tap_pitch [expr {int($tap_span / (($tap_count - 1) * $m5_spacing))}]
if {$tap_pitch < 2} {
  utl::error FLW 914 "468 tap pins need [expr {2 * $m5_spacing * 467 / $dbu}] um of edge."
}
utl::info FLW 915 "Tap pins every $tap_pitch M5 tracks ([expr {double($tap_pitch * $m5_spacing) / $dbu}] um)."
place_row $tap_pins M5 south $tap_start $tap_pitch

# AXI4-Lite
# Over the register logic at the west end of the north edge, one channel after
# another.
set axi_pins [ports_of {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
place_row $axi_pins M5 north [$core xMin] 16

# Clocks, resets and scan
# Clocks in the middle of the west edge, resets and scan around them.
lassign [track_grid M4 y] m4_origin m4_spacing
set west_pins [ports_of {scan_in* scan_en scan_mode core_rst_n core_clk axi_clk axi_rst_n scan_out*}]
set west_start [expr {([$die yMin] + [$die yMax]) / 2 - [llength $west_pins] / 2 * 16 * $m4_spacing}]
place_row $west_pins M4 west $west_start 16

# Interrupt and status
set east_pins [ports_of {irq status_*}]
set east_start [expr {([$die yMin] + [$die yMax]) / 2 - [llength $east_pins] / 2 * 16 * $m4_spacing}]
place_row $east_pins M4 east $east_start 16

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    continue
  }
  $bterm getName
}]
if {$unplaced ne ""} {
  utl::error FLW 916 "Ports without a pin: $unplaced"
}
