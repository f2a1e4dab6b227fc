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
# They are held as fixed metal while the rest of the design is routed
# around them, and their wiring, patches included, is copied back after
# (flow/trunk_hold.tcl).
source flow/trunk_hold.tcl
set block [ord::get_db_block]
set trunk_db [odb::dbDatabase_create]
odb::read_db $trunk_db $stages/5_2_trunks.odb
set trunk_block [[$trunk_db getChip] getBlock]
set names [trunk_hold_nets $block]
if {[llength $names] == 0} {
  puts "route: FAIL, no clock trunk net found"
  exit 1
}
puts "route: [trunk_hold $block $trunk_block $names] trunk nets held from $stages/5_2_trunks.odb"

# ── Detailed route ───────────────────────────────────────────────────

detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

trunk_release $block $trunk_block $names
puts "route: [llength $names] trunk nets released with their wiring"

write_db $stages/5_2_route.odb
