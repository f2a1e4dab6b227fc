# ──────────────────────────────────────────────────────────────────────
#  eco_vt.tcl · srde flavour swap on the ECO's routed database
# ──────────────────────────────────────────────────────────────────────

# The last ECO step. The ECO's repair judges the nets that it lays again
# on estimates, and after its detailed route a few of them can come out
# over the data slew limit (eco-3: 5 pins at SS, up to 124.5 ps). Here
# the driver of each net whose slew reaches the limit less a margin is
# swapped to the SLVT cell of the same function and size. The flavours
# share one layout, so no cell moves and no wire changes: only the
# implant and the timing views do. A swap that would make hold worse than
# it was before is undone. The stage fails while a pin stays over the
# limit.

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/srde/stages
set reports  build/srde/reports
file mkdir $reports

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $grade(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $grade(fast_libs) {
  read_liberty -corner fast $lib
}
read_db $stages/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $stages/5_3_eco.spef
read_spef -corner fast $stages/5_3_eco.spef

# Swapped below this share of the limit: the sign-off extraction is not
# the flow's, and eco-3's worst pin was 3.7% over.
set margin 0.05
set limit $grade(data_slew)

proc eco_vt_summary {title} {
  return [join [list $title \
    [format "  Setup WNS       %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "  Hold WNS        %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "  Slew misses     %8d" [sta::max_slew_violation_count]]] "\n"]
}

# Load pins whose slew reaches the limit less the margin, read from the
# checker's own report with the limit lowered for the query.
proc eco_vt_pins {limit margin} {
  set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set report [open $reports/5_4_eco_vt.rpt w]
puts $report "srde flavour swap on the ECO's database, both corners, extracted parasitics"
puts $report ""
puts $report [eco_vt_summary "Before"]
puts $report ""

set block [ord::get_db_block]
set db [ord::get_db]
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set swapped {}
set kept {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [eco_vt_pins $limit $margin]
  set drivers [dict create]
  foreach name $pins {
    # The report prints names unescaped; the database escapes brackets.
    regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend kept "$name: not a cell pin"
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      lappend kept "$name: driven by a port"
      continue
    }
    dict set drivers [$driver getName] $driver
  }
  set changed 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
      lappend kept "$name ($master): no faster flavour"
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      lappend kept "$name ($master): ${stem}SL not in the library"
      continue
    }
    $inst swapMaster $faster
    if {[sta::worst_slack_cmd min] < $hold_floor} {
      $inst swapMaster [$db findMaster $master]
      lappend kept "$name ($master): the swap broke hold"
      continue
    }
    lappend swapped "$name $master -> ${stem}SL (round $round)"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

puts $report [format "Swapped drivers %d" [llength $swapped]]
foreach line $swapped {
  puts $report "  $line"
}
puts $report [format "Left as they were %d" [llength [lsort -unique $kept]]]
foreach line [lsort -unique $kept] {
  puts $report "  $line"
}
puts $report ""
puts $report [eco_vt_summary "After"]
close $report
puts [read [open $reports/5_4_eco_vt.rpt]]

if {[sta::max_slew_violation_count] > 0} {
  utl::error FLW 971 "[sta::max_slew_violation_count] pins stay over the data slew limit after the flavour swap."
}
write_db $stages/5_4_eco_vt.odb
