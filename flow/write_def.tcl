# Placed design as DEF and Verilog

read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
puts "Wrote $::env(PLACED_DEF)"

# Leave the taps and fill out of the netlist, since they have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
puts "Wrote $::env(PLACED_NETLIST)"
