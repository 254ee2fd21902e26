# ----------------------------------------------------------------------------
# placed_views.tcl  Placed DEF and setup report
# ----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def

set report $::env(REPORTS_DIR)/3_place_setup.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
