# Abstract read back

# Read the technology and the abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
puts "lef_check: read $::env(CHECK_LEF)"

# Find the block's macro
set master [[ord::get_db] findMaster sob]
if {$master eq "NULL"} {
  puts "lef_check: FAIL, no macro sob in $::env(CHECK_LEF)"
  exit 1
}

# Compare the outline and the pin count with the layout's
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set pins [llength [$master getMTerms]]
lassign $::env(CHECK_OUTLINE) expected_width expected_height
puts "lef_check: sob is $width x $height um with $pins pins, expected $expected_width x $expected_height um with $::env(CHECK_PINS)"
if {abs($width - $expected_width) > 0.001 || abs($height - $expected_height) > 0.001 || $pins != $::env(CHECK_PINS)} {
  puts "lef_check: FAIL"
  exit 1
}
puts "lef_check: PASS"
