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

# Repair setup with ideal clocks after the resizer's slew and load fixes, so
# that detailed placement legalizes the new and resized cells; hold waits for
# the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_wns
report_tns
