# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {net} {
  global clock_port_of
  set name [$net getName]
  if {[info exists clock_port_of($name)]} {
    return $clock_port_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
          set port [clock_port [$iterm getNet]]
        }
      }
    }
  }
  set clock_port_of($name) $port
  return $port
}

# Serpentine order: the flops are cut into an even number of strips of
# equal count by y, taken east, then west, so each piece starts and ends on
# the west side near the scan pins.
proc serpentine {flops strip_height} {
  set by_y [lsort -integer -index 2 $flops]
  set span [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set strips [expr {2 * max(1, round(double($span) / (2 * $strip_height)))}]
  set count [llength $by_y]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set piece [lrange $by_y $first $last]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $piece]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $piece]
    }
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Scan outputs are tied low in the netlist, directly or through buffers. The
# tie goes, and the port takes the chain's last net through a buffer.
proc connect_scan_out {chain net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set load NULL
  set tied $port_net
  set driver [driver_of $tied]
  while {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
    set driver [driver_of $tied]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 943 "No tie cell drives scan_out\[$chain\]."
  }

  if {$load ne "NULL"} {
    connect_input $load $net
  } else {
    set pin_box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation [expr {[$pin_box xMax] + [$block getDbUnitsPerMicron]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  } elseif {[$driver getNet] eq "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
}

# Scan flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  switch $clock {
    core_clk { lappend core_flops [list $inst $x $y] }
    axi_clk { lappend axi_flops [list $inst $x $y] }
    default { utl::error FLW 941 "[$inst getName] is clocked from '$clock'." }
  }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
if {[llength $axi_flops] >= $total / $chain_count} {
  utl::error FLW 942 "[llength $axi_flops] axi_clk flops do not fit at the end of one chain."
}

# Chains as horizontal bands
# Core flops are cut into bands by y, south to north, which follows the order
# of the scan pins on the west edge. The axi_clk flops sit in the north-west
# and close the northmost chain behind its lockup latch.
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {5 * $dbu}]
set core_by_y [lsort -integer -index 2 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $axi_flops]}]
  }
  lappend chains [serpentine [lrange $core_by_y $start [expr {$start + $length - 1}]] $strip_height]
  incr start $length
}
set axi_order [serpentine $axi_flops $strip_height]

# Tie cells of the scan inputs
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length inverting clocks first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lmap flop [lindex $chains $chain] { lindex $flop 0 }]
  set clocks core_clk
  set tail {}
  if {$chain == $chain_count - 1 && $axi_order ne ""} {
    set tail [lmap flop $axi_order { lindex $flop 0 }]
    set clocks "core_clk axi_clk"
  }

  # Scan input buffer beside the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set pin_box [$port getBBox]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation [expr {[$pin_box xMax] + $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    connect_input [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
  }

  # Lockup latch on the core clock, open while it is low, so that the
  # axi_clk flops take the last core bit half a period after it left.
  if {$tail ne ""} {
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    lassign [center $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$latch findITerm Q] connect $previous
    foreach inst $tail {
      connect_input [$inst findITerm SI] $previous
      set previous [output_net $inst QN]
    }
  }

  # Every SDFH gives QN, so a chain of odd length inverts.
  connect_scan_out $chain $previous $port_buffer_master
  set all [concat $order $tail]
  set length [llength $all]
  puts $report "$chain $length [expr {$length % 2}] {$clocks} [[lindex $all 0] getName] [[lindex $all end] getName]"
  utl::info FLW 944 "Chain $chain: $length flops, clocks $clocks."
}
close $report

# Scan enable tree
# The flow buffers the enable as a tree during global placement. Repair
# leaves nets under case analysis alone, so the tree is checked here.
set widest 0
set front [list [[$block findBTerm scan_en] getNet]]
while {$front ne ""} {
  set next {}
  foreach net $front {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[$iterm getInst] findITerm Y]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set front [lmap iterm $next { $iterm getNet }]
}
if {$widest > 100} {
  utl::error FLW 945 "A net of the scan enable drives $widest pins."
}
utl::info FLW 946 "Scan enable tree: at most $widest loads a net."
