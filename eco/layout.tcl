# ──────────────────────────────────────────────────────────────────────
#  layout.tcl · QUEUE_PEAK cones placed and routed on release 1.1
# ──────────────────────────────────────────────────────────────────────

package require json

set platform $::env(FLOW_HOME)/platforms/asap7
set frozen   build/srde/stages/6_final.odb
set work     build/queue_peak
set reports  $work/reports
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
read_db $frozen
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $grade(dont_use_layout)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

read_spef -corner slow build/srde/views/srde_slow.spef
read_spef -corner fast build/srde/views/srde_fast.spef

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [json::json2dict [read [open $work/cones.json]]]

# The slack of release 1.1 at both corners, with its sign-off parasitics,
# as the ECO's starting point.
set report [open $reports/layout.rpt w]
puts $report "QUEUE_PEAK ECO on the release 1.1 database, [file normalize $frozen]"
puts $report [format "Release 1.1 setup WNS %8.1f ps, hold WNS %8.1f ps, func mode, both corners" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ── Snapshot ─────────────────────────────────────────────────────────

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# ── Netlist edit ─────────────────────────────────────────────────────

# The incremental global route follows every edit from here on.
global_route -start_incremental

# A port's value is taken where its input buffers end, as the logic of
# release 1.1 takes it.
proc eco_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 950 "Port $name is not in the database."
  }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set master [[$load getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    set next [[[$load getInst] findITerm Y] getNet]
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return $net
}

proc eco_net {block reference} {
  switch [dict get $reference kind] {
    new {
      set net [$block findNet [dict get $reference name]]
    }
    pin {
      set inst [$block findInst [dict get $reference inst]]
      if {$inst eq "NULL"} {
        utl::error FLW 951 "Register [dict get $reference inst] is not in the database."
      }
      set net [[$inst findITerm [dict get $reference pin]] getNet]
    }
    port {
      set net [eco_port_net $block [dict get $reference name]]
    }
    default {
      utl::error FLW 952 "No net for a reference of kind [dict get $reference kind]."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 953 "Reference $reference has no net."
  }
  return $net
}

proc eco_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 954 "Cell $name is not in the libraries."
  }
  return $master
}

# New registers are scan flip-flops of the drive and flavour that
# synthesis chose, as the scan stage of release 1.1 swapped them.
set new_insts {}
set new_registers {}
set changed_registers {}
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [dict get $register type] -> drive flavour]} {
      utl::error FLW 955 "Register $name is a [dict get $register type], which has no scan twin."
    }
    set inst [odb::dbInst_create $block [eco_master $db SDFHx${drive}_ASAP7_75t_$flavour] $name]
    [$inst findITerm QN] connect [odb::dbNet_create $block "[$inst getName]_eco_qp_q"]
    lappend new_registers $inst
    lappend new_insts $inst
  } else {
    lappend changed_registers $inst
  }
}
foreach net_name [dict get $plan nets] {
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 956 "Net $net_name is in the database already."
  }
  odb::dbNet_create $block $net_name
}
foreach cell [dict get $plan cells] {
  if {[$block findInst [dict get $cell name]] ne "NULL"} {
    utl::error FLW 957 "Instance [dict get $cell name] is in the database already."
  }
  lappend new_insts [odb::dbInst_create $block [eco_master $db [dict get $cell type]] [dict get $cell name]]
}

foreach cell [dict get $plan cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    if {[dict get $reference kind] ne "open"} {
      [$inst findITerm $pin] connect [eco_net $block $reference]
    }
  }
}

set lost_loads {}
foreach register [dict get $plan registers] {
  set inst [$block findInst [dict get $register name]]
  set data [$inst findITerm D]
  if {[$data getNet] ne "NULL"} {
    lappend lost_loads [$data getNet]
    $data disconnect
  }
  $data connect [eco_net $block [dict get $register D]]
}
foreach cell [dict get $plan cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    if {[dict get $reference kind] ne "open" && [[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 958 "Pin [dict get $cell name]/$pin is left unconnected."
    }
  }
}

# ── Dead logic ───────────────────────────────────────────────────────

# Gates of the old cones that now drive nothing are removed, back to the
# registers and ports, and their input nets are routed again.
proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed_insts {}
set removed_nets {}
set work_list [lmap net $lost_loads {$net getName}]
while {[llength $work_list] > 0} {
  set net [$block findNet [lindex $work_list 0]]
  set work_list [lrange $work_list 1 end]
  if {$net eq "NULL" || [eco_loads $net] > 0} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|TIE|DLL|ICG)} [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work_list [[$iterm getNet] getName]
      }
    }
    lappend removed_insts [$driver getName]
    odb::dbInst_destroy $driver
  }
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
}
puts $report [format "Registers new %d, changed %d" [llength $new_registers] [llength $changed_registers]]
puts $report [format "Cone cells added %d, old gates removed %d, nets removed %d" \
  [llength [dict get $plan cells]] [llength $removed_insts] [llength $removed_nets]]

# ── Places ───────────────────────────────────────────────────────────

# Each new cell starts at the mean place of the cells that share its
# nets, and the new cells settle among themselves in a few rounds. Nets
# of more than 24 pins (resets, scan enables) pull nothing.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap inst $new_insts {$inst getName}]
set is_new [dict create]
foreach name $new_names {
  dict set is_new $name 1
}
set neighbours [dict create]
set place [dict create]
foreach inst $new_insts {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne [$inst getName]} {
        lappend others [[$other getInst] getName]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}
# Each cell is then held inside the box of its unit's registers (the
# 10th to 90th percentile of their places), so the change stays beside
# core_stats and axi_regs and long wires fall on the old nets it reads.
proc eco_unit {name} {
  return [lindex [split $name /] 0]
}

proc eco_percentile {values share} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}

set unit_x [dict create]
set unit_y [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lassign [eco_center $inst] x y
    dict lappend unit_x [eco_unit [$inst getName]] $x
    dict lappend unit_y [eco_unit [$inst getName]] $y
  }
}
set unit_box [dict create]
foreach inst $new_insts {
  set unit [eco_unit [$inst getName]]
  if {![dict exists $unit_box $unit]} {
    dict set unit_box $unit [list \
      [eco_percentile [dict get $unit_x $unit] 0.1] [eco_percentile [dict get $unit_y $unit] 0.1] \
      [eco_percentile [dict get $unit_x $unit] 0.9] [eco_percentile [dict get $unit_y $unit] 0.9]]
    puts $report [format "Unit %s: new cells held in %.2f %.2f %.2f %.2f um" $unit \
      {*}[lmap value [dict get $unit_box $unit] {expr {double($value) / $dbu}}]]
  }
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] other_x other_y
      } elseif {![dict exists $is_new $other]} {
        lassign [eco_center [$block findInst $other]] other_x other_y
      } else {
        continue
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      lassign [dict get $unit_box [eco_unit [$inst getName]]] x_low y_low x_high y_high
      dict set place [$inst getName] [list \
        [expr {min(max(round($x / $count), $x_low), $x_high)}] [expr {min(max(round($y / $count), $y_low), $y_high)}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $place [$inst getName]]} {
    utl::error FLW 959 "New cell [$inst getName] shares no net with a placed cell."
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ── Taps on buffered nets ────────────────────────────────────────────

# A new cell reads an old net from the buffer of that net's tree nearest
# to it, so that the tree's root gains no load from across the block.
proc eco_tree_nets {net is_new} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $is_new [$inst getName]] ||
          ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
      }
    }
  }
  return $nets
}

proc eco_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_center [$iterm getInst]]
    }
  }
  return {}
}

set retapped 0
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [string match *eco_qp* [$net getName]]} {
      continue
    }
    set best $net
    set best_distance 1e30
    foreach candidate [eco_tree_nets $net $is_new] {
      set center [eco_driver_center $candidate]
      if {$center eq {}} {
        continue
      }
      lassign $center driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts $report "New inputs moved to a nearer buffer of their net's tree $retapped"

# ── Repeaters on long reads ──────────────────────────────────────────

# An old net that the change reads from across the block, as
# statistics reads the queue's fill, gets a chain of repeaters from its
# driver to the new cells, one at most every 60 um, so that the long
# wire is cut into lengths the slew limit allows. The old net then ends
# at the first repeater, and the resizer need not buffer a net whose old
# loads it must hold. A repeater that would fall on a macro or its
# channel is pushed out of it by 3 um.
set repeater_cell [eco_master $db BUFx4_ASAP7_75t_L]
set repeater_step [expr {60 * $dbu}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc eco_clear_of {x y keep_out margin} {
  foreach box $keep_out {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low - $margin && $x < $x_high + $margin && $y > $y_low - $margin && $y < $y_high + $margin} {
      set moves [list \
        [list [expr {$x_low - $margin}] $y [expr {$x - $x_low + $margin}]] \
        [list [expr {$x_high + $margin}] $y [expr {$x_high + $margin - $x}]] \
        [list $x [expr {$y_low - $margin}] [expr {$y - $y_low + $margin}]] \
        [list $x [expr {$y_high + $margin}] [expr {$y_high + $margin - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}
set read_pins [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [string match *eco_qp* [$net getName]]} {
      continue
    }
    dict lappend read_pins [$net getName] $iterm
  }
}
set repeaters 0
dict for {name iterms} $read_pins {
  set net [$block findNet $name]
  set center [eco_driver_center $net]
  if {$center eq {}} {
    continue
  }
  lassign $center driver_x driver_y
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [dict get $place [[$iterm getInst] getName]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set segments [expr {int(ceil($distance / $repeater_step))}]
  if {$segments < 2} {
    continue
  }
  # The chain is built from the loads back to the driver: each repeater
  # takes the loads of the one after it.
  set loads $iterms
  set unit [eco_unit [[[lindex $iterms 0] getInst] getName]]
  for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / $segments}]
    lassign [eco_clear_of [expr {round($driver_x + $share * ($x - $driver_x))}] \
      [expr {round($driver_y + $share * ($y - $driver_y))}] $keep_out [expr {3 * $dbu}]] at_x at_y
    set repeater [odb::dbInst_create $block $repeater_cell "$unit/eco_qp_r$repeaters"]
    set output [odb::dbNet_create $block "$unit/eco_qp_r${repeaters}_y"]
    incr repeaters
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set half_width [expr {[[$repeater getMaster] getWidth] / 2}]
    set half_height [expr {[[$repeater getMaster] getHeight] / 2}]
    $repeater setLocation [expr {$at_x - $half_width}] [expr {$at_y - $half_height}]
    $repeater setPlacementStatus PLACED
    lappend new_insts $repeater
    lappend new_names [$repeater getName]
    dict set is_new [$repeater getName] 1
    dict set place [$repeater getName] [list [expr {$at_x - $half_width}] [expr {$at_y - $half_height}]]
    set loads [list [$repeater findITerm A]]
  }
  puts $report [format "Repeaters on %s: %d, %.1f um from driver to loads" $name [expr {$segments - 1}] \
    [expr {$distance / $dbu}]]
}
puts $report "Repeaters added on long reads $repeaters"

# ── Clock and scan ───────────────────────────────────────────────────

# New registers take the scan enable of the nearest register of their
# own unit, and enter its chain just ahead of it, in order of their
# places. The chain therefore grows by their number.

if {[llength $new_registers] > 0} {
  set unit [eco_unit [[lindex $new_registers 0] getName]]
  lassign [dict get $place [[lindex $new_registers 0] getName]] anchor_x anchor_y
  set nearest "NULL"
  set best 1e30
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] ||
        [eco_unit [$inst getName]] ne $unit} {
      continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 960 "No scan register of unit $unit to join."
  }
  set enable_net [[$nearest findITerm SE] getNet]
  set chain_in [[$nearest findITerm SI] getNet]
  set ordered [lsort -command {apply {{a b} {
    upvar place place
    lassign [dict get $place [$a getName]] ax ay
    lassign [dict get $place [$b getName]] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $new_registers]
  # Each new register takes the nearest leaf of its unit that drives fewer
  # than 24 registers, the tree's cluster size.
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] ||
        [eco_unit [$inst getName]] ne $unit} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [eco_driver_center $net]
    }
  }
  foreach inst $ordered {
    lassign [dict get $place [$inst getName]] x y
    set clock_net "NULL"
    set best 1e30
    dict for {name center} $leaves {
      set net [$block findNet $name]
      lassign $center leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {[llength [$net getITerms]] <= 24 && $distance < $best} {
        set best $distance
        set clock_net $net
      }
    }
    if {$clock_net eq "NULL"} {
      utl::error FLW 961 "No clock leaf of unit $unit has room for [$inst getName]."
    }
    [$inst findITerm CLK] connect $clock_net
    puts $report "  clock leaf of [$inst getName]: [$clock_net getName], [llength [$clock_net getITerms]] pins"
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $chain_in
    set chain_in [[$inst findITerm QN] getNet]
  }
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect $chain_in
  puts $report "New registers join the chain ahead of [$nearest getName], scan enable [$enable_net getName]"
  foreach inst $ordered {
    puts $report "  chain order [$inst getName]"
  }
}

# ── Repair ───────────────────────────────────────────────────────────

# Slew, setup and hold are repaired on the change alone, on placement
# estimates: every old instance and net is held, the old nets that the
# change reads too, since the resizer stops on a held load of a net that
# it buffers (RSZ-3006). The routed change is judged again on extracted
# parasitics by the next stage.
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match *eco_qp* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts $report [format "Change placed, estimates: setup WNS %8.1f ps, hold WNS %8.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 12
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 12 -allow_setup_violations
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts $report [format "Change repaired, estimates: setup WNS %8.1f ps, hold WNS %8.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells that the repair added join the change.
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend repair_insts $inst
    lappend new_insts $inst
    lappend new_names [$inst getName]
    dict set is_new [$inst getName] 1
    dict set place [$inst getName] [eco_center $inst]
  }
}
puts $report [format "Cells added by the repair %d" [llength $repair_insts]]

# ── Legalization ─────────────────────────────────────────────────────

# Fill is taken out only in windows around the new cells, and every other
# instance is locked, so that only new cells move.
set window_x [expr {3 * $dbu / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_rows 1
set windows [dict create]
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  set row [expr {$y / $row_height}]
  for {set r [expr {$row - $window_rows}]} {$r <= $row + $window_rows} {incr r} {
    for {set b [expr {($x - $window_x) / $dbu}]} {$b <= ($x + $window_x) / $dbu} {incr b} {
      dict set windows "$r,$b" 1
    }
  }
}
set removed_fill {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set hit 0
    for {set b [expr {[$box xMin] / $dbu}]} {$b <= [$box xMax] / $dbu} {incr b} {
      if {[dict exists $windows "$row,$b"]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $entry} {
    lappend moved $name
  }
}
puts $report [format "Fill removed %d, instances of release 1.1 moved or resized %d" [llength $removed_fill] [llength $moved]]
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts $report [format "  placed %-48s %-26s %8.3f %8.3f  moved %6.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
write_db $work/stages/7_0_placed.odb

# ── Routing ──────────────────────────────────────────────────────────

# Every net of a new cell and every net whose pins changed is routed
# again, and no other.
set dirty [dict create]
foreach inst $new_insts {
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
  if {[dict exists $pin_counts $name] && [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
  }
}

# The router can stop on a pin without an access point (DRT-1231) on an
# old net beside the change, which it lays again while it clears the
# change's markers. Such a pin's net is routed again from the start: the
# pins in eco/access_pins.txt were found in earlier runs, and the
# Makefile runs the stage again in a fresh session for any new one,
# which this session writes to reports/access.txt.
set access_pins {}
foreach file [list eco/access_pins.txt $reports/access.txt] {
  if {[file exists $file]} {
    foreach line [split [read [open $file]] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} {
        lappend access_pins $line
      }
    }
  }
}
foreach pin $access_pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 962 "Pin $pin without an access point is not in this database."
  }
  dict set dirty [[$iterm getNet] getName] [$iterm getNet]
  puts $report "Routed again for a pin without an access point: $pin on [[$iterm getNet] getName]"
}

dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "Nets routed again %d" [dict size $dirty]]
set out [open $reports/nets.txt w]
foreach name [lsort [dict keys $dirty]] {
  puts $out $name
}
close $out
set out [open $reports/cells.txt w]
foreach name [lsort $new_names] {
  puts $out "added $name"
}
foreach name [lsort $removed_insts] {
  puts $out "removed $name"
}
foreach name [lsort $removed_fill] {
  puts $out "fill $name"
}
close $out
set out [open $reports/removed_nets.txt w]
foreach name [lsort $removed_nets] {
  puts $out $name
}
close $out

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
# The clock trunk nets that keep their wiring are held while the rest is
# routed (flow/held_route.tcl).
source flow/held_route.tcl
set ::held_route_log ""
set failed [catch {held_route [trunk_nets_find $block] qp_layout \
                     "-output_drc $reports/route_drc.rpt -droute_end_iter 64 -min_access_points 10 -verbose 1"} message]
set text $::held_route_log
if {$failed} {
  set found [lsort -unique [lmap {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
  set fresh [lmap pin $found {expr {$pin in $access_pins ? [continue] : $pin}}]
  close $report
  if {[llength $fresh] == 0} {
    utl::error FLW 963 "Detailed route failed ($message) with no new pin lacking an access point."
  }
  set out [open $reports/access.txt a]
  foreach pin $fresh {
    puts $out $pin
  }
  close $out
  utl::error FLW 964 "Detailed route stopped on [llength $fresh] pin(s) without an access point, written to $reports/access.txt for the next attempt."
}
global_connect
write_db $work/stages/7_1_route.odb
close $report
puts [read [open $reports/layout.rpt]]
