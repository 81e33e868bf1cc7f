# Setup at placement, slow corner: worst and total slack, then the worst paths of distinct endpoints
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
