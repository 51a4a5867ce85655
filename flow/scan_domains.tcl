# Clock domains of registers

# Registers that scan leaves alone: the divider, which runs on the clk_core pin, and every synchronizer stage
set ::scan_excluded {
  {^u_clock_hub[./]u_divider[./]}
  {^u_rst_(core|half|qtr)[./]s[0-9]}
  {(^|[./])u_sync[^./]*[./]}
}

# Instance name without the escapes of a flattened netlist
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_excluded {inst} {
  foreach pattern $::scan_excluded {
    if {[regexp $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Follow a clock net back through buffers, inverters and clock gates to a hub mux (core, half or qtr), a port or nothing
proc clock_domain {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net == "NULL" || $net == ""} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver == ""} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_hub[./]u_mux_(core|half|qtr)[./]} [plain_name $inst] -> domain]} {
      return $domain
    }
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "cell:[$master getName]"
    }
  }
  return none
}

proc register_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

# Order a chain in strips from south to north, going east and west in turn; lsort keeps the order of equal keys
proc serpentine {members strip_height} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set strip [expr {int(floor($y / $strip_height))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Stitch every chain again once the tree is built, each chain's flops taken leaf by leaf, the leaves in the
# serpentine order of their centres. Neighbours on two leaves see the OCV of their separate branches, and a chain
# stitched by place alone changes leaf at about every third flop. Chain members and ends stay as they are. Buffers
# that served only a scan input are removed.
proc restitch_by_leaf {strip_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find each flop's scan predecessor, through any buffers on its scan input
  set next [dict create]
  set heads [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] == "NULL"} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set inverters 0
    while {1} {
      if {[llength [$net getBTerms]]} {
        dict set heads [[lindex [$net getBTerms] 0] getName] $inst
        break
      }
      set driver [[output_driver $net] getInst]
      if {[string match SDF* [[$driver getMaster] getName]]} {
        dict set next [$driver getName] $inst
        break
      }
      if {[string match INV* [[$driver getMaster] getName]]} {
        incr inverters
      }
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$inverters % 2} {
      utl::error FLW 952 "an odd number of inverters drives the scan input of [$inst getName]"
    }
  }

  dict for {port head} $heads {
    # Walk the chain and group its flops by leaf net
    set members [list $head]
    while {[dict exists $next [[lindex $members end] getName]]} {
      lappend members [dict get $next [[lindex $members end] getName]]
    }
    set groups [dict create]
    foreach inst $members {
      lassign [$inst getLocation] x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    }

    # Order the leaves by their centres, then each leaf's flops
    set centres {}
    dict for {leaf group} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $leaf]
    }
    set order {}
    foreach leaf [serpentine $centres $strip_height] {
      lappend order {*}[serpentine [dict get $groups $leaf] $strip_height]
    }

    # Connect the scan inputs in the new order, and the last flop to the chain's scan_out gate
    set previous [[$block findBTerm $port] getNet]
    foreach inst $order {
      set iterm [$inst findITerm SI]
      $iterm disconnect
      $iterm connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # Find the chain's AND with scan_mode behind the port's buffers, and the input of it that the old last flop
    # reaches through buffers and inverters
    set last [lindex $members end]
    set net [[$block findBTerm [string map {scan_in scan_out} $port]] getNet]
    set gate [[output_driver $net] getInst]
    while {![string match AND2* [[$gate getMaster] getName]]} {
      set net [[lindex [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      set gate [[output_driver $net] getInst]
    }
    set tail ""
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set passed {}
      set inverters 0
      while {[set output [output_driver $net]] != ""} {
        set driver [$output getInst]
        if {$driver == $last} {
          if {$inverters % 2} {
            utl::error FLW 951 "an odd number of inverters lies between the last flop of $port and its AND"
          }
          set tail $iterm
          lappend buffers {*}$passed
          break
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
          break
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
          incr inverters
        }
        lappend passed $driver
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$tail == ""} {
      utl::error FLW 950 "no input of [$gate getName] reaches the last flop of the chain from $port"
    }
    $tail disconnect
    $tail connect $previous
    puts [format "Scan restitch: %-12s %5d flops on %4d leaves" $port [llength $order] [dict size $groups]]
  }

  # Remove the buffers that no longer drive anything, nearest the old scan inputs first
  set removed 0
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $buffer
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "Scan restitch: $removed buffers left without loads removed"
}
