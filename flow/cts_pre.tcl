# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the SRAM clock pins off their nets, so that the tree builder makes no separate macro tree; cts_post.tcl hangs
# them on the register tree. An SRAM behind a clock gate stays on the gate, and the gate's clock pin comes off.
set ::sram_clock_pins {}
set ::sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set gate [driver_of [$iterm getNet]]
  if {$gate != "" && [string match ICG* [[$gate getMaster] getName]]} {
    if {![dict exists $::sram_gates [$gate getName]]} {
      set gate_clock [$gate findITerm CLK]
      dict set ::sram_gates [$gate getName] [list $gate [$gate_clock getNet]]
      $gate_clock disconnect
    }
    continue
  }
  lappend ::sram_clock_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins and [dict size $::sram_gates] SRAM clock gates taken off for the tree"

# Find the hub: the three clock muxes, and the cells on the clk_core pin, which must all lie in it
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_hub[./]u_mux_(core|half|qtr)[./]u_cell$} [plain $inst] -> domain]} {
    dict set muxes $domain $inst
  }
}
if {[dict size $muxes] != 3} {
  utl::error FLW 942 "found [dict size $muxes] of the three clock muxes in the hub"
}
set pin_net [[$block findBTerm clk_core] getNet]
set hub_loads [$pin_net getITerms]
set hub_x 0.0
set hub_y 0.0
foreach iterm $hub_loads {
  set inst [$iterm getInst]
  if {![string match {u_clock_hub[./]*} [plain $inst]]} {
    utl::error FLW 941 "clk_core reaches [$inst getName] outside the clock hub"
  }
  lassign [$inst getLocation] x y
  set hub_x [expr {$hub_x + $x / double($dbu) / [llength $hub_loads]}]
  set hub_y [expr {$hub_y + $y / double($dbu) / [llength $hub_loads]}]
}

# Give the cells on the clock paths SLVT, as the tree's buffers: the muxes, the cells from the divider to the mux
# inputs, and the clock gates
set db [ord::get_db]
set root_cells [dict values $muxes]
foreach domain {half qtr} {
  set net [[[dict get $muxes $domain] findITerm A1] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [driver_of $net]
    if {$inst == ""} {
      break
    }
    lappend root_cells $inst
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend root_cells $inst
  }
}
foreach inst $root_cells {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
  set master [$db findMaster $name]
  if {$master != "NULL" && $master != [$inst getMaster]} {
    puts "Clock path: [plain $inst] [[$inst getMaster] getName] to $name"
    $inst swapMaster $master
  }
}

# Lay the trunk from the pin south to the spine, east of the macros that stand on the spine's middle line, and
# along the spine to the hub
set trunk_step $::env(SOB_TRUNK_STEP)
set trunk_buffer $::env(SOB_TRUNK_BUFFER)
set macro_clearance 3.0
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu)}]
set corner_x $pin_x
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] == "BLOCK" && [$box xMax] < $hub_x * $dbu
      && [$box yMin] <= ($hub_y + $macro_clearance) * $dbu && [$box yMax] >= ($hub_y - $macro_clearance) * $dbu} {
    set corner_x [expr {max($corner_x, [$box xMax] / double($dbu) + $macro_clearance)}]
  }
}
set south_leg [expr {$pin_y - $hub_y}]
set length [expr {$south_leg + abs($hub_x - $corner_x)}]
set stages [expr {int(ceil($length / $trunk_step))}]
set step [expr {$length / $stages}]

# A design may give the last stage, which drives the hub's pins over its wire, a length of its own
# (SOB_TRUNK_LAST, um); the stages before it then share the rest evenly. Without it all stages are equal.
set last_step 0.0
if {[info exists ::env(SOB_TRUNK_LAST)] && $::env(SOB_TRUNK_LAST) > 0} {
  set last_step $::env(SOB_TRUNK_LAST)
  if {$stages < 2 || $last_step >= $length - $macro_clearance} {
    utl::error FLW 961 "SOB_TRUNK_LAST $last_step um does not fit a trunk of $stages stages over $length um"
  }
}

# Insert the buffers from the pin on, each between the last one and the hub
set hub_input [[dict get $muxes core] findITerm A1]
set ::trunk_buffers {}
for {set stage 0} {$stage < $stages} {incr stage} {
  if {$last_step > 0} {
    set along [expr {$macro_clearance + $stage * ($length - $last_step - $macro_clearance) / ($stages - 1)}]
  } else {
    set along [expr {$stage * $step + $macro_clearance}]
  }
  if {$along <= $south_leg} {
    set x $corner_x
    set y [expr {$pin_y - $along}]
  } else {
    set x [expr {$corner_x + ($along - $south_leg) * ($hub_x > $corner_x ? 1 : -1)}]
    set y $hub_y
  }
  insert_buffer -buffer_cell $trunk_buffer -net [[$hub_input getNet] getName] -location [list $x $y] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage
  set buffer [driver_of [$hub_input getNet]]
  lappend ::trunk_buffers $buffer
  puts [format "Clock trunk: %s at (%.1f, %.1f)" [$buffer getName] $x $y]
}
set ::trunk_nets [list $pin_net]
foreach buffer $::trunk_buffers {
  lappend ::trunk_nets [[$buffer findITerm Y] getNet]
}
detailed_placement
set_dont_touch [get_cells [lmap inst $::trunk_buffers {$inst getName}]]
puts [format "Clock trunk: %d buffers over %.0f um, from (%.1f, %.1f) to the hub at (%.1f, %.1f)" \
  $stages $length $pin_x $pin_y $hub_x $hub_y]

# Route the trunk at twice the width and spacing; MIN_CLK_ROUTING_LAYER keeps it on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach trunk_net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# Take the divider cells off the trunk while the trees are built, so that the tree builder starts the divided trees
# at the hub and does not balance the divider against the core registers; cts_post.tcl puts them back
set ::hub_input $hub_input
set ::hub_pins {}
foreach iterm [[$hub_input getNet] getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] != [dict get $muxes core]} {
    lappend ::hub_pins $iterm
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::hub_pins] divider pins taken off the trunk for the tree"

# Limit the clock slew for the tree and the repairs after it
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
