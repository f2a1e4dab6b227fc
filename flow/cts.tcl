# ──────────────────────────────────────────────────────────────────────
#  cts.tcl · srde clock trees and post-tree repair
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/srde/stages
set reports  build/srde/reports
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
read_db $stages/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $grade(dont_use_layout)

# Clock wires are estimated on the trunk layers, since the platform's
# default of 51 ohm/um is M2-like and inflates the tree.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M6-M7

source flow/clock_trunk.tcl
set block [ord::get_db_block]

# ── Chain ports ──────────────────────────────────────────────────────

trunk_gate_chains 8

# ── Memory clock pins ────────────────────────────────────────────────

# The tree builder would put the ten memories on a macro tree of their
# own, which clocks them far ahead of the flops and costs hold buffers.
# Their clock pins are taken off the net here and hung on the nearest
# register leaf after the tree is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set port [expr {[[$pin getNet] getName] eq "aclk" ? "aclk" : "clk"}]
    lappend memory_clocks [list $inst $port]
    $pin disconnect
  }
}

# ── Trunks ───────────────────────────────────────────────────────────

# core_clk runs from a root below its north edge pin through a centre
# buffer and two levels of four to 64 taps, each over an equal share of
# the flops, so the tree builder adds one leaf level below every tap.
# Trunk buffers stay out of the bulk of the register file, whose wiring
# is the densest in the block. axi_clk has a root and one tap.
set keep_out [trunk_unit_box jacobi/register_file/]
set taps [trunk_build clk 3 {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} $keep_out]
lappend taps {*}[trunk_build aclk 0 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {}]
trunk_insert_level clk_trunk_0_0_net BUFx16f_ASAP7_75t_L
detailed_placement

# ── Trees below the taps ─────────────────────────────────────────────

# LVT buffers throughout, and leaf clusters small enough to hold the
# 60 ps clock transition at the slow corner. Below each tap the first
# buffer drives about sixteen leaf buffers across the tap's area, and a
# BUFx8 there gave up to 100 ps at the leaf inputs, so it is a BUFx16f.
clock_tree_synthesis \
  -clk_nets $taps \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets
puts "Subtree roots split: [trunk_split_roots $taps 8]"
detailed_placement

# ── Balance and memory leaves ────────────────────────────────────────

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
puts "axi_clk delay buffers: [trunk_balance aclk axi_clk core_clk BUFx4_ASAP7_75t_L 15 24]"
trunk_hang_memories $memory_clocks
detailed_placement

# ── Post-tree repair ─────────────────────────────────────────────────

# Port budgets follow the built tree, so the constraints are read again
# with propagated clocks before any timing repair.
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5


# Shift paths, the chain inputs above all, are repaired for hold with
# both enables set as in shift. The shift constraints cannot be read in
# this session, since their port budgets would replace the ones set from
# a reference pin. The chain inputs have no setup budget in the
# functional constraints, so setup misses are allowed in this pass.
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $stages/4_cts.odb

# ── Reports ──────────────────────────────────────────────────────────

set report [open $reports/4_cts.rpt w]
puts $report "srde after the clock tree, both corners, placement parasitics"
puts $report ""
puts $report [format "Setup WNS       %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "Setup TNS       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "Hold WNS        %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/4_cts_paths.rpt
puts [read [open $reports/4_cts.rpt]]
