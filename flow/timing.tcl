# ============================================================================
# timing.tcl    Placed timing of one mode at the slow corner
# ============================================================================

source flow/setup.tcl

estimate_parasitics -placement

set mode [file rootname [file tail $mode_sdc]]
set report $out_dir/timing_$mode.rpt

report_checks -path_delay max -group_path_count 3 -format full > $report
report_checks -path_delay min -group_path_count 1 -format full >> $report
report_worst_slack -max > $out_dir/wns_$mode.rpt
report_tns -max >> $out_dir/wns_$mode.rpt
report_worst_slack -min >> $out_dir/wns_$mode.rpt
check_setup -verbose > $out_dir/check_setup_$mode.rpt
