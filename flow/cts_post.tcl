# Clock tree completion

source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]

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

# Find the leaf nets of the register trees, with the place of their buffer. A leaf behind a clock gate never
# qualifies, since its root is the gate's output.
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
  dict lappend leaves [[tree_root $net] getName] [list $x $y $net]
}

# Hang each SRAM clock pin on the nearest leaf of the tree of its own net, so that the macro and the bank
# registers that trade data with it share a leaf buffer
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set iterm [$inst findITerm clk]
  if {![dict exists $leaves [$root getName]]} {
    utl::warn FLW 940 "no leaf buffer below [$root getName] for [$inst getName]; its clock pin goes back on that net"
    $iterm connect $root
    continue
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves [$root getName]] {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock tree: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again with the tree built, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SOB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
