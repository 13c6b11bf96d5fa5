# Miscorrection interrupt: the new registers in scan chain 7, and the chain
# list written from the database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/8_1_logic.odb

set block [ord::get_db_block]
set chain_count 8
set stitch_chain 7

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The next element of a chain after a net: the SI pin of a scan flop, the D
# pin of a lockup latch or a scan output, through scan-path buffers and
# inverters. Each inverter on the way is counted.
proc chain_next {net} {
  set found {}
  set front [list [list $net 0]]
  while {$front ne ""} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list latch $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set parity [expr {[string match INV* $master] ? !$inverted : $inverted}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $parity]
            }
          }
        }
      }
    }
    set front $next
  }
  if {[llength $found] != 1} {
    utl::error FLW 871 "[llength $found] scan successors after [$net getName]."
  }
  return [lindex $found 0]
}

# Clock port behind a clock pin
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A chain from its scan input to its scan output
proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set inverted 0
  while 1 {
    lassign [chain_next $net] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      break
    }
    lappend elements [list $kind $object]
    if {$kind eq "flop"} {
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  return [list $elements $inverted $object]
}

# Stitching
# Each new register goes in before the flop of chain 7 that is nearest to it
# and has its clock: the core_clk one into the section ahead of the lockup
# latch, the axi_clk one into the section behind it.
lassign [trace_chain $stitch_chain] elements
set names {}
set patch [open $::env(ECO1_PATCH)]
while {[gets $patch line] >= 0} {
  if {[lindex $line 0] eq "register"} {
    lappend names [lindex $line 1]
  }
}
close $patch
set new_registers {}
foreach name $names {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 872 "No new register $name."
  }
  set clock [clock_of $inst]
  lassign [center $inst] x y
  set best ""
  set best_distance ""
  foreach element $elements {
    lassign $element kind flop
    if {$kind ne "flop" || [clock_of $flop] ne $clock} {
      continue
    }
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 873 "Chain $stitch_chain has no $clock flop for [$inst getName]."
  }
  set scan_input [$best findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco1_scan_[llength $new_registers]"]
    [$inst findITerm QN] connect $output
  }
  $scan_input connect $output
  foreach net [list $previous $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend new_registers $inst
  utl::info FLW 874 [format "Stitched %s (%s) into chain %d ahead of %s, %.1f um away." \
    [$inst getName] $clock $stitch_chain [$best getName] [expr {$best_distance / 1000.0}]]
}

# Chain list
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length inverting clocks first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] elements inverted
  set flops {}
  set clocks {}
  foreach element $elements {
    lassign $element kind object
    if {$kind eq "flop"} {
      lappend flops $object
      set clock [clock_of $object]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
  }
  set length [llength $flops]
  if {$inverted != $length % 2} {
    utl::error FLW 875 "Chain $chain inverts $inverted times over $length flops."
  }
  puts $report "$chain $length $inverted {$clocks} [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  utl::info FLW 876 "Chain $chain: $length flops, clocks $clocks."
}
close $report

write_db $::env(RESULTS_DIR)/8_2_scan.odb
