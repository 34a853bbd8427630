# Worst setup paths of the routed layout

foreach name {PATHS_DATABASE PATHS_SDC PATHS_SPEF} {
  if {![file exists $::env($name)]} {
    error "Worst paths: $name $::env($name) not found"
  }
}

# slow corner with the sign-off extraction, as sign-off times it
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# the worst paths in full, one per endpoint
set count $::env(PATHS_COUNT)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(PATHS_REPORT)
puts "Worst paths: wrote $count paths a group to $::env(PATHS_REPORT)"
