# Floorplan and scan checks of the placed design

source [file join [file dirname [info script]] .. flow scan_domains.tcl]

# Targets
set utilization_least 45.0
set utilization_most 53.0
set keepout_least 1.0
set channel_least 10.0
set channel_most 14.0
set slvt_most 32.0
set chains_by_domain {core 6 half 1 qtr 1}
set top_layer M7
set supply_pin_layer M7

# Edge of each port group, and the stretch of that edge as fractions from its west or south end
set pin_sides {
  {^(clk_core|div_align|rst_) north 0.0 0.05}
  {^msg_                      north 0.0 0.5}
  {^reg_                      north 0.5 1.0}
  {^cap[01]_                  south 0.0 1.0}
  {^fab_                      east  0.0 1.0}
  {^scan_                     west  0.0 1.0}
}

set failures 0
proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "check %-22s PASS  %s" $name $detail]
  } else {
    puts [format "check %-22s FAIL  %s" $name $detail]
    incr failures
  }
}

# Read the layout and the flow's settings
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
puts "Checking $::env(LAYOUT_DEF)"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report placed [expr {$unplaced == 0}] "[llength $cells] cells and [llength $macros] macros, $unplaced unplaced"

# Check utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
report utilization [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
  [format "%.1f%% of %.0f um2 (target %.0f to %.0f%%)" $utilization $core_area $utilization_least $utilization_most]

# Check the SLVT share of the cells, taps, fill and decap aside
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
report slvt-share [expr {$logic_cells && $slvt_share <= $slvt_most}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells $slvt_share $slvt_most]

# Check the keep-out round every macro: no cell other than a tap or end cap may come nearer than the least keep-out
set cell_boxes {}
foreach inst $cells {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
set intruders {}
set margin [expr {round($keepout_least * $dbu) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell $cell_boxes {
    lassign $cell cell_x0 cell_y0 cell_x1 cell_y1 name
    if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $cell_y0 < $y1} {
      lappend intruders "$name at [$macro getName]"
    }
  }
}
report keep-out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keepout_least um of a macro [lrange $intruders 0 2]"

# Check the macro orientations: each bank macro faces a partner across a channel with its pins, west MY, east R0
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax])} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return mixed
}
set faults {}
set pairs 0
foreach macro $macros {
  set side [pin_side $macro]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {[[$macro getMaster] getName] != "fakeram_256x64"} {
    # A count macro faces east, away from the core edge that it stands on
    if {$side != "east" || $orientation != "MY"} {
      lappend faults "[$macro getName] $orientation pins $side"
    }
    continue
  }
  if {!(($orientation == "MY" && $side == "east") || ($orientation == "R0" && $side == "west"))} {
    lappend faults "[$macro getName] $orientation pins $side"
    continue
  }
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other == $macro || [$other_box yMin] != [$box yMin]} {
      continue
    }
    set gap [expr {$side == "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    set gap [microns $gap]
    if {$gap >= $channel_least && $gap <= $channel_most && [pin_side $other] != $side} {
      set partner $other
    }
  }
  if {$partner == ""} {
    lappend faults "[$macro getName] has no partner across a channel of $channel_least to $channel_most um"
  } else {
    incr pairs
  }
}
report macro-orientation [expr {[llength $faults] == 0}] \
  "[expr {$pairs / 2}] bank pairs facing channels; [llength $faults] faults [lrange $faults 0 2]"

# Check the pin sides
set die [$block getDieArea]
set misplaced {}
set unmatched {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach side $pin_sides {
    if {[regexp [lindex $side 0] $name]} {
      set rule $side
      break
    }
  }
  if {$rule == ""} {
    lappend unmatched $name
    continue
  }
  lassign $rule pattern edge from to
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $edge {
    north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
    south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    east  {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
  }
  if {$edge in {north south}} {
    set along [expr {double([$box xMin] + [$box xMax]) / 2 / [$die dx]}]
  } else {
    set along [expr {double([$box yMin] + [$box yMax]) / 2 / [$die dy]}]
  }
  if {!$on_edge || $along < $from || $along > $to} {
    lappend misplaced "$name not on the $edge edge from $from to $to"
  }
  incr pin_count
}
report pin-sides [expr {![llength $misplaced] && ![llength $unmatched]}] \
  "$pin_count pins; [llength $misplaced] misplaced [lrange $misplaced 0 2]; [llength $unmatched] in no group [lrange $unmatched 0 2]"

# Trace the scan chains from scan_in[i] to scan_out[i], through the buffers and inverters that repair may have added.
# Only a scan input or a scan_out port ends a stage, so the functional loads of a flop's output are passed by. Repair
# can leave a scan input at the end of a long inverter tree on a busy output (11 levels in sob16), so a stage may be
# up to 16 cells deep.
proc scan_out_ports {net {depth 0}} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $depth >= 4} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend ports {*}[scan_out_ports [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ports
}

proc next_scan_stage {net {depth 0}} {
  set stages {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin == "SI"} {
      lappend stages [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $depth < 16} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend stages {*}[next_scan_stage [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[string match AND2* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          foreach port [scan_out_ports [$output getNet]] {
            lappend stages [list port $port]
          }
        }
      }
    }
  }
  return $stages
}

set chain_faults {}
set chained 0
set domain_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net != "NULL"} {
    set stages [next_scan_stage $net]
    if {[llength $stages] != 1} {
      lappend chain_faults "chain $index branches or stops after $length flops"
      break
    }
    lassign [lindex $stages 0] kind item
    if {$kind == "port"} {
      set end $item
      break
    }
    set last $item
    incr length
    set domain [register_domain $item]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$item findITerm QN] getNet]
  }
  incr chained $length
  if {$end != "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $index spans [join $domains {, }]"
  }
  if {$last != "" && [regexp {^u_rst_[a-z]+[./]s1} [plain_name $last]]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [plain_name $last]"
  }
  dict lappend domain_chains [lindex $domains 0] $index
  puts [format "  chain %d: %5d flops, %s, to %s" $index $length [join $domains {, }] $end]
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops on no chain"
}
dict for {domain count} $chains_by_domain {
  set found [expr {[dict exists $domain_chains $domain] ? [llength [dict get $domain_chains $domain]] : 0}]
  if {$found != $count} {
    lappend chain_faults "$found chains in $domain, not $count"
  }
}
report scan-chains [expr {![llength $chain_faults]}] \
  "$index chains of $chained flops; [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# Check the routing layers: the flow's limits, no signal pin or wire above M7, and the supply pins on M7
set layer_faults {}
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] != $top_layer} {
  lappend layer_faults "MAX_ROUTING_LAYER is not $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] != $supply_pin_layer} {
          lappend layer_faults "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Read the signal wires from the DEF text, since the database gives no layer list of a net's wire
set file [open $::env(LAYOUT_DEF)]
set in_nets 0
set wire_layers {}
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      dict incr wire_layers $layer
    }
  }
}
close $file
foreach layer [dict keys $wire_layers] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer == "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
    lappend layer_faults "signal wires on $layer"
  }
}
report routing-layers [expr {![llength $layer_faults]}] \
  "top $top_layer; signal wire layers {[dict keys $wire_layers]}; [llength $layer_faults] faults [lrange $layer_faults 0 2]"

if {$failures} {
  puts "Layout check: $failures checks failed"
  exit 1
}
puts "Layout check: all passed"
exit 0
