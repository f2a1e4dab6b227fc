# ──────────────────────────────────────────────────────────────────────
#  trunks_again.tcl · srde trunk stage, a further route in a fresh session
# ──────────────────────────────────────────────────────────────────────

# flow/trunks.tcl routes the trunk nets once and, where that left a net
# below M6 or a marker, writes the database with the blockages for the
# next route to build/srde/stages/5_2_trunks_next.odb and the route's
# name to the state file. The router keeps its own copy of the design
# between two detailed_route calls of one session and does not read the
# blockages again, so each further route starts a session of its own
# here (the Makefile runs this script until the stage's output exists):
#   second  the nets that missed, with their wiring taken off, the other
#           nets' windows closed down to their wiring and the misses' own
#           M5 jogs blocked (all set by flow/trunks.tcl);
#   mend    markers left: every blockage is lifted and the router mends
#           them on any layer, and the layer report shows what that took.

set stages build/srde/stages
set state_file build/srde/reports/5_2_trunks_state.txt
set names_file build/srde/reports/5_2_trunks_nets.txt
source flow/trunk_nets.tcl

if {![file exists $state_file] || ![file exists $stages/5_2_trunks_next.odb]} {
  utl::error FLW 982 "No route of the trunk stage is waiting ($state_file, $stages/5_2_trunks_next.odb)."
}
set in [open $state_file]
set state [string trim [read $in]]
close $in
if {$state ni {second mend}} {
  utl::error FLW 983 "The trunk stage's state file names no route: '$state'."
}

read_db $stages/5_2_trunks_next.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

if {$state eq "second"} {
  puts "trunks: second pass, [llength [$block getObstructions]] blockages read"
  detailed_route -droute_end_iter 30 -output_drc build/srde/reports/5_2_trunks_drc.rpt -verbose 1
  set markers [marker_count build/srde/reports/5_2_trunks_drc.rpt]
  puts "trunks: $markers markers after the second pass"
  layer_report $stages $names_file second
  # Markers left inside the windows would stay in the layout, since the
  # route stage keeps these wires: the next session lifts the blockages
  # and mends them.
  if {$markers > 0} {
    foreach obstruction [$block getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
    trunk_nets_hand_over $stages mend
  } else {
    trunk_nets_hand_over $stages none
  }
} else {
  detailed_route -droute_end_iter 30 -output_drc build/srde/reports/5_2_trunks_drc_mended.rpt -verbose 1
  puts "trunks: [marker_count build/srde/reports/5_2_trunks_drc_mended.rpt] markers after mending without blockages"
  layer_report $stages $names_file mended
  trunk_nets_hand_over $stages none
}
