# Scan flop swap

# Every flop but the synchronizers becomes the kit's scan flop of the same
# drive. SDFH and SDFL have QN only, so only the QN flops have a twin, and
# synthesis is kept from using the others. The masters differ in their pin
# count, which odb's swapMaster refuses, so each flop is created anew under
# its own name and takes over the old one's nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "No net on scan_en."
}

set flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} {
    continue
  }
  if {[regexp {(^|[./])u_sync} [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$} $master -> edge drive flavor]} {
    utl::error FLW 922 "[$inst getName] is a $master, which has no scan twin."
  }
  lappend flops [list [$inst getName] "SDF${edge}x${drive}${flavor}"]
}

# Scan inputs are tied low until the chains are stitched after the first
# global placement (scan_stitch.tcl), which removes these tie cells. One tie
# cell serves 32 flops of neighbouring names.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net NULL
set tie_fanout 32
set count 0
foreach flop [lsort -dictionary -index 0 $flops] {
  lassign $flop inst scan_master
  if {$count % $tie_fanout == 0} {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_[expr {$count / $tie_fanout}]"]
    set tie_net [odb::dbNet_create $block "scan_tie_low_[expr {$count / $tie_fanout}]"]
    [$tie findITerm $tie_port] connect $tie_net
  }
  set old [$block findInst $inst]
  set connections {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $old rename "${inst}_unscanned"
  set new [odb::dbInst_create $block [$db findMaster $scan_master] $inst]
  foreach {terminal net} $connections {
    [$new findITerm $terminal] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  [$new findITerm SI] connect $tie_net
  odb::dbInst_destroy $old
  incr count
}
utl::info FLW 923 "Swapped $count flops to scan flops, kept $synchronizers synchronizer flops."
