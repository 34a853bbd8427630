# Setup and hold repair

# Print whether each cell of the hold-fix list is free or barred in every
# library loaded, for the check that reads the log.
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

# Names of the buffers of the libraries loaded, delay cells among them
proc buffer_names {} {
  set names {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] && [get_name $cell] ni $names} {
      lappend names [get_name $cell]
    }
  }
  return $names
}

# Count the instances of each buffer.
proc count_buffers {names} {
  set counts [dict create]
  foreach name $names {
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

# Repair setup with every don't-use cell barred, then hold with the cells
# of the hold-fix list alone, and bar the list's delay cells again. The
# delay cells are slow at the slow corner, so setup repair and every other
# step must not take them as buffers, and hold repair would otherwise pick
# other buffers than the list's.
proc repair_setup_and_hold {} {
  set buffers [buffer_names]
  set delay_cells {}
  set others {}
  foreach name $buffers {
    if {$name in $::env(HOLD_CELLS)} {
      if {$name in $::env(DONT_USE_CELLS)} {
        lappend delay_cells $name
      }
    } elseif {$name ni $::env(DONT_USE_CELLS)} {
      lappend others $name
    }
  }

  report_hold_cells "for setup repair"
  repair_timing_helper -setup

  unset_dont_use $delay_cells
  set_dont_use $others
  if {[llength [report_hold_cells "for hold repair"]] > 0} {
    error "Hold repair: a cell of the hold-fix list is still barred"
  }
  puts "Hold repair: other buffers barred: $others"
  set before [count_buffers $buffers]
  repair_timing_helper -hold
  set after [count_buffers $buffers]
  foreach name $buffers {
    set added [expr {[dict get $after $name] - [dict get $before $name]}]
    if {$added != 0 || $name in $::env(HOLD_CELLS)} {
      puts "Hold repair: $added more $name"
    }
  }

  unset_dont_use $others
  set_dont_use $delay_cells
  report_hold_cells "after hold repair"
}
