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

# Give each input port a buffer of its own, kept from later repair, ahead of whatever the port drives. Repair can
# take a port's buffers out of a critical input (cap1_valid of the product and cap0_valid of the 16-bank design,
# through capture's ready), and sign-off wants a buffer between every port and the logic; a port's own buffer leaves
# repair free to rework the cells behind it. A 6x buffer drives the long wire from div_align's pin to the clock
# gate of clk_qtr, which a 3x one left 19 ps short in the 16-bank design. Clock ports are left to the clock tree,
# and scan ports to the scan stitch, which joins them to the chains after port buffering.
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
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name port_buffer_$name -net_name port_net_$name
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $buffer setDoNotTouch 1
  lappend port_buffers [$buffer getName]
}
puts "Port buffers: [llength $port_buffers] inserted and kept"

# Repair setup with ideal clocks after the resizer's slew and load fixes, so
# that detailed placement legalizes the new and resized cells; hold waits for
# the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_wns
report_tns
