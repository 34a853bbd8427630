# Early leaves of the clock tree

# The builder leaves a few leaves of core_clk well ahead of the rest, which
# spreads the registers' arrivals past the release's 0.3 ns at the slow
# corner. Each leaf whose registers see the clock more than CLOCK_TRIM_WINDOW
# ns before the latest leaf gets a buffer ahead of it, one stage at a time.
set block [ord::get_db_block]
set trim_cell $::env(CLOCK_TRIM_CELL)
set window $::env(CLOCK_TRIM_WINDOW)
set slow_scene [lindex $::env(CORNERS) 0]

# Return the late arrival of the rising core_clk edge at a pin, in ns.
proc trim_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin_name]}
  if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Return the clock buffers that drive registers, each with one register pin.
proc tree_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" \
            && ![regexp {sdlclkp} [[[$load getInst] getMaster] getName]]} {
          lappend leaves [list $inst "[[$load getInst] getName]/CLK"]
          break
        }
      }
    }
  }
  return $leaves
}

set trimmed 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf [tree_leaves $block] {
    lassign $leaf inst pin_name
    set arrival [trim_arrival $pin_name $slow_scene]
    if {$arrival ne ""} {
      lappend arrivals [list $inst $arrival]
    }
  }
  if {[llength $arrivals] == 0} {
    error "Clock trim: no leaf of core_clk found"
  }
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
  set early 0
  foreach item $arrivals {
    lassign $item inst arrival
    if {$arrival >= $latest - $window} {
      continue
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $input] \
      -buffer_name "clock_trim_${pass}_$early" -net_name "clock_trim_net_${pass}_$early"
    incr early
  }
  puts [format "Clock trim: pass %d, latest leaf %.3f ns, %d of %d leaves delayed" $pass $latest $early \
    [llength $arrivals]]
  incr trimmed $early
  if {$early == 0} {
    break
  }
}
puts "Clock trim: $trimmed buffers ahead of early leaves"
