# Clock gating checks

source [file join [file dirname [info script]] layout_timing.tcl]
set corner $::env(LAYOUT_CORNER)
puts "Gate checks: $::env(LAYOUT_ODB) at the $corner corner, $::layout_wires"

# Time the enable of every clock gate behind the hub, worst setup and hold by kind of gate
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_clock_hub/* $name]} {
    continue
  }
  set kind [regsub -all {\[[0-9]+\]} [file dirname $name] {[*]}]
  set pin [get_pins $name/ENA]
  foreach check {max min} {
    set path [find_timing_paths -to $pin -path_delay $check]
    if {![llength $path]} {
      utl::error FLW 980 "no $check path to $name/ENA"
    }
    set slack [get_property $path slack]
    set key [list $kind $check]
    if {![dict exists $kinds $key] || $slack < [dict get $kinds $key]} {
      dict set kinds $key $slack
    }
  }
}
if {![dict size $kinds]} {
  utl::error FLW 981 "no clock gate outside the hub"
}
dict for {key slack} $kinds {
  lassign $key kind check
  puts [format "Gate checks: %-44s %-5s %8.1f ps" $kind [expr {$check eq "max" ? "setup" : "hold"}] $slack]
}
