# ──────────────────────────────────────────────────────────────────────
#  header_straps.tcl · srde supply straps over the header memories
# ──────────────────────────────────────────────────────────────────────

# Sourced by flow/pdn.tcl once pdngen has drawn the grid, whose vias it
# copies. No cell sits under a memory.
#
# signoff-2 read 3.05% of static drop at queue/header_low and 2.3% at
# queue/header_high against 2%: each fakeram7_64x28 draws about 3.2 mW
# (4.6 mA at 0.7 V) over eight thin M4 supply rows, which the core grid
# reaches only through three M5 straps of each net, 5.4 um apart, running
# up to 6 um to the nearest M8 strap of the net. Here each header memory
# gets
#   - M5 straps of both nets every 1.08 um between the core ones, over the
#     memory's height, with the memory grid's M4-M5 via on every row;
#   - an M8 strap of a net where no M8 strap of that net crosses the
#     memory, placed as near its middle as the core straps allow, 1 um
#     wide and 1 um from any other M8 strap, as in the core grid;
#   - the core grid's M5-M8 via stack on every crossing of its M5 and M8
#     straps over the memory that has none, and its M8-M9 via where an M9
#     strap of the net crosses a new M8 strap, with the M6 pad that
#     pdngen lays over each core stack.
# Every via is the via that pdngen drew at the same kind of crossing in
# the core or memory grid, so the new cuts keep the spacing that the
# deck passed there. The procedure returns the new straps and pads (not
# the vias) as {layer xMin yMin xMax yMax}.

proc header_straps_via {block name} {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 951 "The grid has no via $name to copy."
  }
  return $via
}

# The bounding box {xMin yMin xMax yMax} of the given vias' shapes on
# one layer, about the via's origin: the V5 via's M6 is 46 x 522 nm and
# the V6 via's 54 x 500 nm, which alone cross into an M6 shape that bends.
proc header_straps_pad {vias layer} {
  set pad {}
  foreach via $vias {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$pad eq ""} {
        set pad $shape
      } else {
        lassign $pad a b c d
        lassign $shape e f g h
        set pad [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
      }
    }
  }
  if {$pad eq ""} {
    utl::error FLW 958 "The stack's vias have no $layer shape."
  }
  return $pad
}

# Straps of one net and layer as {low high lowSpan highSpan}: for a
# vertical layer x range and y span, for a horizontal one y range and
# x span.
proc header_straps_of {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } else {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return $straps
}

proc header_straps {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set v45 [header_straps_via $block VIA45_1_2_58_58]
  set v56 [header_straps_via $block VIA56_7_1_78_78]
  set v67 [header_straps_via $block via6_7_120_1000_7_1_78_78]
  set v78 [header_straps_via $block via7_8_120_1000_7_1_78_78]
  set v89 [header_straps_via $block via8_9_1000_1000_9_9_114_114]
  set m5 [$tech findLayer M5]
  set m8 [$tech findLayer M8]
  set m6 [$tech findLayer M6]
  set pad6 [header_straps_pad [list $v56 $v67] M6]
  set pitch5 [expr {round(1.08 * $dbu)}]
  set half5 [expr {round(0.06 * $dbu)}]
  set half8 [expr {round(0.5 * $dbu)}]
  # Space kept between a new M8 strap and any other M8 strap, as between
  # the core grid's VDD and VSS straps.
  set space8 [expr {round(1.0 * $dbu)}]
  set added {}
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
      lappend memories $inst
    }
  }
  if {[llength $memories] != 2} {
    utl::error FLW 952 "Expected two fakeram7_64x28 header memories, found [llength $memories]."
  }
  foreach inst $memories {
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 953 "[$inst getName] is not in R0; the strap script reads its pins unrotated."
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    lassign [$inst getLocation] ox oy
    foreach netname {VDD VSS} {
      set net [$block findNet $netname]
      set swire [lindex [$net getSWires] 0]
      # The memory's supply rows of this net, as y centres.
      set rows {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $netname} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geom [$mpin getGeometry] {
            lappend rows [expr {$oy + ([$geom yMin] + [$geom yMax]) / 2}]
          }
        }
      }
      if {[llength $rows] == 0} {
        utl::error FLW 954 "[$inst getName] has no $netname rows."
      }
      # M5 straps of the net crossing the memory, as centres.
      set cores {}
      foreach strap [header_straps_of $net M5] {
        lassign $strap lo hi slo shi
        set c [expr {($lo + $hi) / 2}]
        if {$c > $x0 && $c < $x1 && $slo <= $y0 && $shi >= $y1} {
          lappend cores $c
        }
      }
      if {[llength $cores] == 0} {
        utl::error FLW 955 "No $netname M5 strap crosses [$inst getName]."
      }
      set centres5 $cores
      foreach c $cores {
        foreach dir {-1 1} {
          for {set k 1} {$k < 5} {incr k} {
            set n [expr {$c + $dir * $k * $pitch5}]
            if {$n - $half5 < $x0 + 200 || $n + $half5 > $x1 - 200} {
              continue
            }
            if {[lsearch -exact $centres5 $n] < 0} {
              lappend centres5 $n
              odb::dbSBox_create $swire $m5 [expr {$n - $half5}] $y0 [expr {$n + $half5}] $y1 STRIPE
              lappend added [list M5 [expr {$n - $half5}] $y0 [expr {$n + $half5}] $y1]
              foreach row $rows {
                odb::dbSBox_create $swire $v45 $n $row STRIPE
                lappend added [list M5 [expr {$n - $half5}] [expr {$row - 23}] [expr {$n + $half5}] [expr {$row + 23}]]
              }
            }
          }
        }
      }
      set centres5 [lsort -integer $centres5]
      # M8 straps of the net over the memory; one is added at the
      # memory's middle where none crosses it.
      set centres8 {}
      foreach strap [header_straps_of $net M8] {
        lassign $strap lo hi slo shi
        set c [expr {($lo + $hi) / 2}]
        if {$c > $y0 && $c < $y1 && $slo <= $x0 && $shi >= $x1} {
          lappend centres8 [list $c 0]
        }
      }
      if {[llength $centres8] == 0} {
        # The middle, moved to keep clear of every M8 strap of both nets.
        set taken {}
        foreach other {VDD VSS} {
          foreach strap [header_straps_of [$block findNet $other] M8] {
            lassign $strap lo hi slo shi
            if {$shi > $x0 && $slo < $x1} {
              lappend taken [list $lo $hi]
            }
          }
        }
        set middle [expr {($y0 + $y1) / 2}]
        set best ""
        for {set step 0} {$step <= 3000} {incr step 80} {
          foreach c [list [expr {$middle - $step}] [expr {$middle + $step}]] {
            set clear 1
            foreach span $taken {
              lassign $span lo hi
              if {$c + $half8 + $space8 > $lo && $c - $half8 - $space8 < $hi} {
                set clear 0
              }
            }
            if {$clear && $c - $half8 >= $y0 && $c + $half8 <= $y1} {
              set best $c
              break
            }
          }
          if {$best ne ""} {
            break
          }
        }
        if {$best eq ""} {
          utl::error FLW 956 "No room for a $netname M8 strap over [$inst getName]."
        }
        odb::dbSBox_create $swire $m8 $x0 [expr {$best - $half8}] $x1 [expr {$best + $half8}] STRIPE
        lappend added [list M8 $x0 [expr {$best - $half8}] $x1 [expr {$best + $half8}]]
        lappend centres8 [list $best 1]
        # The M9 straps of the net that cross it.
        set joined 0
        foreach strap [header_straps_of $net M9] {
          lassign $strap lo hi slo shi
          set c [expr {($lo + $hi) / 2}]
          if {$lo >= $x0 && $hi <= $x1} {
            odb::dbSBox_create $swire $v89 $c $best STRIPE
            incr joined
          }
        }
        if {$joined == 0} {
          utl::error FLW 957 "No $netname M9 strap crosses the new M8 strap over [$inst getName]."
        }
      }
      # Via stacks on every crossing of an M5 and an M8 strap of the net
      # over the memory that has none yet.
      foreach entry $centres8 {
        lassign $entry y8 new8
        foreach x5 $centres5 {
          if {!$new8 && [lsearch -exact $cores $x5] >= 0} {
            continue
          }
          foreach via [list $v56 $v67 $v78] {
            odb::dbSBox_create $swire $via $x5 $y8 STRIPE
          }
          # The M6 pad over the stack, as pdngen draws it on each core
          # stack: one DRCFILL rectangle over both vias' M6, so that the
          # stack's M6 is a single rectangle (M6.AUX.3: M6 may not bend).
          lassign $pad6 px0 py0 px1 py1
          odb::dbSBox_create $swire $m6 [expr {$x5 + $px0}] [expr {$y8 + $py0}] [expr {$x5 + $px1}] [expr {$y8 + $py1}] DRCFILL
          lappend added [list M6 [expr {$x5 + $px0}] [expr {$y8 + $py0}] [expr {$x5 + $px1}] [expr {$y8 + $py1}]]
        }
      }
      puts [format "header_straps: %s %s: %d M5 straps (%d new), %d M8 straps (%d new)" \
        [$inst getName] $netname [llength $centres5] [expr {[llength $centres5] - [llength $cores]}] \
        [llength $centres8] [llength [lsearch -all -index 1 $centres8 1]]]
    }
  }
  return $added
}
