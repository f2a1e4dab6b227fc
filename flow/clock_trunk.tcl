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
# the port. Returns the tap nets, which the tree builder takes.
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

# Delays the root of one clock with buffers in front of its root buffer
# until its mean register arrival is within the tolerance of the other's.
proc trunk_balance {port clock reference cell tolerance limit} {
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
    set root [trunk_buffer ${port}_delay_$count $cell $net [list [$root findITerm A]] [trunk_location $root]]
    estimate_parasitics -placement
  }
  utl::warn FLW 934 "$clock still $tolerance ps or more ahead of $reference after $limit delay buffers."
  return $limit
}

# ── Subtree roots ───────────────────────────────────────────────────

# Splits every buffer below a tap that drives more than the limit into
# itself and a copy, each over one half of its loads, cut at the median
# across their wider spread. A BUFx16f driving sixteen leaf buffers
# over a tap's area gave up to 71 ps at the leaf inputs after routing.
proc trunk_split_roots {nets limit} {
  set block [trunk_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach sink [trunk_sinks $net] {
      set root [[lindex $sink 0] getInst]
      set output [$root findITerm Y]
      if {![string match BUF* [[$root getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set out [$output getNet]
      set loads [trunk_sinks $out]
      if {[llength $loads] <= $limit} {
        continue
      }
      set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
      set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      lassign [trunk_split $loads 1 $axis] kept moved
      set cell [[$root getMaster] getName]
      trunk_buffer [$root getName]_split $cell $net [lmap load $moved {lindex $load 0}] [trunk_center $moved]
      lassign [trunk_center $kept] x y
      $root setLocation [expr {int($x)}] [expr {int($y)}]
      incr count
    }
  }
  return $count
}

# Puts two buffers of the cell on the net, each driving one half of its
# loads from their centre. The centre buffer's four long arms gave 67 ps
# at the first trunk level.
proc trunk_insert_level {name cell} {
  set net [[trunk_block] findNet $name]
  set loads [trunk_sinks $net]
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set index 0
  foreach half [trunk_split $loads 1 $axis] {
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
# with the registers and no register leaf carries the macro's load.
proc trunk_hang_memories {entries} {
  set leaves {}
  foreach inst [[trunk_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] && [trunk_is_leaf $inst]} {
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
    set cell [[$best getMaster] getName]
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
