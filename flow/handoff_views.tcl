# Hand-off views of one corner

# Read the corner's libraries, the routed design and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the corner's constraints, which carry no driving cell
read_sdc $::env(HANDOFF_MODEL_SDC)
set corner $::env(HANDOFF_CORNER)
puts "handoff: $::env(HANDOFF_MODEL_SDC) at $corner"

# Write the timing model of the functional mode
write_timing_model -library_name sob_[string tolower $corner] -cell_name sob $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"

# Write the abstract once, from the slow session
# Every layer up to M7 is blocked over the die but for the pins, since the
# router must not pass through the block below the chip grid on M8 and M9.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote $::env(HANDOFF_LEF)"
}
