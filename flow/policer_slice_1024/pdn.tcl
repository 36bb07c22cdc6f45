add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which the top reaches from above
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The straps keep the width, spacing and pitch of the 1.25 GHz grade (0.408 um,
# 0.096 um, 3.6 um). Their offset centres them on the core, which leaves the
# same margin to either core edge, so no strap overhangs the rail ends of a
# macro flush with it.
set strap_width 0.408
set strap_spacing 0.096
set strap_pitch 3.6
set block [ord::get_db_block]
set core_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set pairs [expr {int(floor(($core_width - $pair) / $strap_pitch)) + 1}]
set margin [expr {($core_width - $pair - ($pairs - 1) * $strap_pitch) / 2.0}]
set strap_offset [expr {round(($margin + $strap_width / 2.0) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories: their M4 supply rails meet the M5 straps
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsort -unique $memory_masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
