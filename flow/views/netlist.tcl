set_thread_count 4
read_db $::env(ODB)
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $::env(OUT)
