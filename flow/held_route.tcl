# ──────────────────────────────────────────────────────────────────────
#  held_route.tcl · detailed routing with the clock trunk nets held
# ──────────────────────────────────────────────────────────────────────

# Sourced by flow/route.tcl, flow/eco.tcl, eco/layout.tcl and
# eco/repair.tcl, the stages that route after the trunk stage.
#
# The detailed router takes routed wiring of an ordinary net as its own
# to move: when a marker needs it, it rips up the net and lays it again
# inside the net's guides, and a trunk net's guides reach down to its
# pins. So the full route of signoff-16 and signoff-17 laid one trunk net
# again with M5 (2.2 and 3.1 um), after the trunk stage had ended with
# none. Neither wire type FIXED nor dont_touch stops it. A special net,
# though, is fixed metal to the router. Held in the stage's own session,
# special trunk nets stopped the router (route-8, and a crash at its
# start on the platform's example design in probe hold-1). Read from a
# DEF in a fresh session, the same hold routed the example design clean
# (probe hold-1).
#
# So held_route writes the stage's design as a DEF with its guides, and
# a fresh session (flow/held_route_child.tcl) reads them, makes every
# held net a special net whose special wires are its own wiring, routes
# with the arguments given, and writes its database. The stage's session
# then takes the wiring of every other net from that database (dbWire
# append, which maps generated vias by name) and keeps the held nets'
# wiring as it was. Before that, it checks that the child held each net
# with exactly the shapes of its wiring here.

source flow/trunk_nets.tcl

set held_route_dir build/srde/held

# Every shape of a wire as text, "layer x0 y0 x1 y1" for segments and
# patches and "via name x y" for vias, sorted.
proc held_route_wire_shapes {wire} {
  set shapes {}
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
        lappend shapes "via [$via getName] $vx $vy"
      } else {
        set box [$shape getBox]
        lappend shapes "[[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach patch [trunk_nets_patches $wire] {
    lappend shapes "[[lindex $patch 0] getName] [lrange $patch 1 end]"
  }
  return [lsort $shapes]
}

# The same text for a held net's special wires.
proc held_route_special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] vx vy
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes "via [$via getName] $vx $vy"
      } else {
        lappend shapes "[[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# Special wires of net with every shape of wire (child side).
proc held_route_make_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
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
        odb::dbSBox_create $swire $via $vx $vy NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  foreach patch [trunk_nets_patches $wire] {
    odb::dbSBox_create $swire {*}$patch NONE
  }
}

# Routes the design of this session with the named nets held, in a
# fresh session, and takes its wiring back. Nets named that have no
# wiring here are routed like any other. route_args go to
# detailed_route. The child's log text is left in ::held_route_log; a
# child that fails raises an error after that is set.
proc held_route {names label route_args} {
  global held_route_dir
  set block [ord::get_db_block]
  file mkdir $held_route_dir
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 990 "Held net $name is not in the design."
    }
    if {[$net getWire] ne "NULL"} {
      lappend held $name
    }
  }
  set base $held_route_dir/$label
  file delete $base.def $base.guide $base.odb $base.log
  set out [open $base.nets w]
  puts $out [join $held "\n"]
  close $out
  # The child reads the same views: the technology and each library's
  # LEF, found by name under the platform and the memories' folder.
  set lefs {}
  set folders [list $::env(FLOW_HOME)/platforms/asap7/lef]
  lappend lefs [held_route_find_lef [[ord::get_db_tech] getName] $folders]
  foreach lib [[ord::get_db] getLibs] {
    lappend lefs [held_route_find_lef [$lib getName] $folders]
  }
  set out [open $base.lefs w]
  puts $out [join $lefs "\n"]
  close $out
  set out [open $base.args w]
  puts $out $route_args
  close $out
  write_def $base.def
  # The DEF reader refuses the soft partial placement blockages that the
  # writer gives (DEFPARS-6543). Placement blockages do not bear on
  # routing, so the child reads them as partial only.
  exec sed -i {/^BLOCKAGES/,/^END BLOCKAGES/ s/ + SOFT + PARTIAL / + PARTIAL /} $base.def
  write_guides $base.guide
  puts "held_route: $label, [llength $held] of [llength $names] named nets held, design written to $base.def"

  set ::env(HELD_ROUTE_BASE) $base
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] -log $base.log \
                        flow/held_route_child.tcl >@stdout 2>@1} message]
  set log [open $base.log]
  set ::held_route_log [read $log]
  close $log
  if {$failed || ![file exists $base.odb]} {
    error "held_route: the routing session for $label failed ($message), log $base.log"
  }

  set child_db [odb::dbDatabase_create]
  odb::read_db $child_db $base.odb
  set child [[$child_db getChip] getBlock]
  set copied 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set source [$child findNet $name]
    if {$source eq "NULL"} {
      utl::error FLW 991 "Net $name is not in the routed design $base.odb."
    }
    if {$name in $held} {
      if {![$source isSpecial]} {
        utl::error FLW 992 "Held net $name is not special in $base.odb."
      }
      if {[held_route_wire_shapes [$net getWire]] ne [held_route_special_shapes $source]} {
        utl::error FLW 993 "Held net $name was held in $base.odb with other shapes than its wiring here."
      }
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$source getWire] ne "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append [$source getWire]
      if {[$wire length] != [[$source getWire] length]} {
        utl::error FLW 994 "Net $name: [$wire length] wire codes copied of [[$source getWire] length]."
      }
      incr copied
    }
  }
  odb::dbDatabase_destroy $child_db
  puts "held_route: $label, wiring of $copied nets taken from $base.odb, [llength $held] held nets kept"

  # The router checks no corner-to-corner spacing between its wires and a
  # special net's shapes: signoff-18's route, with the trunk nets held,
  # ended with 0 markers in the child, and the 1.1 layout built on it then
  # had 6 such gaps on M2-M4 between trunk stubs and signal wires
  # (Corner_Spacing, M3.S.6). So the merged design is routed once more
  # here, as it is, with no net held: this session has not routed before,
  # so its router reads the merged wiring, and it lays again only what a
  # marker needs. The held nets that it changed are reported; the layer
  # report (make clock-layers-routed, clock-layers) judges them.
  set before [dict create]
  foreach name $held {
    dict set before $name [held_route_wire_shapes [[$block findNet $name] getWire]]
  }
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  append ::held_route_log [utl::teeStringEnd]
  if {$failed} {
    error "held_route: the mending route for $label failed ($message)"
  }
  set changed {}
  foreach name $held {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [held_route_wire_shapes $wire] ne [dict get $before $name]} {
      lappend changed $name
    }
  }
  puts "held_route: $label, the mending route changed [llength $changed] held nets: [join $changed {, }]"
  return $held
}

proc held_route_find_lef {name folders} {
  foreach folder $folders {
    if {[file exists $folder/$name.lef]} {
      return $folder/$name.lef
    }
  }
  utl::error FLW 995 "No LEF named $name.lef in $folders."
}
