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

# The macros bring their supplies up on M4 and get M5, M6 and M7 straps of
# their own, at 2.16 um. Over a macro M6 is the only free layer that runs
# east to west, and register-file straps at 1.08 um left one to three tracks
# a gcell where the read data of both register files cross to the forward
# path. Once each port had its own clock gate, a register file drew 2.7 mW
# from its view and 4.2 mW with the estimate, against 7.65 mW before, so it
# takes the SRAMs' pitch. The macro grids carry no M8, so the mesh's M8
# straps run on across the macro row and feed each macro sideways from the
# nearest bumps. With M8 straps of their own, which cut the mesh's M8 over
# every macro and its halo, a register file's current came up M9 from the
# first M8 strap south of the row, and the drop there read 3.8%. The halo
# keeps the grid clear of the macros' signal pins.
define_pdn_grid -name register_files -macro -cells {fakeregfile.*} -halo 3.0 -voltage_domains CORE

add_pdn_stripe -grid register_files -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.000
add_pdn_stripe -grid register_files -layer M7 -width 0.544               -pitch 2.70 -offset 1.000

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch 0.114

define_pdn_grid -name srams -macro -cells {fakeram.*} -halo 3.0 -voltage_domains CORE

add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.000
add_pdn_stripe -grid srams -layer M7 -width 0.544               -pitch 2.70 -offset 1.000

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.114
