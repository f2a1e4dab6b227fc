# ──────────────────────────────────────────────────────────────────────
#  views.tcl · srde hand-off views at one corner
# ──────────────────────────────────────────────────────────────────────

# Run as: VIEW_CORNER=slow|fast|typical [VIEW_MODE=func|scan_shift]
#         [VIEW_DB=...] [VIEW_OUT=...] [VIEW_SPEF=...]
#         openroad -exit -no_init flow/views.tcl
# The functional session writes the timing model, the mode's SDC and, at
# the slow corner, the netlist and abstract. The scan shift session
# writes only its SDC, since the constraints of one session cannot be
# cleared for another mode.

set corner   [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/srde/stages/6_final.odb"}]
set out      [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "build/srde/views"}]
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/asap7

if {$corner ni {slow fast typical}} {
  puts "views: FAIL, VIEW_CORNER must be slow, fast or typical, not '$corner'"
  exit 1
}
if {$mode ni {func scan_shift}} {
  puts "views: FAIL, VIEW_MODE must be func or scan_shift, not '$mode'"
  exit 1
}
if {![file exists $database]} {
  puts "views: FAIL, no database at $database"
  exit 1
}
file mkdir $out

# ── Design at one corner ─────────────────────────────────────────────

# Every view is written with one corner loaded. With several, the fast
# model takes the slow clock-to-output and hides hold at the top.
source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
foreach lib $grade(${corner}_libs) {
  read_liberty $lib
}
read_db $database

# ── Parasitics ───────────────────────────────────────────────────────

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# The port budgets in the SDC are taken from the clock arrivals, so the
# parasitics are read first where the wires exist.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set parasitics "read from $::env(VIEW_SPEF)"
  set spef $out/srde_$corner.spef
  if {$mode eq "func" && [file normalize $::env(VIEW_SPEF)] ne [file normalize $spef]} {
    file copy -force $::env(VIEW_SPEF) $spef
  }
} elseif {$routed > 0} {
  set spef $out/srde_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted to $spef"
}

# ── Scan shift constraints ───────────────────────────────────────────

# Written with the grade's values, the corner's derates and the port
# budgets taken from the clock arrivals, so that the file reads alone.
if {$mode eq "scan_shift"} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $corner
  read_sdc constraints/scan_shift.sdc
  if {![info exists parasitics]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, the database has no routing"
  }
  write_sdc -no_timestamp $out/srde_scan_shift_$corner.sdc
  puts "views: $corner corner, scan shift constraints, parasitics $parasitics"
  puts [format "views: %-48s %10d bytes" $out/srde_scan_shift_$corner.sdc [file size $out/srde_scan_shift_$corner.sdc]]
  exit 0
}

# ── Constraints ──────────────────────────────────────────────────────

# write_timing_model adds the SDC's driving cell to every arc, about 25 ps
# on the clock port, so the top would read hold from the model better than
# flat timing. set_drive and set_input_transition leave the cell in place,
# so the drivers are held back while the SDC is read and set again once
# the model is written, for srde.sdc to keep them.
set held_drivers {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/func.sdc

rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell
if {[llength $held_drivers] == 0} {
  puts "views: FAIL, no set_driving_cell of constraints/func.sdc was held back"
  exit 1
}

# An unrouted database, as for an early abstract after the tree, gives the
# extractor nothing, so its wires are estimated from placement. That waits
# for the SDC, because clock nets get the clock wire values only once the
# clocks are defined.
if {![info exists parasitics]} {
  set spef $out/srde_$corner.spef
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  set parasitics "estimated from placement to $spef, the database has no routing"
}
puts "views: $corner corner, parasitics $parasitics"

# ── Timing model ─────────────────────────────────────────────────────

write_timing_model -library_name srde_$corner -cell_name srde $out/srde_$corner.lib

# ── Netlist, abstract and constraints ────────────────────────────────

foreach arguments $held_drivers {
  set_driving_cell {*}$arguments
}

write_sdc -no_timestamp $out/srde_func_$corner.sdc
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/srde.v
  write_abstract_lef -bloat_occupied_layers $out/srde.lef
}

foreach view [lsort [glob -nocomplain $out/srde*]] {
  puts [format "views: %-48s %10d bytes" $view [file size $view]]
}
