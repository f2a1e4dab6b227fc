# ──────────────────────────────────────────────────────────────────────
#  eco.tcl · srde timing and electrical ECO on the routed database
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/srde/stages
set reports  build/srde/reports
file mkdir $reports

# ── Setup ────────────────────────────────────────────────────────────

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $grade(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $grade(fast_libs) {
  read_liberty -corner fast $lib
}
read_db $stages/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $grade(dont_use_layout)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
read_spef -corner slow $stages/5_2_route.spef
read_spef -corner fast $stages/5_2_route.spef

proc eco_summary {title} {
  set lines [list $title \
    [format "  Setup WNS       %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "  Setup TNS       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "  Hold WNS        %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "  Hold TNS        %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
    [format "  Slew misses     %8d" [sta::max_slew_violation_count]] \
    [format "  Cap misses      %8d" [sta::max_capacitance_violation_count]]]
  return [join $lines "\n"]
}

set report [open $reports/5_3_eco.rpt w]
puts $report "srde ECO on the routed database, both corners, extracted parasitics"
puts $report ""
puts $report [eco_summary "Before"]

# ── Snapshot ─────────────────────────────────────────────────────────

# Every instance's place and cell, and every net's pin count, so that the
# nets touched by the repair can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}

# ── Port pins on tracks ──────────────────────────────────────────────

# A port pin whose centre lies off its layer's tracks is moved onto the
# nearest one and its net is routed again. The router found no on-grid
# access to such pins (DRT-0421), and a top level would meet the same.
proc eco_track {block layer horizontal value} {
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  return [expr {$first + round(double($value - $first) / $pitch) * $pitch}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_pins {}
foreach bterm [$block getBTerms] {
  # The supply pins are the grid's M8 and M9 straps and stay as drawn.
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set snapped_x [expr {$horizontal ? $x : [eco_track $block $layer 0 $x]}]
      set snapped_y [expr {$horizontal ? [eco_track $block $layer 1 $y] : $y}]
      if {$snapped_x != $x || $snapped_y != $y} {
        lappend moved_pins [list [$bterm getName] [$layer getName] \
          [expr {double($snapped_x) / $dbu}] [expr {double($snapped_y) / $dbu}] \
          [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      }
    }
  }
}
foreach entry $moved_pins {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# ── Repair ───────────────────────────────────────────────────────────

global_route -start_incremental
# The scan enable tree is sized at global route. Sized here, with the case
# analysis lifted, its rerouted nets stopped the router twice on route-1
# (DRT-1231 at a scan flop's SE pin).
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12
# Shift paths, the chain inputs above all, are repaired for hold with
# both enables set as in shift. The shift constraints cannot be read in
# this session, since their port budgets would replace the ones set from
# a reference pin. The chain inputs have no setup budget in the
# functional constraints, so setup misses are allowed in this pass.
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 12 -allow_setup_violations
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Only new and changed cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires go on every net of a changed cell and on every net whose pins
# changed, and the router lays them again.
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
  }
}
foreach entry $moved_pins {
  set net [[$block findBTerm [lindex $entry 0]] getNet]
  dict set dirty [$net getName] $net
}

# Pins that stopped an earlier attempt of this stage without an access
# point (DRT-1231): their nets are routed again as well. The stage is
# deterministic at a fixed thread count, so each attempt makes the same
# repair. Trunk nets that the router took below M6 are not routed again
# here: in eco-1 that left 167 of 170 below M6, since the router takes
# the clock layer range only as a preference.
set access_file $reports/5_3_eco_access.txt
set access_pins {}
if {[file exists $access_file]} {
  set access_pins [split [string trim [read [open $access_file]]] "\n"]
}
foreach pin $access_pins {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 942 "Pin $pin of an earlier attempt is not in this database."
  }
  set net [$iterm getNet]
  dict set dirty [$net getName] $net
  puts $report "Pin without access point in an earlier attempt: $pin on [$net getName]"
}

# ── Wires ending on pins away from their access points ───────────────

# The main route and this stage's route keep at least 10 access points a
# pin (flow/route.tcl), so the nets that end a wire on a pin away from
# its preferred access point (flow/eco_nets.tcl) are counted for the
# report but not laid again: probe drt-4 routed clean so. Should the
# router still stop on a pin without an access point, the Makefile runs
# the stage again and that pin's net is laid again (below).
set bridge_count 0
if {[dict size $dirty] > 0} {
  source flow/eco_nets.tcl
  set bridge_count [dict size [eco_nets_pin_bridges $block]]
}

# Clock trunk nets are laid again only when a cell on them changed or a
# pin of theirs stopped an earlier attempt; the layer report
# (make clock-layers) reads them on this stage's database as well.

puts $report ""
puts $report [format "Changed cells   %8d" [llength $changed]]
puts $report [format "Port pins moved onto tracks %d" [llength $moved_pins]]
puts $report [format "Nets ending on a pin away from its preferred access point %d, not laid again" $bridge_count]
puts $report [format "Rerouted nets   %8d" [dict size $dirty]]

# The router can stop on a pin without an access point (DRT-1231) on a
# net that the ECO did not touch; on route-1 it was the SE pin of a scan
# flop. The session then records the pins named in the log and stops;
# the Makefile runs the stage again in a fresh session, which routes
# their nets again too. A second detailed_route in the same session
# started from the aborted one's state and left 526 markers (eco-1).
if {[dict size $dirty] > 0} {
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  # The trunk nets that keep their wiring are held (flow/held_route.tcl).
  source flow/held_route.tcl
  set ::held_route_log ""
  set failed [catch {held_route [trunk_nets_find $block] eco \
                       "-output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -min_access_points 10 -verbose 1"} message]
  set text $::held_route_log
  if {$failed} {
    set found [lsort -unique [lmap {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
    set fresh [lmap pin $found {expr {$pin in $access_pins ? [continue] : $pin}}]
    close $report
    if {[llength $fresh] == 0} {
      utl::error FLW 941 "Detailed route failed ($message) with no new pin lacking an access point."
    }
    set out [open $access_file a]
    foreach pin $fresh {
      puts $out $pin
    }
    close $out
    utl::error FLW 943 "Detailed route stopped on [llength $fresh] pin(s) without an access point, written to $access_file for the next attempt."
  }
} else {
  global_route -end_incremental
}
global_connect
write_db $stages/5_3_eco.odb

# The slack after the ECO is read again from a fresh extraction at the
# final stage; here the repaired nets carry estimates.
puts $report ""
puts $report [eco_summary "After, repaired nets estimated"]
close $report
puts [read [open $reports/5_3_eco.rpt]]
