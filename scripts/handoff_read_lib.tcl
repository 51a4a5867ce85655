# Timing model read back

# Read the model alone
read_liberty $::env(CHECK_LIB)
puts "lib_check: read $::env(CHECK_LIB)"

# Count the signal pins of cell sob
set cell [get_lib_cells -quiet */sob]
if {![llength $cell]} {
  puts "lib_check: FAIL, no cell sob"
  exit 1
}
# A bus is listed beside its bits, so only names without bits count
set names [lmap pin [get_lib_pins -quiet */sob/*] { get_name $pin }]
set pins 0
foreach name $names {
  if {[lsearch -glob $names "$name\\\[*"] < 0} {
    incr pins
  }
}
puts "lib_check: sob has $pins signal pins, expected $::env(CHECK_PINS)"

# Check the corner's supply voltage, which sta keeps only as text
set file [open $::env(CHECK_LIB)]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  set voltage none
}
puts "lib_check: nominal voltage $voltage V, expected $::env(CHECK_VOLTAGE) V"
if {$pins != $::env(CHECK_PINS) || ![string is double -strict $voltage] || abs($voltage - $::env(CHECK_VOLTAGE)) > 1e-6} {
  puts "lib_check: FAIL"
  exit 1
}
puts "lib_check: PASS"
