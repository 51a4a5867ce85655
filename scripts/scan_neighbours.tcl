# Scan chain neighbours by clock leaf

source [file join [file dirname [info script]] layout_timing.tcl]
source [file join [file dirname [info script]] .. flow scan_domains.tcl]
set corner $::env(LAYOUT_CORNER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height 5.4
puts "Scan neighbours: $::env(LAYOUT_ODB) at the $corner corner, $::layout_wires"

# Note every stitched scan flop with its place, clock leaf and early clock arrival
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] == "NULL"} {
    continue
  }
  set name [plain_name $inst]
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set pin [get_pins $name/CLK]
  dict set flops $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $leaf \
    [get_property $pin arrival_min_rise] $inst [get_property $pin arrival_max_rise]]
}
puts "Scan neighbours: [dict size $flops] scan flops"

# Walk from each leaf up the tree to the domain's mux, noting every driver's early and late arrival, so that the
# pessimism of a common branch can come off a hop's skew
set ::branches [dict create]
proc branch {net} {
  set key [$net getName]
  if {[dict exists $::branches $key]} {
    return [dict get $::branches $key]
  }
  set path {}
  for {set depth 0} {$depth < 40 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    set pin [get_pins [plain_name $inst]/[[$driver getMTerm] getName]]
    lappend path [list [plain_name $inst] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::branches $key $path
  return $path
}

# Skew of a hop as hold sees it: late capture less early launch, less the pessimism of the deepest common driver
proc hop_skew {launch capture} {
  set launch_path [branch [[[lindex $launch 4] findITerm CLK] getNet]]
  set capture_path [branch [[[lindex $capture 4] findITerm CLK] getNet]]
  set common [dict create]
  foreach driver $capture_path {
    dict set common [lindex $driver 0] $driver
  }
  set pessimism 0.0
  foreach driver $launch_path {
    if {[dict exists $common [lindex $driver 0]]} {
      set pessimism [expr {[lindex $driver 2] - [lindex $driver 1]}]
      break
    }
  }
  return [expr {[lindex $capture 5] - [lindex $launch 3] - $pessimism}]
}

# Trace each scan input back through buffers to the flop or port that drives it, counting the hold buffers
set previous [dict create]
set hop_buffers [dict create]
set heads [dict create]
dict for {name flop} $flops {
  set net [[[lindex $flop 4] findITerm SI] getNet]
  set count 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      dict set heads [[lindex [$net getBTerms] 0] getName] $name
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      utl::error FLW 975 "scan input of $name has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set previous $name [plain_name $inst]
      break
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set hop_buffers $name $count
}

# Link each chain from its scan_in port
set next [dict create]
dict for {name source} $previous {
  dict set next $source $name
}
set chains [dict create]
dict for {port head} $heads {
  set order [list $head]
  while {[dict exists $next [lindex $order end]]} {
    lappend order [dict get $next [lindex $order end]]
  }
  dict set chains $port $order
  puts [format "Scan neighbours: %-12s %6d flops" $port [llength $order]]
}

# Order a list of {x y key} in strips from south to north, going east and west in turn
proc serpentine {members strip_height} {
  set keyed {}
  foreach member $members {
    lassign $member x y key
    set strip [expr {int(floor($y / $strip_height))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $key]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Order a chain's flops by clock leaf: the leaves in the serpentine order of their centres, or from the latest
# leaf to the earliest, and each leaf's flops in serpentine order
proc leaf_order {members flops strip_height by} {
  set groups [dict create]
  foreach name $members {
    dict lappend groups [lindex [dict get $flops $name] 2] $name
  }
  set centres {}
  dict for {leaf names} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set latest 0.0
    foreach name $names {
      lassign [dict get $flops $name] x y leaf arrival
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set latest [expr {max($latest, $arrival)}]
    }
    lappend centres [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}] $leaf $latest]
  }
  if {$by == "place"} {
    set leaves [serpentine $centres $strip_height]
  } else {
    set leaves [lmap item [lsort -real -decreasing -index 3 $centres] {lindex $item 2}]
  }
  set order {}
  foreach leaf $leaves {
    set members {}
    foreach name [dict get $groups $leaf] {
      lassign [dict get $flops $name] x y
      lappend members [list $x $y $name]
    }
    lappend order {*}[serpentine $members $strip_height]
  }
  return $order
}

# Count the hops of one order: leaf changes, capture later than launch, and wire between neighbours
set bins {0 5 10 15 20 30}
proc count_hops {chains flops hop_buffers bins} {
  set result [dict create hops 0 changes 0 wire 0.0 late 0 same_leaf_buffers 0]
  foreach bin $bins {
    dict set result hops_$bin 0
    dict set result buffers_$bin 0
  }
  foreach order $chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
      set launch [dict get $flops [lindex $order [expr {$i - 1}]]]
      set capture [dict get $flops [lindex $order $i]]
      dict incr result hops
      dict set result wire [expr {[dict get $result wire] + abs([lindex $launch 0] - [lindex $capture 0])
                                  + abs([lindex $launch 1] - [lindex $capture 1])}]
      if {[lindex $launch 2] == [lindex $capture 2]} {
        if {$hop_buffers != ""} {
          dict incr result same_leaf_buffers [dict get $hop_buffers [lindex $order $i]]
        }
        continue
      }
      dict incr result changes
      set skew [hop_skew $launch $capture]
      if {$skew > 0} {
        dict incr result late
      }
      set bin [lindex $bins 0]
      foreach edge $bins {
        if {$skew > $edge} {
          set bin $edge
        }
      }
      if {$skew > [lindex $bins 0]} {
        dict incr result hops_$bin
        if {$hop_buffers != ""} {
          dict incr result buffers_$bin [dict get $hop_buffers [lindex $order $i]]
        }
      }
    }
  }
  return $result
}

set release [count_hops [dict values $chains] $flops $hop_buffers $bins]
set by_place {}
set by_arrival {}
dict for {port order} $chains {
  lappend by_place [leaf_order $order $flops $strip_height place]
  lappend by_arrival [leaf_order $order $flops $strip_height arrival]
}
set place_result [count_hops $by_place $flops "" $bins]
set arrival_result [count_hops $by_arrival $flops "" $bins]

# Print the hops by skew, with the release's buffers on them
puts [format "\nScan hops at the %s corner (skew: late capture less early launch and common pessimism)" $corner]
puts [format "%-26s %10s %14s %14s" order release "leaf, by place" "leaf, latest first"]
foreach {label key} {hops hops "leaf changes" changes "capture later" late} {
  puts [format "%-26s %10d %14d %14d" $label [dict get $release $key] [dict get $place_result $key] \
    [dict get $arrival_result $key]]
}
foreach bin $bins upper [lrange $bins 1 end] {
  set label [expr {$upper == "" ? "skew over $bin ps" : "skew $bin to $upper ps"}]
  puts [format "%-26s %10d %14d %14d   release buffers %d" $label [dict get $release hops_$bin] \
    [dict get $place_result hops_$bin] [dict get $arrival_result hops_$bin] [dict get $release buffers_$bin]]
}
puts "Scan neighbours: [dict get $release same_leaf_buffers] release hold buffers on hops within one leaf"
puts [format "%-26s %10.1f %14.1f %14.1f" "wire between flops (mm)" [expr {[dict get $release wire] / 1000}] \
  [expr {[dict get $place_result wire] / 1000}] [expr {[dict get $arrival_result wire] / 1000}]]
