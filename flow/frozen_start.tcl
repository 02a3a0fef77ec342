foreach lef $::env(FROZEN_LEFS) {
    read_lef $lef
}
read_def $::env(FROZEN_DEF)
write_db $::env(FROZEN_DB)
