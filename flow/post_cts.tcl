# Clock tree completion and timing repair after it

# Register leaves below a clock net
# Only buffers and inverters are followed, not clock gates, and only leaves
# of the clock's own polarity are kept.
proc register_leaves {net} {
  set leaves {}
  set front [list [list $net 0]]
  while {$front ne ""} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      set drives_registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|HB|INV)} $name]} {
          set parity [expr {[string match INV* $name] ? !$inverted : $inverted}]
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $parity]
            }
          }
        } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $name]} {
          set drives_registers 1
        }
      }
      if {$drives_registers && !$inverted} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# SRAM clock pins onto the register tree
# Each SRAM takes its clock from a register tree net two levels above a leaf,
# through trunk buffers that end in one buffer beside each clock pin, since a
# pin loads as much as 50 flops. With one buffer the SRAM clock comes one
# stage ahead of the registers'. The SRAM inputs need 50 ps of hold at every
# corner, and the early clock pays for most of it out of the setup slack of
# the write paths. A buffer drives at most 30 um of the way, so SRAMs far
# from such a net (the sign pair, the iteration histogram, the check state
# and the trajectory pair, up to 110 um) get two to four buffers and a clock
# up to 75 ps after the registers', which their paths can afford.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set reach [expr {30 * $dbu}]
set sram_pins {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend sram_pins [list $inst_name $net_name] $pin_name
}
dict for {key pin_names} $sram_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set leaves [register_leaves [$block findNet $net_name]]
  if {$leaves eq ""} {
    utl::error FLW 952 "No register leaf below $net_name for $inst_name."
  }
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]

  # The chain hangs two buffers above the register leaf whose grandparent
  # driver is nearest to the pin, which keeps the clock's polarity.
  set parent NULL
  set start NULL
  set best_distance 0
  foreach leaf $leaves {
    set leaf_driver [[driver_of $leaf] getInst]
    if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
      continue
    }
    set net [input_net $leaf_driver]
    set stage [driver_of $net]
    if {$stage eq "NULL" || ![string match BUF* [[[$stage getInst] getMaster] getName]]} {
      continue
    }
    set net [input_net [$stage getInst]]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$parent eq "NULL" || $distance < $best_distance} {
      set parent $net
      set start $box
      set best_distance $distance
    }
  }
  if {$parent eq "NULL"} {
    utl::error FLW 954 "No register leaf two buffers below $net_name for $inst_name."
  }
  set stages [expr {max(1, int(ceil(double($best_distance) / $reach)))}]

  # Chain from beside the start toward the pins, then one buffer a pin
  set name "clkbuf_sram_[string map {. _} $inst_name]"
  set net $parent
  for {set step 0} {$step < $stages - 1} {incr step} {
    set share [expr {double($step) / ($stages - 1)}]
    set x [expr {[$start xCenter] + $share * ([$pin_box xCenter] - [$start xCenter])}]
    set y [expr {[$start yCenter] + $share * ([$pin_box yCenter] - [$start yCenter])}]
    set net [new_buffer $buffer_master "${name}_$step" $net $x $y]
  }
  set macro_box [$inst getBBox]
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    if {[$box xCenter] < [$macro_box xCenter]} {
      set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - $dbu}]
    } else {
      set x [expr {[$macro_box xMax] + $dbu}]
    }
    set pin_net [new_buffer $buffer_master "${name}_$pin_name" $net $x [$box yMin]]
    [$inst findITerm $pin_name] connect $pin_net
  }
  utl::info FLW 953 "$inst_name on [$parent getName] through $stages buffer(s), [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver."
}

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can only find once the tree exists. So the SDC is read again here
# and the repair deferred from the tree step runs on it.
set ::clock_tree_built 1
source $::env(IMM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold cells
# The platform bars every xp cell, and with them the kit's hold buffers (HB).
# Hold repair needs about 50 ps at every SRAM input and a few ps on most scan
# links, which plain buffers give only in numbers.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
