# ----------------------------------------------------------------------------
# cells.tcl  Cells barred from repair
# ----------------------------------------------------------------------------

# The flow's step for timing repair after placement sets no dont-use list of
# its own, so the platform's list is applied here.
set_dont_use $::env(DONT_USE_CELLS)
