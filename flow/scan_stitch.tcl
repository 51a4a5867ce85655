# Scan chain stitching

source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains per domain: one each for the divided clocks, the rest for clk_core
set chain_count 8
set strip_height 5.4

# Collect the unstitched scan flops by domain, with their places
set flops [dict create core {} half {} qtr {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] != "NULL"} {
    continue
  }
  set domain [register_domain $inst]
  if {![dict exists $flops $domain]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# Cut the clk_core flops into bands from south to north, one chain each
set chains {}
set core_chains [expr {$chain_count - 2}]
set core_flops [lsort -real -index 1 [dict get $flops core]]
set band_size [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set band 0} {$band < $core_chains} {incr band} {
  lappend chains [list core [lrange $core_flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]]
}
lappend chains [list half [dict get $flops half]] [list qtr [dict get $flops qtr]]

# Take the flops of one clock gate together, gated groups first in the order that the serpentine meets them, and the
# flops on the domain's own tree last. A gate adds a level to its branch, so a chain that steps between gated and free
# branches at every few flops needs a hold buffer at most of those steps; grouped, it steps between branches once per
# gate, and the last step goes from the later, gated branch to the earlier one.
proc clock_grouped {members strip_height} {
  set rank [dict create]
  set position 0
  foreach inst [serpentine $members $strip_height] {
    dict set rank $inst [incr position]
  }
  set groups [dict create]
  foreach member $members {
    set net [[[lindex $member 2] findITerm CLK] getNet]
    dict lappend groups [$net getName] $member
  }
  set gated {}
  set free {}
  dict for {name group} $groups {
    set first [tcl::mathfunc::min {*}[lmap member $group {dict get $rank [lindex $member 2]}]]
    set driver ""
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver != "" && [string match ICG* [$driver getName]]} {
      lappend gated [list $first $group]
    } else {
      lappend free [list $first $group]
    }
  }
  set order {}
  foreach entry [concat [lsort -integer -index 0 $gated] [lsort -integer -index 0 $free]] {
    lappend order {*}[serpentine [lindex $entry 1] $strip_height]
  }
  return [list $order [llength $gated] [llength $free]]
}

# Find the net on an output, or make one for a pin that has none
proc output_net {iterm block} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name block} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a tie cell and its net once nothing reads them
proc remove_unloaded {net} {
  if {$net == "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver != "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Stitch scan_in[i], the flops and scan_out[i]. The RTL drives scan_out[i] from an AND with scan_mode; the chain's
# last flop takes the place of the AND's other input.
set scan_mode [$block findNet scan_mode]
set index 0
foreach chain $chains {
  lassign $chain domain members
  if {![llength $members]} {
    utl::error FLW 932 "chain $index of $domain has no flops"
  }
  lassign [clock_grouped $members $strip_height] order gated free
  set previous [port_net "scan_in\[$index\]" $block]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] $block]
  }
  set out_net [port_net "scan_out\[$index\]" $block]
  set gate ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set tail ""
  if {$gate != ""} {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != $scan_mode} {
        set tail $iterm
      }
    }
  }
  if {$gate == "" || $tail == "" || ![string match AND2* [[$gate getMaster] getName]]} {
    utl::error FLW 933 "scan_out\[$index\] is not driven by an AND with scan_mode"
  }
  set tie_net [$tail getNet]
  $tail disconnect
  $tail connect $previous
  remove_unloaded $tie_net
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "Scan chain %d: %-4s %5d flops in %d gated and %d free groups, from %s to %s" $index $domain \
    [llength $order] $gated $free [$first getName] [$last getName]]
  incr index
}
