# Outline change: the east strip comes off the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
read_db $::env(SHRINK_BASE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# New outline
# The strip is the least whole number of sites that is not under the
# specification's share of the base die's width.
set cut_sites [expr {int(ceil($::env(SHRINK_FRACTION) * [$die dx] / $site_width))}]
set cut [expr {$cut_sites * $site_width}]
set die_east [expr {[$die xMax] - $cut}]
set core_east [expr {[$core xMax] - $cut}]
set movable_from [expr {[$die xMin] + int($::env(SHRINK_MOVABLE_FROM) * [$die dx])}]
utl::info FLW 801 [format "Cut %d sites (%.3f um): die to %.3f um, core to %.3f um; cells east of %.3f um may move." \
  $cut_sites [expr {double($cut) / $dbu}] [expr {double($die_east) / $dbu}] \
  [expr {double($core_east) / $dbu}] [expr {double($movable_from) / $dbu}]]

# Fillers and row-end taps
# Fillers come out of the eastern fifth only, so that the placer finds room
# there and nowhere else.
set removed_fillers 0
set removed_taps 0
set row_end_taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_SPACER" && [$box xMin] >= $movable_from} {
    odb::dbInst_destroy $inst
    incr removed_fillers
  } elseif {[$master getType] eq "CORE_WELLTAP" && [$box xMax] > $core_east} {
    if {[$box xMax] == [$core xMax]} {
      lappend row_end_taps [list [$master getName] [$box yMin] [$inst getOrient]]
    }
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
utl::info FLW 802 "Removed $removed_fillers fillers and $removed_taps taps ([llength $row_end_taps] at row ends)."

# Die, core and rows
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $die_east [$die yMax]]
set cut_rows 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  set row_end [expr {$x + [$row getSiteCount] * $spacing}]
  if {$row_end <= $core_east} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  incr cut_rows
  set sites [expr {($core_east - $x) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_east [$core yMax]]
utl::info FLW 803 "Cut $cut_rows rows back to the new core edge."

# Tracks
# Vertical tracks keep their origin and pitch and stop inside the new die.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns_x {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lassign [$grid getGridPatternX $i] origin count step
    set count [expr {min($count, ($die_east - 1 - $origin) / $step + 1)}]
    lappend patterns_x [list $origin $count $step]
  }
  set patterns_y {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend patterns_y [$grid getGridPatternY $i]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}

# East pins
# They keep layer, y and size, and move west with the edge.
set east_nets {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set center [list [expr {double([$box xCenter] - $cut) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      place_pin -pin_name [$bterm getName] -layer $layer -location $center -pin_size $size
      lappend east_nets [$bterm getNet]
    }
  }
}
utl::info FLW 804 "Moved [llength $east_nets] east pins."

# Power grid
# Shapes east of the new core edge go, and the rails and horizontal straps
# that cross it are cut back to it. The M9 pin straps lie in the west 90%.
set cut_shapes 0
set removed_shapes 0
set crossing_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] <= $core_east} {
        continue
      }
      if {[$shape xMin] >= $core_east} {
        odb::dbSBox_destroy $shape
        incr removed_shapes
        continue
      }
      if {[$shape isVia]} {
        lappend crossing_vias $shape
        continue
      }
      if {[$shape getDX] <= [$shape getDY]} {
        utl::error FLW 805 "A vertical $net_name shape on [[$shape getTechLayer] getName] crosses the new core edge."
      }
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] $core_east [$shape yMax]]
      set type [$shape getWireShapeType]
      set direction [$shape getDirection]
      odb::dbSBox_destroy $shape
      odb::dbSBox_create $swire $layer {*}$box $type $direction
      incr cut_shapes
    }
  }
}

# The rails' M1 to M2 vias are single rows of cuts along the whole rail. A
# row that crosses the new core edge is replaced by a shorter one from the
# same west end, since the grid's cells, and every cell on the rail, hang on
# these vias.
set via_masters [dict create]
foreach shape $crossing_vias {
  set via [$shape getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    utl::error FLW 809 "A grid via without generated cuts crosses the new core edge at [$shape xMin] [$shape yMin]."
  }
  set params [$via getViaParams]
  if {[$params getNumCutRows] != 1} {
    utl::error FLW 810 "A grid via with [$params getNumCutRows] rows of cuts crosses the new core edge."
  }
  set cut_size [$params getXCutSize]
  set cut_spacing [$params getXCutSpacing]
  set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set columns [expr {($core_east - [$shape xMin] - 2 * $enclosure + $cut_spacing) / ($cut_size + $cut_spacing)}]
  set width [expr {$columns * $cut_size + ($columns - 1) * $cut_spacing + 2 * $enclosure}]
  set name "[$via getName]_east_$columns"
  if {![dict exists $via_masters $name]} {
    $params setNumCutCols $columns
    set master [odb::dbVia_create $block $name]
    $master setViaParams $params
    dict set via_masters $name $master
  }
  set swire [$shape getSWire]
  set type [$shape getWireShapeType]
  set x [expr {[$shape xMin] + $width / 2}]
  set y [lindex [$shape getViaXY] 1]
  odb::dbSBox_destroy $shape
  odb::dbSBox_create $swire [dict get $via_masters $name] $x $y $type
  incr cut_shapes
}
utl::info FLW 806 "Removed $removed_shapes grid shapes and cut $cut_shapes back to the new core edge."

# Row-end taps
# Each row that ended in a tap ends in one again.
set tap_count 0
foreach tap $row_end_taps {
  lassign $tap master_name y orient
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master "TAP_EAST_EDGE_$tap_count"]
  $inst setOrient $orient
  $inst setLocation [expr {$core_east - [$master getWidth]}] $y
  $inst setPlacementStatus LOCKED
  incr tap_count
}
global_connect

# Cells in the strip
# They start at the new core edge and are legalized with only the eastern
# fifth open to the placer.
set base_places [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set base_places [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient]]
  if {[$box xMax] > $core_east && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {$core_east - [$box dx]}] [$box yMin]
  }
}
legalize_east $movable_from

# Wires of moved cells and pins
# Their nets are routed again, and so are nets with wire outside the new die.
set touched {}
set moved {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[string match TAP_EAST_EDGE_* $name] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[dict get $base_places $name] ne [list [$box xMin] [$box yMin] [$inst getOrient]]} {
    lappend moved $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net $east_nets {
  dict set touched [$net getName] $net
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] > $die_east} {
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 807 "Placed $tap_count row-end taps; removed the wires of $rerouted nets."
utl::info FLW 808 "Moved [llength $moved] cells: [lrange $moved 0 19]"
set moved_file [open $::env(RESULTS_DIR)/7_1_moved.txt w]
puts $moved_file [join $moved \n]
close $moved_file

write_db $::env(RESULTS_DIR)/7_1_outline.odb
