# Tile fill and decap in the gaps of the rows

source [file join [file dirname [info script]] setup.tcl]
load_stage $results 11_leakage

filler_placement $fill_cells
global_connect
check_placement

save_stage $results 12_fill
