# OVERFLOW register ECO on the routed design

set modes {func shift}
set corners {slow fast}
set hold_margin $::env(ECO_HOLD_MARGIN)
set work [file normalize $::env(ECO_WORK)]
file mkdir $work
puts "eco: start $::env(ECO_START), change $::env(ECO_CHANGE), hold margin $::env(ECO_HOLD_MARGIN) ps at touched ends"

# Read both corners' libraries, the start and the change
set libraries [dict create slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS)]
foreach lib [lsort -unique [concat {*}[dict values $libraries]]] {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(ECO_RC_TCL)
source $::env(ECO_CHANGE)
set db [ord::get_db]
set block [ord::get_db_block]

# Note every start cell's master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start"

# Take out the fill and open an incremental global route, so that the router follows every edit below
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Nets of the change: new nets by name, start nets found by name, ties made for constants
set touched_nets [dict create]
set tie_count 0
proc change_net {kind name} {
  global block db touched_nets tie_count
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        utl::error ECO 1 "the start has no net $name"
      }
    }
    const {
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master eco_tie_$tie_count]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      incr tie_count
    }
    default {
      utl::error ECO 2 "unknown net kind $kind"
    }
  }
  dict set touched_nets [$net getName] $net
  return $net
}

# Add the cells of the change
set new_cells {}
foreach entry $change_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error ECO 3 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach connection $connections {
    lassign $connection pin direction kind net_name
    if {$direction == "out"} {
      set net [change_net new $kind]
    } else {
      set net [change_net $kind $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [llength $new_cells] logic cells added"

# Add the new registers as scan flops, and move the changed registers' data pins to the new cones
set new_registers {}
set clock_of [dict create]
set old_data_nets {}
foreach entry $change_registers {
  lassign $entry name kind master_name connections
  if {$kind == "new"} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      utl::error ECO 4 "no scan twin for $master_name"
    }
    # Escape the name as the database holds the names of the start's flops
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {/ \\/ [ \\[ ] \\]} $name]]
    lappend new_registers $inst
    lappend new_cells $inst
  } else {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error ECO 5 "the start has no register $name"
    }
  }
  foreach connection $connections {
    lassign $connection pin direction kind net_name
    set iterm [$inst findITerm $pin]
    if {$direction == "clock_of"} {
      dict set clock_of [$inst getName] $kind
    } elseif {$direction == "out"} {
      if {$inst in $new_registers} {
        $iterm connect [change_net new $kind]
      }
    } else {
      set old [$iterm getNet]
      if {$old != "NULL"} {
        lappend old_data_nets [$old getName]
        $iterm disconnect
      }
      $iterm connect [change_net $kind $net_name]
    }
  }
}
puts "eco: [llength $new_registers] registers added, [llength $old_data_nets] data pins moved"

# Remove the cells of the old cones that now drive nothing, and route again the nets that lose a load
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}
set removed {}
set queue $old_data_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    dict set touched_nets [$net getName] $net
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    dict set touched_nets [$net getName] $net
    continue
  }
  if {$driver != "NULL" && ![is_sequential $driver] && [llength [$driver getITerms]] > 0} {
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
      dict set touched_nets [$net getName] $net
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed: [lsort $removed]"

# Join the new flops to the scan chain after the register port flop that drives a scan input directly
set chain_from "NULL"
foreach name [lsort [dict keys $start_cells]] {
  if {![string match {u_reg_port/rdata_q*} [string map {\\ {}} $name]]} {
    continue
  }
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] == "SI"} {
      set chain_from $inst
      set chain_to $iterm
      break
    }
  }
  if {$chain_from != "NULL"} {
    break
  }
}
if {$chain_from == "NULL"} {
  utl::error ECO 6 "no register port flop drives a scan input directly"
}
set scan_enable [[$chain_from findITerm SE] getNet]
set previous [[$chain_from findITerm QN] getNet]
dict set touched_nets [$previous getName] $previous
$chain_to disconnect
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $scan_enable
  set previous [[$inst findITerm QN] getNet]
}
$chain_to connect $previous
dict set touched_nets [$scan_enable getName] $scan_enable
puts "eco: scan chain runs [$chain_from getName] -> [join [lmap inst $new_registers {$inst getName}] { -> }] -> [[$chain_to getInst] getName]"

# Place each new cell at the mean of the cells on its nets, three times over, so that cells between new cells follow.
# A net of more than 24 pins (scan enable, resets, wide fan-outs) counts only by its driver, since the mean of its
# loads lies far from any one of them.
proc pin_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach round {0 1 2} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 24} {
        set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst == $inst} {
          continue
        }
        if {[dict exists $start_cells [$other_inst getName]]} {
          lassign [pin_place $other_inst] x y
        } elseif {[dict exists $placed [$other_inst getName]]} {
          lassign [dict get $placed [$other_inst getName]] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    if {[dict exists $placed [$inst getName]]} {
      lassign [dict get $placed [$inst getName]] x y
    } else {
      lassign [pin_place $chain_from] x y
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells with every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock each new flop from the clock leaf of the nearest start register on its clock
foreach inst $new_registers {
  set reference [$block findInst [dict get $clock_of [$inst getName]]]
  set root [regsub {^clknet_leaf_[0-9]+_} [[[$reference findITerm CLK] getNet] getName] {}]
  lassign [$inst getLocation] x y
  set best ""
  set best_net "NULL"
  foreach other [$block getInsts] {
    if {![dict exists $start_cells [$other getName]] || ![is_sequential $other] || [[$other getMaster] isBlock]} {
      continue
    }
    set clock [$other findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[regsub {^clknet_leaf_[0-9]+_} [$net getName] {}] != $root} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best == "" || $distance < $best} {
      set best $distance
      set best_net $net
    }
  }
  [$inst findITerm CLK] connect $best_net
  dict set touched_nets [$best_net getName] $best_net
  puts "eco: [$inst getName] clocked from [$best_net getName], [expr {$best / 1000.0}] um from its nearest sink"
}

# Count the change against the start
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  } elseif {[dict get $start_cells $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: $added cells added, $moved start cells moved or resized, [llength $removed] removed"
if {$moved} {
  utl::error ECO 7 "$moved start cells moved or resized"
}

# Route the touched nets again: their wires go, and the incremental global route makes their guides
proc reroute {nets} {
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
reroute $touched_nets
puts "eco: [dict size $touched_nets] nets to route"

proc route_detail {work name} {
  set report [file join $work ${name}_drc.rpt]
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
  set count 0
  if {[file exists $report] && [file size $report]} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {!$count} {
      puts "eco: FAIL, cannot count the violations in $report"
      exit 1
    }
  }
  puts "eco: $count routing violations left after $name"
  return $count
}
set drc_count [route_detail $work route]

# Make a scene for each mode and corner, extract, and read each mode's constraints with the tree built
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    lappend scenes ${mode}_$corner
  }
}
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
extract $work routed $scenes
foreach mode $modes {
  read_sdc -mode $mode [file join $::env(ECO_SDC_DIR) $mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Endpoints in the fan-out of the change, and the worst slack of each scene there and everywhere
set touched_pins {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend touched_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
foreach entry $change_registers {
  lappend touched_pins "[lindex $entry 0]/D"
}
lappend touched_pins "[string map {\\ {}} [[$chain_to getInst] getName]]/SI"
foreach inst $new_registers {
  lappend touched_pins "[string map {\\ {}} [$inst getName]]/SI"
}
set touched_ends [dict create]
foreach pin [get_fanout -from [get_pins $touched_pins] -endpoints_only] {
  dict set touched_ends [get_full_name $pin] 1
}
foreach pin $touched_pins {
  if {[string match */D $pin] || [string match */SI $pin]} {
    dict set touched_ends $pin 1
  }
}
puts "eco: [dict size $touched_ends] endpoints in the fan-out of the change"
set file [open [file join $work touched_ends.txt] w]
puts $file [join [lsort [dict keys $touched_ends]] "\n"]
close $file

proc ends_under {scene delay margin} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
    dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measure {scenes touched_ends hold_margin label} {
  set hold_misses [dict create]
  set setup_misses [dict create]
  foreach scene $scenes {
    set_scene $scene
    set setup [ends_under $scene max 0]
    set hold [ends_under $scene min $hold_margin]
    set setup_worst [worst_slack [find_timing_paths -path_delay max -scenes $scene]]
    set hold_worst [worst_slack [find_timing_paths -path_delay min -scenes $scene]]
    set ends [get_pins [dict keys $touched_ends]]
    set touched_setup_worst [worst_slack [find_timing_paths -to $ends -path_delay max -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1]]
    set touched_hold_worst [worst_slack [find_timing_paths -to $ends -path_delay min -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1]]
    set touched_hold 0
    dict for {pin slack} $hold {
      if {[dict exists $touched_ends $pin]} {
        dict set hold_misses $pin 1
        incr touched_hold
      }
    }
    set touched_setup 0
    dict for {pin slack} $setup {
      if {[dict exists $touched_ends $pin]} {
        dict set setup_misses $pin 1
        incr touched_setup
      }
    }
    puts [format "eco: %-6s %-11s setup %7.1f ps (%d fail), hold %7.1f ps (%d under margin)" \
      $label $scene $setup_worst [dict size $setup] $hold_worst [dict size $hold]]
    puts [format "eco: %-6s %-11s touched ends: setup %7.1f ps (%d fail), hold %7.1f ps (%d under margin)" \
      $label $scene $touched_setup_worst $touched_setup $touched_hold_worst $touched_hold]
  }
  return [list [dict keys $setup_misses] [dict keys $hold_misses]]
}
lassign [measure $scenes $touched_ends $hold_margin routed] setup_misses hold_misses

# Repair the touched endpoints, route the new cells' nets and time again. Every start cell is marked dont-touch, so
# that repair only sizes new cells and adds buffers; setup repair acts only where the routed design fails, which is
# at the touched endpoints alone. Hold is mended with a delay cell on each missing endpoint's own pin.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set hold_buffer HB1xp67_ASAP7_75t_R
set round 0
while {([llength $setup_misses] || [llength $hold_misses]) && $round < 6} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  if {[llength $setup_misses]} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  set index 0
  foreach pin $hold_misses {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
    incr index
  }
  puts "eco: round $round, [llength $setup_misses] setup ends repaired, $index hold endpoints each get a $hold_buffer"

  # Legalize what repair changed, with every other cell locked
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed $name $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  dict for {name inst} $changed {
    if {[dict exists $start_cells $name]} {
      utl::error ECO 8 "repair changed the start cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: round $round, [dict size $changed] cells added or changed, [dict size $nets] nets to route"
  reroute $nets
  set drc_count [route_detail $work repair_$round]
  extract $work repair_$round $scenes
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  lassign [measure $scenes $touched_ends $hold_margin repair_$round] setup_misses hold_misses
  incr round
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Write the slack of every touched endpoint in each scene, for the comparison with the sign-off extraction
set file [open [file join $work touched_slack.tsv] w]
puts $file "endpoint\tscene\tsetup_ps\thold_ps"
foreach scene $scenes {
  set_scene $scene
  foreach pin [lsort [dict keys $touched_ends]] {
    set setup [worst_slack [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $scene]]
    set hold [worst_slack [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $scene]]
    puts $file "$pin\t$scene\t$setup\t$hold"
  }
}
close $file

# Fill and join every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Keep a failed result aside, so that the final stage never reads it
if {[llength $setup_misses] || [llength $hold_misses] || $drc_count} {
  write_db [file join $work eco_failed.odb]
  puts "eco: FAIL, [llength $setup_misses] touched endpoints failing setup, [llength $hold_misses] under the hold margin\
    and $drc_count routing violations"
  exit 1
}
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
