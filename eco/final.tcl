# ──────────────────────────────────────────────────────────────────────
#  final.tcl · fill and final database of the QUEUE_PEAK ECO
# ──────────────────────────────────────────────────────────────────────

set platform $::env(FLOW_HOME)/platforms/asap7
set stages   build/queue_peak/stages

source build/kit/grade.tcl
source $platform/liberty_suppressions.tcl
foreach lib $grade(slow_libs) {
  read_liberty $lib
}
read_db $stages/7_2_repair.odb

# Fill goes back only into the sites that the change left empty, with the
# cells that release 1.1 used.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $stages/7_final.odb
write_def $stages/7_final.def
