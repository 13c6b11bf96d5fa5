# Miscorrection interrupt: the patch's logic on the routed shrunk block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(ECO1_SCAN_FLOP)]

# Names in the database escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 861 "No cell $name in the start database."
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 862 "[$inst getName] has no pin $pin."
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco1_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Patch list
set registers {}
set data {}
set cells {}
set leaves [dict create]
set inputs_of_cones {}
set patch [open $::env(ECO1_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    data { lappend data [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    leaf - port - net { lappend inputs_of_cones $line }
    default { utl::error FLW 865 "Unknown patch line: $line" }
  }
}
close $patch

# Fill comes out, so that the new cells find room; the last stage puts it back
remove_fillers

# New registers
# A new register is a scan flop on the clock net of its neighbour, the
# register of the next lower bit. The scan stage stitches it.
set added {}
foreach entry $registers {
  lassign $entry name master neighbour
  set near [find_inst $neighbour]
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  [$inst findITerm CLK] connect [[$near findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$near findITerm SE] getNet]
  lassign [center $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  utl::info FLW 866 "Added register [$inst getName] on [[[$inst findITerm CLK] getNet] getName]."
}

# Cone inputs: register and memory pins, ports and nets of the start
foreach line $inputs_of_cones {
  switch [lindex $line 0] {
    leaf { dict set leaves [lindex $line 1] [pin_net [find_inst [lindex $line 2]] [lindex $line 3]] }
    port {
      set bterm [$block findBTerm [lindex $line 2]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 863 "No net on port [lindex $line 2]."
      }
      dict set leaves [lindex $line 1] [$bterm getNet]
    }
    net {
      set net [$block findNet [db_name [lindex $line 2]]]
      if {$net eq "NULL"} {
        set net [$block findNet [lindex $line 2]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 864 "No net [lindex $line 2] in the start database."
      }
      dict set leaves [lindex $line 1] $net
    }
  }
}

# Nets of the cones
proc patch_net {name} {
  global leaves
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set net [odb::dbNet_create [ord::get_db_block] "eco1_net[string trim $name _]"]
  dict set leaves $name $net
  return $net
}

# Cone cells
foreach entry $cells {
  set pins [lassign $entry name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 867 "No master $master_name."
  }
  set inst [odb::dbInst_create $block $master "eco1_cell[string trim $name _]"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}

# Data inputs of the changed registers
set old_data {}
foreach entry $data {
  lassign $entry name net
  set iterm [[find_inst $name] findITerm D]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_data [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [patch_net $net]
}

# Cells that the change leaves without a load
# Only plain logic is swept: registers, latches, memories and clock cells stay.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set swept_inputs {}
set front $old_data
while {$front ne ""} {
  set next {}
  foreach name $front {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![unloaded $net]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set outputs_free 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend next {*}$inputs
    lappend swept_inputs {*}$inputs
  }
  set front $next
}

# Places beside drivers and loads
# Each new cell goes to the mean of the cells it connects to; new cells that
# meet only new cells take their neighbours' places from the round before.
set place [dict create]
foreach inst $added {
  dict set place [$inst getName] [center $inst]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $place [$other_inst getName]]} {
          lassign [dict get $place [$other_inst getName]] x y
        } else {
          lassign [center $other_inst] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

# Legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}

# Nets whose pins changed lose their wires, so that only they are routed
# again. A net that lost a swept load is among them.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $swept_inputs {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Record of the change
set report [open $::env(REPORTS_DIR)/8_1_logic_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  lassign [dict get $place [$inst getName]] x y
  puts $report [format "added %s %s %.3f %.3f moved %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {(abs([$box xMin] + [[$inst getMaster] getWidth] / 2 - $x) + abs([$box yMin] + [[$inst getMaster] getHeight] / 2 - $y)) / 1000.0}]]
}
foreach item $removed {
  puts $report "removed [join $item]"
}
dict for {name net} $touched {
  puts $report "net $name"
}
close $report
# The change's cells carry a mark that its later steps read
foreach inst $added {
  odb::dbBoolProperty_create $inst eco1_change 1
}
utl::info FLW 868 "[llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route."

write_db $::env(RESULTS_DIR)/8_1_logic.odb
