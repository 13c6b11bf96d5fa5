# Route of an ECO's own nets with every other wire held
#
# The router reroutes neighbours and clock trunks when it is given a routed
# database, so this scratch session reads the ECO's DEF, turns every other
# routed net into special wiring, which the router treats as fixed, and
# routes the listed nets alone. Only their wiring is taken back, by
# scripts/splice_def.py.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_ROUTE_DEF)

set block [ord::get_db_block]

# The nets to route
set routed [dict create]
set list [open $::env(HELD_ROUTE_NETS)]
while {[gets $list line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
      utl::error FLW 940 "No net [lindex $line 1] in $::env(HELD_ROUTE_DEF)."
    }
    dict set routed [$net getName] $net
  }
}
close $list
utl::info FLW 941 "[dict size $routed] nets to route."

# Every other wire becomes special wiring of its own net
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 942 "$held nets held as special wiring, $boxes shapes."

# Routing of the listed nets
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(HELD_ROUTE_REPORT)_congestion.rpt
detailed_route -output_drc $::env(HELD_ROUTE_REPORT)_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# The router's report lists each violation left
set report [open $::env(HELD_ROUTE_REPORT)_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} {
  utl::error FLW 945 "$violations router violations left, see $::env(HELD_ROUTE_REPORT)_drc.rpt."
}

set unrouted 0
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    utl::warn FLW 943 "$name has no wires."
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 944 "$unrouted of the listed nets were not routed."
}
write_def $::env(HELD_ROUTE_OUT)
