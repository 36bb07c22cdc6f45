add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which the top reaches from above
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The top's stacks land on these straps, and each strap carries the current of
# a 3.6 um column of the slice to them. 0.408 um is the widest strap of the
# layer's width table below the 480 nm rule limit, and holds five cuts across.
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.096 -pitch 3.6 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories: their M4 supply rails meet the M5 straps
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsort -unique $memory_masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
