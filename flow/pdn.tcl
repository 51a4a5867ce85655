# Supply grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Set the V6 cuts of the wide-strap vias 0.34 um apart across and 0.08 um along, which leaves the 45 nm between
# cuts that the layout deck asks; the generator's own arrays leave 34 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids: M5 straps over each macro reach its M4 supply bars. Their keep-out is narrower than that of the rows,
# so that the core's M5 straps still reach the rails next to a macro. The core grid joins M6 and M7 over the
# macros too; a second M6 to M7 connect here would put cuts of both grids side by side.
set bank_masters {}
set count_masters {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] != "BLOCK" || [lsearch [concat $bank_masters $count_masters] $name] >= 0} {
    continue
  }
  if {[$master getHeight] > 20 * $dbu} {
    lappend bank_masters $name
  } else {
    lappend count_masters $name
  }
}
puts "Supply grid: bank SRAMs $bank_masters, count SRAMs $count_masters"

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $bank_masters -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The count SRAMs draw as much as a bank on a seventh of its height, which only one M6 strap of each supply
# crosses, so their M5 straps stand three times as dense
define_pdn_grid -name count -voltage_domains CORE -macro -cells $count_masters -halo 0.5
add_pdn_stripe -grid count -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.4
add_pdn_connect -grid count -layers {M4 M5}
add_pdn_connect -grid count -layers {M5 M6}
