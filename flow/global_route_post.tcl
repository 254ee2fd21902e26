# ----------------------------------------------------------------------------
# global_route_post.tcl  Test inputs held again after global route
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
