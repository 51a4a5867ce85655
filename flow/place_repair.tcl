# Placement repair

# Buffer each scan output, whose driver is a kept gate that port buffering
# passes over
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_out_buffer_$index -net_name scan_out_drive_$index
}

# Buffer each input port whose net meets logic other than a buffer or inverter. Timing-driven placement can take
# the port buffer out of a critical input (cap0_valid and cap1_valid of the 16-bank design), and sign-off wants a
# buffer between every port and the logic. The new buffers are kept from later repair, which would take them out
# again. Clock ports are left to the clock tree, and scan ports to the scan stitch, which joins them to the chains
# after port buffering.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
      || [string match scan_* [$bterm getName]]} {
    continue
  }
  set bare 0
  set kept {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    } else {
      lappend kept [$iterm getInst]
    }
  }

  # Keep the buffers and inverters that a port already drives from later repair, which can take one out on a
  # critical input (cap1_valid of the product, cap0_valid of the 16-bank design, through capture's ready)
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  if {$bare} {
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer_$name -net_name port_net_$name
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    lappend port_buffers [$buffer getName]
  }
}
puts "Port buffers: [llength $port_buffers] inserted on inputs that met logic directly $port_buffers"

# Repair setup with ideal clocks after the resizer's slew and load fixes, so
# that detailed placement legalizes the new and resized cells; hold waits for
# the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_wns
report_tns
