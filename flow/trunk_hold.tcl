# ──────────────────────────────────────────────────────────────────────
#  trunk_hold.tcl · srde clock trunk nets: found, held and released
# ──────────────────────────────────────────────────────────────────────

# Sourced by flow/trunks.tcl, flow/route.tcl and flow/eco.tcl.
#
# The detailed router rips up and lays again any net in a tile that holds
# a marker, the clock trunks too: in route-7 the full route moved six
# trunk nets that the trunk pass had laid on M6-M7 onto M5 near their
# pins. Wire type FIXED does not stop it. A held trunk net is made a
# special net for the length of one detailed_route, its wiring copied in
# as special wires, so that the router treats it as fixed metal of that
# net and routes the rest around it; its pins are marked special too,
# since the router otherwise looks for access points on them. Releasing
# it takes the special wires off and copies the regular wiring back from
# a source database, patches included (dbWire append).

# ── Trunk nets ───────────────────────────────────────────────────────

# The clock network: nets marked CLOCK and the clock ports' nets, and
# every net that a buffer, inverter or clock gate on it drives, traced
# as scripts/clock_layers.py traces it. A trunk net is a clock net that
# drives a buffer with an output net: the layer report counts from the
# root to the last buffer level.
proc trunk_hold_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc trunk_hold_nets {block} {
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set clock_net [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_net [$net getName]]} {
      continue
    }
    dict set clock_net [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set following [trunk_hold_output_net [$iterm getInst]]
      if {$following ne "NULL"} {
        lappend pending $following
      }
    }
  }
  set trunks {}
  dict for {name net} $clock_net {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && [trunk_hold_output_net $inst] ne "NULL"} {
        lappend trunks $name
        break
      }
    }
  }
  return [lsort $trunks]
}

# ── Hold and release ─────────────────────────────────────────────────

# Patches (RECT) are stored as an opcode holding the first offset and
# three operands after it, relative to the last point of their path. The
# path iterator leaves them out, and the binding cannot return the
# decoder's offsets, so the offsets are read from the wire's data in
# order and placed at the decoder's point and layer.
proc trunk_hold_patches {wire} {
  set offsets {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      if {$i + 3 >= $count} {
        utl::error FLW 971 "[[$wire getNet] getName]: the patch at opcode $i has no operands."
      }
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                            [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer "NULL"
  set x ""
  set y ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT \
                               $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_JUNCTION]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set layer [expr {$layer ne "NULL" && [$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$layer eq "NULL" || $x eq "" || [llength $patches] >= [llength $offsets]} {
        utl::error FLW 973 "[[$wire getNet] getName]: a patch has no layer, point or offsets."
      }
      lassign [lindex $offsets [llength $patches]] dx1 dy1 dx2 dy2
      lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    utl::error FLW 974 "[[$wire getNet] getName]: [llength $offsets] patches in the data, [llength $patches] decoded."
  }
  return $patches
}

# Special wires with every segment, via and patch of the source wire.
proc trunk_hold_copy_special {net source_wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes 0
  $path_itr begin $source_wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $vx $vy NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  foreach patch [trunk_hold_patches $source_wire] {
    odb::dbSBox_create $swire {*}$patch NONE
    incr shapes
  }
  return $shapes
}

# Hold each named net of block, with its wiring taken from the same net
# of source_block. Returns the number of nets held.
proc trunk_hold {block source_block names} {
  set held 0
  foreach name $names {
    set net [$block findNet $name]
    set source [$source_block findNet $name]
    if {$net eq "NULL" || $source eq "NULL" || [$source getWire] eq "NULL"} {
      utl::error FLW 972 "Trunk net $name has no routed wiring to hold."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    trunk_hold_copy_special $net [$source getWire]
    # The router reads the guides of every net and stops on those of a
    # special net (DRT-0218, route-8): a held net needs none.
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    incr held
  }
  return $held
}

# Release each named net: special wires off, regular wiring copied back.
proc trunk_release {block source_block names} {
  foreach name $names {
    set net [$block findNet $name]
    set source [$source_block findNet $name]
    $net destroySWires
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
  }
}
