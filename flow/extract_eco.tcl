# ──────────────────────────────────────────────────────────────────────
#  extract_eco.tcl · srde parasitic extraction of the ECO's database
# ──────────────────────────────────────────────────────────────────────

# The same extraction as flow/extract.tcl, of the ECO's database, in a
# session of its own: extraction drops the router's patches from the
# database in memory, so the flavour swap reads the database afresh.
set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/srde/stages

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
foreach lib $grade(slow_libs) {
  read_liberty $lib
}
read_db $stages/5_3_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stages/5_3_eco.spef
