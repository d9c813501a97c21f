# Abstract and netlists

# Read the routed database
puts "Reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# Write the abstract with every used layer blocked over the whole outline
# The block routes signals on met1 to met5 everywhere, so no layer keeps a free track for the chip.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/barwon_bdm.lef
puts "Wrote barwon_bdm.lef"

# Write the netlist without and with supply pins
write_verilog $::env(HANDOFF_DIR)/barwon_bdm.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/barwon_bdm_power.v
puts "Wrote barwon_bdm.v and barwon_bdm_power.v"
