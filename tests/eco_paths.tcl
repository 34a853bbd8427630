# Slack of the ECO's paths

foreach name {PATHS_DATABASE PATHS_SDC PATHS_SPEF} {
  if {![file exists $::env($name)]} {
    error "ECO paths: $name $::env($name) not found"
  }
}

# one corner and one mode, with the sign-off extraction
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# worst setup and hold at each endpoint of the change
set report [open $::env(PATHS_REPORT) w]
foreach pin_name $::env(PATHS_ENDPOINTS) {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "ECO paths: no pin $pin_name"
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      set text "untimed"
    } else {
      set text [format "%.3f" [get_property [lindex $paths 0] slack]]
    }
    puts $report "$::env(PATHS_MODE) $::env(PATHS_CORNER) $kind $pin_name $text"
    puts "ECO paths: $::env(PATHS_MODE) $::env(PATHS_CORNER) $kind $pin_name $text"
  }
}
close $report
