# ----------------------------------------------------------------------
# pdn.tcl : supply mesh on M1 to M9
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. These are the extraction rules' values, and they stay in the
# database for the later steps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Every layer pair is joined by straps of its own, so no via stack leaves
# a pad on M6 or M7 wider than their 640 nm maximum. The M6 and M7 straps
# lie under the M8 and M9 straps of their net and keep to the widest
# width of those layers' width tables.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.528
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.528
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 1.000

# Cut pitches wider than the stock arrays keep the 33 nm and 45 nm via
# spacings of V5 to V8, which only the sign-off deck checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# RAMs
# ----------------------------------------------------------------------

# The macros' supply pins are M4 rails across their width, which the
# core grid's M5 straps cross.
define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}

# ----------------------------------------------------------------------
# Regfiles
# ----------------------------------------------------------------------

# A regfile draws up to 8 mW through M4 rails 0.1 um wide, and sign-off
# takes that current in at the middle of the macro. With one core strap
# of each net across the 6 um regfile, the first sign-off run read 4 to
# 5% of drop there alone, and with denser M5 straps that met only the
# core M6 straps, still 3.8% on VSS. Each regfile therefore has a mesh of
# its own on M5 to M7, at a pitch of 0.384 um on M5 and 2.16 um on M6 and
# M7, which joins the core's M8 straps that cross it, and read under 3%
# on both nets.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 0.384 -offset 0.150
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16  -offset 0.500
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16  -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.078
