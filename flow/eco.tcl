# Timing ECO on the routed design

# Margins in ps, the flow's own; ECO_HOLD_EXTRA raises the hold margin for a trial
set modes {func shift}
set corners {slow fast}
set hold_extra [expr {[info exists ::env(ECO_HOLD_EXTRA)] ? $::env(ECO_HOLD_EXTRA) : 0}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + $hold_extra}]
set setup_margin 0
set work [file normalize $::env(ECO_WORK)]
file mkdir $work
puts "eco: $::env(ECO_IN), setup margin $setup_margin ps, hold margin $hold_margin ps"

# Read both corners' libraries and the routed design
set libraries [dict create slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS)]
foreach lib [lsort -unique [concat {*}[dict values $libraries]]] {
  read_liberty $lib
}
read_db $::env(ECO_IN)
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]

# Make a scene for each mode and corner, then read each mode's constraints with the tree built
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    lappend scenes ${mode}_$corner
  }
}

# Extract the routed wires. The platform has one set of rules, so every scene reads the same file.
proc extract {work name scenes} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $work $name.spef]
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  puts "eco: extracted $spef"
}
extract $work before $scenes

# Read each mode's constraints once the wires are known, since port delays count from the mean clock arrival
foreach mode $modes {
  read_sdc -mode $mode [file join $::env(ECO_SDC_DIR) $mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Worst slack of a scene, and its endpoints under a margin
proc worst_slack {scene delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing_ends {scene delay margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}

proc measure {scenes setup_margin hold_margin} {
  set result [dict create]
  foreach scene $scenes {
    set_scene $scene
    set setup [worst_slack $scene max]
    set hold [worst_slack $scene min]
    set setup_fails [llength [failing_ends $scene max $setup_margin]]
    set hold_fails [llength [failing_ends $scene min $hold_margin]]
    dict set result $scene [list $setup $hold $setup_fails $hold_fails]
    puts [format "eco: %-11s setup %8.1f ps (%d under margin), hold %8.1f ps (%d under margin)" \
      $scene $setup $setup_fails $hold $hold_fails]
  }
  return $result
}

proc misses {result} {
  set total 0
  dict for {scene row} $result {
    incr total [expr {[lindex $row 2] + [lindex $row 3]}]
  }
  return $total
}

set before [measure $scenes $setup_margin $hold_margin]

# Pass the design on as it is when every scene meets its margins
if {[misses $before] == 0} {
  puts "eco: no violations"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)

  # Date the copy now, since the copy keeps the input's date and make would then keep an older final stage
  file mtime $::env(ECO_OUT) [clock seconds]
  exit 0
}

# Repair, route and time again on fresh parasitics, up to three passes, since wires of the new cells can leave a few
# endpoints just under the margin
set last $before
set total_added 0
set total_resized 0
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
for {set pass 0} {$pass < 3} {incr pass} {
  # Note every cell's master and place, so that new, resized and moved cells can be found after repair
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }

  # Take the fillers out and open an incremental global route
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  # Repair setup first, then hold. ECO_HOLD_OPTIONS can carry the router's own options for hold repair.
  set setup_misses 0
  dict for {scene row} $last {
    incr setup_misses [lindex $row 2]
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
  repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_options

  # Buffer each hold endpoint that repair left (RSZ-0064) on its own pin. The delay cell is one that the flow bars
  # from repair, so it is named here only for these few pins.
  set hold_buffer HB1xp67_ASAP7_75t_R
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach scene $scenes {
      set_scene $scene
      set pins [concat $pins [failing_ends $scene min $hold_margin]]
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
      break
    }
    puts "eco: round $round, [llength $pins] hold endpoints left, each gets a $hold_buffer"
    set index 0
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
        -buffer_name eco_hold_${pass}_${round}_$index -net_name eco_hold_net_${pass}_${round}_$index
      incr index
    }
  }

  # Find the cells that repair added, resized or moved
  set changed [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name]} {
      dict set changed $name $inst
      incr added
    } elseif {[dict get $states $name] != [cell_state $inst]} {
      dict set changed $name $inst
      incr resized
    }
  }
  puts "eco: pass $pass, $added cells added, $resized resized or moved"

  # Legalize only the changed cells; lock the rest where it stands
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net that a changed cell touches, then route them again
  set nets [dict create]
  foreach inst [dict values $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental

  # Route the opened nets in detail and count what the router leaves
  set drc_report [file join $work eco_drc.rpt]
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
  set drc_count 0
  if {[file exists $drc_report] && [file size $drc_report]} {
    set file [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {!$drc_count} {
      puts "eco: FAIL, cannot count the violations in $drc_report"
      exit 1
    }
  }
  puts "eco: $drc_count routing violations left"

  # Fill the rows again and join the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Time the result on fresh parasitics
  extract $work after_$pass $scenes
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set after [measure $scenes $setup_margin $hold_margin]
  incr total_added $added
  incr total_resized $resized
  set last $after
  if {![misses $after] && !$drc_count} {
    break
  }
}

# Compare worst slack before and after
puts ""
puts [format "%-11s %14s %14s %14s %14s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
  lassign [dict get $before $scene] setup_before hold_before
  lassign [dict get $after $scene] setup_after hold_after
  puts [format "%-11s %14.1f %14.1f %14.1f %14.1f" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts ""

# Keep a failed result aside, so that the final stage never reads it
if {[misses $after] || $drc_count} {
  write_db [file join $work eco_failed.odb]
  puts "eco: FAIL, [misses $after] endpoints under margin and $drc_count routing violations after the ECO"
  exit 1
}
write_db $::env(ECO_OUT)
puts "eco: repaired, $total_added cells added and $total_resized resized or moved"
