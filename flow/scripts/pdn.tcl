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
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 4.32 -offset 1.08
# The array macros, at 13 W/mm2 ten times the logic's density, draw their
# current along the M5 straps to the M8 crossings. With M5 at 0.12 um and
# M8 at 1.6 um every 21.6 um they dropped 4.6% (VDD) and 4.8% (VSS) by
# sign-off, and each M5 to M8 stack left an M6 pad as tall as the M8 strap,
# over the 0.64 um that the rules allow (M6.W.2). The M8 straps are now
# 0.576 um wide and twice as many, which also blocks fewer M6 tracks, the
# one layer that crosses the array field east-west. The drop analysis of
# the placed r06 read 3.9/5.0% with the old grid and 2.0/1.9% with this one.
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stacks pass V6, whose default cut pitch of 34 nm breaks the
# 45 nm cut spacing of the rules, and M8 to M9 needs a wider pitch as well.
# The stack's M7 pads are exactly as wide as their row of three cuts. At a
# pitch of 80 nm that is 192 nm, six times the M7 minimum width, and the
# rules forbid an even multiple (M7.W.3, 549 markers in s03). At 78 nm the
# pads are 188 nm wide with the same three cuts, so the drop is unchanged
# (2.00/1.88% in the flow's analysis of the placed r06, as before), and the
# cut spacing is 46 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars across the full width, which the M5 straps cross.
define_pdn_grid -macro -name macros -cells {fakeregfile_64x64 fakeram7_256x32} -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}
