# Port slacks of the block's timing model in a small top at one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set flow_dir [file dirname [file normalize [info script]]]

define_corners $corner
read_liberty -corner $corner $::env(VIEW_MODEL)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(DESIGN_NAME)_top

# Reference arrivals from the block's own session
set block [open $out/block_$corner.txt]
while {[gets $block line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock early late
    set reference($clock,early) $early
    set reference($clock,late) $late
  }
}
close $block
foreach clock {core_clk axi_clk} {
  if {![info exists reference($clock,early)]} {
    error "block_$corner.txt gives no reference arrival for $clock"
  }
}
source $flow_dir/model_check.sdc

# Every port must be constrained, or its group would pass unseen.
with_output_to_variable unchecked {check_setup -unconstrained_endpoints}
puts $unchecked

source $flow_dir/port_slack.tcl
set figures [open $out/model_$corner.txt w]
foreach line [port_slacks $corner] {
  puts $figures $line
}
close $figures
