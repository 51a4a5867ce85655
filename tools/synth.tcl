# Synthesis of sob

set out_dir $env(SYNTH_OUT)
set top sob

# Read the slow-corner cells, macros last
# The first library sets the units (ps, fF); the macros' views are in ns and
# are scaled on reading.
puts "synth: reading [llength $env(SYNTH_LIBS)] cell libraries and [llength $env(SYNTH_MACRO_LIBS)] macro views"
read_liberty {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# Bar cells that layout and scan can't take
# Tiny cells have poor pin access, SDFH* and SDFL* come in with scan after the
# floorplan, and DFFHQx4, DFFLQx4 and the set/reset flop have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Keep every register of the RTL
# Constant and equal registers stay until the outline is frozen, so that the
# netlist pairs register by register with the RTL in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Flatten with the SDC's hierarchy separator
set_flatten_separator /
set_thread_count $env(SYNTH_THREADS)

# Keep the unit boundaries for the size table only
# The layout reads the flat netlist; this run gives cells by unit.
set keep_units [expr {[info exists env(SYNTH_KEEP_UNITS)] && $env(SYNTH_KEEP_UNITS) eq "1"}]
if {$keep_units} {
    set_keep_hierarchy sob_capture sob_storage_alloc sob_bank_array sob_count_table sob_drain_sequencer sob_drain sob_token_engine sob_reg_port
}

# Read the RTL
puts "synth: reading [llength $env(SYNTH_RTL)] RTL files, N_BANKS = $env(SYNTH_N_BANKS)"
read_rtl -top $top -parameter N_BANKS=$env(SYNTH_N_BANKS) {*}$env(SYNTH_RTL)
link_design $top

# Keep the kit cells of the wrappers as written
# The hub's clock muxes carry the generated clocks, and an always-enabled
# clock gate would otherwise be taken out.
set wrapper_cells [get_cells -hierarchical *u_cell]
puts "synth: keeping [llength $wrapper_cells] kit cells of the wrappers"
set_dont_touch $wrapper_cells

# Read the functional constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out_dir/stages

# Report
report_results
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv

# Write the netlist
if {$keep_units} {
    write_netlist $out_dir/$top.v
} else {
    write_netlist -flat $out_dir/$top.v
}
puts "synth: wrote $out_dir/$top.v"
