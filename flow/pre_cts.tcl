# Clock tree preparation

# Clock wires
# Clock nets route on M4 to M7, and the platform's estimate for them is
# about 51 ohm/um against 19 on M5, so the tree is built with M6 and M5
# values.
set_wire_rc -clock -layers {M6 M5}

# SRAM clock pins off the tree
# Left on, the tree builder puts the SRAMs on a macro tree of their own that
# arrives well before the registers. They are taken off here and hung on the
# register tree once it stands (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets."
