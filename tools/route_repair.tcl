# ----------------------------------------------------------------------------
# route_repair.tcl  Routed timing repair of laypnr, after detailed routing
# ----------------------------------------------------------------------------

# Hold on the stream inputs, which count from the mean clock arrival, came
# out 2 ps short once the wires were extracted, so routed timing is repaired
# with a small hold margin in ps.
repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
