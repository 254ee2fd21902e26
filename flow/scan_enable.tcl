# ----------------------------------------------------------------------------
# scan_enable.tcl  Scan enable and test mode freed for repair
# ----------------------------------------------------------------------------

# Repair buffers a net only where no case analysis holds it, and scan_en
# reaches every scan flop, so both test inputs are freed for this step alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
