# ----------------------------------------------------------------------------
# pdn.tcl  Power grid, rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows and straps over the core
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544               -pitch 5.40  -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.600               -pitch 5.40  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600               -pitch 5.40  -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east to west, and the grid builder stacks no via from
# M6 to M9 through the M8 straps, so M7 straps carry the mesh down to M6.
# Without them the cells' straps met the mesh only beside the macros, and the
# static drop read 167%. The kit's via spacing rules fail with the default
# cut arrays from V6 up.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Straps over the macros
# ----------------------------------------------------------------------------

# The macros bring their supplies up on M4, and the register files draw
# about 8 mW each through a footprint 8.4 um wide. Dense M5 and M6 straps
# and M7 and M8 straps of their own carry that current up to the M9 mesh;
# with M5 and M6 at 5.4 um alone the drop at a register file read 17%, and
# with M5 and M6 at 2.16 um, 4%. The halo keeps the grid clear of the
# macros' signal pins.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -halo 3.0 -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.000
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 1.000
add_pdn_stripe -grid macros -layer M7 -width 0.544               -pitch 2.70 -offset 1.000
add_pdn_stripe -grid macros -layer M8 -width 1.600               -pitch 5.40 -offset 1.000

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
