# LEF abstract as OpenROAD writes it, and the final netlist with and without the physical-only cells
# RAW_LEF, NETLIST and PHYSICAL_NETLIST come from the environment.
source views/kit.tcl
read_kit_lef
read_db $::env(RRB_BUILD)/13_final.odb

# Every layer in use is closed over the die; views/lef_abstract.py opens the pins again.
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
