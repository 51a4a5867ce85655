# Clock insertion and skew

# Targets in ps
set insertion_target {clk_core 350.0 clk_half 420.0 clk_qtr 420.0}
set skew_target 80.0
set crossing_target 80.0
set divided {clk_half clk_qtr}

source [file join [file dirname [info script]] layout_timing.tcl]
puts "Clock report: $::env(LAYOUT_ODB) at the $::env(LAYOUT_CORNER) corner, $::layout_wires"

set failures 0
proc judge {name value target detail} {
  global failures
  if {$value <= $target} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-34s %8.1f ps  target %5.0f  %s  %s" $name $value $target $verdict $detail]
}

# Read the clock that reaches a clock pin and its latency: the arrival midway between early and late, less the
# clock's edge. A gated clock's registers also show up among its master's, so the arrival decides the domain.
proc clock_latency {pin clocks} {
  with_output_to_variable text {report_arrival $pin}
  set found {}
  foreach clock $clocks {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found $clock [expr {($early + $late) / 2.0 - [lindex [dict get $::clock_waveforms $clock] 1]}]
    }
  }
  return $found
}

# Collect the rising-edge registers and SRAMs of the three clocks. The hub's divider and the clock gates are no
# sinks of the trees.
set clocks {clk_core clk_half clk_qtr}
set latencies [dict create]
set sram_latencies [dict create]
set pins [dict create]
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
}
dict for {name pin} $pins {
  set cell [get_cells -of_objects $pin]
  if {[string match u_clock_hub/* [get_full_name $cell]] || [get_property $cell is_clock_gate]} {
    continue
  }
  set found [clock_latency $pin $clocks]
  if {[llength $found] != 2} {
    puts "Clock report: [expr {[llength $found] ? {several clocks reach} : {no clock reaches}}] $name"
    incr failures
    continue
  }
  lassign $found clock value
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict set sram_latencies $clock [get_full_name $cell] $value
  } else {
    dict set latencies $clock [get_full_name $cell] $value
  }
}
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    puts "Clock report: $clock reaches no register"
    incr failures
  }
}

# Report insertion and skew in each domain
foreach clock {clk_core clk_half clk_qtr} {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set values [lsort -real -stride 2 -index 1 [dict get $latencies $clock]]
  lassign [lrange $values 0 1] first_name first
  lassign [lrange $values end-1 end] last_name last
  judge "$clock insertion" $last [dict get $insertion_target $clock] \
    "[expr {[llength $values] / 2}] registers, latest $last_name"
  judge "$clock skew" [expr {$last - $first}] $skew_target "earliest $first_name at [format %.1f $first]"
  if {[dict exists $sram_latencies $clock]} {
    set srams [lsort -real -stride 2 -index 1 [dict get $sram_latencies $clock]]
    puts [format "%-34s %8.1f to %.1f ps at %d SRAM clock pins" "$clock SRAM latency" \
      [lindex $srams 1] [lindex $srams end] [expr {[llength $srams] / 2}]]
    judge "$clock SRAM insertion" [lindex $srams end] [dict get $insertion_target $clock] \
      "latest [lindex $srams end-1]"
    judge "$clock skew with SRAMs" [expr {max($last, [lindex $srams end]) - min($first, [lindex $srams 1])}] \
      $skew_target "registers and SRAM clock pins"
  }
}

# Count the cells between each hub mux and the registers of its tree
source [file join [file dirname [info script]] .. flow scan_domains.tcl]
proc tree_levels {inst} {
  set net [[$inst findITerm CLK] getNet]
  set levels 0
  while {$net != "NULL" && $levels < 100} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [regexp {^u_clock_hub[./]u_mux_} [plain_name $driver]]} {
      return [list [expr {$driver == "" ? "none" : [lindex [split [plain_name $driver] ./] end-1]}] $levels]
    }
    incr levels
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
    set net [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
  }
  return {none 0}
}
set depths [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_register [$inst getMaster]] && ![regexp {^u_clock_hub[./]} [plain_name $inst]]} {
    lassign [tree_levels $inst] mux levels
    dict lappend depths $mux $levels
  }
}
foreach mux {u_mux_core u_mux_half u_mux_qtr} {
  if {[dict exists $depths $mux]} {
    set levels [lsort -integer [dict get $depths $mux]]
    puts [format "%-34s %8s     %d to %d cells from the hub mux" "[string map {u_mux_ clk_} $mux] tree levels" "" \
      [lindex $levels 0] [lindex $levels end]]
  }
}

# Report the skew between clk_core and each divided clock at registers that trade data, from the worst setup and
# hold path into each register of the pair
proc crossing_skew {from to} {
  global latencies
  set worst 0.0
  set worst_pair ""
  set pairs 0
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {![dict exists $latencies $from $launch] || ![dict exists $latencies $to $capture]} {
        continue
      }
      set skew [expr {[dict get $latencies $to $capture] - [dict get $latencies $from $launch]}]
      incr pairs
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_pair "$launch to $capture"
      }
    }
  }
  return [list $worst $worst_pair $pairs]
}
foreach clock $divided {
  foreach {from to} [list clk_core $clock $clock clk_core] {
    lassign [crossing_skew $from $to] skew pair pairs
    if {!$pairs} {
      puts "Clock report: no register path from $from to $to"
      incr failures
      continue
    }
    judge "skew $from to $to" [expr {abs($skew)}] $crossing_target \
      "$pairs paths, capture [expr {$skew < 0 ? {earlier} : {later}}] by [format %.1f [expr {abs($skew)}]] ps, $pair"
  }
}

if {$failures} {
  puts "Clock report: $failures figures miss their targets or could not be measured"
  exit 1
}
puts "Clock report: every figure meets its target"
exit 0
