source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# the extraction rules are missing, so the routed patch cannot be extracted
set ::env(RCX_RULES) [file join [pwd] missing_rules.rules]
puts "bad input: extraction rules $::env(RCX_RULES) do not exist"

source $::env(ECO_SCRIPT)
