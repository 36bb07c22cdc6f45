# the spliced layout as the database of the final stage
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
write_db $::env(METAL_ODB_OUT)
