# Hand-off constraints of one mode and corner

# Read the corner's libraries, the routed netlist and its parasitics
# This runs in OpenSTA, the timer that the sign-off uses: the layout tool's
# timer gave a register's late clock arrival 2.35 ps earlier on the same
# netlist, parasitics and constraints, and the budgets must time as the
# sign-off does.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST_COPY)
link_design sob
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
set corner $::env(HANDOFF_CORNER)
puts "handoff: $::env(HANDOFF_SDC_IN) at $corner"
puts [format "handoff: worst setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Return the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

# The reference register of each port clock, as the sign-off's timing of this
# mode and corner chose it. Registers whose arrivals lie equally near the mean
# differ in their arrivals by a few ps, and a session of its own may pick
# another of them, so the budgets follow the sign-off's pick.
proc signoff_references {path} {
  if {![file readable $path]} {
    error "no sign-off timing table $path"
  }
  set references [dict create]
  set table [open $path]
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} {
      continue
    }
    set clock_index [lsearch -exact $fields -clock]
    set pin_index [lsearch -exact $fields -reference_pin]
    if {$clock_index < 0 || $pin_index < 0} {
      continue
    }
    set clock [string map {clocks: {}} [lindex $fields $clock_index+1]]
    set pin [string map {pins: {}} [lindex $fields $pin_index+1]]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$path gives $clock two reference registers: [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
  close $table
  return $references
}

# Find a register's clock pin by the full name that the sign-off's table gives
proc pin_by_name {name} {
  foreach pin [all_registers -clock_pins] {
    if {[string map {\\ {}} [get_full_name $pin]] eq $name} {
      return $pin
    }
  }
  error "no register clock pin $name in the routed design"
}

# Measure each port clock at its reference register and at its own root
# A port delay with a reference pin counts from that register's late clock
# arrival for -max and its early arrival for -min. A delay on the bare clock
# already gets the arrival at a generated clock's root, so only the part from
# the root to the register is added. The numbers leave out what the sign-off's
# clock reconvergence credit and its capture arrival at the register add for
# each path, a few ps.
set references [signoff_references $::env(HANDOFF_REFERENCE)]
set source [open $::env(HANDOFF_SDC_IN)]
set lines [split [read $source] "\n"]
close $source
set offsets [dict create]
foreach line $lines {
  if {![regexp {^\s*set outside \[at_mean_arrival (\w+)\]} $line -> clock]} {
    continue
  }
  if {![dict exists $references $clock]} {
    error "$clock has no reference register in $::env(HANDOFF_REFERENCE)"
  }
  set reference [pin_by_name [dict get $references $clock]]
  lassign [clock_arrival $clock $reference] early late
  set root_early 0.0
  set root_late 0.0
  set master [lindex [get_clocks $clock] 0]
  if {[$master is_generated]} {
    lassign [clock_arrival $clock [lindex [get_property $master sources] 0]] root_early root_late
  }
  dict set offsets $clock early [expr {$early - $root_early}]
  dict set offsets $clock late [expr {$late - $root_late}]
  puts [format "handoff: %s at %s, reference %s, early %.2f late %.2f, root early %.2f late %.2f ps" \
    $clock $corner [get_full_name $reference] $early $late $root_early $root_late]
}
if {![dict size $offsets]} {
  error "$::env(HANDOFF_SDC_IN) times no port against a clock arrival"
}

# Write a copy with the arrivals as numbers and nothing sourced
proc write_copy {path lines offsets keep_driver header} {
  set output [open $path w]
  puts $output $header
  set clock ""
  foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    if {!$keep_driver && [regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^(\s*)set outside \[at_mean_arrival (\w+)\]} $line -> indent clock]} {
      puts $output "${indent}set outside {-clock $clock}"
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (-?[0-9.]+) (.*)$} $line \
           -> indent command side budget rest]} {
      set offset [dict get $offsets $clock [expr {$side eq "max" ? "late" : "early"}]]
      set delay [expr {$command eq "set_input_delay" ? $budget + $offset : $budget - $offset}]
      puts $output [format "%s%s {*}\$outside -%s %.2f %s" $indent $command $side $delay $rest]
      continue
    }
    if {[string match {*_arrival*} $line]} {
      error "cannot turn this line into numbers: $line"
    }
    puts $output $line
  }
  puts $output "\n# Routed clock trees\nset_propagated_clock \[all_clocks\]"
  close $output
  puts "handoff: wrote $path"
}

set header "# sob $::env(HANDOFF_MODE) mode at $corner\n# Port delays include the routed clock arrival at $corner, from the clock's root to the port registers."
write_copy $::env(HANDOFF_SDC_OUT) $lines $offsets 1 $header
if {[info exists ::env(HANDOFF_MODEL_SDC)]} {
  write_copy $::env(HANDOFF_MODEL_SDC) $lines $offsets 0 "$header\n# No driving cell, so that the timing model's arcs start at the port."
}
