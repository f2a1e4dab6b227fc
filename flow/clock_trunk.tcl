# ──────────────────────────────────────────────────────────────────────
#  clock_trunk.tcl · clock trunk, chain output gates and clock balance
# ──────────────────────────────────────────────────────────────────────

# Locations are in database units throughout.

proc trunk_block {} {
  return [ord::get_db_block]
}

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "Library cell $name is not loaded."
  }
  return $master
}

# ── Sinks ────────────────────────────────────────────────────────────

# Input pins on a clock net, each with its location.
proc trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Halves the sinks at the median, alternately in x and y, into 2^depth
# groups of equal size.
proc trunk_split {sinks depth {axis 1}} {
  if {$depth == 0} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {3 - $axis}]
  return [concat \
    [trunk_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}] $next] \
    [trunk_split [lrange $sorted $half end] [expr {$depth - 1}] $next]]
}

# Halves the sinks at the median across their wider spread, depth times.
proc trunk_split_wide {sinks depth} {
  if {$depth == 0} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [trunk_split_wide [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [trunk_split_wide [lrange $sorted $half end] [expr {$depth - 1}]]]
}

proc trunk_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ── Keep-out ─────────────────────────────────────────────────────────

# The area that holds the bulk of a unit's cells: the 10th to 90th
# percentile of their locations in each axis. An empty list when the
# unit has no cells.
proc trunk_unit_box {prefix} {
  set xs {}
  set ys {}
  foreach inst [[trunk_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 10} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Moves a point inside the box to just past the nearest box edge.
proc trunk_avoid {point box margin} {
  if {$box eq {}} {
    return $point
  }
  lassign $point x y
  lassign $box x0 y0 x1 y1
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    return $point
  }
  set moves [list \
    [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
    [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
    [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
  set best [lindex [lsort -integer -index 0 $moves] 0]
  return [lrange $best 1 2]
}

# ── Buffers ──────────────────────────────────────────────────────────

# Puts a buffer at the point, driving the given pins, with its input on
# the net that the pins were on.
proc trunk_buffer {name cell net iterms point} {
  set block [trunk_block]
  set inst [odb::dbInst_create $block [trunk_master $cell] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point just inside the core below a north edge port.
proc trunk_below_port {port depth} {
  set box [[[trunk_block] findBTerm $port] getBBox]
  set core [[trunk_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [list $x [expr {[$core yMax] - $depth}]]
}

# Builds the trunk of one clock: taps over groups of sinks, each level
# above them driving four buffers of the level below, and a root below
# the port. Returns the tap nets, which take the leaf buffers.
proc trunk_build {port levels cells keep_out} {
  set block [trunk_block]
  set net [[$block findBTerm $port] getNet]
  set sinks [trunk_split [trunk_sinks $net] [expr {2 * $levels}]]
  set stage [llength $cells]
  set nodes {}
  set index 0
  foreach group $sinks {
    set point [trunk_avoid [trunk_center $group] $keep_out 3000]
    set inst [trunk_buffer ${port}_tap_$index [lindex $cells end] $net [lmap sink $group {lindex $sink 0}] $point]
    lappend nodes [list [$inst findITerm A] {*}[trunk_location $inst]]
    incr index
  }
  set taps [lmap node $nodes {[[[lindex $node 0] getInst] findITerm Y] getNet}]
  for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set cell [lindex $cells [expr {$level + 1}]]
    set upper {}
    set index 0
    set depth [expr {int(round(log([llength $nodes]) / log(2))) - 2}]
    foreach group [trunk_split $nodes $depth] {
      set point [trunk_avoid [trunk_center $group] $keep_out 3000]
      set inst [trunk_buffer ${port}_trunk_${level}_$index $cell $net [lmap node $group {lindex $node 0}] $point]
      lappend upper [list [$inst findITerm A] {*}[trunk_location $inst]]
      incr index
    }
    set nodes $upper
  }
  trunk_buffer ${port}_root [lindex $cells 0] $net [lmap node $nodes {lindex $node 0}] [trunk_below_port $port 4000]
  return [lmap tap $taps {$tap getName}]
}

# ── Chain ports ────────────────────────────────────────────────────

# Each chain input and output is gated by test_mode, so in functional
# operation the chain ports carry no register path and scan_out stays
# low, as in the RTL. A gate goes between the port buffer and the chain.
proc trunk_port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc trunk_gate_chains {count} {
  set block [trunk_block]
  set test_net [[$block findBTerm test_mode] getNet]
  set master [trunk_master AND2x2_ASAP7_75t_L]
  for {set index 0} {$index < $count} {incr index} {

    # Input: the port buffer's loads move behind the gate.
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      utl::error FLW 931 "No port buffer on scan_in\[$index\]."
    }
    set chain_net [[$buffer findITerm Y] getNet]
    set gate [odb::dbInst_create $block $master scan_in_gate_$index]
    set gated [odb::dbNet_create $block scan_in_gate_${index}_net]
    foreach iterm [$chain_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED

    # Output: the gate drives the port buffer.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer [trunk_port_driver $port_net]
    if {$buffer eq ""} {
      utl::error FLW 932 "No driver on scan_out\[$index\]."
    }
    set input [$buffer findITerm A]
    set chain_net [$input getNet]
    set gate [odb::dbInst_create $block $master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gate_${index}_net]
    $input disconnect
    $input connect $gated
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
  }
}

# ── Balance ──────────────────────────────────────────────────────────

proc trunk_mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Whether a point lies in the core and at least `halo` from every macro.
proc trunk_clear {point halo} {
  lassign $point x y
  set core [[trunk_block] getCoreArea]
  if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    return 0
  }
  foreach inst [[trunk_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        return 0
      }
    }
  }
  return 1
}

# Delays the root of one clock with buffers in front of its root buffer
# until its mean register arrival is within the tolerance of the other's.
# Each buffer stands `step` west of the one it feeds, since a chain of
# buffers in one spot is joined on the low layers, or `step` south where
# the spot west lies on a macro: in signoff-8, aclk_delay_3 was put on a
# north memory, legalized one row from aclk_delay_2, and the two were
# joined on M2-M3 (route-7).
proc trunk_balance {port clock reference cell tolerance limit step} {
  set block [trunk_block]
  set root [$block findInst ${port}_root]
  set target [trunk_mean_arrival $reference]
  for {set count 0} {$count < $limit} {incr count} {
    set mean [trunk_mean_arrival $clock]
    puts [format "  %s mean %.1f ps against %s %.1f ps" $clock $mean $reference $target]
    if {$target - $mean < $tolerance} {
      return $count
    }
    set net [[$root findITerm A] getNet]
    lassign [trunk_location $root] x y
    set point [list [expr {$x - $step}] $y]
    if {![trunk_clear $point 2000]} {
      set point [list $x [expr {$y - $step}]]
    }
    set root [trunk_buffer ${port}_delay_$count $cell $net [list [$root findITerm A]] $point]
    estimate_parasitics -placement
  }
  utl::warn FLW 934 "$clock still $tolerance ps or more ahead of $reference after $limit delay buffers."
  return $limit
}

# ── Leaves ───────────────────────────────────────────────────────────

# Halves the sinks across their wider spread until each group holds at
# most `size` sinks within `span` (half perimeter, database units).
proc trunk_groups {sinks size span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $size && ($extent <= $span || [llength $sinks] < 4)} {
    return [list $sinks]
  }
  set groups {}
  foreach half [trunk_split_wide $sinks 1] {
    lappend groups {*}[trunk_groups $half $size $span]
  }
  return $groups
}

# Hangs the sinks of each net on leaf buffers, one at the centre of each
# group. The leaves are the last trunk level, and they stand apart from
# one another by the width of a group, so that the router has no two
# trunk pins within a few microns to join on a low layer.
proc trunk_leaves {nets cell size span} {
  set block [trunk_block]
  set leaves {}
  foreach name $nets {
    set net [$block findNet $name]
    set stem [string range $name 0 end-4]
    set index 0
    foreach group [trunk_groups [trunk_sinks $net] $size $span] {
      lappend leaves [trunk_buffer ${stem}_leaf_$index $cell $net [lmap sink $group {lindex $sink 0}] [trunk_center $group]]
      incr index
    }
  }
  return $leaves
}

# Splits every tap that drives more than `limit` leaves into itself and
# a copy on the same input net, each over one half of the leaves, cut
# across their wider spread. A sparse tap region gave up to 65 ps at the
# leaf inputs with sixteen leaves on one tap.
proc trunk_split_taps {nets limit} {
  set block [trunk_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    set loads [trunk_sinks $net]
    if {[llength $loads] <= $limit} {
      continue
    }
    set tap [trunk_port_driver $net]
    lassign [trunk_split_wide $loads 1] kept moved
    set input [[$tap findITerm A] getNet]
    trunk_buffer [$tap getName]_split [[$tap getMaster] getName] $input [lmap load $moved {lindex $load 0}] [trunk_center $moved]
    lassign [trunk_center $kept] x y
    $tap setLocation [expr {int($x)}] [expr {int($y)}]
    incr count
  }
  return $count
}

# Moves clock buffers apart until no two pins of one trunk net lie
# within `distance` of each other (Manhattan, database units), each move
# taking a load buffer straight away from the pin that it is nearest.
# Pins of a trunk net within 3 um were joined on M2-M5 by the router
# (route-3: 27 of 40 failing trunk nets).
proc trunk_spread {distance passes} {
  set block [trunk_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  set moved 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set close 0
    foreach net $nets {
      set insts [lmap iterm [$net getITerms] {$iterm getInst}]
      foreach inst $insts {
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] ne $net} {
          continue
        }
        lassign [trunk_location $inst] x y
        set nearest ""
        set gap $distance
        foreach other $insts {
          if {$other eq $inst} {
            continue
          }
          lassign [trunk_location $other] ox oy
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$d < $gap} {
            set gap $d
            set nearest [list $ox $oy]
          }
        }
        if {$nearest eq ""} {
          continue
        }
        incr close
        lassign $nearest ox oy
        set dx [expr {$x - $ox}]
        set dy [expr {$y - $oy}]
        if {$dx == 0 && $dy == 0} {
          set dx 1
        }
        set scale [expr {double($distance - $gap) / (abs($dx) + abs($dy))}]
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {int($lx + $dx * $scale)}] [expr {int($ly + $dy * $scale)}]
        incr moved
      }
    }
    if {$close == 0} {
      break
    }
  }
  return $moved
}

# Gives the root a twin on the port net, `offset` east of it, which takes
# over the loads east of the root. The root alone drove both halves over
# about 230 um of wire, and their inputs saw 68.1 ps at SS (route-3).
proc trunk_split_root {port offset} {
  set block [trunk_block]
  set root [$block findInst ${port}_root]
  set net [[$root findITerm Y] getNet]
  lassign [trunk_location $root] x y
  set east {}
  foreach sink [trunk_sinks $net] {
    if {[lindex $sink 1] > $x} {
      lappend east [lindex $sink 0]
    }
  }
  set port_net [[$root findITerm A] getNet]
  trunk_buffer ${port}_root_east [[$root getMaster] getName] $port_net $east [list [expr {$x + $offset}] $y]
  return [llength $east]
}

# Takes a buffer out of the tree, its loads moving onto its input net.
proc trunk_bypass {name} {
  set block [trunk_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ── Early branch ─────────────────────────────────────────────────────

proc trunk_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc trunk_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flops that a port reaches through buffers and inverters alone: for an
# input the flops whose D it drives, for an output the flop that drives
# it.
proc trunk_port_flops {port} {
  set bterm [[trunk_block] findBTerm $port]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set type [$iterm getIoType]
      if {$input && $type eq "INPUT"} {
        if {[trunk_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[trunk_is_repeater $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {!$input && $type eq "OUTPUT"} {
        if {[trunk_is_flop $inst]} {
          lappend flops $inst
        } elseif {[trunk_is_repeater $inst]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $flops
}

# Takes the flops' clock pins off the tree before the trunk is built and
# returns them.
proc trunk_detach {flops} {
  set pins {}
  foreach inst [lsort -unique $flops] {
    set pin [$inst findITerm CLK]
    $pin disconnect
    lappend pins $pin
  }
  return $pins
}

# Hangs the pins on a branch of their own from the root: a chain of
# buffers from beside the root toward the pins' centre, no more than
# `spacing` apart, a tap at the centre and leaf buffers over groups of at
# most `size` pins. Returns the insts of the branch, its head last.
proc trunk_branch {port name pins chain_cell tap_cell leaf_cell size spacing} {
  set block [trunk_block]
  set port_net [[[$block findInst ${port}_root] findITerm Y] getNet]
  set sinks {}
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set leaves {}
  set index 0
  foreach group [trunk_groups $sinks $size 1000000] {
    lappend leaves [trunk_buffer ${name}_leaf_$index $leaf_cell $port_net [lmap sink $group {lindex $sink 0}] [trunk_center $group]]
    incr index
  }
  lassign [trunk_center $sinks] end_x end_y
  set head [trunk_buffer ${name}_tap $tap_cell $port_net [lmap leaf $leaves {$leaf findITerm A}] [list $end_x $end_y]]
  set built [list $head {*}$leaves]
  lassign [trunk_below_port $port 4000] start_x start_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($distance / double($spacing))))}]
  for {set step [expr {$count - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$start_x + ($end_x - $start_x) * $step / double($count)}]
    set y [expr {$start_y + ($end_y - $start_y) * $step / double($count)}]
    set head [trunk_buffer ${name}_$step $chain_cell $port_net [list [$head findITerm A]] [list $x $y]]
    lappend built $head
  }
  return $built
}

# Delays a branch with buffers in front of its head, each `step` east of
# the one it feeds, until the earliest of its pins arrives
# no more than `window` before the latest register of the clock.
proc trunk_hold_back {head pins clock window cell step limit} {
  set names [lmap pin $pins {[$pin getInst] getName}]
  for {set count 0} {$count < $limit} {incr count} {
    set earliest 1e9
    set latest 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] in $names} {
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    puts [format "  branch from %.1f ps against the latest register at %.1f ps" $earliest $latest]
    if {$latest - $earliest <= $window} {
      return $count
    }
    set net [[$head findITerm A] getNet]
    lassign [trunk_location $head] x y
    set head [trunk_buffer [$head getName]_delay $cell $net [list [$head findITerm A]] [list [expr {$x + $step}] $y]]
    estimate_parasitics -placement
  }
  utl::warn FLW 936 "Branch still over $window ps ahead of the latest register after $limit delay buffers."
  return $limit
}

# Puts two buffers of the cell on the net, each driving one half of its
# loads from their centre. The centre buffer's four long arms gave 67 ps
# at the first trunk level.
proc trunk_insert_level {name cell} {
  set net [[trunk_block] findNet $name]
  set loads [trunk_sinks $net]
  set index 0
  foreach half [trunk_split_wide $loads 1] {
    trunk_buffer ${name}_half_$index $cell $net [lmap load $half {lindex $load 0}] [trunk_center $half]
    incr index
  }
}

# ── Memory clocks ────────────────────────────────────────────────────

proc trunk_is_leaf {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Gives each memory clock pin a buffer of its own beside the pin, driven
# from the net above the nearest register leaf, so the memory is clocked
# with the registers and no register leaf carries the macro's load. The
# buffer is larger than a leaf's, because the macro's clock pin and its
# wire load it more than a leaf's flops do.
proc trunk_hang_memories {entries cell} {
  set leaves {}
  foreach inst [[trunk_block] getInsts] {
    if {[string match *_leaf_* [$inst getName]] && [trunk_is_leaf $inst]} {
      lappend leaves [list $inst {*}[trunk_location $inst]]
    }
  }
  set index 0
  foreach entry $entries {
    lassign $entry memory port
    set pin [$memory findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf inst leaf_x leaf_y
      if {![string match ${port}_* [[[$inst findITerm A] getNet] getName]] && ![trunk_under $inst $port]} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 933 "No register leaf of $port found for [$memory getName]."
    }
    set parent [[$best findITerm A] getNet]
    set buffer [trunk_buffer ${port}_memory_$index $cell $parent {} [list [expr {$x - 3000}] $y]]
    $pin connect [[$buffer findITerm Y] getNet]
    puts [format "  %-36s on %-30s beside %s" [$memory getName] [$parent getName] [$best getName]]
    incr index
  }
}

# Whether the buffer is in the tree of the port, found by walking
# drivers up to a trunk buffer of that port.
proc trunk_under {inst port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[string match ${port}_* [$net getName]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
  return 0
}
