# Placed views

# Write the placed database as DEF and Verilog
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
