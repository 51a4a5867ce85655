# Hold buffer classes

source [file join [file dirname [info script]] layout_timing.tcl]
source [file join [file dirname [info script]] .. flow scan_domains.tcl]
set corner $::env(LAYOUT_CORNER)
set margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]
puts "Hold classes: $::env(LAYOUT_ODB) at the $corner corner, $::layout_wires, margin $margin ps"

# Time hold as the flow's repair does: scan_en free, and the scan inputs and resets against clk_core
unset_case_analysis [get_ports scan_en]
set shift_inputs [get_ports {scan_in* rst_core_n rst_half_n rst_qtr_n}]
unset_path_exceptions -hold -from $shift_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $shift_inputs

# Take the buffers that hold repair names hold<N>, in the flow and in the ECO
set buffer_pattern {^hold[0-9]+$}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $buffer_pattern [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  utl::error FLW 971 "no hold buffers (hold<N>) in $::env(LAYOUT_ODB)"
}
puts "Hold classes: [llength $buffers] hold buffers"

# Leaf buffer of a register's clock, and the clock gate above it outside the hub, if any
set ::leaf_cache [dict create]
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    return [list - -]
  }
  set key [$net getName]
  if {[dict exists $::leaf_cache $key]} {
    return [dict get $::leaf_cache $key]
  }
  set leaf -
  set gate -
  for {set depth 0} {$depth < 40 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    if {$leaf == "-"} {
      set leaf [plain_name $driver]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {![string match u_clock_hub/* [plain_name $driver]]} {
        set gate [plain_name $driver]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::leaf_cache $key [list $leaf $gate]
  return [list $leaf $gate]
}

# Sort a path into its class by its ends and clocks
proc path_class {start end start_clock end_clock} {
  set end_cell [[ord::get_db_block] findInst [file dirname $end]]
  if {[string match u_clock_hub/* $start] || [string match u_clock_hub/* $end]} {
    return divider
  }
  if {$end_cell != "NULL" && [[$end_cell getMaster] getType] == "BLOCK"} {
    return "SRAM input"
  }
  if {[string first / $start] < 0} {
    if {[regexp {^(scan_in|rst_)} $start]} {
      return "scan and reset ports"
    }
    return "input port"
  }
  if {[string match */SI $end]} {
    return "scan shift"
  }
  if {[regexp {^u_rst_|[./]u_sync[^/]*/} $end]} {
    return synchronizer
  }
  if {$end_cell != "NULL" && [string match ICG* [[$end_cell getMaster] getName]]} {
    return "clock gate enable"
  }
  if {$start_clock != $end_clock} {
    return cross-ratio
  }
  return same-domain
}

# Follow each buffer to the worst hold path through it, and split that path into clock skew, data delay and the
# delay of the hold buffers on it
set rows {}
set unmatched 0
set done 0
foreach inst $buffers {
  set name [$inst getName]
  incr done
  if {$done % 500 == 0} {
    puts "Hold classes: $done of [llength $buffers] buffers traced"
  }
  set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    incr unmatched
    lappend rows [list $name [[$inst getMaster] getName] none - - - - - - - - - - - - - - - -]
    continue
  }
  set path [lindex $paths 0]
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set class [path_class $start $end $start_clock $end_clock]
  set mode [expr {[string match */SI $end] || [regexp {^(scan_in|rst_)} $start] ? "shift" : "func"}]

  # Sum the hold buffers' own delays along the path
  set previous ""
  set buffer_delay 0.0
  set buffer_count 0
  set path_buffers {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous != "" && [regexp $buffer_pattern [file dirname $pin]] && [file tail $pin] == "Y"} {
      set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
      incr buffer_count
      lappend path_buffers [format %s:%.2f [file dirname $pin] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }

  # Take the launch clock from the start register's own pin, since the path's skew leaves out the insertion of a
  # generated launch clock; a port launches at its input delay. Skew is positive where capture is later, after
  # the common path's pessimism comes off.
  set capture [expr {([$path target_clk_arrival] + [$path check_crpr]) * 1e12}]
  if {[string first / $start] < 0} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [get_property [get_pins [file dirname $start]/CLK] arrival_min_rise]
  }
  set skew [expr {$capture - $launch}]
  set data [expr {[$path data_arrival_time] * 1e12 - $launch - $buffer_delay}]
  set slack [expr {[$path slack] * 1e12}]
  set bare_slack [expr {$slack - $buffer_delay}]

  # Note the launch and capture leaves and clock gates of register paths
  set launch_clock [list - -]
  set capture_clock [list - -]
  set start_cell [$block findInst [file dirname $start]]
  set end_cell [$block findInst [file dirname $end]]
  if {$start_cell != "NULL" && [is_register [$start_cell getMaster]]} {
    set launch_clock [clock_leaf $start_cell]
  }
  if {$end_cell != "NULL" && [is_register [$end_cell getMaster]]} {
    set capture_clock [clock_leaf $end_cell]
  }
  lappend rows [list $name [[$inst getMaster] getName] $class $mode $start_clock $end_clock $start $end \
    [format %.2f $slack] [format %.2f $bare_slack] [format %.2f $skew] [format %.2f $data] \
    [format %.2f $buffer_delay] $buffer_count {*}$launch_clock {*}$capture_clock [join $path_buffers ,]]
}

# Write one row a buffer
set file [open $::env(HOLD_ROWS) w]
puts $file [join {buffer cell class mode start_clock end_clock start end slack bare_slack skew data buffer_delay \
  buffers launch_leaf launch_gate capture_leaf capture_gate path_buffers} "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file

# Print this corner's table
set counts [dict create]
set short [dict create]
foreach row $rows {
  lassign $row name cell class mode start_clock end_clock start end slack bare_slack
  set key "$mode $class"
  if {$class == "cross-ratio"} {
    set key "$mode $class $start_clock to $end_clock"
  }
  dict incr counts $key
  if {$bare_slack != "-" && $bare_slack < $margin} {
    dict incr short $key
  }
}
puts [format "\nHold buffers by class at the %s corner\n%-44s %8s %14s" $corner class buffers "short without"]
foreach key [lsort [dict keys $counts]] {
  set missing [expr {[dict exists $short $key] ? [dict get $short $key] : 0}]
  puts [format "%-44s %8d %14d" $key [dict get $counts $key] $missing]
}
if {$unmatched} {
  puts "Hold classes: $unmatched buffers lie on no timed hold path"
}
puts "Hold classes: rows in $::env(HOLD_ROWS)"
