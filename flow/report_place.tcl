# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Sum setup slack per clock at the slow corner from the end of each path
puts "\nSetup at the slow corner, ideal clocks, placement parasitics"
puts [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk_core clk_half clk_qtr} {
  with_output_to_variable ends {
    report_checks -path_delay max -path_group $clock -corner slow -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -digits 1
  }
  set worst 0.0
  set total 0.0
  set failing 0
  foreach line [split $ends "\n"] {
    if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
      incr failing
    }
  }
  puts [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}

# Show the worst paths of each clock
foreach clock {clk_core clk_half clk_qtr} {
  puts "\nWorst paths of $clock at the slow corner"
  report_checks -path_delay max -path_group $clock -corner slow -group_path_count 3 -fields {fanout capacitance} -digits 1
}

# Report the area
puts ""
report_design_area

# Estimate congestion with a trial global route, which is not saved
puts "\nCongestion estimate from a trial global route"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) 3_place_congestion.rpt]
