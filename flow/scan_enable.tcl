# The scan enable tree and its transitions

# Buffers, inverters and nets of the tree
proc scan_enable_tree {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  set nets {}
  set cells {}
  set front [list [$port getNet]]
  while {$front ne ""} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list $nets $cells]
}

# Slowest transition at a pin at one corner
proc pin_slew {pin corner} {
  with_output_to_variable text {
    report_slews -scene $corner $pin
  }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    utl::error FLW 847 "No slew for [get_full_name $pin] at the $corner corner."
  }
  return [expr {max($rise, $fall)}]
}
