# Clock domain of each cell

source [file join [file dirname [info script]] .. flow scan_domains.tcl]
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(DOMAIN_ROWS) w]
puts $out "instance\tkind\tdomain\tunit"

# Sort macros, registers, clock gates and clock-tree cells by the hub mux that clocks them
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind ""
  if {[$master getType] == "BLOCK"} {
    set kind macro
    set net [[$inst findITerm clk] getNet]
  } elseif {[is_register $master]} {
    set kind register
    set net [[$inst findITerm CLK] getNet]
  } elseif {[string match ICG* $name]} {
    set kind gate
    set net [[$inst findITerm CLK] getNet]
  } elseif {[regexp {^(clkbuf|clkload|clk_|clknet|u_clock_hub)} [plain_name $inst]]} {
    set kind clock
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  } else {
    continue
  }
  set domain [clock_domain $net]
  dict incr counts "$kind $domain"
  puts $out "[plain_name $inst]\t$kind\t$domain\t[lindex [split [plain_name $inst] /] 0]"
}

# Give each logic cell the domain and unit of the first register or macro found behind it, walking back from every
# register's and macro's data inputs
set labels [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK" && ![is_register $master]} {
    continue
  }
  set sink [plain_name $inst]
  set unit [lindex [split $sink /] 0]
  set domain [clock_domain [[$inst findITerm [expr {[$master getType] == "BLOCK" ? "clk" : "CLK"}]] getNet]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![string match {*CLK} [[$iterm getMTerm] getName]]
        && [[$iterm getMTerm] getName] != "clk"} {
      lappend queue [list [$iterm getNet] $unit $domain]
    }
  }
}
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item net unit domain
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $labels [$inst getName]] || [$master getType] == "BLOCK" || [is_register $master]
          || [string match ICG* [$master getName]]} {
        continue
      }
      dict set labels [$inst getName] 1
      puts $out "[plain_name $inst]\tlogic\t$domain\t$unit"
      dict incr counts "logic $domain"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend next [list [$input getNet] $unit $domain]
        }
      }
    }
  }
  set queue $next
}
close $out

dict for {key count} $counts {
  puts "Clock domains: $key $count"
}
