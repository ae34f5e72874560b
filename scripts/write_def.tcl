read_db $::env(AMC_DB)
write_def $::env(AMC_DEF)
