# Clock tree repair where its leaves moved

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
read_db $::env(RESULTS_DIR)/7_1_outline.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set movable_from [expr {int($::env(SHRINK_MOVABLE_FROM) * $::env(SHRINK_BASE_WIDTH) * $dbu)}]

# Clock nets with a moved sink
set moved_file [open $::env(RESULTS_DIR)/7_1_moved.txt]
set moved [split [string trim [read $moved_file]] \n]
close $moved_file
set leaf_nets [dict create]
foreach name $moved {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      dict lappend leaf_nets [$net getName] $name
    }
  }
}
utl::info FLW 811 "[dict size $leaf_nets] clock nets have a moved sink."

# Leaf buffers
# A leaf buffer in the eastern fifth goes to the middle of its sinks, and is
# legalized with the rest of the die held. Buffers whose sinks all stayed
# are not touched.
set moved_buffers 0
dict for {name sinks} $leaf_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[[$buffer getBBox] xMin] < $movable_from} {
    utl::warn FLW 812 "Leaf buffer [$buffer getName] lies west of the eastern fifth and stays."
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      incr count
    }
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  incr moved_buffers
}
if {$moved_buffers > 0} {
  legalize_east $movable_from
}
utl::info FLW 813 "Moved $moved_buffers leaf buffers."

write_db $::env(RESULTS_DIR)/7_2_clock.odb
