# ----------------------------------------------------------------------------
# route_repair.tcl  Routed timing repair of laypnr, after detailed routing
# ----------------------------------------------------------------------------

# Hold on the stream inputs, which count from the mean clock arrival, came
# out 2 ps short once the wires were extracted, so routed timing is repaired
# with a small hold margin in ps.
# With HOLD_RECOVERY_MARGIN set, hold buffers that the extracted wires made
# unnecessary come out first, in a session that places and routes the edited
# nets, and the routed repair then mends whatever hold that leaves short.
# tools.mk sets it to 10 ps.
if {[info exists ::env(HOLD_RECOVERY_MARGIN)] && $::env(HOLD_RECOVERY_MARGIN) ne ""} {
  source flow/cells.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  follow_edits
  source flow/hold_recovery.tcl
  follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]
  global_route -end_incremental
}

repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
