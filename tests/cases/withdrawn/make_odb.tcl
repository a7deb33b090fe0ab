read_lef $::env(TECH_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_FILE)
write_db $::env(ODB_FILE)
