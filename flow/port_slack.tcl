# Worst port slacks by clock, for the block and for the model in its top

set port_groups {
  core_clk input  {llr_* dec_* scan_in*}
  axi_clk  input  {s_axi_*}
  core_clk output {irq status_* scan_out*}
  axi_clk  output {s_axi_*}
}

# Lines "slack CLOCK input|output setup|hold PS PORT" for every group
proc port_slacks {corner} {
  set lines {}
  foreach {clock direction patterns} $::port_groups {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      error "no $direction ports match $patterns"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      set ends [find_timing_paths $side $ports -path_delay $check -scene $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
      set worst ""
      set worst_port ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set point [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
          set worst_port [get_full_name $point]
        }
      }
      if {$worst eq ""} {
        error "no timed $check path for the $clock $direction ports"
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      lappend lines [format "slack %s %s %s %.3f %s" $clock $direction $name $worst $worst_port]
    }
  }
  return $lines
}
