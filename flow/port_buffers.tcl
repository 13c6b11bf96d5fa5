# Input port buffers

# The flow's port buffering leaves a few inputs driving logic directly
# (core_rst_n among them), and every switching port needs a buffer or an
# inverter of its own. Clock ports get their trees instead.
set block [ord::get_db_block]
set count 0
set kept 0
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [$net getITerms] eq ""} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -buffer_name "port_buffer_$count" -net_name "port_buffered_$count"
    incr count
  }

  # Setup repair rebuilt logic through some of these buffers and removed
  # them, so they are kept as they are.
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  incr kept
}
utl::info FLW 981 "Buffered $count input ports that had none, kept $kept port buffers."
