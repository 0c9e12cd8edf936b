foreach lef $::env(FAULT_LEFS) {
    read_lef $lef
}
read_def $::env(FAULT_DEF)
write_db $::env(FAULT_ODB)
