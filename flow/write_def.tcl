# Stage DEF

read_db $::env(REPORT_DB)
write_def $::env(REPORT_DEF)
