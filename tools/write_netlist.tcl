# Netlist of a placed database

read_db $::env(ODB_FILE)

# Drop the taps and fillers, which hold no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL FILLER* FILLERxp5* DECAP*} $::env(NETLIST_FILE)
