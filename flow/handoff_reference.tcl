# Port budget reference pins

# Load every corner with its extraction, so that the pin chosen for a clock
# lies near the mean arrival at all of them.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners cell_library $::env(HANDOFF_CELL_LIBS) {
  read_liberty -corner $corner $cell_library
  foreach library $::env(HANDOFF_SRAM_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)
foreach corner $corners spef $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

# Read the constraints with the sign-off helper, after the tree as sign-off
# does.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write each clock's reference pin, with its distance from the mean arrival.
set output [open $::env(HANDOFF_REFERENCE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "Hand-off: $name has no reference pin, only '$words'"
  }
  set pin [lindex $words [expr {$at + 1}]]
  set pin_name [get_full_name $pin]
  puts $output "$name $pin_name"

  set offsets {}
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "Hand-off: no rising arrival of $name at $pin_name at $corner"
    }
    lappend offsets [format "%s %+.1f ps" $corner [expr {1000 * (($early + $late) / 2 - $mean)}]]
  }
  puts "Hand-off: $name budgets count from $pin_name, from the mean arrival [join $offsets {, }]"
}
close $output
