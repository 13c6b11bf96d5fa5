# Power grid for the imm block

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]

# Rails and the lower straps
# M5 and M6 run over the macros too, since the macros block M1 to M4 only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch \
  -offset $m6_offset

# Upper mesh
# M8 lies in the gaps between the M6 pairs, so that the via stacks from M5 to
# M8 land clear of the other net's M6 strap. VDD and VSS take alternate gaps.
set mesh_width 1.6
set mesh_pitch [expr {4 * $strap_pitch}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m8_offset [expr {$m6_offset + $m6_pair + ($strap_pitch - $m6_pair - $mesh_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$strap_pitch - $mesh_width}] \
  -pitch $mesh_pitch -offset $m8_offset

# The M9 straps are the block's supply pins. They stop short of the east tenth
# of the core, which the outline change later cuts into, and M8 carries the
# supply on into that strip.
set m9_offset 2.0
set m9_pair [expr {$mesh_pitch / 2 + $mesh_width}]
set m9_count [expr {int(floor((0.9 * $core_width - $m9_offset - $m9_pair) / $mesh_pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $m9_offset -number_of_straps $m9_count

# Vias
# Cut pitches keep the V6, V7 and V8 arrays at the spacing the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A full-width stack from M5 to M8 leaves a 1.5 um M6 piece in it, wider than
# M6 may be (M6.W.2), and V7 without its M7 enclosure. Six rows keep the piece
# narrow.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their M4 supply stripes are strapped from the M5 straps above them.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
