# ----------------------------------------------------------------------------
# global_route_pre.tcl  Repair margins and free test inputs for global route
# ----------------------------------------------------------------------------

# Repair on global routes keeps 10% of each slew and capacitance limit in
# hand. Placement repair goes without, since the margin there cost it the
# placed timing (-246 ps in place of +16 ps).
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

# Under case analysis scan_en and test_mode carry no slew, so repair left
# two nets of their buffer trees at 330 ps against the 320 ps limit, which
# sign-off reads in every mode. Both are freed while the repair runs and held
# again in global_route_post.tcl, before the constraints are written.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
