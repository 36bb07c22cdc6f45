add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps for the top's own cells, M8 and M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 5.4 -offset 1.2
# M8 crosses every slice strap each 2.732 um for either rail, so that a slice
# strap's current reaches a stack within 1.37 um wherever along the strap it is
# drawn. M9 carries the current between the bump rows and the slices, so it
# is at the layer's 2.0 um maximum width and 1.0 um from the other rail. A
# 14 um pad then covers two straps of its rail wherever it sits.
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.566 -pitch 2.732 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 pass M6 and M7 with no strap there. Their cuts are
# spread to a 78 nm pitch (45 nm between V6 cuts), and eight rows at most keep
# the M6 pad at 600 nm, under the 640 nm that the rules allow.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: stacks from M8 down to their M5 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells policer_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
