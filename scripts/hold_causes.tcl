# Hold buffer causes

source [file join [file dirname [info script]] layout_timing.tcl]
set corner $::env(LAYOUT_CORNER)
set block [ord::get_db_block]
puts "Hold causes: $::env(LAYOUT_ODB) at the $corner corner, $::layout_wires"

# Time hold as the flow's repair does: scan_en free, and the scan inputs and resets against clk_core
unset_case_analysis [get_ports scan_en]
set shift_inputs [get_ports {scan_in* rst_core_n rst_half_n rst_qtr_n}]
unset_path_exceptions -hold -from $shift_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $shift_inputs

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Take the repair's buffers by name; the hold repair names every buffer it inserts hold<N>
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  utl::error FLW 970 "no hold buffers (hold<N>) in $::env(LAYOUT_ODB)"
}
puts "Hold causes: [llength $buffers] hold buffers"

# Sort an endpoint into its class by the worst hold path through the buffer
proc path_class {start_pin end_pin start_clock end_clock} {
  set start [plain $start_pin]
  set end [plain $end_pin]
  if {[regexp {^u_clock_hub/u_divider/} $start] || [regexp {^u_clock_hub/u_divider/} $end]} {
    return divider
  }
  set end_cell [[ord::get_db_block] findInst [file dirname $end_pin]]
  if {$end_cell != "NULL" && [[$end_cell getMaster] getType] == "BLOCK"} {
    return sram
  }
  if {[string match */SI $end]} {
    return scan
  }
  if {[string first / $start] < 0} {
    return "port $start_clock"
  }
  if {[string match u_rst_* $end] || [regexp {[./]u_sync[^/]*/} $end]} {
    return synchronizer
  }
  if {$start_clock != $end_clock} {
    return cross
  }
  return "within $end_clock"
}

# Follow each buffer to the worst hold path that it lies on
set rows {}
set unmatched 0
foreach inst $buffers {
  set name [$inst getName]
  set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    incr unmatched
    lappend rows [list $name none - - - - 0]
    continue
  }
  set path [lindex $paths 0]
  set start_pin [get_full_name [get_property $path startpoint]]
  set end_pin [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  lappend rows [list $name [path_class $start_pin $end_pin $start_clock $end_clock] \
    $start_clock $end_clock [plain $start_pin] [plain $end_pin] $slack]
}

# Keep the rows and print the table of this corner
set file [open $::env(HOLD_ROWS) w]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
set counts [dict create]
set ends [dict create]
foreach row $rows {
  lassign $row name class start_clock end_clock start end slack
  dict incr counts $class
  dict set ends $class $end 1
}
puts [format "\nHold buffers by class at the %s corner\n%-22s %8s %8s %10s" $corner class buffers share endpoints]
foreach class [lsort [dict keys $counts]] {
  set count [dict get $counts $class]
  puts [format "%-22s %8d %7.1f%% %10d" $class $count [expr {100.0 * $count / [llength $rows]}] \
    [dict size [dict get $ends $class]]]
}
if {$unmatched} {
  puts "Hold causes: $unmatched buffers lie on no timed hold path"
}
