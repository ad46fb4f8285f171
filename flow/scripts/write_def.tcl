# DEF for the layout picture

read_db $::env(IN_ODB)
write_def $::env(DEF)
