# ──────────────────────────────────────────────────────────────────────
#  clock_report.tcl · clock slew, insertion and skew per corner
# ──────────────────────────────────────────────────────────────────────

# Run as: CLOCK_DB=... CLOCK_CORNER=slow|fast CLOCK_MODE=func|scan_shift
#         [CLOCK_SPEF=...] openroad -exit -no_init scripts/clock_report.tcl
# Without a SPEF the parasitics are placement estimates, and the report
# says so.

set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set slew_limit      60.0
set insertion_limit 350.0
set skew_limit      80.0

# ── Views ────────────────────────────────────────────────────────────

source build/kit/grade.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $grade(${corner}_libs) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ── Clock pins ───────────────────────────────────────────────────────

# Every pin on a net that the tree builder marked as clock: buffers,
# gates, register and memory clock pins.
set block [ord::get_db_block]
set clock_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
# Registers behind a buffer that the builder did not mark count too.
foreach pin [all_registers -clock_pins] {
  lappend clock_pins [get_full_name $pin]
}
set clock_pins [lsort -unique $clock_pins]
if {[llength $clock_pins] == 0} {
  puts "clock_report: FAIL, no net is marked as clock in $database"
  exit 1
}

# ── Slew ─────────────────────────────────────────────────────────────

set misses 0
set worst_slew 0.0
set worst_pin ""
foreach name $clock_pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} {
    incr misses
  }
}
puts [format "clock_report: %s, %s, %s parasitics" $corner $mode $parasitics]
puts [format "  clock pins            %6d" [llength $clock_pins]]
puts [format "  worst slew            %6.1f ps at %s (limit %.0f)" $worst_slew $worst_pin $slew_limit]
puts [format "  pins over the limit   %6d" $misses]

# ── Insertion and skew ───────────────────────────────────────────────

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL, $name reaches no register"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "  %-9s insertion %6.1f .. %6.1f ps, mean %6.1f, skew %6.1f ps (limits %.0f, %.0f)" \
    $name $earliest $latest $mean [expr {$latest - $earliest}] $insertion_limit $skew_limit]
  if {$latest > $insertion_limit} {
    incr misses
  }
  if {$latest - $earliest > $skew_limit} {
    incr misses
  }
}

if {$misses > 0} {
  puts "clock_report: FAIL, $misses misses"
  exit 1
}
puts "clock_report: PASS"
