# ──────────────────────────────────────────────────────────────────────
#  extract.tcl · srde parasitic extraction of the routed database
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/srde/stages

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
foreach lib $grade(slow_libs) {
  read_liberty $lib
}
read_db $stages/5_2_route.odb

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stages/5_2_route.spef
