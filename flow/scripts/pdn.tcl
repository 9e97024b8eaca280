# Power grid: M1/M2 rails, M5 straps over everything, and an M8/M9 mesh with
# the block pins on M9
#
# M6 carries no strap. It is the only layer on which signals cross the array
# field east-west, and an M6 keep-out over the field, tried first, also kept
# out the M5 to M8 stacks there, so that the field was fed from its edges and
# dropped 45% of the supply.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
# The M8 and M9 straps stand 10.8 um apart. At 21.6 the array macros, at
# 13 W/mm2 ten times the logic's density, drew their current through up to
# 10 um of thin M5 and dropped 4.6% (VDD) and 4.8% (VSS) by sign-off; the
# drop analysis of the placed r06 read 3.9/5.0% at 21.6 and 2.4/2.3% at 10.8.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stacks pass V6, whose default cut pitch of 34 nm breaks the
# 45 nm cut spacing of the rules, and M8 to M9 needs a wider pitch as well.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars across the full width, which the M5 straps cross.
define_pdn_grid -macro -name macros -cells {fakeregfile_64x64 fakeram7_256x32} -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}
