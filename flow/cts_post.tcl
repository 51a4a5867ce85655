# Clock tree completion

source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the divider cells back on the end of the trunk, beside the core mux
foreach iterm $::hub_pins {
  $iterm connect [$::hub_input getNet]
}
puts "Clock tree: [llength $::hub_pins] divider pins back on [[$::hub_input getNet] getName]"

# Follow a clock net up through the tree's buffers to the net that the tree was built on
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the leaf buffers of the register trees. A leaf behind a clock gate never qualifies, since its root is the
# gate's output.
set leaves [dict create]
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] == "CLK" && [is_register [[$iterm getInst] getMaster]]} {
      incr registers
    }
  }
  if {$driver == "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  dict lappend leaves [[tree_root $net] getName] [list $x $y $driver]
}

# Give each SRAM a leaf buffer of its own beside its clock pin, driven from the same branch as the nearest register
# leaf, so that the macro is clocked with the bank registers that trade data with it. The macro's 25 fF pin would
# slow a shared leaf and every register on it.
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set iterm [$inst findITerm clk]
  if {![dict exists $leaves [$root getName]]} {
    utl::error FLW 940 "no leaf buffer below [$root getName] for [$inst getName]"
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves [$root getName]] {
    lassign $leaf x y buffer
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
  set name [string map {\\ {} / _ . _ [ _ ] _} [$inst getName]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list [get_pins [$inst getName]/clk]] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  puts [format "Clock tree: %s on its own %s beside %s, %.1f um away" [$inst getName] [[$best getMaster] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Hang each SRAM clock gate one level above the nearest register leaf, and place it beside the clock pins that it
# drives. The gate is slower than a leaf buffer, so it takes the place of the leaf and of the buffer above it.
set db [ord::get_db]
set sram_gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
dict for {name entry} $::sram_gates {
  lassign $entry gate root
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  if {![dict exists $leaves [$root getName]]} {
    utl::error FLW 944 "no leaf buffer below [$root getName] for $name"
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves [$root getName]] {
    lassign $leaf x y buffer
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set branch [[$best findITerm A] getNet]
  set parent [driver_of $branch]
  if {$parent != "" && [string match BUF* [[$parent getMaster] getName]]} {
    set branch [[$parent findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $branch
  $gate swapMaster $sram_gate_master
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  puts [format "Clock tree: %s drives %d SRAM clock pins from beside them, on %s above %s, %.1f um away" \
    $name $pins [$branch getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Pad the core tree at its root by CORE_PAD_BUFFERS buffers beside the core mux, so that it meets the divided trees,
# which the drain's and the token engine's clock gates make deeper
set core_mux [$block findInst {u_clock_hub/u_mux_core/u_cell}]
if {$core_mux == "NULL"} {
  utl::error FLW 943 "no core clock mux u_clock_hub/u_mux_core/u_cell"
}
lassign [$core_mux getLocation] mux_x mux_y
set core_root [[$core_mux findITerm Y] getNet]
for {set stage 0} {$stage < $::env(CORE_PAD_BUFFERS)} {incr stage} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$core_root getName] \
    -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 1.0}]] \
    -buffer_name clk_core_pad_$stage -net_name clk_core_pad_$stage
}
puts "Clock tree: core tree padded by $::env(CORE_PAD_BUFFERS) buffers at [$core_root getName]"
detailed_placement

# Stitch the chains again by clock leaf, now that the leaves are known
restitch_by_leaf 5.4

# Read the constraints again with the tree built, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SOB_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free, so that hold repair also covers the shift paths into the scan inputs; the sign-off modes hold
# it by case analysis
unset_case_analysis [get_ports scan_en]

# Time the hold of the scan inputs and the resets against clk_core, as the shift mode times every input against
# scan_clk, so that hold repair covers the first stage of each chain and synchronizer; the functional constraints
# leave these inputs out of hold
set shift_inputs [get_ports {scan_in* rst_core_n rst_half_n rst_qtr_n}]
unset_path_exceptions -hold -from $shift_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $shift_inputs
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize. SOB_HOLD_OPTIONS can carry the router's own options for hold
# repair, so that ends that already meet the hold margin get no buffer.
repair_timing_helper {*}[expr {[info exists ::env(SOB_HOLD_OPTIONS)] ? $::env(SOB_HOLD_OPTIONS) : ""}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
