# ----------------------------------------------------------------------------
# equiv_netlist.tcl  Placed DEF to Verilog for the equivalence check
# ----------------------------------------------------------------------------

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)
set block [ord::get_db_block]

# Scan outputs
# The chains drive these ports, which the RTL ties low, so they leave the copy
# that is compared and stay in the layout.
foreach bterm [$block getBTerms] {
  if {[string match $::env(EQUIV_REMOVED_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
