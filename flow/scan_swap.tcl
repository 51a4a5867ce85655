# Scan flop swap

source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "scan_en has no net"
}

# Save the constraints, to prove below that the swap lost none of them
set sdc_before [file join $::env(OBJECTS_DIR) scan_swap_before.sdc]
set sdc_after [file join $::env(OBJECTS_DIR) scan_swap_after.sdc]
write_sdc -no_timestamp $sdc_before

# Replace each flop by the scan flop of its size and Vt, keeping name and nets. SDFH has QN only, as DFFHQN has,
# so the function holds and the chain inverts at every stage.
set swapped [dict create core 0 half 0 qtr 0]
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    if {[is_register $master] && ![string match SDF* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName], no scan twin)"
    }
    continue
  }
  if {[scan_excluded $inst]} {
    lappend kept "[$inst getName] (excluded)"
    continue
  }
  set domain [register_domain $inst]
  if {![dict exists $swapped $domain]} {
    lappend kept "[$inst getName] (clock from $domain)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    utl::error FLW 911 "no scan flop SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped $domain
}

dict for {domain count} $swapped {
  puts "Scan swap: $count flops in $domain"
}
puts "Scan swap: [llength $kept] registers left as they are"
foreach line $kept {
  puts "  $line"
}

# Stop if a constraint named a swapped register and went with it
write_sdc -no_timestamp $sdc_after
proc file_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
if {[file_text $sdc_before] ne [file_text $sdc_after]} {
  utl::error FLW 912 "the constraints changed in the scan swap; compare $sdc_before with $sdc_after"
}
