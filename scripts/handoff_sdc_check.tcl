# Hand-off constraints read back

# Read one corner's libraries, the final netlist and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design sob
read_spef $::env(CHECK_SPEF)

# Read the hand-off constraints alone, with nothing sourced before them
puts "sdc_check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Load the sign-off's slack at every endpoint, in ps
# Its table has a row for each endpoint and side: the check, the slack in ns,
# the endpoint and the startpoint of the worst path.
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 2.0}]
if {![file readable $::env(CHECK_REFERENCE)]} {
  puts "sdc_check: FAIL, no sign-off slack table $::env(CHECK_REFERENCE)"
  exit 1
}
set reference [dict create]
set port_paths [dict create]
set worst [dict create]
set table [open $::env(CHECK_REFERENCE)]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    worst {
      dict set worst [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
    }
    slack {
      lassign $fields - side check output slack endpoint startpoint
      dict set reference $endpoint $side [expr {$slack * 1000.0}]
      if {[string first / $endpoint] < 0 || [string first / $startpoint] < 0} {
        dict set port_paths "$endpoint $side" 1
      }
    }
  }
}
close $table
puts "sdc_check: [dict size $reference] sign-off endpoints, [dict size $port_paths] of them on port paths"
if {![dict size $port_paths] || [dict size $worst] != 2} {
  puts "sdc_check: FAIL, $::env(CHECK_REFERENCE) has no port paths or no worst slacks"
  exit 1
}

# Compare the worst slacks
set failures 0
foreach side {max min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set difference [expr {abs($slack - [dict get $worst $side])}]
  puts [format "sdc_check: worst %s slack %.1f ps, sign-off %.1f ps" $side $slack [dict get $worst $side]]
  if {$difference > $tolerance} {
    incr failures
  }
}

# Compare every endpoint that a port path reaches
set macros [get_cells -filter "ref_name =~ fakeram*"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set endpoints [concat [all_registers -data_pins] [get_pins -of_objects [concat $macros $gates] -filter "direction == input"] [all_outputs]]
set compared 0
set largest 0.0
foreach object $endpoints {
  set name [string map {\\ {}} [get_full_name $object]]
  if {![dict exists $reference $name]} {
    continue
  }
  foreach side {max min} {
    if {![dict exists $reference $name $side]} {
      continue
    }
    set slack [get_property $object slack_$side]
    set expected [dict get $reference $name $side]
    set difference [expr {[string is double -strict $slack] ? abs($slack - $expected) : 1e30}]
    set largest [expr {max($largest, $difference)}]
    incr compared
    dict unset port_paths "$name $side"
    if {$difference > $tolerance} {
      if {[incr failures] <= 20} {
        puts [format "sdc_check: %s %s slack %s ps, sign-off %.1f ps" $name $side $slack $expected]
      }
    }
  }
}
puts [format "sdc_check: %d endpoint slacks compared, largest difference %.2f ps, tolerance %.1f ps" $compared $largest $tolerance]

# Fail on a port path that this session never reached
foreach key [lrange [dict keys $port_paths] 0 9] {
  puts "sdc_check: port path to $key not timed here"
}
incr failures [dict size $port_paths]

if {$failures} {
  puts "sdc_check: FAIL, $failures slacks differ from the sign-off's"
  exit 1
}
puts "sdc_check: PASS, $::env(CHECK_SDC)"
