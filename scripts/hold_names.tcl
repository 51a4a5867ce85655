# Hold buffer names of a stage

read_db $::env(LAYOUT_ODB)

# Write the name of every buffer that hold repair inserted (hold<N>)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set file [open $::env(HOLD_NAMES) w]
puts $file [join [lsort -dictionary $names] "\n"]
close $file
puts "Hold names: [llength $names] hold buffers in $::env(LAYOUT_ODB)"
