# openroad -exit -no_init scripts/timing_classes.tcl
# Setup slack of every endpoint at the slow corner in the functional mode, on a flow database with ideal clocks
# (estimated parasitics once placed), written for scripts/timing_classes.py. CHECK_ODB names the database and
# CHECK_OUT the folder.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set odb $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
file mkdir $out

read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
source $platform/setRC.tcl
read_sdc constraints/func.sdc

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set placed 1
    break
  }
}
if { $placed } {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $out/ends.txt
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -format full -fields {fanout cap} -digits 3 > $out/paths.txt
