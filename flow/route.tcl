# ──────────────────────────────────────────────────────────────────────
#  route.tcl · srde detailed routing
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/srde/stages
set reports  build/srde/reports
file mkdir $reports

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
foreach lib $grade(slow_libs) {
  read_liberty $lib
}
read_db $stages/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M6-M7

# ── Trunk wiring ─────────────────────────────────────────────────────

# The clock trunk nets were routed first on M6 and M7 (flow/trunks.tcl).
# Their wiring is copied in net by net, patches included, and the rest
# of the design is routed around it with the trunk nets held as fixed
# metal (flow/held_route.tcl), so that the router cannot lay them again.
source flow/held_route.tcl
set trunk_db [odb::dbDatabase_create]
odb::read_db $trunk_db $stages/5_2_trunks.odb
set copied {}
foreach source [[[$trunk_db getChip] getBlock] getNets] {
  if {[$source getSigType] in {POWER GROUND} || [$source getWire] eq "NULL"} {
    continue
  }
  set net [[ord::get_db_block] findNet [$source getName]]
  if {$net eq "NULL"} {
    puts "route: FAIL, trunk net [$source getName] is not in the design"
    exit 1
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  lappend copied [$source getName]
}
if {[llength $copied] == 0} {
  puts "route: FAIL, no trunk wiring in $stages/5_2_trunks.odb"
  exit 1
}
puts "route: trunk wiring of [llength $copied] nets copied"
set names [trunk_nets_find [ord::get_db_block]]
if {[lsort $copied] ne $names} {
  puts "route: FAIL, the trunk stage routed [llength $copied] nets, the design has [llength $names] trunk nets"
  exit 1
}

# ── Detailed route ───────────────────────────────────────────────────

# The router lands wires on the long M2 bars of scan flop pins (SE, SI)
# away from the few access points it keeps by default (3 a pin). A later
# router session that rips up a tile holding such a wire and none of the
# pin's access points stops with DRT-1231. With at least 10 access points
# a pin, the ECO of probe drt-4 routed clean without laying those nets
# again (runs, record signoff-12).
held_route $names route \
  "-output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -min_access_points 10 -verbose 1"

write_db $stages/5_2_route.odb
