# ──────────────────────────────────────────────────────────────────────
#  held_route_child.tcl · the routing session of held_route
# ──────────────────────────────────────────────────────────────────────

# Run by held_route (flow/held_route.tcl) as
#   openroad -exit -no_init -threads N flow/held_route_child.tcl
# with BASE in the environment as HELD_ROUTE_BASE. BASE.lefs, BASE.def, BASE.guide, BASE.nets and BASE.args are written
# by the stage's session; this session writes BASE.odb.

source flow/held_route.tcl

set base $::env(HELD_ROUTE_BASE)
proc lines {path} {
  set in [open $path]
  set text [string trim [read $in]]
  close $in
  return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

foreach lef [lines $base.lefs] {
  read_lef $lef
}
read_def $base.def
read_guides $base.guide
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# Each held net becomes a special net with its own wiring as special
# wires; its pins are marked special, so that the router looks for no
# access point on them, and its guides go, since the router stops on a
# special net's guides (DRT-0218, route-8).
set held 0
foreach name [lines $base.nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 996 "Held net $name has no wiring in $base.def."
  }
  held_route_make_special $net [$net getWire]
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "held_route: $held nets held as special nets"

set route_args [string trim [join [lines $base.args] " "]]
detailed_route {*}$route_args
write_db $base.odb
