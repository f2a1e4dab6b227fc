# ──────────────────────────────────────────────────────────────────────
#  extract.tcl · parasitics of the ECO's routed database
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/queue_peak/stages

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
foreach lib $grade(slow_libs) {
  read_liberty $lib
}
read_db $stages/7_1_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stages/7_1_route.spef
