# Setup and hold repair

# Print whether each cell of the hold-fix list is free or barred in every
# library loaded, as the step's check reads it from the log.
proc report_hold_cells {when} {
  set free {}
  set barred {}
  foreach name $::env(HOLD_CELLS) {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
      error "Hold repair: $name of the hold-fix list is in no library"
    }
    set state free
    foreach cell $cells {
      if {[get_property $cell dont_use]} {
        set state barred
      }
    }
    lappend $state $name
  }
  puts "Hold cells $when: free {$free} barred {$barred}"
  return $barred
}

# Count the instances of each cell of the hold-fix list.
proc count_hold_cells {} {
  set counts [dict create]
  foreach name $::env(HOLD_CELLS) {
    dict set counts $name 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

# Repair setup with every don't-use cell barred, then hold with the delay
# cells of the hold-fix list freed, and bar them again. The delay cells are
# slow at the slow corner, so setup repair and every other step must not
# take them as buffers.
proc repair_setup_and_hold {} {
  set delay_cells {}
  foreach name $::env(HOLD_CELLS) {
    if {$name in $::env(DONT_USE_CELLS)} {
      lappend delay_cells $name
    }
  }

  report_hold_cells "for setup repair"
  repair_timing_helper -setup

  unset_dont_use $delay_cells
  if {[llength [report_hold_cells "for hold repair"]] > 0} {
    error "Hold repair: a cell of the hold-fix list is still barred"
  }
  set before [count_hold_cells]
  repair_timing_helper -hold
  set after [count_hold_cells]
  foreach name $::env(HOLD_CELLS) {
    puts "Hold repair: [expr {[dict get $after $name] - [dict get $before $name]}] more $name"
  }

  set_dont_use $delay_cells
  report_hold_cells "after hold repair"
}
