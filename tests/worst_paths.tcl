# Worst setup paths of a layout at the slow corner: the routed layout with the
# sign-off extraction (PATHS_SPEF), or a trial's global-routed database with
# the global routes' estimate (PATHS_SPEF=global_route and PATHS_RC, the
# platform's wire table)

set global_route [expr {$::env(PATHS_SPEF) eq "global_route"}]
set inputs {PATHS_DATABASE PATHS_SDC}
if {$global_route} {
  lappend inputs PATHS_RC
} else {
  lappend inputs PATHS_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "Worst paths: $name is not set or not found"
  }
}

# slow corner, as sign-off times setup
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {$global_route} {
  source $::env(PATHS_RC)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PATHS_SPEF)
}

# the worst paths in full, one per endpoint
set count $::env(PATHS_COUNT)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 3 > $::env(PATHS_REPORT)
puts "Worst paths: wrote $count paths a group to $::env(PATHS_REPORT)"
