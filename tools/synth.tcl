# Tavira-TR synthesis

# Settings come from tools.mk through the environment.
set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# read the slow corner and the technology
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# bar the cells of the don't-use list
set dont_use {}
if {[info exists ::env(SYNTH_DONT_USE_FILE)] && $::env(SYNTH_DONT_USE_FILE) ne ""} {
  set list_file [open $::env(SYNTH_DONT_USE_FILE)]
  foreach line [split [read $list_file] "\n"] {
    set word [lindex [regsub {#.*} $line ""] 0]
    if {$word ne ""} {
      lappend dont_use $word
    }
  }
  close $list_file
}
lappend dont_use {*}$::env(SYNTH_DONT_USE)
set_dont_use $dont_use

# Keep every register of the source, in its own polarity, so that the sign-off
# RTL check and the equivalence check can pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Give each constant output its own tie cell, so that scan stitching can take
# over a scan output without touching the others.
set_tie_cells -per_port
set_flatten_separator .

# read the design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_FILE)

# keep the clock gates that the source places
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "Clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# build at the effort asked for
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# write the netlist and the reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
