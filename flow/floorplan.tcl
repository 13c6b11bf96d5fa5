# Macro placement for the imm block

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Positions are in um from the core origin, rounded down to the placement grid.
proc place_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_dbu [expr {[$core xMin] + int(floor($x * $dbu / $::site_dbu + 1e-6)) * $::site_dbu}]
  set y_dbu [expr {[$core yMin] + int(floor($y * $dbu / $::y_step_dbu + 1e-6)) * $::y_step_dbu}]
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    set x_dbu [pin_track_x $inst $x_dbu $orient]
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Register file pins on M5 tracks
# Each register file moves east by up to seven sites, until an M5 track
# crosses its M4 pins 4 to 10 nm inside their inner end. At other offsets
# the router left spacing faults between the wires on the pins and the
# macro's own M4 supply stripes, 24 nm behind the pins.
proc pin_track_x {inst x_dbu orient} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getBBox]
      break
    }
  }
  if {$orient eq "MY"} {
    set inner [expr {[$master getWidth] - [$pin xMax]}]
    set direction 1
  } else {
    set inner [$pin xMax]
    set direction -1
  }
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M5"} {
      lassign [$grid getGridPatternX 0] origin count step
    }
  }
  for {set sites 0} {$sites < 8} {incr sites} {
    set edge [expr {$x_dbu + $sites * $::site_dbu + $inner}]
    set offset [expr {($edge + $direction * 4 - $origin) % $step}]
    if {$direction > 0 && ($step - $offset) % $step <= 6 || $direction < 0 && $offset <= 6} {
      return [expr {$x_dbu + $sites * $::site_dbu}]
    }
  }
  utl::error FLW 906 "No x near [expr {double($x_dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] um puts an M5 track on the pins of [$inst getName]."
}

# Widths are rounded up to whole sites, so that sums of them stay on the grid.
proc width_of {inst} {
  set sites [expr {int(ceil(double([[$inst getMaster] getWidth]) / $::site_dbu))}]
  return [expr {double($sites * $::site_dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Placement grid
# x steps by the site. y steps by the least common multiple of the row height
# and the M4 pitch, so that the macros' M4 pins sit on tracks.
set site [[lindex [$block getRows] 0] getSite]
set ::site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set m4_dbu [[$tech findLayer M4] getPitchY]
set a $row_dbu
set b $m4_dbu
while {$b != 0} {
  set t [expr {$a % $b}]
  set a $b
  set b $t
}
set ::y_step_dbu [expr {$row_dbu / $a * $m4_dbu}]

# Spacing rules
# Facing macros share one pin channel, which also leaves room for the hold
# buffers at the macro inputs.
set channel [expr {ceil(11.0 * $dbu / $::site_dbu) * $::site_dbu / $dbu}]
set halo [expr {double($::env(MACRO_ROWS_HALO_X))}]
set east_limit [expr {0.9 * $core_width}]
set tap_band 14.0
set bottom_y [expr {$tap_band + $halo}]
set bottom_y [expr {ceil($bottom_y * $dbu / $::y_step_dbu) * $::y_step_dbu / $dbu}]

# Macros
set capture [lmap k {0 1 2} { find_macro fakeram_256x128 "*u_capture*u_llr_buf_$k*" }]
set posterior [lmap k {0 1 2 3 4 5 6 7} { find_macro fakeregfile_128x64 "*u_decoder*u_post_$k*" }]
set qfifo [lmap k {0 1 2 3 4 5 6} { find_macro fakeregfile_64x64 "*u_decoder*u_qfifo_$k*" }]
set sign [lmap k {0 1} { find_macro fakeregfile_128x64 "*u_decoder*u_sign_$k*" }]
set check_state [find_macro fakeram7_64x256 "*u_decoder*u_check_state*"]
set iteration_hist [find_macro fakeram7_256x32 "*u_histogram*u_iter_hist*"]
set trajectory [lmap k {0 1} { find_macro fakeram_256x128 "*u_histogram*u_traj_hist_$k*" }]

set capture_width [width_of [lindex $capture 0]]
set capture_height [height_of [lindex $capture 0]]
set regfile_width [width_of [lindex $posterior 0]]
set posterior_height [height_of [lindex $posterior 0]]
# The decoder's pairs get the check state's wider channel. With 11 um the
# router left M4 spacing faults at the pins of the middle posterior pairs,
# whose channels also carry the lanes' write-back and read wires.
set decoder_channel [expr {1.5 * $channel}]

# Back to back, macros stand eight sites apart. Their widths, rounded up to
# sites, would leave only 10 nm between their obstructions, which breaks the
# M1 to M3 spacing, and a register file may move up to seven sites east to
# put its pins on M5 tracks.
set back_gap [expr {8.0 * $::site_dbu / $dbu}]
set pair_width [expr {2 * $regfile_width + $decoder_channel + $back_gap}]

# East columns
# The trajectory pair ends one channel short of the keep-out at 90% of the
# width, and the decoder's four posterior pairs end where it starts.
set trajectory_x [expr {$east_limit - $channel - 2 * $capture_width - $channel}]
set trajectory_x [expr {floor($trajectory_x * $dbu / $::site_dbu) * $::site_dbu / $dbu}]
set decoder_x [expr {$trajectory_x - 4 * $pair_width}]
set decoder_width [expr {4 * $pair_width}]

# Capture buffers
# All three face east toward the stress logic, each across a pin channel
# from the next one's back. The first sits on the west edge of the core.
foreach inst $capture k {0 1 2} {
  place_at $inst [expr {$k * ($capture_width + $channel)}] $bottom_y MY
}
set capture_east [expr {3 * $capture_width + 2 * $channel}]
if {$capture_east + $channel > $decoder_x} {
  utl::error FLW 902 "Capture row ends at $capture_east um, too close to the decoder at $decoder_x um."
}

# Posterior row
# Four facing pairs along the north edge, each over the 16 lanes whose
# posteriors it holds.
set posterior_y [expr {$core_height - $posterior_height}]
foreach {west east} $posterior k {0 1 2 3} {
  set x [expr {$decoder_x + $k * $pair_width}]
  place_at $west $x $posterior_y MY
  place_at $east [expr {$x + $regfile_width + $decoder_channel}] $posterior_y R0
}

# Q FIFO row
# Three pairs under the first three posterior pairs. The seventh macro takes
# the west place of the fourth pair and faces the check state.
set qfifo_height [height_of [lindex $qfifo 0]]
foreach {west east} [lrange $qfifo 0 5] k {0 1 2} {
  set x [expr {$decoder_x + $k * $pair_width}]
  place_at $west $x $bottom_y MY
  place_at $east [expr {$x + $regfile_width + $decoder_channel}] $bottom_y R0
}

# The check state brings 521 pins to its 46.8 um edge, nearly twice as dense
# as a register file, so its channel is half as wide again.
set last_pair_x [expr {$decoder_x + 3 * $pair_width}]
place_at [lindex $qfifo 6] $last_pair_x $bottom_y MY
place_at $check_state [expr {$last_pair_x + $regfile_width + 1.5 * $channel}] $bottom_y R0

# Rotator band
# About 1,200 wires cross the middle of the band (1,008 for six shift levels
# and 192 of stress data). They run on M2, M4 and M6, of which we count 70% of
# the tracks as free for them.
set rotator_wires 1200
set tracks_per_um 0.0
foreach layer {M2 M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitchY])}]
}
set band_height [expr {$rotator_wires / (0.7 * $tracks_per_um)}]
set lanes_height [expr {$posterior_y - $halo - $band_height - ($bottom_y + $qfifo_height + $halo)}]
utl::info FLW 903 [format "Rotator band %.1f um, lanes %.1f um high, decoder %.1f to %.1f um." \
  $band_height $lanes_height $decoder_x [expr {$decoder_x + $decoder_width}]]
if {$lanes_height < $band_height} {
  utl::error FLW 904 "The core is too low for the rotator band and the lanes."
}

# Trajectory histograms and check state
set trajectory_y [expr {$core_height - $capture_height}]
place_at [lindex $trajectory 0] $trajectory_x $trajectory_y MY
place_at [lindex $trajectory 1] [expr {$trajectory_x + $capture_width + $channel}] $trajectory_y R0

# North-west group
# The sign pair faces across its channel from the west edge, and the
# iteration histogram stands back to back with it, facing the AXI logic.
set sign_y [expr {$core_height - [height_of [lindex $sign 0]]}]
place_at [lindex $sign 0] 0.0 $sign_y MY
place_at [lindex $sign 1] [expr {$regfile_width + $channel}] $sign_y R0
place_at $iteration_hist [expr {2 * $regfile_width + $channel + $back_gap}] \
  [expr {$core_height - [height_of $iteration_hist]}] MY

# Keep-out check
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] - [$core xMin] > $east_limit * $dbu} {
    utl::error FLW 905 "[$inst getName] reaches into the east tenth of the core."
  }
}
