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
