# ──────────────────────────────────────────────────────────────────────
#  eco_nets.tcl · srde nets ending a wire on a pin off its access points
# ──────────────────────────────────────────────────────────────────────

# Sourced by flow/eco.tcl, which counts these nets for its report. Each
# procedure returns a dict of net name to dbNet. Up to signoff-12 the ECO
# laid them all again; with at least 10 access points a pin in the main
# route (flow/route.tcl) it no longer does.

# The router's first passes on a routed database (incremental mode) load
# every routed net in every tile, and stop with DRT-1231 where a tile
# holds the end of a wire on a pin but none of that pin's access points.
# That happens where the router had ended a wire on a pin's M2 shape away
# from the access point (SDFH* D, SE and SI, XOR2x1 and XNOR2x1 A and B,
# NOR3x2 A), using the pin as a bridge: eco-1 and eco-2 stopped on three
# scan enable nets of this kind (estimator/cordic/x[1], register file
# a_word[6][49] and v_word[3][31]). A net is listed when one of its M2
# wires ends inside a pin's M2 shape farther than the tolerance (nm) from
# every preferred access point of that pin.
proc eco_nets_pin_bridges {block {tolerance 30}} {
  set listed [dict create]
  set m2_terms [dict create]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {![dict exists $m2_terms $master_name]} {
      set terms {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geom [$mpin getGeometry] {
            if {[$geom getTechLayer] ne "NULL" && [[$geom getTechLayer] getName] eq "M2"} {
              lappend terms [$mterm getName]
            }
          }
        }
      }
      dict set m2_terms $master_name [lsort -unique $terms]
    }
    set terms [dict get $m2_terms $master_name]
    if {[llength $terms] == 0} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 961 "[$inst getName] has orientation $orient, which the pin check does not read."
    }
    set bbox [$inst getBBox]
    set ox [$bbox xMin]
    set oy [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach term $terms {
      set iterm [$inst findITerm $term]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $listed [$net getName]]} {
        continue
      }
      incr checked
      # The pin's M2 shapes in die coordinates.
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geom [$mpin getGeometry] {
          if {[$geom getTechLayer] eq "NULL" || [[$geom getTechLayer] getName] ne "M2"} {
            continue
          }
          set x0 [$geom xMin]; set y0 [$geom yMin]; set x1 [$geom xMax]; set y1 [$geom yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          lappend shapes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
        }
      }
      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend access [expr {$ox + [lindex [$ap getPoint] 0]}]
      }
      set bridged 0
      $path_itr begin [$net getWire]
      while {!$bridged && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
            continue
          }
          # M2 runs horizontally; a wire's ends lie half its width (9 nm)
          # inside its box.
          foreach pin $shapes {
            lassign $pin x0 y0 x1 y1
            if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1 || [$shape xMax] <= $x0 || [$shape xMin] >= $x1} {
              continue
            }
            foreach end [list [expr {[$shape xMin] + 9}] [expr {[$shape xMax] - 9}]] {
              if {$end <= $x0 || $end >= $x1} {
                continue
              }
              set near 0
              foreach x $access {
                if {abs($end - $x) <= $tolerance} {
                  set near 1
                }
              }
              if {!$near} {
                set bridged 1
              }
            }
          }
        }
      }
      if {$bridged} {
        dict set listed [$net getName] $net
      }
    }
  }
  puts [format "eco_nets: %d pins with M2 shapes read, %d nets end a wire on such a pin away from its access point" \
    $checked [dict size $listed]]
  return $listed
}
