# ──────────────────────────────────────────────────────────────────────
#  port_report.tcl · worst slack of each interface at one corner
# ──────────────────────────────────────────────────────────────────────

# Run as: PORT_DB=... PORT_SPEF=... PORT_CORNER=slow|fast PORT_MODE=func
#         openroad -exit -no_init scripts/port_report.tcl
# A datasheet figure for the integration notes, not a check: it prints
# the worst setup and hold slack over the paths that start or end at each
# interface's ports, with the mode's constraints and the corner's derates.
# A group whose ports carry no timed path is printed as unconstrained,
# and the script fails, since the notes need a figure for every group.

set database $::env(PORT_DB)
set corner   $::env(PORT_CORNER)
set mode     [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]

source build/kit/grade.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $grade(${corner}_libs) {
  read_liberty $lib
}
read_db $database
if {![file exists $::env(PORT_SPEF)]} {
  puts "port_report: FAIL, no parasitics at $::env(PORT_SPEF)"
  exit 1
}
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/$mode.sdc

# Each group with the side of the path that its ports stand on.
set groups {
  "snapshot inputs"  from {snap_valid snap_first snap_last snap_data[*] snap_header[*]}
  "snap_ready"       to   {snap_ready}
  "result inputs"    from {res_ready}
  "result outputs"   to   {res_valid res_data[*]}
  "AXI inputs"       from {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
  "AXI outputs"      to   {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
}

# The ports' own slack property reads the external delay as slack on
# inputs timed from a reference pin, so the paths are searched instead.
proc worst {ports side delay} {
  set worst ""
  foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failed 0
puts [format "port_report: %s corner, %s mode, parasitics from %s" $corner $mode $::env(PORT_SPEF)]
puts [format "  %-18s %6s %12s %12s" interface ports "setup ps" "hold ps"]
foreach {name side patterns} $groups {
  set ports [get_ports $patterns]
  set setup [worst $ports $side max]
  set hold [worst $ports $side min]
  if {$setup eq "" || $hold eq ""} {
    puts [format "  %-18s %6d  unconstrained" $name [llength $ports]]
    incr failed
    continue
  }
  puts [format "  %-18s %6d %12.1f %12.1f" $name [llength $ports] $setup $hold]
}
if {$failed} {
  puts "port_report: FAIL, $failed groups without a timed path"
  exit 1
}
