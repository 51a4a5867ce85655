# Layout timing session

# Read one corner's libraries, the layout and its wires, then the constraints with the clock tree built
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] .. flow rc.tcl]
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
  set ::layout_wires "extracted parasitics"
} elseif {[info exists ::env(LAYOUT_ROUTED)]} {
  estimate_parasitics -global_routing
  set ::layout_wires "global-route parasitics"
} else {
  estimate_parasitics -placement
  set ::layout_wires "placement parasitics"
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Read the period and first rising edge of each clock
set ::clock_waveforms [dict create]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  with_output_to_variable text {report_clock_properties $clock}
  if {![regexp "\n\\s*$name\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)" $text -> period rise fall]} {
    utl::error FLW 960 "cannot read the waveform of $name"
  }
  dict set ::clock_waveforms $name [list $period $rise $fall]
}
