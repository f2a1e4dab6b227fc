# ──────────────────────────────────────────────────────────────────────
#  trunks.tcl · srde clock trunk nets routed first, on M6 and M7
# ──────────────────────────────────────────────────────────────────────

# The detailed router takes the global guides as a preference only: on
# route-4 it left the trunks' M6-M7 guides for detours of 0.1-4 um on
# M4-M5, and the global router itself had put two whole trunk nets on
# M4-M5 (grt-6). Here a copy of the global-routed design keeps only the
# trunk nets, M2 to M5 are blocked outside windows at their pins, and the
# router lays them on M6 and M7 with a via stack at each pin. The route
# stage copies that wiring into the full design and routes the rest
# around it (route-6: 11 of 115 trunk nets left with a miss, all inside
# a window).

set stages build/srde/stages

read_db $stages/5_1_grt.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ── Trunk nets ───────────────────────────────────────────────────────

source flow/trunk_nets.tcl

# The trunk nets are found before any net is removed, since a trunk net
# is known by the net that its buffer drives.
set names [trunk_nets_find $block]

# Every obstruction in the copy is this stage's own, since a mending
# route in a later session lifts them all.
if {[llength [$block getObstructions]] > 0} {
  utl::error FLW 981 "The global-routed design holds [llength [$block getObstructions]] obstructions; the trunk stage takes every obstruction for its own."
}
set trunks [lmap name $names {$block findNet $name}]
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $names} {
    lappend others $net
  }
}
foreach net $others {
  odb::dbNet_destroy $net
}
set removed [llength $others]
if {[llength $trunks] == 0} {
  puts "trunks: FAIL, no clock trunk net found"
  exit 1
}
puts "trunks: [llength $trunks] trunk nets kept, $removed other nets removed from the copy"

# ── Windows and blockages ────────────────────────────────────────────

# Each layer from M2 to M5 is blocked outside windows at the trunk pins,
# so that the router reaches each pin by a via stack from M6 or M7.
#
# With windows of 0.8 um round the whole pin on every layer (route-7),
# 11 of 115 trunk nets failed the layer report: the router ran 2.5 um of
# M4 along a BUFx16f output pin, and trunks that passed a window made
# jogs of 0.13-1.6 um on M5 there. Windows now shrink upward: on M2 and
# M3 round the whole pin, where the access point lies; on M4 and M5 round
# the pin's centre only (trunks-1: 3 of 115 failed). An M5 window that
# touched the grid's M5 straps left the router no legal via there
# (trunks-1: 60 markers, nearly all on M5 beside VDD or VSS), so the M5
# window moves to the side of the strap pair nearer the pin's centre,
# and the M4 window covers it, for the stack to step across on M4.
#
# A port pin lies on M5 at the north edge: its window is the pin's own
# column, which keeps the router off the M5 track beside it (route-7
# joined it by a parallel M5 jog), and it opens no window below M5.
#
# Where two pins of one net stand so close that their windows meet, the
# router joined them on M2-M3 (clk_tap_4_net in trunks-1): such windows
# are cut apart with a blocked strip between them.
set window_m23 [expr {round(0.3 * $units)}]
set window_m4  [expr {round(0.35 * $units)}]
set window_m5  [expr {round(0.2 * $units)}]
set strap_gap  [expr {round(0.06 * $units)}]
set split_gap  [expr {round(0.1 * $units)}]
set port_side  [expr {round(0.04 * $units)}]
set port_depth [expr {round(0.3 * $units)}]

proc grown {box dx dy} {
  return [list [expr {[lindex $box 0] - $dx}] [expr {[lindex $box 1] - $dy}] \
               [expr {[lindex $box 2] + $dx}] [expr {[lindex $box 3] + $dy}]]
}
proc centred {box half} {
  set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  return [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
}
proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc bounding {a b} {
  return [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
               [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
}

# The grid's M5 straps, as x spans; a VDD and VSS pair closer than a
# window is one span.
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend spans [list [expr {[$sbox xMin] - $strap_gap}] [expr {[$sbox xMax] + $strap_gap}]]
      }
    }
  }
}
set straps {}
foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
  if {[llength $straps] > 0 && [lindex $span 0] <= [lindex $straps end 1] + 2 * $window_m5} {
    lset straps end 1 [expr {max([lindex $straps end 1], [lindex $span 1])}]
  } else {
    lappend straps $span
  }
}
if {[llength $straps] == 0} {
  puts "trunks: FAIL, no M5 strap of the grid found"
  exit 1
}
puts "trunks: [llength $straps] M5 strap spans of the grid"

# An M5 window off the strap spans, on the side nearer the pin's centre.
proc m5_window {box half straps} {
  lassign [centred $box $half] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  foreach span $straps {
    lassign $span s0 s1
    if {$x0 < $s1 && $s0 < $x1} {
      if {$cx - $s0 <= $s1 - $cx} {
        return [list [expr {$s0 - 2 * $half}] $y0 $s0 $y1]
      }
      return [list $s1 $y0 [expr {$s1 + 2 * $half}] $y1]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Windows of each pin, by layer, and the pins of each net.
array set pin_windows {}
set pins_of {}
set shifted 0
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    set m5 [m5_window $box $window_m5 $straps]
    if {$m5 ne [centred $box $window_m5]} {
      incr shifted
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin_windows($pin,M2) [grown $box $window_m23 $window_m23]
    set pin_windows($pin,M3) [grown $box $window_m23 $window_m23]
    set pin_windows($pin,M4) [bounding [centred $box $window_m4] $m5]
    set pin_windows($pin,M5) $m5
    lappend pins $pin
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "M5"} {
          puts "trunks: FAIL, port [$bterm getName] has a pin on [[$pin_box getTechLayer] getName], not M5"
          exit 1
        }
        set pin "port [$bterm getName]"
        set pin_windows($pin,M5) [list [expr {[$pin_box xMin] - $port_side}] [expr {[$pin_box yMin] - $port_depth}] \
                                       [expr {[$pin_box xMax] + $port_side}] [$pin_box yMax]]
        lappend pins $pin
      }
    }
  }
  lappend pins_of $pins
}
puts "trunks: $shifted M5 windows moved off the grid's straps"

# Windows of two pins of one net that meet are cut apart, each at a
# strip of split_gap about the midline between the two pins' windows,
# across the axis along which the pins stand further apart.
set cuts 0
foreach pins $pins_of {
  foreach layer {M2 M3 M4 M5} {
    set here [lmap pin $pins {expr {[info exists pin_windows($pin,$layer)] ? $pin : [continue]}}]
    for {set i 0} {$i < [llength $here]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $here]} {incr j} {
        set a [lindex $here $i]
        set b [lindex $here $j]
        set wa $pin_windows($a,$layer)
        set wb $pin_windows($b,$layer)
        if {![overlap $wa $wb]} {
          continue
        }
        set ax [expr {([lindex $wa 0] + [lindex $wa 2]) / 2}]
        set ay [expr {([lindex $wa 1] + [lindex $wa 3]) / 2}]
        set bx [expr {([lindex $wb 0] + [lindex $wb 2]) / 2}]
        set by [expr {([lindex $wb 1] + [lindex $wb 3]) / 2}]
        if {abs($ax - $bx) >= abs($ay - $by)} {
          set mid [expr {($ax + $bx) / 2}]
          if {$ax <= $bx} {
            lset wa 2 [expr {min([lindex $wa 2], $mid - $split_gap / 2)}]
            lset wb 0 [expr {max([lindex $wb 0], $mid + $split_gap / 2)}]
          } else {
            lset wb 2 [expr {min([lindex $wb 2], $mid - $split_gap / 2)}]
            lset wa 0 [expr {max([lindex $wa 0], $mid + $split_gap / 2)}]
          }
        } else {
          set mid [expr {($ay + $by) / 2}]
          if {$ay <= $by} {
            lset wa 3 [expr {min([lindex $wa 3], $mid - $split_gap / 2)}]
            lset wb 1 [expr {max([lindex $wb 1], $mid + $split_gap / 2)}]
          } else {
            lset wb 3 [expr {min([lindex $wb 3], $mid - $split_gap / 2)}]
            lset wa 1 [expr {max([lindex $wa 1], $mid + $split_gap / 2)}]
          }
        }
        set pin_windows($a,$layer) $wa
        set pin_windows($b,$layer) $wb
        incr cuts
      }
    }
  }
}
puts "trunks: $cuts pairs of windows of one net cut apart"

foreach name {M2 M3 M4 M5} {
  set windows($name) {}
}
foreach key [array names pin_windows] {
  set w $pin_windows($key)
  if {[lindex $w 2] > [lindex $w 0] && [lindex $w 3] > [lindex $w 1]} {
    lappend windows([lindex [split $key ,] end]) $w
  }
}

# The die less the windows, as rectangles in horizontal bands.
proc blockages {die windows} {
  lassign $die x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach w $windows {
    lappend edges [expr {max($y0, min($y1, [lindex $w 1]))}] [expr {max($y0, min($y1, [lindex $w 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set blocks {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set ya [lindex $edges $i]
    set yb [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach w $windows {
      if {[lindex $w 1] < $yb && [lindex $w 3] > $ya} {
        lappend spans [list [expr {max($x0, [lindex $w 0])}] [expr {min($x1, [lindex $w 2])}]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        lappend blocks [list $x $ya [lindex $span 0] $yb]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $x1} {
      lappend blocks [list $x $ya $x1 $yb]
    }
  }
  return $blocks
}
set die [$block getDieArea]
set obstructions {}
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  set blocks [blockages [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows($name)]
  foreach b $blocks {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$b]
  }
  puts "trunks: $name, [llength $windows($name)] pin windows, [llength $blocks] blockages"
}

# ── Route ────────────────────────────────────────────────────────────

set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir build/srde/reports
detailed_route -droute_end_iter 30 -output_drc build/srde/reports/5_2_trunks_drc.rpt -verbose 1

puts "trunks: [marker_count build/srde/reports/5_2_trunks_drc.rpt] markers after the windowed route"

# ── Second pass ──────────────────────────────────────────────────────

# The layer report (scripts/clock_layers.py, on the nets named) judges
# the first pass. A net that misses took a window of another net's pin:
# in trunks-2, clk_trunk_2_1_net jogged on M5 in the window of its own
# buffer's input pin, which belongs to the net before it. Its wires are
# taken off, and it is routed again with the other nets' windows closed
# down to their own wiring there, grown by a spacing margin.
set names_file build/srde/reports/5_2_trunks_nets.txt
set out [open $names_file w]
puts $out [join $names "\n"]
close $out
set failing [layer_report $stages $names_file first]

# Boxes of a routed net's wiring on M2 to M5 and V5 (segments, vias
# and patches).
proc low_boxes {wire} {
  set boxes [dict create]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M2 M3 M4 M5 V5}} {
            dict lappend boxes $layer [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M2 M3 M4 M5}} {
          set box [$shape getBox]
          dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach patch [trunk_nets_patches $wire] {
    set layer [[lindex $patch 0] getName]
    if {$layer in {M2 M3 M4 M5}} {
      dict lappend boxes $layer [lrange $patch 1 end]
    }
  }
  return $boxes
}

# The margin round another net's wiring on M2 to M5. With less, across
# M4 and M5 (0.04-0.06 um), the router read 16,228 markers between that
# wiring and the blockages after its first pass (trunks-4), so 0.08 um
# stays, and a wire still fits two tracks beside that wiring, as the M5
# jog of trunks-3 did. The cut layer V5 closes too: V5 is open only in
# the M5 windows of the nets routed again and round the other nets' own
# V5 cuts, grown by 0.04 um, where a new cut (0.024 um) cannot stand
# 0.034 um from the cut there. The failing net's own M5 wiring outside
# its own M5 windows (its jog) is blocked as well, grown by 0.02 um.
# Until trunks-8 the second route ran in this session, and the router,
# which keeps its copy of the design from the first call, read none of
# these blockages: the same M5 jog came back in trunks-3, trunks-6 and
# trunks-8. The probes that read the first pass's wiring into a session
# whose first route was the second (trunks-4, trunks-5, trunks-7) saw
# them: 16,228 markers with margins under a track's pitch, and 0 of 115
# with V5 closed and with the jog blocked. The second route now runs in
# a fresh session (flow/trunks_again.tcl).
set wiring_margin [expr {round(0.08 * $units)}]
set cut_margin    [expr {round(0.04 * $units)}]
set jog_blocks {}
if {[llength $failing] > 0} {
  foreach name {M2 M3 M4 M5 V5} {
    set windows($name) {}
  }
  foreach net $trunks pins $pins_of {
    if {[$net getName] in $failing} {
      foreach pin $pins {
        foreach name {M2 M3 M4 M5} {
          if {[info exists pin_windows($pin,$name)]} {
            set w $pin_windows($pin,$name)
            if {[lindex $w 2] > [lindex $w 0] && [lindex $w 3] > [lindex $w 1]} {
              lappend windows($name) $w
              if {$name eq "M5"} {
                lappend windows(V5) $w
              }
            }
          }
        }
      }
      if {[$net getWire] ne "NULL"} {
        # The net's own M5 wiring outside its own M5 windows (its jogs)
        # is blocked for the second pass, grown by 0.02 um (trunks-7).
        set own {}
        foreach pin $pins {
          if {[info exists pin_windows($pin,M5)]} { lappend own $pin_windows($pin,M5) }
        }
        dict for {name boxes} [low_boxes [$net getWire]] {
          if {$name ne "M5"} continue
          foreach box $boxes {
            set inside 0
            foreach w $own { if {[overlap $box $w]} { set inside 1 } }
            if {!$inside} { lappend jog_blocks [grown $box 20 20] }
          }
        }
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {[$net getWire] ne "NULL"} {
      dict for {name boxes} [low_boxes [$net getWire]] {
        set margin [expr {$name eq "V5" ? $cut_margin : $wiring_margin}]
        foreach box $boxes {
          lappend windows($name) [grown $box $margin $margin]
        }
      }
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set obstructions {}
  foreach name {M2 M3 M4 M5 V5} {
    set layer [$tech findLayer $name]
    set blocks [blockages [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows($name)]
    foreach b $blocks {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$b]
    }
    puts "trunks: second pass, $name, [llength $windows($name)] windows, [llength $blocks] blockages"
  }
  foreach b $jog_blocks {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer M5] {*}$b]
    puts "trunks: second pass, M5 jog blocked at $b"
  }
}

# ── Hand-over to a fresh session ─────────────────────────────────────

# The router keeps its own copy of the design between two detailed_route
# calls of one session and does not read the blockages again: a second
# call here laid clk_trunk_2_1_net's M5 jog again inside the blockages
# set over it (trunks-6 and trunks-8), while the same
# blockages read by a fresh session cleared it (trunks-7). So each
# further route of this stage runs in a session of its own
# (flow/trunks_again.tcl, run by the Makefile), on the database written
# here with its blockages, and the state file says which route is next:
# "second" for the nets that missed, "mend" where markers are left with
# no net missing (the blockages are then lifted first), or "none".
if {[llength $failing] > 0} {
  set next second
} elseif {[marker_count build/srde/reports/5_2_trunks_drc.rpt] > 0} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set next mend
} else {
  set next none
}
trunk_nets_hand_over $stages $next
