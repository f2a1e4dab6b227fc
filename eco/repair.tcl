# ──────────────────────────────────────────────────────────────────────
#  repair.tcl · timing repair of the QUEUE_PEAK change alone
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set work     build/queue_peak
set stages   $work/stages
set reports  $work/reports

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
read_db $stages/7_1_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $grade(dont_use_layout)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
read_spef -corner slow $stages/7_1_route.spef
read_spef -corner fast $stages/7_1_route.spef

set block [ord::get_db_block]

proc repair_summary {title} {
  set lines [list $title \
    [format "  Setup WNS       %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "  Setup TNS       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "  Hold WNS        %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "  Hold TNS        %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
    [format "  Slew misses     %8d" [sta::max_slew_violation_count]] \
    [format "  Cap misses      %8d" [sta::max_capacitance_violation_count]]]
  return [join $lines "\n"]
}

# ── The change ───────────────────────────────────────────────────────

# Cells and nets that the layout stage added or routed again. Everything
# else is held, so the repair can size and buffer only the change.
# Old nets that the change reads are held as well, since the resizer stops
# on a held load of a net that it buffers (RSZ-3006).
set change_cells [dict create]
foreach line [split [string trim [read [open $reports/cells.txt]]] "\n"] {
  if {[string match "added *" $line]} {
    dict set change_cells [string range $line 6 end] 1
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[dict exists $change_cells [$inst getName]]} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match *eco_qp* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# The read data registers whose cones were replaced are endpoints of the
# change too.
foreach inst [$block getInsts] {
  if {[regexp {^registers/axi_rdata\\\[[0-6]\\\]} [$inst getName]]} {
    lappend registers $inst
  }
}

set report [open $reports/repair.rpt w]
puts $report "QUEUE_PEAK ECO repair on the routed change, both corners, extracted parasitics"
puts $report ""
puts $report [repair_summary "Before"]

proc repair_paths {report registers title} {
  puts $report ""
  puts $report $title
  foreach inst $registers {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin name] eq "D"} {
        puts $report [format "  %-48s setup %8.1f ps  hold %8.1f ps" [$inst getName] \
          [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
  }
}
repair_paths $report $registers "Endpoints of the change, before"

# ── Repair ───────────────────────────────────────────────────────────

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 12
# Shift paths into the new registers, with both enables set as in shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 12 -allow_setup_violations
set_case_analysis 0 [get_ports {test_mode scan_en}]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
puts $report ""
puts $report [format "Cells added or resized by the repair %d" [llength $changed]]
foreach inst $changed {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}

# ── Legalization and routing ─────────────────────────────────────────

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set dirty [dict create]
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
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set dirty $name $net
  }
}
puts $report [format "Nets routed again by the repair %d" [dict size $dirty]]
set out [open $reports/repair_nets.txt w]
foreach name [lsort [dict keys $dirty]] {
  puts $out $name
}
close $out
set out [open $reports/repair_cells.txt w]
foreach inst $changed {
  puts $out "[expr {[dict exists $before [$inst getName]] ? "resized" : "added"}] [$inst getName]"
}
close $out

if {[dict size $dirty] > 0} {
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # The clock trunk nets that keep their wiring are held
  # (flow/held_route.tcl).
  source flow/held_route.tcl
  held_route [trunk_nets_find $block] qp_repair \
    "-output_drc $reports/repair_drc.rpt -droute_end_iter 64 -min_access_points 10 -verbose 1"
} else {
  global_route -end_incremental
}
global_connect
write_db $stages/7_2_repair.odb

puts $report ""
puts $report [repair_summary "After, repaired nets estimated"]
repair_paths $report $registers "Endpoints of the change, after, repaired nets estimated"
close $report
puts [read [open $reports/repair.rpt]]
