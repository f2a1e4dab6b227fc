# ──────────────────────────────────────────────────────────────────────
#  trunk_nets.tcl · srde clock trunk nets and the patches of a wire
# ──────────────────────────────────────────────────────────────────────

# Sourced by flow/trunks.tcl and flow/eco.tcl.

# ── Trunk nets ───────────────────────────────────────────────────────

# The clock network: nets marked CLOCK and the clock ports' nets, and
# every net that a buffer, inverter or clock gate on it drives, traced
# as scripts/clock_layers.py traces it. A trunk net is a clock net that
# drives a buffer with an output net: the layer report counts from the
# root to the last buffer level.
proc trunk_nets_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc trunk_nets_find {block} {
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
      set following [trunk_nets_output [$iterm getInst]]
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
          && [trunk_nets_output $inst] ne "NULL"} {
        lappend trunks $name
        break
      }
    }
  }
  return [lsort $trunks]
}

# ── Patches ──────────────────────────────────────────────────────────

# Patches (RECT) are stored as an opcode holding the first offset and
# three operands after it, relative to the last point of their path. The
# path iterator leaves them out, and the binding cannot return the
# decoder's offsets, so the offsets are read from the wire's data in
# order and placed at the decoder's point and layer.
proc trunk_nets_patches {wire} {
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

# ── Trunk stage: markers, layer report and hand-over ─────────────────

# Sourced by flow/trunks.tcl and flow/trunks_again.tcl, the sessions of
# the trunk stage.

proc marker_count {path} {
  set report [open $path]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# The layer report (scripts/clock_layers.py) on the trunk nets named in
# names_file, judged on a copy of the database written for it. Returns
# the nets that miss.
proc layer_report {stages names_file label} {
  write_db $stages/5_2_trunks_$label.odb
  catch {exec openroad -exit -no_init -python scripts/clock_layers.py --nets $names_file \
             $stages/5_2_trunks_$label.odb 2>@1} text
  file delete $stages/5_2_trunks_$label.odb
  if {![regexp -line {^clock_layers: (PASS|FAIL \d+ nets)$} $text]} {
    puts $text
    puts "trunks: FAIL, the layer report on the $label pass gave no verdict"
    exit 1
  }
  set failing [lsort -unique [lmap {whole name} [regexp -all -line -inline {^FAIL  (\S+): } $text] {set name}]]
  puts "trunks: layer report on the $label pass, [llength $failing] trunk nets miss: [join $failing {, }]"
  return $failing
}

# Ends a session of the trunk stage. With no route left ("none") the
# stage's output 5_2_trunks.odb is written; otherwise the database goes
# to 5_2_trunks_next.odb and the next route's name to the state file,
# for flow/trunks_again.tcl in a fresh session.
proc trunk_nets_hand_over {stages next} {
  set state build/srde/reports/5_2_trunks_state.txt
  if {$next eq "none"} {
    file delete $stages/5_2_trunks_next.odb $state
    write_db $stages/5_2_trunks.odb
  } else {
    write_db $stages/5_2_trunks_next.odb
    set out [open $state w]
    puts $out $next
    close $out
  }
  puts "trunks: next route: $next"
}
