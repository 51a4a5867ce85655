# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Time the placement with ideal clocks, and later stages with the tree and their own wires
set tree_built [expr {$stage != "3_place"}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement parasitics"
}

# Find the worst slack per clock, and sum it over the ends that fail
proc clock_slack {delay corner clock} {
  set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock -scenes $corner] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -path_group $clock -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [format "%10.1f %12.1f %10d" $worst $total $failing]
}
set clocks {clk_core clk_half clk_qtr}
puts "\nSetup at the slow corner, [expr {$tree_built ? {propagated clocks} : {ideal clocks}}], $wires"
puts [format "%-10s %10s %12s %10s" clock "worst (ps)" "TNS (ps)" failing]
foreach clock $clocks {
  puts [format "%-10s %s" $clock [clock_slack max slow $clock]]
}
if {$tree_built} {
  foreach corner {slow fast} {
    puts "\nHold at the $corner corner"
    puts [format "%-10s %10s %12s %10s" clock "worst (ps)" "TNS (ps)" failing]
    foreach clock $clocks {
      puts [format "%-10s %s" $clock [clock_slack min $corner $clock]]
    }
  }
}

# Count the clock tree and the buffers that repair added
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach {kind pattern} {{clock tree} {^(clkbuf|clk_trunk|clkbuf_sram)} {hold buffers} {^hold[0-9]}
                          {repair buffers} {^(rebuffer|split|wire)[0-9]}} {
    if {[regexp $pattern [$inst getName]]} {
      dict incr counts $kind
    }
  }
}
puts ""
dict for {kind count} $counts {
  puts [format "%-16s %6d cells" $kind $count]
}

# Report the area
puts "\nArea"
report_design_area

# Show the worst paths of each clock
foreach clock $clocks {
  puts "\nWorst paths of $clock at the slow corner"
  report_checks -path_delay max -path_group $clock -corner slow -group_path_count 3 -fields {fanout capacitance} -digits 1
}

# Estimate congestion of the placement with a trial global route, which is not saved
if {$stage == "3_place"} {
  puts "\nCongestion estimate from a trial global route"
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose \
    -congestion_report_file [file join $::env(REPORTS_DIR) 3_place_congestion.rpt]
}
