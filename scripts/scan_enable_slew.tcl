# Transition on the scan enable tree in shift mode, against a limit under the
# sign-off one

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT_DIR)/flow/scan_enable.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SLEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(SLEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The flow's own extraction of the stage
set spef $::env(RESULTS_DIR)/$stage.spef
if {![file exists $spef]} {
  utl::error FLW 851 "$spef is missing."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Every input pin on the tree, at the slow corner
set corner [lindex $::env(CORNERS) 0]
set limit $::env(SLEW_LIMIT_PS)
lassign [scan_enable_tree] nets cells
set over {}
set worst 0
set worst_pin ""
set pins 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [pin_slew $pin $corner]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
if {$pins == 0} {
  utl::error FLW 852 "No pin found on the scan enable tree."
}
foreach line $over {
  puts "over $limit ps: $line"
}
utl::info FLW 853 [format "Scan enable tree of %s: %d buffers, %d pins, worst slew %.1f ps at the %s corner on %s." \
  $stage [llength $cells] $pins $worst $corner $worst_pin]
if {[llength $over] > 0} {
  utl::error FLW 854 "[llength $over] scan enable pins are over $limit ps at the $corner corner."
}
